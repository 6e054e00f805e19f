module jdc_canceller #(
    parameter TAPS = 2
) (
    input  wire [3:0]           rank_clk,
    input  wire                 cancel_en,
    input  wire [31:0]          received,
    input  wire [64*TAPS-1:0]   weights,
    input  wire [48*TAPS-1:0]   taps,
    output wire [31:0]          cancelled
);

    localparam LANES = 2 * TAPS;
    localparam PRODUCTS = 2 * LANES;
    localparam WIDTH = 32;

    // rows of one part: six booth rows and one row of negation bits for each
    // product, then 1024 Y and the constant
    localparam ROWS = 7 * PRODUCTS + 2;
    localparam LEVELS = levels_to(ROWS, 2);
    localparam SPLIT = levels_to(ROWS, 6);
    localparam TREE_ROWS = rows_before(ROWS, LEVELS + 1);

    // the constant holds the rounding offset 511 and the sign corrections of
    // every row whose top bit is inverted
    localparam [WIDTH-1:0] CONSTANT = 32'd511 - 32'd33554432 - PRODUCTS * 32'd178913280;

    // radix-4 booth digit of three multiplier bits as {negative, double, single}
    function [2:0] booth;
        input [2:0] bits;
        begin
            booth[0] = bits[1] ^ bits[0];
            booth[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth[2] = bits[2];
        end
    endfunction

    // digit times a 16-bit multiplicand in 18 bits, with its sign bit inverted
    function [17:0] partial;
        input [15:0] multiplicand;
        input [2:0]  digit;
        begin
            partial = (({18{digit[0]}} & {{2{multiplicand[15]}}, multiplicand})
                    | ({18{digit[1]}} & {multiplicand[15], multiplicand, 1'b0}))
                    ^ {~digit[2], {17{digit[2]}}};
        end
    endfunction

    // rows left after a number of carry-save levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer step;
        begin
            rows_after = rows;
            for (step = 0; step < levels; step = step + 1) begin
                if (rows_after > 2) begin
                    rows_after = rows_after - rows_after / 3;
                end
            end
        end
    endfunction

    function integer rows_before;
        input integer rows;
        input integer levels;
        integer step;
        begin
            rows_before = 0;
            for (step = 0; step < levels; step = step + 1) begin
                rows_before = rows_before + rows_after(rows, step);
            end
        end
    endfunction

    function integer levels_to;
        input integer rows;
        input integer limit;
        begin
            levels_to = 0;
            while (rows_after(rows, levels_to) > limit) begin
                levels_to = levels_to + 1;
            end
        end
    endfunction

    // rank 2, a disabled canceller multiplies by zero weights
    reg [64*TAPS-1:0] weight_r2;
    reg [31:0]        received_r2;

    always @(posedge rank_clk[0]) begin
        weight_r2 <= cancel_en ? weights : {64*TAPS{1'b0}};
        received_r2 <= received;
    end

    // booth digits of every reference part
    wire [36*LANES-1:0] digits;

    genvar lane;
    genvar component;
    genvar digit;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : encode
            for (component = 0; component < 2; component = component + 1) begin : side
                wire [12:0] extended;

                assign extended = {taps[24*lane+12*component +: 12], 1'b0};

                for (digit = 0; digit < 6; digit = digit + 1) begin : radix
                    assign digits[36*lane+18*component+3*digit +: 3] = booth(extended[2*digit +: 3]);
                end
            end
        end
    endgenerate

    // ranks 3 and 4, carry-save sum of 1024 Y + 511 - S for each part,
    // split between the ranks after the level that leaves six rows
    wire [4*WIDTH-1:0] rows_r4;

    genvar part;
    genvar product;
    genvar stage;
    genvar group;
    generate
        for (part = 0; part < 2; part = part + 1) begin : tree
            wire [WIDTH*TREE_ROWS-1:0] rows;

            // real part sums wr rr - wi ri, imaginary part wr ri + wi rr,
            // and the tree takes each product negated
            for (product = 0; product < PRODUCTS; product = product + 1) begin : multiply
                localparam HALF = product % 2;
                localparam NEGATE = (part == 1 || HALF == 0) ? 1 : 0;
                localparam SOURCE = product / 2;
                localparam COMPONENT = HALF ^ part;

                wire [15:0] multiplicand;
                wire [11:0] negative;

                assign multiplicand = weight_r2[32*SOURCE+16*HALF +: 16];

                for (digit = 0; digit < 6; digit = digit + 1) begin : radix
                    wire [2:0]  code;
                    wire [17:0] value;

                    assign code = digits[36*SOURCE+18*COMPONENT+3*digit +: 3] ^ {NEGATE[0], 2'b00};
                    assign value = partial(multiplicand, code);
                    assign rows[WIDTH*(7*product+digit) +: WIDTH] = {14'd0, value} << (2 * digit);
                    assign negative[2*digit +: 2] = {1'b0, code[2]};
                end

                assign rows[WIDTH*(7*product+6) +: WIDTH] = {20'd0, negative};
            end

            assign rows[WIDTH*7*PRODUCTS +: WIDTH] = {6'd0, ~received_r2[16*part+15], received_r2[16*part +: 15], 10'd0};
            assign rows[WIDTH*(7*PRODUCTS+1) +: WIDTH] = CONSTANT;

            for (stage = 0; stage < LEVELS; stage = stage + 1) begin : compress
                localparam INPUTS = rows_after(ROWS, stage);
                localparam OUTPUTS = rows_after(ROWS, stage + 1);
                localparam BASE = rows_before(ROWS, stage);
                localparam NEXT = rows_before(ROWS, stage + 1);
                localparam REST = INPUTS % 3;

                wire [WIDTH*OUTPUTS-1:0] result;

                for (group = 0; group < INPUTS / 3; group = group + 1) begin : adder
                    wire [WIDTH-1:0] first;
                    wire [WIDTH-1:0] second;
                    wire [WIDTH-1:0] third;

                    assign first = rows[WIDTH*(BASE+3*group) +: WIDTH];
                    assign second = rows[WIDTH*(BASE+3*group+1) +: WIDTH];
                    assign third = rows[WIDTH*(BASE+3*group+2) +: WIDTH];
                    assign result[WIDTH*2*group +: WIDTH] = first ^ second ^ third;
                    assign result[WIDTH*(2*group+1) +: WIDTH] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                                                 | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                                                 | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
                end

                if (REST > 0) begin : carry_over
                    assign result[WIDTH*2*(INPUTS/3) +: WIDTH*REST] = rows[WIDTH*(BASE+INPUTS-REST) +: WIDTH*REST];
                end

                if (stage + 1 == SPLIT) begin : rank3
                    reg [WIDTH*OUTPUTS-1:0] held;

                    always @(posedge rank_clk[1]) begin
                        held <= result;
                    end

                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = held;
                end else if (stage + 1 == LEVELS) begin : rank4
                    reg [WIDTH*OUTPUTS-1:0] held;

                    always @(posedge rank_clk[2]) begin
                        held <= result;
                    end

                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = held;
                end else begin : direct
                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = result;
                end
            end

            assign rows_r4[2*WIDTH*part +: 2*WIDTH] = rows[WIDTH*(TREE_ROWS-2) +: 2*WIDTH];
        end
    endgenerate

    // rank 5, one carry-propagate add, Y - floor((S + 512) / 1024) taken as
    // floor((1024 Y + 511 - S) / 1024), then saturate
    wire [WIDTH-1:0] real_difference;
    wire [WIDTH-1:0] imag_difference;
    wire [21:0]      real_quotient;
    wire [21:0]      imag_quotient;
    wire [15:0]      real_result;
    wire [15:0]      imag_result;

    assign real_difference = rows_r4[0 +: WIDTH] + rows_r4[WIDTH +: WIDTH];
    assign imag_difference = rows_r4[2*WIDTH +: WIDTH] + rows_r4[3*WIDTH +: WIDTH];
    assign real_quotient = real_difference[31:10];
    assign imag_quotient = imag_difference[31:10];

    // the bits below the rounding point only feed carries
    wire unused_fraction;

    assign unused_fraction = ^{real_difference[9:0], imag_difference[9:0]};

    assign real_result = (real_quotient[21:15] == {7{real_quotient[21]}}) ? real_quotient[15:0]
                       : {real_quotient[21], {15{~real_quotient[21]}}};
    assign imag_result = (imag_quotient[21:15] == {7{imag_quotient[21]}}) ? imag_quotient[15:0]
                       : {imag_quotient[21], {15{~imag_quotient[21]}}};

    reg [31:0] cancelled_r5;

    always @(posedge rank_clk[3]) begin
        cancelled_r5 <= {imag_result, real_result};
    end

    assign cancelled = cancelled_r5;

endmodule
