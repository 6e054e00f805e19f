module jdc_slicer (
    input  wire        clk,
    input  wire [31:0] equalized,
    input  wire [3:0]  code,
    output wire [31:0] equalized_out,
    output wire [3:0]  code_out,
    output wire [11:0] index,
    output wire [13:0] error,
    output wire [13:0] level
);

    // index, decision and error of one axis for c bits
    // the decision is {x[15:16-c], 1, zeros}, so its bits 8:0 are always zero
    // and only bits 15:9 (level) are kept
    // the error (x - d) 2^c >> 9 is bits 15-c to 9-c of x with the top bit inverted
    function [19:0] slice;
        input [15:3] x;
        input [2:0]  bits;
        reg   [5:0]  offset;
        reg   [5:0]  position;
        reg   [6:0]  decision;
        reg   [6:0]  difference;
        begin
            offset = {~x[15], x[14:10]};
            case (bits)
                3'd1: begin
                    position = {5'd0, offset[5]};
                    decision = {x[15], 6'b100000};
                    difference = {~x[14], x[13:8]};
                end
                3'd2: begin
                    position = {4'd0, offset[5:4]};
                    decision = {x[15:14], 5'b10000};
                    difference = {~x[13], x[12:7]};
                end
                3'd3: begin
                    position = {3'd0, offset[5:3]};
                    decision = {x[15:13], 4'b1000};
                    difference = {~x[12], x[11:6]};
                end
                3'd4: begin
                    position = {2'd0, offset[5:2]};
                    decision = {x[15:12], 3'b100};
                    difference = {~x[11], x[10:5]};
                end
                3'd5: begin
                    position = {1'd0, offset[5:1]};
                    decision = {x[15:11], 2'b10};
                    difference = {~x[10], x[9:4]};
                end
                3'd6: begin
                    position = offset;
                    decision = {x[15:10], 1'b1};
                    difference = {~x[9], x[8:3]};
                end
                default: begin
                    position = 6'd0;
                    decision = 7'd0;
                    difference = x[15:9];
                end
            endcase
            slice = {difference, decision, position};
        end
    endfunction

    // codes 7 to 15 slice as zero-bit bins
    wire [2:0]  bits;
    wire [19:0] real_slice;
    wire [19:0] imag_slice;

    assign bits = (code > 4'd6) ? 3'd0 : code[2:0];
    assign real_slice = slice(equalized[15:3], bits);
    assign imag_slice = slice(equalized[31:19], bits);

    // rank 9
    reg [31:0] equalized_r9;
    reg [3:0]  code_r9;
    reg [11:0] index_r9;
    reg [13:0] error_r9;
    reg [13:0] level_r9;

    always @(posedge clk) begin
        equalized_r9 <= equalized;
        code_r9 <= code;
        index_r9 <= {imag_slice[5:0], real_slice[5:0]};
        level_r9 <= {imag_slice[12:6], real_slice[12:6]};
        error_r9 <= {imag_slice[19:13], real_slice[19:13]};
    end

    assign equalized_out = equalized_r9;
    assign code_out = code_r9;
    assign index = index_r9;
    assign error = error_r9;
    assign level = level_r9;

endmodule
