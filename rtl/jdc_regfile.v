module jdc_regfile #(
    parameter TAPS = 2
) (
    input  wire                 axil_clk,
    input  wire                 rst,
    input  wire                 scan_en,

    input  wire [7:0]           s_axil_awaddr,
    input  wire                 s_axil_awvalid,
    output wire                 s_axil_awready,
    input  wire [31:0]          s_axil_wdata,
    input  wire [3:0]           s_axil_wstrb,
    input  wire                 s_axil_wvalid,
    output wire                 s_axil_wready,
    output wire [1:0]           s_axil_bresp,
    output wire                 s_axil_bvalid,
    input  wire                 s_axil_bready,
    input  wire [7:0]           s_axil_araddr,
    input  wire                 s_axil_arvalid,
    output wire                 s_axil_arready,
    output wire [31:0]          s_axil_rdata,
    output wire [1:0]           s_axil_rresp,
    output wire                 s_axil_rvalid,
    input  wire                 s_axil_rready,

    input  wire                 core_rst,
    input  wire                 core_busy,
    input  wire                 sweep_active,
    input  wire                 symbol_event,
    input  wire                 sweep_event,
    input  wire                 framing_event,

    output wire                 cfg_cancel_en,
    output wire                 cfg_adapt_en,
    output wire [2:0]           cfg_channels,
    output wire [3:0]           cfg_interval,
    output wire [3:0]           cfg_step_r1,
    output wire [3:0]           cfg_step_r3,

    output wire                 ind_req,
    output wire                 ind_write,
    output wire                 ind_store,
    output wire [1:0]           ind_subband,
    output wire [7:0]           ind_group,
    output wire [64*TAPS-1:0]   ind_wdata,
    input  wire                 ind_ack,
    input  wire [64*TAPS-1:0]   ind_rdata
);

    localparam LANES = 2 * TAPS;
    localparam [31:0] ID_VALUE = 32'h4A444300 + TAPS;

    localparam [7:0] ADDR_ID        = 8'h00;
    localparam [7:0] ADDR_CTRL      = 8'h04;
    localparam [7:0] ADDR_CHANNELS  = 8'h08;
    localparam [7:0] ADDR_INTERVAL  = 8'h0C;
    localparam [7:0] ADDR_STEP      = 8'h10;
    localparam [7:0] ADDR_STATUS    = 8'h14;
    localparam [7:0] ADDR_SYMBOLS   = 8'h18;
    localparam [7:0] ADDR_SWEEPS    = 8'h1C;
    localparam [7:0] ADDR_IND_ADDR  = 8'h20;
    localparam [7:0] ADDR_IND_CTRL  = 8'h24;
    localparam [5:0] WORD_IND_DATA  = 6'h0C;

    reg                 write_ready;
    reg                 write_response;
    reg                 read_ready;
    reg                 read_response;
    reg  [31:0]         read_data;

    reg                 cancel_enable;
    reg                 adapt_enable;
    reg  [2:0]          channels;
    reg  [3:0]          interval;
    reg  [3:0]          step_r1;
    reg  [3:0]          step_r3;
    reg                 framing;
    reg  [31:0]         symbol_count;
    reg  [31:0]         sweep_count;

    reg  [7:0]          access_group;
    reg  [1:0]          access_subband;
    reg                 access_store;
    reg                 access_write;
    reg                 access_busy;
    reg                 access_done;
    reg                 access_error;
    reg                 access_request;
    wire [32*LANES-1:0] access_data;

    // clock gate
    // an idle read port with arready low is the state just after reset, and the
    // gate opens for it to raise arready one edge after the release.
    wire gated_clk;
    wire clock_enable;
    wire access_waiting;

    assign access_waiting = access_busy & (core_rst | ~access_request);

    assign clock_enable = rst
                        | s_axil_awvalid
                        | s_axil_wvalid
                        | s_axil_arvalid
                        | write_ready
                        | write_response
                        | read_response
                        | ~read_ready
                        | symbol_event
                        | sweep_event
                        | framing_event
                        | ind_ack
                        | access_waiting;

    jdc_clock_gate u_clock_gate (
        .clk         (axil_clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // write channel
    // AW and W are taken in one transfer. Both READYs rise one cycle after both
    // VALIDs are seen and fall again at the transfer.
    wire        write_fire;
    wire [31:0] write_mask;

    assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
    assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

    always @(posedge gated_clk) begin
        if (rst) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready <= ~write_ready & s_axil_awvalid & s_axil_wvalid & (~write_response | s_axil_bready);
            write_response <= write_fire | (write_response & ~s_axil_bready);
        end
    end

    // write decode
    wire write_ctrl;
    wire write_channels;
    wire write_interval;
    wire write_step;
    wire write_status;
    wire write_ind_addr;
    wire write_ind_ctrl;
    wire write_ind_data;

    assign write_ctrl = write_fire & (s_axil_awaddr == ADDR_CTRL);
    assign write_channels = write_fire & (s_axil_awaddr == ADDR_CHANNELS);
    assign write_interval = write_fire & (s_axil_awaddr == ADDR_INTERVAL);
    assign write_step = write_fire & (s_axil_awaddr == ADDR_STEP);
    assign write_status = write_fire & (s_axil_awaddr == ADDR_STATUS);
    assign write_ind_addr = write_fire & ~access_busy & (s_axil_awaddr == ADDR_IND_ADDR);
    assign write_ind_ctrl = write_fire & ~access_busy & (s_axil_awaddr == ADDR_IND_CTRL) & s_axil_wstrb[0];
    assign write_ind_data = write_fire & ~access_busy;

    // configuration
    always @(posedge gated_clk) begin
        if (rst) begin
            cancel_enable <= 1'b1;
            adapt_enable <= 1'b1;
            channels <= 3'd6;
            interval <= 4'd0;
            step_r1 <= 4'd8;
            step_r3 <= 4'd8;
        end else begin
            if (write_ctrl & s_axil_wstrb[0]) begin
                cancel_enable <= s_axil_wdata[0];
                adapt_enable <= s_axil_wdata[1];
            end

            if (write_channels & s_axil_wstrb[0])
                channels <= s_axil_wdata[2:0];

            if (write_interval & s_axil_wstrb[0])
                interval <= s_axil_wdata[3:0];

            if (write_step & s_axil_wstrb[0])
                step_r1 <= s_axil_wdata[3:0];

            if (write_step & s_axil_wstrb[1])
                step_r3 <= s_axil_wdata[11:8];
        end
    end

    // status and counters
    // an event that meets a clearing write in the same cycle wins, to avoid losing it.
    always @(posedge gated_clk) begin
        if (rst) begin
            framing <= 1'b0;
            symbol_count <= 32'd0;
            sweep_count <= 32'd0;
        end else begin
            if (framing_event)
                framing <= 1'b1;
            else if (write_status & s_axil_wstrb[0] & s_axil_wdata[2])
                framing <= 1'b0;

            if (symbol_event)
                symbol_count <= symbol_count + 32'd1;

            if (sweep_event)
                sweep_count <= sweep_count + 32'd1;
        end
    end

    // indirect address
    always @(posedge gated_clk) begin
        if (rst) begin
            access_group <= 8'd0;
            access_subband <= 2'd0;
            access_store <= 1'b0;
        end else begin
            if (write_ind_addr & s_axil_wstrb[0])
                access_group <= s_axil_wdata[7:0];

            if (write_ind_addr & s_axil_wstrb[1])
                access_subband <= s_axil_wdata[9:8];

            if (write_ind_addr & s_axil_wstrb[2])
                access_store <= s_axil_wdata[16];
        end
    end

    // indirect handshake
    // the request is raised only while ind_ack is low, because a late ack of the
    // previous access must not complete the next one. Sub-band 3 and a core in
    // reset end the access at once with ERROR and make no request.
    wire start;
    wire start_refused;
    wire access_abort;
    wire access_complete;
    wire access_load;

    assign start = write_ind_ctrl & s_axil_wdata[0];
    assign start_refused = (access_subband == 2'd3) | core_rst;
    assign access_abort = access_busy & core_rst;
    assign access_complete = access_busy & access_request & ind_ack;
    assign access_load = access_complete & ~access_write & ~core_rst;

    always @(posedge gated_clk) begin
        if (rst) begin
            access_write <= 1'b0;
            access_busy <= 1'b0;
            access_done <= 1'b0;
            access_error <= 1'b0;
            access_request <= 1'b0;
        end else if (write_ind_ctrl) begin
            access_write <= s_axil_wdata[1];
            if (start & start_refused) begin
                access_done <= 1'b1;
                access_error <= 1'b1;
            end else if (start) begin
                access_busy <= 1'b1;
                access_done <= 1'b0;
                access_error <= 1'b0;
                access_request <= ~ind_ack;
            end
        end else if (access_abort) begin
            access_busy <= 1'b0;
            access_done <= 1'b1;
            access_error <= 1'b1;
            access_request <= 1'b0;
        end else if (access_complete) begin
            access_busy <= 1'b0;
            access_done <= 1'b1;
            access_request <= 1'b0;
        end else if (access_busy & ~ind_ack) begin
            access_request <= 1'b1;
        end
    end

    // indirect data
    // lanes from 2*TAPS on have no register and read as zero.
    wire [5:0]       write_word;
    wire [5:0]       read_word;
    wire [LANES-1:0] read_lane;

    assign write_word = s_axil_awaddr[7:2];
    assign read_word = s_axil_araddr[7:2];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : data_lane
            reg  [31:0] value;
            wire        selected;

            assign selected = write_ind_data & (s_axil_awaddr[1:0] == 2'd0) & (write_word == WORD_IND_DATA + lane);

            always @(posedge gated_clk) begin
                if (rst)
                    value <= 32'd0;
                else if (access_load)
                    value <= ind_rdata[32*lane +: 32];
                else if (selected)
                    value <= (value & ~write_mask) | (s_axil_wdata & write_mask);
            end

            assign access_data[32*lane +: 32] = value;
            assign read_lane[lane] = (s_axil_araddr[1:0] == 2'd0) & (read_word == WORD_IND_DATA + lane);
        end
    endgenerate

    // read channel
    reg  [31:0] read_value;
    wire        read_fire;
    integer     index;

    assign read_fire = read_ready & s_axil_arvalid;

    always @* begin
        read_value = 32'd0;
        case (s_axil_araddr)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CTRL: read_value[1:0] = {adapt_enable, cancel_enable};
            ADDR_CHANNELS: read_value[2:0] = channels;
            ADDR_INTERVAL: read_value[3:0] = interval;
            ADDR_STEP: read_value[11:0] = {step_r3, 4'd0, step_r1};
            ADDR_STATUS: read_value[2:0] = {framing, sweep_active, core_busy};
            ADDR_SYMBOLS: read_value = symbol_count;
            ADDR_SWEEPS: read_value = sweep_count;
            ADDR_IND_ADDR: read_value[16:0] = {access_store, 6'd0, access_subband, access_group};
            ADDR_IND_CTRL: read_value[3:0] = {access_error, access_done, access_write, access_busy};
            default: read_value = 32'd0;
        endcase

        for (index = 0; index < LANES; index = index + 1) begin
            if (read_lane[index])
                read_value = access_data[32*index +: 32];
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            read_ready <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_ready <= ~read_fire & (~read_response | s_axil_rready);
            read_response <= read_fire | (read_response & ~s_axil_rready);
        end
    end

    always @(posedge gated_clk) begin
        if (read_fire)
            read_data <= read_value;
    end

    // outputs
    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;
    assign s_axil_bresp = 2'b00;
    assign s_axil_bvalid = write_response;
    assign s_axil_arready = read_ready;
    assign s_axil_rdata = read_data;
    assign s_axil_rresp = 2'b00;
    assign s_axil_rvalid = read_response;

    assign cfg_cancel_en = cancel_enable;
    assign cfg_adapt_en = adapt_enable;
    assign cfg_channels = channels;
    assign cfg_interval = interval;
    assign cfg_step_r1 = step_r1;
    assign cfg_step_r3 = step_r3;

    assign ind_req = access_request;
    assign ind_write = access_write;
    assign ind_store = access_store;
    assign ind_subband = access_subband;
    assign ind_group = access_group;
    assign ind_wdata = access_data;

endmodule
