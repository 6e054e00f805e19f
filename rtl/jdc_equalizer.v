module jdc_equalizer (
    input  wire [2:0]  rank_clk,
    input  wire [31:0] cancelled,
    input  wire [31:0] coefficient,
    output wire [31:0] equalized
);

    localparam WIDTH = 33;

    // rows of one part: eight booth rows and one row of negation bits for
    // each of the two products, then the constant
    localparam ROWS = 19;
    localparam LEVELS = levels_to(ROWS, 2);
    localparam TREE_ROWS = rows_before(ROWS, LEVELS + 1);

    // rounding half of 2^12 and the sign corrections of the booth rows
    localparam [WIDTH-1:0] CONSTANT = 33'd2048 - 33'd2863267840 - 33'd2863267840;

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

    // booth digits of E, from the coefficient register of rank 5
    wire [47:0] digits;

    genvar component;
    genvar digit;
    generate
        for (component = 0; component < 2; component = component + 1) begin : encode
            wire [16:0] extended;

            assign extended = {coefficient[16*component +: 16], 1'b0};

            for (digit = 0; digit < 8; digit = digit + 1) begin : radix
                assign digits[24*component+3*digit +: 3] = booth(extended[2*digit +: 3]);
            end
        end
    endgenerate

    // rank 6, carry-save E x Z plus the rounding half, two rows a part
    wire [4*WIDTH-1:0] rows_r6;

    genvar part;
    genvar product;
    genvar stage;
    genvar group;
    generate
        for (part = 0; part < 2; part = part + 1) begin : tree
            wire [WIDTH*TREE_ROWS-1:0] rows;

            // real part er zr - ei zi, imaginary part er zi + ei zr
            for (product = 0; product < 2; product = product + 1) begin : multiply
                localparam NEGATE = (part == 0 && product == 1) ? 1 : 0;
                localparam COMPONENT = product ^ part;

                wire [15:0] multiplicand;
                wire [15:0] negative;

                assign multiplicand = cancelled[16*COMPONENT +: 16];

                for (digit = 0; digit < 8; digit = digit + 1) begin : radix
                    wire [2:0]  code;
                    wire [17:0] value;

                    assign code = digits[24*product+3*digit +: 3] ^ {NEGATE[0], 2'b00};
                    assign value = partial(multiplicand, code);
                    assign rows[WIDTH*(9*product+digit) +: WIDTH] = {15'd0, value} << (2 * digit);
                    assign negative[2*digit +: 2] = {1'b0, code[2]};
                end

                assign rows[WIDTH*(9*product+8) +: WIDTH] = {17'd0, negative};
            end

            assign rows[WIDTH*18 +: WIDTH] = CONSTANT;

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

                if (stage + 1 == LEVELS) begin : rank6
                    reg [WIDTH*OUTPUTS-1:0] held;

                    always @(posedge rank_clk[0]) begin
                        held <= result;
                    end

                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = held;
                end else begin : direct
                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = result;
                end
            end

            assign rows_r6[2*WIDTH*part +: 2*WIDTH] = rows[WIDTH*(TREE_ROWS-2) +: 2*WIDTH];
        end
    endgenerate

    // rank 7, carry-propagate add of the exact Q5.27 product and round
    wire [WIDTH-1:0] real_rounded;
    wire [WIDTH-1:0] imag_rounded;

    assign real_rounded = rows_r6[0 +: WIDTH] + rows_r6[WIDTH +: WIDTH];
    assign imag_rounded = rows_r6[2*WIDTH +: WIDTH] + rows_r6[3*WIDTH +: WIDTH];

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
