module jdc_accumulators #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [1:0]           rank_clk,
    input  wire [1:0]           negative,
    input  wire [48*TAPS-1:0]   taps,
    input  wire                 group_first,
    input  wire                 group_last,
    input  wire                 close,
    input  wire                 adapt,
    input  wire [1:0]           subband,
    input  wire [7:0]           group,
    input  wire                 term_valid,
    output wire                 grad_valid,
    output wire                 grad_adapt,
    output wire                 grad_close,
    output wire [1:0]           grad_subband,
    output wire [7:0]           grad_group,
    output wire [64*TAPS-1:0]   grad_total
);

    localparam LANES = 2 * TAPS;

    // rank 12 tags
    reg        group_first_r12;
    reg        group_last_r12;
    reg        close_r12;
    reg        adapt_r12;
    reg [1:0]  subband_r12;
    reg [7:0]  group_r12;

    always @(posedge rank_clk[0]) begin
        group_first_r12 <= group_first;
        group_last_r12 <= group_last;
        close_r12 <= close;
        adapt_r12 <= adapt;
        subband_r12 <= subband;
        group_r12 <= group;
    end

    // rank 13 tags and the group end pulse
    reg        valid_r13;
    reg        close_r13;
    reg        adapt_r13;
    reg [1:0]  subband_r13;
    reg [7:0]  group_r13;

    always @(posedge clk) begin
        if (rst) begin
            valid_r13 <= 1'b0;
        end else begin
            valid_r13 <= term_valid & group_last_r12;
        end
    end

    always @(posedge rank_clk[1]) begin
        close_r13 <= close_r12;
        adapt_r13 <= adapt_r12;
        subband_r13 <= subband_r12;
        group_r13 <= group_r12;
    end

    // the restart select takes the reset too, so that the loop holds one
    // add, one saturation and one mux
    wire restart;

    assign restart = group_first_r12 | rst;

    genvar lane;
    genvar part;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : term
            // rank 12, csgn(e) x conj(R) in Q1.11
            wire signed [13:0] ref_re;
            wire signed [13:0] ref_im;
            wire signed [13:0] term_re;
            wire signed [13:0] term_im;
            reg  [27:0]        term_r12;

            assign ref_re = {{2{taps[24*lane+11]}}, taps[24*lane +: 12]};
            assign ref_im = {{2{taps[24*lane+23]}}, taps[24*lane+12 +: 12]};

            assign term_re = (negative[0] ? -ref_re : ref_re) + (negative[1] ? -ref_im : ref_im);
            assign term_im = (negative[1] ? -ref_re : ref_re) + (negative[0] ? ref_im : -ref_im);

            always @(posedge rank_clk[0]) begin
                term_r12 <= {term_im, term_re};
            end

            // rank 13, one saturating accumulator a part, in Q2.14
            for (part = 0; part < 2; part = part + 1) begin : accumulate
                wire [16:0] addend;
                wire [15:0] first_value;
                wire [17:0] sum;
                wire [15:0] sum_value;
                reg  [15:0] total;

                assign addend = {term_r12[14*part +: 14], 3'b000};
                assign first_value = (addend[16:15] == 2'b01) ? 16'h7fff : addend[15:0];
                assign sum = {{2{total[15]}}, total} + {addend[16], addend};
                assign sum_value = (sum[17:15] == {3{sum[17]}}) ? sum[15:0] : {sum[17], {15{~sum[17]}}};

                always @(posedge rank_clk[1]) begin
                    if (restart) begin
                        total <= rst ? 16'd0 : first_value;
                    end else begin
                        total <= sum_value;
                    end
                end

                assign grad_total[32*lane+16*part +: 16] = total;
            end
        end
    endgenerate

    assign grad_valid = valid_r13;
    assign grad_adapt = adapt_r13;
    assign grad_close = close_r13;
    assign grad_subband = subband_r13;
    assign grad_group = group_r13;

endmodule
