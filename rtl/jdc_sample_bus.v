module jdc_sample_bus (
    input  wire         clk,
    input  wire [255:0] dac_in,
    output wire [255:0] dac_out
);

    // no reset, because the bus carries the samples of every leg through both resets
    reg [255:0] stage_one;
    reg [255:0] stage_two;

    always @(posedge clk) begin
        stage_one <= dac_in;
        stage_two <= stage_one;
    end

    assign dac_out = stage_two;

endmodule
