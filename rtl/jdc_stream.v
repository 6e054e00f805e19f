module jdc_stream (
    input  wire         clk,
    input  wire         rst,
    // bits 159:149 are reserved and never read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [159:0] s_bin_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         s_bin_tvalid,
    input  wire         s_bin_tlast,
    output reg          s_bin_tready,
    input  wire         cfg_cancel_en,
    input  wire         cfg_adapt_en,
    input  wire [2:0]   cfg_channels,
    input  wire [3:0]   cfg_interval,
    input  wire [3:0]   cfg_step_r1,
    input  wire [3:0]   cfg_step_r3,
    input  wire         start_allowed,
    input  wire         closing_done,
    output wire         load_current,
    output wire         first_accept,
    output wire         close_accept,
    output wire         framing,
    output reg          in_symbol,
    output reg          dropping,
    output reg          closing_wait,
    output reg          r1_valid,
    output reg  [148:0] r1_word,
    output reg          r1_first,
    output reg          r1_close,
    output reg          r1_group_first,
    output reg          r1_group_last,
    output reg          r1_prefetch,
    output reg  [1:0]   r1_subband,
    output reg  [7:0]   r1_group,
    output reg          snap_cancel_en,
    output reg          snap_adapt_en,
    output reg  [3:0]   snap_interval,
    output reg  [3:0]   snap_step_r1,
    output reg  [3:0]   snap_step_r3
);

    reg  [13:0] bin_index;
    reg  [2:0]  last_channel;
    wire [2:0]  channel_limit;

    wire accept;
    wire take;
    wire drop;
    wire at_end;

    assign accept = s_bin_tvalid & s_bin_tready;
    assign take = accept & ~dropping;
    assign drop = accept & dropping;

    // bin N-1 of the snapshot, N = 2048 x channels
    assign at_end = (bin_index[13:11] == last_channel) & (&bin_index[10:0]);

    assign close_accept = take & (s_bin_tlast | at_end);
    assign first_accept = take & ~in_symbol;
    assign load_current = take & (bin_index[3:0] == 4'd0);
    assign framing = (take & s_bin_tlast & ~at_end) | drop;

    // channel clamp, 0 counts as 1 and 7 as 6
    assign channel_limit = (cfg_channels == 3'd0) ? 3'd0 : (cfg_channels == 3'd7) ? 3'd5 : cfg_channels - 3'd1;

    // rank 1
    always @(posedge clk) begin
        r1_word <= s_bin_tdata[148:0];
        r1_first <= ~in_symbol;
        r1_close <= s_bin_tlast | at_end;
        r1_group_first <= bin_index[3:0] == 4'd0;
        r1_group_last <= (bin_index[3:0] == 4'd15) | s_bin_tlast | at_end;
        // prefetch at the ninth bin, so that a sweep started just ahead of the
        // symbol has already written the next group's word
        r1_prefetch <= (bin_index[3:0] == 4'd8) & ~s_bin_tlast & ~at_end;
        r1_subband <= bin_index[13:12];
        r1_group <= bin_index[11:4];
    end

    // configuration snapshot
    always @(posedge clk) begin
        if (first_accept) begin
            snap_cancel_en <= cfg_cancel_en;
            snap_adapt_en <= cfg_adapt_en;
            snap_interval <= cfg_interval;
            snap_step_r1 <= cfg_step_r1;
            snap_step_r3 <= cfg_step_r3;
            last_channel <= channel_limit;
        end
    end

    // framing and port control
    always @(posedge clk) begin
        if (rst) begin
            s_bin_tready <= 1'b0;
            in_symbol <= 1'b0;
            dropping <= 1'b0;
            closing_wait <= 1'b0;
            bin_index <= 14'd0;
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= take;

            if (close_accept) begin
                bin_index <= 14'd0;
                in_symbol <= 1'b0;
                dropping <= ~s_bin_tlast;
            end else if (take) begin
                bin_index <= bin_index + 14'd1;
                in_symbol <= 1'b1;
            end else if (drop & s_bin_tlast) begin
                dropping <= 1'b0;
            end

            if (close_accept) begin
                closing_wait <= 1'b1;
            end else if (closing_done) begin
                closing_wait <= 1'b0;
            end

            // the port stays open through a symbol and its dropped bins
            if (accept & s_bin_tlast) begin
                s_bin_tready <= 1'b0;
            end else if (take | in_symbol | dropping) begin
                s_bin_tready <= 1'b1;
            end else begin
                s_bin_tready <= start_allowed;
            end
        end
    end

endmodule
