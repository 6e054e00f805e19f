module rutland_jdc #(
    parameter TAPS = 2
) (
    input  wire         clk,
    input  wire         axil_clk,
    input  wire         rst_n,
    input  wire         axil_rst_n,

    input  wire [159:0] s_bin_tdata,
    input  wire         s_bin_tvalid,
    input  wire         s_bin_tlast,
    output wire         s_bin_tready,

    output wire [63:0]  m_out_tdata,
    output wire         m_out_tvalid,
    output wire         m_out_tlast,

    input  wire [255:0] dac_in,
    output wire [255:0] dac_out,

    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [7:0]   s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    input  wire         scan_en,
    // scan_in is left unread, because the chains are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]  scan_out
);

    // reset port registers
    reg core_reset;
    reg axil_reset;

    always @(posedge clk) begin
        core_reset <= ~rst_n;
    end

    always @(posedge axil_clk) begin
        axil_reset <= ~axil_rst_n;
    end

    // core
    wire                 cfg_cancel_en;
    wire                 cfg_adapt_en;
    wire [2:0]           cfg_channels;
    wire [3:0]           cfg_interval;
    wire [3:0]           cfg_step_r1;
    wire [3:0]           cfg_step_r3;
    wire                 ind_req;
    wire                 ind_write;
    wire                 ind_store;
    wire [1:0]           ind_subband;
    wire [7:0]           ind_group;
    wire [64*TAPS-1:0]   ind_wdata;
    wire                 ind_ack;
    wire [64*TAPS-1:0]   ind_rdata;
    wire                 core_busy;
    wire                 sweep_active;
    wire                 symbol_event;
    wire                 sweep_event;
    wire                 framing_event;

    jdc_core #(
        .TAPS (TAPS)
    ) u_core (
        .clk           (clk),
        .rst           (core_reset),
        .scan_en       (scan_en),
        .s_bin_tdata   (s_bin_tdata),
        .s_bin_tvalid  (s_bin_tvalid),
        .s_bin_tlast   (s_bin_tlast),
        .s_bin_tready  (s_bin_tready),
        .m_out_tdata   (m_out_tdata),
        .m_out_tvalid  (m_out_tvalid),
        .m_out_tlast   (m_out_tlast),
        .cfg_cancel_en (cfg_cancel_en),
        .cfg_adapt_en  (cfg_adapt_en),
        .cfg_channels  (cfg_channels),
        .cfg_interval  (cfg_interval),
        .cfg_step_r1   (cfg_step_r1),
        .cfg_step_r3   (cfg_step_r3),
        .axil_rst      (axil_reset),
        .ind_req       (ind_req),
        .ind_write     (ind_write),
        .ind_store     (ind_store),
        .ind_subband   (ind_subband),
        .ind_group     (ind_group),
        .ind_wdata     (ind_wdata),
        .ind_ack       (ind_ack),
        .ind_rdata     (ind_rdata),
        .core_busy     (core_busy),
        .sweep_active  (sweep_active),
        .symbol_event  (symbol_event),
        .sweep_event   (sweep_event),
        .framing_event (framing_event)
    );

    // register file
    jdc_regfile #(
        .TAPS (TAPS)
    ) u_regfile (
        .axil_clk       (axil_clk),
        .rst            (axil_reset),
        .scan_en        (scan_en),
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
        .core_rst       (core_reset),
        .core_busy      (core_busy),
        .sweep_active   (sweep_active),
        .symbol_event   (symbol_event),
        .sweep_event    (sweep_event),
        .framing_event  (framing_event),
        .cfg_cancel_en  (cfg_cancel_en),
        .cfg_adapt_en   (cfg_adapt_en),
        .cfg_channels   (cfg_channels),
        .cfg_interval   (cfg_interval),
        .cfg_step_r1    (cfg_step_r1),
        .cfg_step_r3    (cfg_step_r3),
        .ind_req        (ind_req),
        .ind_write      (ind_write),
        .ind_store      (ind_store),
        .ind_subband    (ind_subband),
        .ind_group      (ind_group),
        .ind_wdata      (ind_wdata),
        .ind_ack        (ind_ack),
        .ind_rdata      (ind_rdata)
    );

    // sample bus
    jdc_sample_bus u_sample_bus (
        .clk     (clk),
        .dac_in  (dac_in),
        .dac_out (dac_out)
    );

    assign scan_out = 24'd0;

endmodule
