`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam SETTLE_CYCLES = 40;
    localparam REPORT_LIMIT = 20;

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

    // design
    reg          rst_n = 1'b0;
    reg          axil_rst_n = 1'b0;
    reg  [159:0] s_bin_tdata = 160'd0;
    reg          s_bin_tvalid = 1'b0;
    reg          s_bin_tlast = 1'b0;
    wire         s_bin_tready;
    wire [63:0]  m_out_tdata;
    wire         m_out_tvalid;
    wire         m_out_tlast;
    reg  [255:0] dac_in = 256'd0;
    wire [255:0] dac_out;
    reg  [7:0]   s_axil_awaddr = 8'hFC;
    reg          s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg  [3:0]   s_axil_wstrb = 4'hF;
    reg          s_axil_wvalid = 1'b0;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready = 1'b0;
    reg  [7:0]   s_axil_araddr = 8'h14;
    reg          s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready = 1'b0;
    reg          scan_en = 1'b0;
    reg  [23:0]  scan_in = 24'd0;
    wire [23:0]  scan_out;

    rutland_jdc dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .s_bin_tdata    (s_bin_tdata),
        .s_bin_tvalid   (s_bin_tvalid),
        .s_bin_tlast    (s_bin_tlast),
        .s_bin_tready   (s_bin_tready),
        .m_out_tdata    (m_out_tdata),
        .m_out_tvalid   (m_out_tvalid),
        .m_out_tlast    (m_out_tlast),
        .dac_in         (dac_in),
        .dac_out        (dac_out),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // host traffic
    // a read of STATUS and a write to an unlisted address stay pending outside
    // reset, so that each register reset meets handshakes in flight
    // responses are refused in reset and taken every other cycle, so that a
    // response register that lost its reset keeps its unknown state
    reg take_response = 1'b0;

    always @(negedge clk) begin
        if (!axil_clk) begin
            take_response = ~take_response;
            s_axil_arvalid <= axil_rst_n;
            s_axil_awvalid <= axil_rst_n;
            s_axil_wvalid <= axil_rst_n;
            s_axil_rready <= axil_rst_n & take_response;
            s_axil_bready <= axil_rst_n & take_response;
            s_axil_wdata <= s_axil_wdata + 32'd1;
        end
    end

    // arming
    // a reset sampled low at one edge acts from the next, and the check of a
    // domain starts there and never stops
    reg core_sampled = 1'b0;
    reg core_armed = 1'b0;
    reg axil_sampled = 1'b0;
    reg axil_armed = 1'b0;
    integer clk_edges = 0;

    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
        if (core_sampled)
            core_armed = 1'b1;
        if (rst_n === 1'b0)
            core_sampled = 1'b1;
    end

    always @(posedge axil_clk) begin
        if (axil_sampled)
            axil_armed = 1'b1;
        if (axil_rst_n === 1'b0)
            axil_sampled = 1'b1;
    end

    // checks, half a cycle after each clk edge
    integer phase_checks = 0;
    integer phase_unknown = 0;
    integer total_unknown = 0;
    reg [8*16-1:0] phase_name = "none";

    task report_unknown(input [8*16-1:0] name, input [1:0] value, input integer width);
        begin
            phase_unknown = phase_unknown + 1;
            total_unknown = total_unknown + 1;
            if (total_unknown <= REPORT_LIMIT && width == 1)
                $display("unknown %0s = %b at clk edge %0d in %0s", name, value[0], clk_edges, phase_name);
            else if (total_unknown <= REPORT_LIMIT)
                $display("unknown %0s = %b at clk edge %0d in %0s", name, value, clk_edges, phase_name);
        end
    endtask

    always @(negedge clk) begin
        if (core_armed) begin
            phase_checks = phase_checks + 1;
            if (^s_bin_tready === 1'bx)
                report_unknown("s_bin_tready", {1'b0, s_bin_tready}, 1);
            if (^m_out_tvalid === 1'bx)
                report_unknown("m_out_tvalid", {1'b0, m_out_tvalid}, 1);
            if (^m_out_tlast === 1'bx)
                report_unknown("m_out_tlast", {1'b0, m_out_tlast}, 1);
        end
        if (axil_armed && axil_clk) begin
            phase_checks = phase_checks + 1;
            if (^s_axil_awready === 1'bx)
                report_unknown("s_axil_awready", {1'b0, s_axil_awready}, 1);
            if (^s_axil_wready === 1'bx)
                report_unknown("s_axil_wready", {1'b0, s_axil_wready}, 1);
            if (^s_axil_bvalid === 1'bx)
                report_unknown("s_axil_bvalid", {1'b0, s_axil_bvalid}, 1);
            if (^s_axil_bresp === 1'bx)
                report_unknown("s_axil_bresp", s_axil_bresp, 2);
            if (^s_axil_arready === 1'bx)
                report_unknown("s_axil_arready", {1'b0, s_axil_arready}, 1);
            if (^s_axil_rvalid === 1'bx)
                report_unknown("s_axil_rvalid", {1'b0, s_axil_rvalid}, 1);
            if (^s_axil_rresp === 1'bx)
                report_unknown("s_axil_rresp", s_axil_rresp, 2);
        end
    end

    // reset pulses
    // each pulse starts at the clk falling edge before an axil_clk rising
    // edge and spans four clk edges, which are two axil_clk edges, the
    // minimum length of both resets
    task pulse(input core, input axil);
        begin
            @(negedge clk);
            while (axil_clk)
                @(negedge clk);
            if (core)
                rst_n = 1'b0;
            if (axil)
                axil_rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            axil_rst_n = 1'b1;
        end
    endtask

    task run_phase(input [8*16-1:0] name, input core, input axil);
        begin
            phase_name = name;
            phase_checks = 0;
            phase_unknown = 0;
            pulse(core, axil);
            repeat (SETTLE_CYCLES) @(negedge clk);
            $display("phase %0s: %0d checks, %0d unknown", name, phase_checks, phase_unknown);
        end
    endtask

    // the first pulse starts at time zero, from the simulator's unknown state
    initial begin
        phase_name = "power_up";
        phase_checks = 0;
        phase_unknown = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);
        $display("phase power_up: %0d checks, %0d unknown", phase_checks, phase_unknown);

        run_phase("core_alone", 1'b1, 1'b0);
        run_phase("axil_alone", 1'b0, 1'b1);
        run_phase("both", 1'b1, 1'b1);

        $display("done: %0d clk edges, %0d unknown", clk_edges, total_unknown);
        $finish(0);
    end

endmodule

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0)
            enable_latch = ENA | SE;
        else if (CLK !== 1'b1)
            enable_latch = 1'bx;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];
    integer word;

    // an access with an unknown enable or address may have written any word
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= 128'bx;
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            if (we_in !== 1'b0)
                for (word = 0; word < 256; word = word + 1)
                    memory[word] <= 128'bx;
            rd_out <= 128'bx;
        end
    end

endmodule
