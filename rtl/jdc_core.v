module jdc_core #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire [159:0]         s_bin_tdata,
    input  wire                 s_bin_tvalid,
    input  wire                 s_bin_tlast,
    output wire                 s_bin_tready,
    output wire [63:0]          m_out_tdata,
    output wire                 m_out_tvalid,
    output wire                 m_out_tlast,
    input  wire                 cfg_cancel_en,
    input  wire                 cfg_adapt_en,
    input  wire [2:0]           cfg_channels,
    input  wire [3:0]           cfg_interval,
    input  wire [3:0]           cfg_step_r1,
    input  wire [3:0]           cfg_step_r3,
    input  wire                 axil_rst,
    input  wire                 ind_req,
    input  wire                 ind_write,
    input  wire                 ind_store,
    input  wire [1:0]           ind_subband,
    input  wire [7:0]           ind_group,
    input  wire [64*TAPS-1:0]   ind_wdata,
    output wire                 ind_ack,
    output wire [64*TAPS-1:0]   ind_rdata,
    output wire                 core_busy,
    output wire                 sweep_active,
    output wire                 symbol_event,
    output wire                 sweep_event,
    output wire                 framing_event
);

    localparam WIDTH = 64 * TAPS;

    // stream
    wire             load_current;
    wire             first_accept;
    wire             close_accept;
    wire             framing;
    wire             in_symbol;
    wire             dropping;
    wire             closing_wait;
    wire             r1_valid;
    wire [148:0]     r1_word;
    wire             r1_first;
    wire             r1_close;
    wire             r1_group_first;
    wire             r1_group_last;
    wire             r1_prefetch;
    wire [1:0]       r1_subband;
    wire [7:0]       r1_group;
    wire             snap_cancel_en;
    wire             snap_adapt_en;
    wire [3:0]       snap_interval;
    wire [3:0]       snap_step_r1;
    wire [3:0]       snap_step_r3;
    wire             start_allowed;
    wire             closing_done;

    // weight registers
    wire [2:0]       weight_read_enable;
    wire [7:0]       weight_read_address;
    wire             first_ready;
    wire [WIDTH-1:0] weights;

    // gradient store
    wire             grad_valid;
    wire             grad_adapt;
    wire             grad_close;
    wire [1:0]       grad_subband;
    wire [7:0]       grad_group;
    wire [WIDTH-1:0] grad_total;
    wire [2:0]       gradient_enable;
    wire [2:0]       gradient_write;
    wire [23:0]      gradient_address;
    wire [WIDTH-1:0] gradient_data;
    wire             gradient_busy;

    // sequencer
    wire             clearing;
    wire [7:0]       clear_address;
    wire             clear_enable;
    wire [2:0]       sweep_enable;
    wire             sweep_write;
    wire [7:0]       sweep_address;
    wire [WIDTH-1:0] sweep_data;
    wire             update_hold;
    wire             first_write;
    wire             sweep_done;

    // host access
    wire             host_request;
    wire             core_idle;
    wire [5:0]       host_enable;
    wire             host_write;
    wire [7:0]       host_address;
    wire [WIDTH-1:0] host_data;
    wire             host_write_issue;

    // store ports, weights 0 to 2 and gradients 3 to 5
    wire [6*WIDTH-1:0] read_data;
    wire [5:0]       sweep_read_blocked;
    wire [5:0]       sweep_write_blocked;
    wire [5:0]       host_blocked;
    wire [5:0]       read_hit;

    // status pulses
    reg  [1:0]       symbol_pulse;
    reg  [1:0]       sweep_pulse;
    reg  [1:0]       framing_pulse;

    genvar b;

    assign start_allowed = ~clearing & first_ready & ~closing_wait & ~host_request;
    assign core_idle = ~rst & ~clearing & ~s_bin_tready & ~in_symbol & ~dropping & ~r1_valid & ~closing_wait
                       & ~gradient_busy & ~update_hold & ~sweep_active & first_ready;
    assign clear_enable = clearing & ~rst;

    jdc_stream u_stream (
        .clk            (clk),
        .rst            (rst),
        .s_bin_tdata    (s_bin_tdata),
        .s_bin_tvalid   (s_bin_tvalid),
        .s_bin_tlast    (s_bin_tlast),
        .s_bin_tready   (s_bin_tready),
        .cfg_cancel_en  (cfg_cancel_en),
        .cfg_adapt_en   (cfg_adapt_en),
        .cfg_channels   (cfg_channels),
        .cfg_interval   (cfg_interval),
        .cfg_step_r1    (cfg_step_r1),
        .cfg_step_r3    (cfg_step_r3),
        .start_allowed  (start_allowed),
        .closing_done   (closing_done),
        .load_current   (load_current),
        .first_accept   (first_accept),
        .close_accept   (close_accept),
        .framing        (framing),
        .in_symbol      (in_symbol),
        .dropping       (dropping),
        .closing_wait   (closing_wait),
        .r1_valid       (r1_valid),
        .r1_word        (r1_word),
        .r1_first       (r1_first),
        .r1_close       (r1_close),
        .r1_group_first (r1_group_first),
        .r1_group_last  (r1_group_last),
        .r1_prefetch    (r1_prefetch),
        .r1_subband     (r1_subband),
        .r1_group       (r1_group),
        .snap_cancel_en (snap_cancel_en),
        .snap_adapt_en  (snap_adapt_en),
        .snap_interval  (snap_interval),
        .snap_step_r1   (snap_step_r1),
        .snap_step_r3   (snap_step_r3)
    );

    jdc_weight_regs #(
        .TAPS (TAPS)
    ) u_weight_regs (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .load_current  (load_current),
        .first_accept  (first_accept),
        .in_symbol     (in_symbol),
        .r1_valid      (r1_valid),
        .r1_prefetch   (r1_prefetch),
        .r1_subband    (r1_subband),
        .r1_group      (r1_group),
        .clearing      (clearing),
        .update_hold   (update_hold),
        .first_write   (first_write),
        .host_write    (host_write_issue),
        .bypass_hit    (read_hit[2:0]),
        .sweep_data    (sweep_data),
        .read_data0    (read_data[WIDTH-1:0]),
        .read_data1    (read_data[2*WIDTH-1:WIDTH]),
        .read_data2    (read_data[3*WIDTH-1:2*WIDTH]),
        .read_enable   (weight_read_enable),
        .read_address  (weight_read_address),
        .first_ready   (first_ready),
        .weights       (weights)
    );

    jdc_datapath #(
        .TAPS (TAPS)
    ) u_datapath (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .in_valid       (r1_valid),
        .in_word        (r1_word),
        .in_first       (r1_first),
        .in_close       (r1_close),
        .in_group_first (r1_group_first),
        .in_group_last  (r1_group_last),
        .in_subband     (r1_subband),
        .in_group       (r1_group),
        .in_cancel_en   (snap_cancel_en),
        .in_adapt_en    (snap_adapt_en),
        .weights        (weights),
        .m_out_tdata    (m_out_tdata),
        .m_out_tvalid   (m_out_tvalid),
        .m_out_tlast    (m_out_tlast),
        .grad_valid     (grad_valid),
        .grad_adapt     (grad_adapt),
        .grad_close     (grad_close),
        .grad_subband   (grad_subband),
        .grad_group     (grad_group),
        .grad_total     (grad_total)
    );

    jdc_gradient_store #(
        .TAPS (TAPS)
    ) u_gradient_store (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .grad_valid   (grad_valid),
        .grad_adapt   (grad_adapt),
        .grad_close   (grad_close),
        .grad_subband (grad_subband),
        .grad_group   (grad_group),
        .grad_total   (grad_total),
        .read_hit     (read_hit[5:3]),
        .read_data0   (read_data[4*WIDTH-1:3*WIDTH]),
        .read_data1   (read_data[5*WIDTH-1:4*WIDTH]),
        .read_data2   (read_data[6*WIDTH-1:5*WIDTH]),
        .port_enable  (gradient_enable),
        .port_write   (gradient_write),
        .port_address (gradient_address),
        .write_data   (gradient_data),
        .closing_done (closing_done),
        .busy         (gradient_busy)
    );

    jdc_sequencer #(
        .TAPS (TAPS)
    ) u_sequencer (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (scan_en),
        .symbol_close           (r1_valid & r1_close),
        .snap_adapt_en          (snap_adapt_en),
        .snap_interval          (snap_interval),
        .snap_step_r1           (snap_step_r1),
        .snap_step_r3           (snap_step_r3),
        .closing_wait           (closing_wait),
        .weight_read_blocked    (sweep_read_blocked[2:0]),
        .weight_write_blocked   (sweep_write_blocked[2:0]),
        .gradient_read_blocked  (sweep_read_blocked[5:3]),
        .gradient_write_blocked (sweep_write_blocked[5:3]),
        .weight_data0           (read_data[WIDTH-1:0]),
        .weight_data1           (read_data[2*WIDTH-1:WIDTH]),
        .weight_data2           (read_data[3*WIDTH-1:2*WIDTH]),
        .gradient_data0         (read_data[4*WIDTH-1:3*WIDTH]),
        .gradient_data1         (read_data[5*WIDTH-1:4*WIDTH]),
        .gradient_data2         (read_data[6*WIDTH-1:5*WIDTH]),
        .clearing               (clearing),
        .clear_address          (clear_address),
        .sweep_enable           (sweep_enable),
        .sweep_write            (sweep_write),
        .sweep_address          (sweep_address),
        .sweep_data             (sweep_data),
        .update_hold            (update_hold),
        .first_write            (first_write),
        .sweep_active           (sweep_active),
        .sweep_done             (sweep_done)
    );

    jdc_host_access #(
        .TAPS (TAPS)
    ) u_host_access (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .axil_rst     (axil_rst),
        .ind_req      (ind_req),
        .ind_write    (ind_write),
        .ind_store    (ind_store),
        .ind_subband  (ind_subband),
        .ind_group    (ind_group),
        .ind_wdata    (ind_wdata),
        .ind_ack      (ind_ack),
        .ind_rdata    (ind_rdata),
        .core_idle    (core_idle),
        .port_blocked (host_blocked),
        .read_data0   (read_data[WIDTH-1:0]),
        .read_data1   (read_data[2*WIDTH-1:WIDTH]),
        .read_data2   (read_data[3*WIDTH-1:2*WIDTH]),
        .read_data3   (read_data[4*WIDTH-1:3*WIDTH]),
        .read_data4   (read_data[5*WIDTH-1:4*WIDTH]),
        .read_data5   (read_data[6*WIDTH-1:5*WIDTH]),
        .request      (host_request),
        .port_enable  (host_enable),
        .port_write   (host_write),
        .port_address (host_address),
        .port_data    (host_data),
        .write_issue  (host_write_issue)
    );

    // weight macros
    generate
        for (b = 0; b < 3; b = b + 1) begin : weight_store
            jdc_store_port #(
                .WIDTH (WIDTH)
            ) u_port (
                .clk                 (clk),
                .scan_en             (scan_en),
                .clear_enable        (clear_enable),
                .clear_address       (clear_address),
                .stream_enable       (weight_read_enable[b]),
                .stream_write        (1'b0),
                .stream_address      (weight_read_address),
                .stream_data         ({WIDTH{1'b0}}),
                .sweep_selected      (sweep_active),
                .sweep_enable        (sweep_enable[b]),
                .sweep_write         (sweep_write),
                .sweep_address       (sweep_address),
                .sweep_data          (sweep_data),
                .host_enable         (host_enable[b]),
                .host_write          (host_write),
                .host_address        (host_address),
                .host_data           (host_data),
                .sweep_read_blocked  (sweep_read_blocked[b]),
                .sweep_write_blocked (sweep_write_blocked[b]),
                .host_blocked        (host_blocked[b]),
                .read_hit            (read_hit[b]),
                .read_data           (read_data[(b+1)*WIDTH-1:b*WIDTH])
            );
        end
    endgenerate

    // gradient macros, the sweep writes zero
    generate
        for (b = 0; b < 3; b = b + 1) begin : gradient_store
            jdc_store_port #(
                .WIDTH (WIDTH)
            ) u_port (
                .clk                 (clk),
                .scan_en             (scan_en),
                .clear_enable        (clear_enable),
                .clear_address       (clear_address),
                .stream_enable       (gradient_enable[b]),
                .stream_write        (gradient_write[b]),
                .stream_address      (gradient_address[8*b+7:8*b]),
                .stream_data         (gradient_data),
                .sweep_selected      (sweep_active),
                .sweep_enable        (sweep_enable[b]),
                .sweep_write         (sweep_write),
                .sweep_address       (sweep_address),
                .sweep_data          ({WIDTH{1'b0}}),
                .host_enable         (host_enable[b+3]),
                .host_write          (host_write),
                .host_address        (host_address),
                .host_data           (host_data),
                .sweep_read_blocked  (sweep_read_blocked[b+3]),
                .sweep_write_blocked (sweep_write_blocked[b+3]),
                .host_blocked        (host_blocked[b+3]),
                .read_hit            (read_hit[b+3]),
                .read_data           (read_data[(b+4)*WIDTH-1:(b+3)*WIDTH])
            );
        end
    endgenerate

    // status, two cycles per event so that one axil_clk edge sees each
    always @(posedge clk) begin
        symbol_pulse <= {symbol_pulse[0], close_accept & ~rst};
        sweep_pulse <= {sweep_pulse[0], sweep_done & ~rst};
        framing_pulse <= {framing_pulse[0], framing & ~rst};
    end

    assign symbol_event = |symbol_pulse;
    assign sweep_event = |sweep_pulse;
    assign framing_event = |framing_pulse;
    assign core_busy = rst | clearing;

endmodule
