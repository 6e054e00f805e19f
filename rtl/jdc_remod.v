module jdc_remod (
    input  wire [1:0]  rank_clk,
    input  wire [31:0] channel,
    input  wire [13:0] level,
    input  wire [31:0] cancelled,
    input  wire        grant,
    output wire [1:0]  negative
);

    localparam WIDTH = 24;

    // e = Z - H x D with D = level x 2^9, since the decision has no bits
    // below 9, so e has the sign of 32 Z - H x level
    // rows of one part: four booth rows and one row of negation bits for
    // each of the two products, then 32 Z and the constant
    localparam ROWS = 12;
    localparam LEVELS = levels_to(ROWS, 2);
    localparam TREE_ROWS = rows_before(ROWS, LEVELS + 1);

    // sign corrections of the booth rows and of the Z row
    localparam [WIDTH-1:0] CONSTANT = 24'd0 - 24'd1048576 - 24'd11141120 - 24'd11141120;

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

    // booth digits of the decision levels
    wire [23:0] digits;

    genvar component;
    genvar digit;
    generate
        for (component = 0; component < 2; component = component + 1) begin : encode
            wire [8:0] extended;

            assign extended = {level[7*component+6], level[7*component +: 7], 1'b0};

            for (digit = 0; digit < 4; digit = digit + 1) begin : radix
                assign digits[12*component+3*digit +: 3] = booth(extended[2*digit +: 3]);
            end
        end
    endgenerate

    // rank 10, carry-save 32 Z - H x level, two rows a part
    wire [4*WIDTH-1:0] rows_r10;

    genvar part;
    genvar product;
    genvar stage;
    genvar group;
    generate
        for (part = 0; part < 2; part = part + 1) begin : tree
            wire [WIDTH*TREE_ROWS-1:0] rows;

            // real part hr lr - hi li, imaginary part hr li + hi lr, each
            // product taken negated
            for (product = 0; product < 2; product = product + 1) begin : multiply
                localparam NEGATE = (part == 1 || product == 0) ? 1 : 0;
                localparam COMPONENT = product ^ part;

                wire [15:0] multiplicand;
                wire [7:0]  negative_bits;

                assign multiplicand = channel[16*product +: 16];

                for (digit = 0; digit < 4; digit = digit + 1) begin : radix
                    wire [2:0]  code;
                    wire [17:0] value;

                    assign code = digits[12*COMPONENT+3*digit +: 3] ^ {NEGATE[0], 2'b00};
                    assign value = partial(multiplicand, code);
                    assign rows[WIDTH*(5*product+digit) +: WIDTH] = {6'd0, value} << (2 * digit);
                    assign negative_bits[2*digit +: 2] = {1'b0, code[2]};
                end

                assign rows[WIDTH*(5*product+4) +: WIDTH] = {16'd0, negative_bits};
            end

            assign rows[WIDTH*10 +: WIDTH] = {3'd0, ~cancelled[16*part+15], cancelled[16*part +: 15], 5'd0};
            assign rows[WIDTH*11 +: WIDTH] = CONSTANT;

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

                if (stage + 1 == LEVELS) begin : rank10
                    reg [WIDTH*OUTPUTS-1:0] held;

                    always @(posedge rank_clk[0]) begin
                        held <= result;
                    end

                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = held;
                end else begin : direct
                    assign rows[WIDTH*NEXT +: WIDTH*OUTPUTS] = result;
                end
            end

            assign rows_r10[2*WIDTH*part +: 2*WIDTH] = rows[WIDTH*(TREE_ROWS-2) +: 2*WIDTH];
        end
    endgenerate

    reg [1:0] cancelled_sign_r10;
    reg       grant_r10;

    always @(posedge rank_clk[0]) begin
        cancelled_sign_r10 <= {cancelled[31], cancelled[15]};
        grant_r10 <= grant;
    end

    // rank 11, only the sign of each residual part is kept
    wire [WIDTH-1:0] residual_re;
    wire [WIDTH-1:0] residual_im;

    assign residual_re = rows_r10[0 +: WIDTH] + rows_r10[WIDTH +: WIDTH];
    assign residual_im = rows_r10[2*WIDTH +: WIDTH] + rows_r10[3*WIDTH +: WIDTH];

    wire unused_residual;

    assign unused_residual = ^{residual_re[WIDTH-2:0], residual_im[WIDTH-2:0]};

    // an ungranted bin takes the sign of Z itself
    reg [1:0] negative_r11;

    always @(posedge rank_clk[1]) begin
        negative_r11 <= grant_r10 ? {residual_im[WIDTH-1], residual_re[WIDTH-1]} : cancelled_sign_r10;
    end

    assign negative = negative_r11;

endmodule
