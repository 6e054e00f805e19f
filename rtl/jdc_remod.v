module jdc_remod (
    input  wire [1:0]  rank_clk,
    input  wire [31:0] channel,
    input  wire [13:0] level,
    input  wire [31:0] cancelled,
    input  wire        grant,
    output wire [1:0]  negative
);

    // rank 10, H x D with D = level x 2^9, since the decision has no bits below 9
    wire signed [15:0] channel_re;
    wire signed [15:0] channel_im;
    wire signed [6:0]  level_re;
    wire signed [6:0]  level_im;
    wire signed [22:0] product_rr;
    wire signed [22:0] product_ii;
    wire signed [22:0] product_ri;
    wire signed [22:0] product_ir;

    assign channel_re = channel[15:0];
    assign channel_im = channel[31:16];
    assign level_re = level[6:0];
    assign level_im = level[13:7];

    assign product_rr = channel_re * level_re;
    assign product_ii = channel_im * level_im;
    assign product_ri = channel_re * level_im;
    assign product_ir = channel_im * level_re;

    reg [22:0] product_rr_r10;
    reg [22:0] product_ii_r10;
    reg [22:0] product_ri_r10;
    reg [22:0] product_ir_r10;
    reg [31:0] cancelled_r10;
    reg        grant_r10;

    always @(posedge rank_clk[0]) begin
        product_rr_r10 <= product_rr;
        product_ii_r10 <= product_ii;
        product_ri_r10 <= product_ri;
        product_ir_r10 <= product_ir;
        cancelled_r10 <= cancelled;
        grant_r10 <= grant;
    end

    // rank 11, e = Z - H x D is negative where Z x 2^5 < H x level
    wire signed [23:0] scaled_re;
    wire signed [23:0] scaled_im;
    wire signed [23:0] remodulated_re;
    wire signed [23:0] remodulated_im;
    wire               residual_re_negative;
    wire               residual_im_negative;

    assign scaled_re = {{3{cancelled_r10[15]}}, cancelled_r10[15:0], 5'd0};
    assign scaled_im = {{3{cancelled_r10[31]}}, cancelled_r10[31:16], 5'd0};
    assign remodulated_re = {product_rr_r10[22], product_rr_r10} - {product_ii_r10[22], product_ii_r10};
    assign remodulated_im = {product_ri_r10[22], product_ri_r10} + {product_ir_r10[22], product_ir_r10};
    assign residual_re_negative = scaled_re < remodulated_re;
    assign residual_im_negative = scaled_im < remodulated_im;

    // an ungranted bin takes the sign of Z itself
    reg [1:0] negative_r11;

    always @(posedge rank_clk[1]) begin
        negative_r11[0] <= grant_r10 ? residual_re_negative : cancelled_r10[15];
        negative_r11[1] <= grant_r10 ? residual_im_negative : cancelled_r10[31];
    end

    assign negative = negative_r11;

endmodule
