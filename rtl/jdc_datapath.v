module jdc_datapath #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 in_valid,
    input  wire [148:0]         in_word,
    input  wire                 in_first,
    input  wire                 in_close,
    input  wire                 in_group_first,
    input  wire                 in_group_last,
    input  wire [1:0]           in_subband,
    input  wire [7:0]           in_group,
    input  wire                 in_cancel_en,
    input  wire                 in_adapt_en,
    input  wire [64*TAPS-1:0]   weights,
    output wire [63:0]          m_out_tdata,
    output wire                 m_out_tvalid,
    output wire                 m_out_tlast,
    output wire                 grad_valid,
    output wire                 grad_adapt,
    output wire                 grad_close,
    output wire [1:0]           grad_subband,
    output wire [7:0]           grad_group,
    output wire [64*TAPS-1:0]   grad_total
);

    // valid of the bin in each rank
    reg  [12:2] valid;
    wire [12:1] upstream_valid;

    always @(posedge clk) begin
        if (rst) begin
            valid <= 11'd0;
        end else begin
            valid <= {valid[11:2], in_valid};
        end
    end

    assign upstream_valid = {valid, in_valid};

    // one clock gate a rank, open for an incoming bin or a reset
    // ranks 10 to 12 carry both the output word and the gradient path,
    // rank 13 holds the accumulators
    wire [13:2] rank_clk;

    genvar rank;
    generate
        for (rank = 2; rank <= 13; rank = rank + 1) begin : gate
            jdc_clock_gate u_gate (
                .clk         (clk),
                .enable      (upstream_valid[rank-1] | rst),
                .test_enable (scan_en),
                .gated_clk   (rank_clk[rank])
            );
        end
    endgenerate

    // input word fields
    wire [31:0] received;
    wire [31:0] coefficient;
    wire [31:0] channel;
    wire [47:0] references;
    wire        grant;
    wire [3:0]  code;

    assign received = in_word[31:0];
    assign coefficient = in_word[63:32];
    assign channel = in_word[95:64];
    assign references = in_word[143:96];
    assign grant = in_word[144];
    assign code = in_word[148:145];

    // canceller, ranks 2 to 5
    wire [48*TAPS-1:0] cancel_taps;
    wire [31:0]        cancelled;

    jdc_ref_delay #(
        .TAPS (TAPS)
    ) u_cancel_taps (
        .clk    (rank_clk[2]),
        .rst    (rst),
        .first  (in_first),
        .ref_in (references),
        .taps   (cancel_taps)
    );

    jdc_canceller #(
        .TAPS (TAPS)
    ) u_canceller (
        .rank_clk  (rank_clk[5:2]),
        .cancel_en (in_cancel_en),
        .received  (received),
        .weights   (weights),
        .taps      (cancel_taps),
        .cancelled (cancelled)
    );

    // equalizer, ranks 6 to 8
    wire [31:0] coefficient_r5;
    wire [31:0] equalized;

    jdc_pipe #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_coefficient_pipe (
        .stage_clk (rank_clk[5:2]),
        .d         (coefficient),
        .q         (coefficient_r5)
    );

    jdc_equalizer u_equalizer (
        .rank_clk    (rank_clk[8:6]),
        .cancelled   (cancelled),
        .coefficient (coefficient_r5),
        .equalized   (equalized)
    );

    // bin tags to rank 8
    wire [19:0] tag_r8;

    jdc_pipe #(
        .WIDTH (20),
        .DEPTH (7)
    ) u_tag_pipe (
        .stage_clk (rank_clk[8:2]),
        .d         ({in_adapt_en, in_group, in_subband, in_group_last, in_group_first,
                     in_close, in_first, grant, code}),
        .q         (tag_r8)
    );

    // slicer, rank 9
    wire [31:0] equalized_r9;
    wire [3:0]  code_r9;
    wire [11:0] index;
    wire [13:0] error;
    wire [13:0] level;

    jdc_slicer u_slicer (
        .clk           (rank_clk[9]),
        .equalized     (equalized),
        .code          (tag_r8[3:0]),
        .equalized_out (equalized_r9),
        .code_out      (code_r9),
        .index         (index),
        .error         (error),
        .level         (level)
    );

    wire        grant_r9;
    wire        first_r9;
    wire        close_r9;
    wire        group_first_r9;
    wire        group_last_r9;
    wire [1:0]  subband_r9;
    wire [7:0]  group_r9;
    wire        adapt_r9;

    jdc_pipe #(
        .WIDTH (16),
        .DEPTH (1)
    ) u_tag_r9 (
        .stage_clk (rank_clk[9]),
        .d         (tag_r8[19:4]),
        .q         ({adapt_r9, group_r9, subband_r9, group_last_r9, group_first_r9,
                     close_r9, first_r9, grant_r9})
    );

    // output word, ranks 10 to 12
    jdc_output u_output (
        .clk         (clk),
        .rst         (rst),
        .rank_clk    (rank_clk[12:10]),
        .equalized   (equalized_r9),
        .index       (index),
        .code        (code_r9),
        .grant       (grant_r9),
        .error       (error),
        .first       (first_r9),
        .close       (close_r9),
        .last_valid  (valid[11]),
        .m_out_tdata (m_out_tdata),
        .m_out_tlast (m_out_tlast)
    );

    assign m_out_tvalid = valid[12];

    // remodulation and residual sign, ranks 10 and 11
    wire [31:0] channel_r9;
    wire [31:0] cancelled_r9;
    wire [1:0]  negative;

    jdc_pipe #(
        .WIDTH (32),
        .DEPTH (8)
    ) u_channel_pipe (
        .stage_clk (rank_clk[9:2]),
        .d         (channel),
        .q         (channel_r9)
    );

    jdc_pipe #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_cancelled_pipe (
        .stage_clk (rank_clk[9:6]),
        .d         (cancelled),
        .q         (cancelled_r9)
    );

    jdc_remod u_remod (
        .rank_clk  (rank_clk[11:10]),
        .channel   (channel_r9),
        .level     (level),
        .cancelled (cancelled_r9),
        .grant     (grant_r9),
        .negative  (negative)
    );

    // references of bin k follow it from the rank 2 taps into a second
    // delay line, which lines up bins k to k-2 with the sign of bin k
    wire [47:0]        references_r10;
    wire [48*TAPS-1:0] gradient_taps;

    jdc_pipe #(
        .WIDTH (48),
        .DEPTH (8)
    ) u_reference_pipe (
        .stage_clk (rank_clk[10:3]),
        .d         ({cancel_taps[24*TAPS +: 24], cancel_taps[23:0]}),
        .q         (references_r10)
    );

    wire        first_r10;
    wire        close_r10;
    wire        group_first_r10;
    wire        group_last_r10;
    wire [1:0]  subband_r10;
    wire [7:0]  group_r10;
    wire        adapt_r10;

    jdc_pipe #(
        .WIDTH (15),
        .DEPTH (1)
    ) u_tag_r10 (
        .stage_clk (rank_clk[10]),
        .d         ({adapt_r9, group_r9, subband_r9, group_last_r9, group_first_r9,
                     close_r9, first_r9}),
        .q         ({adapt_r10, group_r10, subband_r10, group_last_r10, group_first_r10,
                     close_r10, first_r10})
    );

    jdc_ref_delay #(
        .TAPS (TAPS)
    ) u_gradient_taps (
        .clk    (rank_clk[11]),
        .rst    (rst),
        .first  (first_r10),
        .ref_in (references_r10),
        .taps   (gradient_taps)
    );

    wire        close_r11;
    wire        group_first_r11;
    wire        group_last_r11;
    wire [1:0]  subband_r11;
    wire [7:0]  group_r11;
    wire        adapt_r11;

    jdc_pipe #(
        .WIDTH (14),
        .DEPTH (1)
    ) u_tag_r11 (
        .stage_clk (rank_clk[11]),
        .d         ({adapt_r10, group_r10, subband_r10, group_last_r10, group_first_r10,
                     close_r10}),
        .q         ({adapt_r11, group_r11, subband_r11, group_last_r11, group_first_r11,
                     close_r11})
    );

    // gradient terms and group accumulators, ranks 12 and 13
    jdc_accumulators #(
        .TAPS (TAPS)
    ) u_accumulators (
        .clk          (clk),
        .rst          (rst),
        .rank_clk     (rank_clk[13:12]),
        .negative     (negative),
        .taps         (gradient_taps),
        .group_first  (group_first_r11),
        .group_last   (group_last_r11),
        .close        (close_r11),
        .adapt        (adapt_r11),
        .subband      (subband_r11),
        .group        (group_r11),
        .term_valid   (valid[12]),
        .grad_valid   (grad_valid),
        .grad_adapt   (grad_adapt),
        .grad_close   (grad_close),
        .grad_subband (grad_subband),
        .grad_group   (grad_group),
        .grad_total   (grad_total)
    );

endmodule
