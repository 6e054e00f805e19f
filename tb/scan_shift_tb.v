`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 24;
    localparam MAX_EDGES = 1024;

    // clocks
    // both clocks toggle in this one block, so that their common rising edges
    // fall in one time step
    reg clk = 1'b0;
    reg axil_clk = 1'b0;

    always begin
        #0.5;
        clk = ~clk;
        if (clk)
            axil_clk = ~axil_clk;
    end

    // design, in shift with every functional input held
    reg  [23:0]  scan_in = 24'd0;
    wire [23:0]  scan_out;
    wire         s_bin_tready;
    wire [63:0]  m_out_tdata;
    wire         m_out_tvalid;
    wire         m_out_tlast;
    wire [255:0] dac_out;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;

    rutland_jdc dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (1'b1),
        .axil_rst_n     (1'b1),
        .s_bin_tdata    (160'd0),
        .s_bin_tvalid   (1'b0),
        .s_bin_tlast    (1'b0),
        .s_bin_tready   (s_bin_tready),
        .m_out_tdata    (m_out_tdata),
        .m_out_tvalid   (m_out_tvalid),
        .m_out_tlast    (m_out_tlast),
        .dac_in         (256'd0),
        .dac_out        (dac_out),
        .s_axil_awaddr  (8'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // chain table, one word a chain: clock (0 clk, 1 axil_clk), inversion
    // and length
    reg [23:0] table_word [0:CHAINS-1];
    reg [8*512-1:0] table_path;
    integer pattern_length;

    reg [MAX_EDGES-1:0] sent [0:CHAINS-1];
    reg [31:0] lfsr;
    integer edges [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer chain;
    integer bit_index;
    integer longest;
    integer pending;

    function integer chain_length(input integer index);
        chain_length = table_word[index][15:0];
    endfunction

    function chain_invert(input integer index);
        chain_invert = table_word[index][16];
    endfunction

    function chain_on_axil(input integer index);
        chain_on_axil = table_word[index][20];
    endfunction

    initial begin
        if (!$value$plusargs("table=%s", table_path)) begin
            $display("error: no +table");
            $finish(0);
        end
        $readmemh(table_path, table_word);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^table_word[chain] === 1'bx || chain_length(chain) == 0) begin
                $display("error: no table entry for chain %0d", chain);
                $finish(0);
            end
            if (chain_length(chain) > longest)
                longest = chain_length(chain);
        end
        pattern_length = longest + 16;
        if (longest + pattern_length > MAX_EDGES) begin
            $display("error: chains of %0d flops exceed the testbench", longest);
            $finish(0);
        end

        // patterns
        // one Galois LFSR, read on from chain to chain, so that no two
        // chains get the same sequence
        lfsr = 32'hACE1_2468;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (bit_index = 0; bit_index < MAX_EDGES; bit_index = bit_index + 1) begin
                sent[chain][bit_index] = lfsr[0];
                lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
            end
            edges[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
            scan_in[chain] = sent[chain][0];
        end
    end

    // shift
    // outputs are read and inputs changed half a clk cycle after each rising
    // edge, and after edge n of its clock a chain of L flops returns bit n-L+1
    integer offset;

    always @(negedge clk) begin
        pending = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!chain_on_axil(chain) || axil_clk) begin
                offset = edges[chain] - chain_length(chain) + 1;
                if (offset >= 0 && offset < pattern_length) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== (sent[chain][offset] ^ chain_invert(chain)))
                        mismatches[chain] = mismatches[chain] + 1;
                end
                edges[chain] = edges[chain] + 1;
                scan_in[chain] = sent[chain][edges[chain]];
            end
            if (compared[chain] < pattern_length)
                pending = pending + 1;
        end

        if (pending == 0) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                $display("chain %0d %0s length %0d invert %0d compared %0d mismatches %0d",
                         chain, chain_on_axil(chain) ? "axil_clk" : "clk", chain_length(chain),
                         chain_invert(chain), compared[chain], mismatches[chain]);
            $display("pattern %0d bits, %0d ns", pattern_length, $time);
            $finish(0);
        end
    end

endmodule
