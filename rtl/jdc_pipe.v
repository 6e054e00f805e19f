module jdc_pipe #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire [DEPTH-1:0] stage_clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH*(DEPTH+1)-1:0] chain;

    assign chain[WIDTH-1:0] = d;

    genvar stage;
    generate
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin : rank
            reg [WIDTH-1:0] data;

            always @(posedge stage_clk[stage]) begin
                data <= chain[WIDTH*stage +: WIDTH];
            end

            assign chain[WIDTH*(stage+1) +: WIDTH] = data;
        end
    endgenerate

    assign q = chain[WIDTH*DEPTH +: WIDTH];

endmodule
