module jdc_equalizer (
    input  wire [2:0]  rank_clk,
    input  wire [31:0] cancelled,
    input  wire [31:0] coefficient,
    output wire [31:0] equalized
);

    // rank 6, Z is split into a signed upper and an unsigned lower byte
    wire signed [15:0] coef_re;
    wire signed [15:0] coef_im;
    wire signed [7:0]  cancelled_re_high;
    wire signed [7:0]  cancelled_im_high;
    wire signed [8:0]  cancelled_re_low;
    wire signed [8:0]  cancelled_im_low;
    wire signed [24:0] real_high;
    wire signed [24:0] real_low;
    wire signed [24:0] imag_high;
    wire signed [24:0] imag_low;

    assign coef_re = coefficient[15:0];
    assign coef_im = coefficient[31:16];
    assign cancelled_re_high = cancelled[15:8];
    assign cancelled_im_high = cancelled[31:24];
    assign cancelled_re_low = {1'b0, cancelled[7:0]};
    assign cancelled_im_low = {1'b0, cancelled[23:16]};

    assign real_high = coef_re * cancelled_re_high - coef_im * cancelled_im_high;
    assign real_low = coef_re * cancelled_re_low - coef_im * cancelled_im_low;
    assign imag_high = coef_re * cancelled_im_high + coef_im * cancelled_re_high;
    assign imag_low = coef_re * cancelled_im_low + coef_im * cancelled_re_low;

    reg [24:0] real_high_r6;
    reg [24:0] real_low_r6;
    reg [24:0] imag_high_r6;
    reg [24:0] imag_low_r6;

    always @(posedge rank_clk[0]) begin
        real_high_r6 <= real_high;
        real_low_r6 <= real_low;
        imag_high_r6 <= imag_high;
        imag_low_r6 <= imag_low;
    end

    // rank 7, exact Q5.27 product plus the rounding half
    wire [32:0] real_rounded;
    wire [32:0] imag_rounded;

    assign real_rounded = {real_high_r6, 8'd0} + {{8{real_low_r6[24]}}, real_low_r6} + 33'd2048;
    assign imag_rounded = {imag_high_r6, 8'd0} + {{8{imag_low_r6[24]}}, imag_low_r6} + 33'd2048;

    // the bits below the rounding point only feed carries
    wire unused_fraction;

    assign unused_fraction = ^{real_rounded[11:0], imag_rounded[11:0]};

    reg [20:0] real_quotient;
    reg [20:0] imag_quotient;

    always @(posedge rank_clk[1]) begin
        real_quotient <= real_rounded[32:12];
        imag_quotient <= imag_rounded[32:12];
    end

    // rank 8, saturate
    wire [15:0] real_result;
    wire [15:0] imag_result;

    assign real_result = (real_quotient[20:15] == {6{real_quotient[20]}}) ? real_quotient[15:0]
                       : {real_quotient[20], {15{~real_quotient[20]}}};
    assign imag_result = (imag_quotient[20:15] == {6{imag_quotient[20]}}) ? imag_quotient[15:0]
                       : {imag_quotient[20], {15{~imag_quotient[20]}}};

    reg [31:0] equalized_r8;

    always @(posedge rank_clk[2]) begin
        equalized_r8 <= {imag_result, real_result};
    end

    assign equalized = equalized_r8;

endmodule
