module jdc_ref_delay #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 first,
    input  wire [47:0]          ref_in,
    output wire [48*TAPS-1:0]   taps
);

    // clk is gated and ticks only for a valid bin or a reset, so the line
    // keeps the previous references across gaps between bins
    // one tap has nothing older to clear
    generate
        if (TAPS == 1) begin : single
            wire unused_first;

            assign unused_first = first;
        end
    endgenerate

    genvar reference;
    genvar tap;
    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : line
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : stage
                reg [23:0] value;

                if (tap == 0) begin : newest
                    always @(posedge clk) begin
                        if (rst) begin
                            value <= 24'd0;
                        end else begin
                            value <= ref_in[24*reference +: 24];
                        end
                    end
                end else begin : older
                    // a symbol's first bin sees no earlier bin
                    always @(posedge clk) begin
                        if (rst || first) begin
                            value <= 24'd0;
                        end else begin
                            value <= taps[24*(reference*TAPS+tap-1) +: 24];
                        end
                    end
                end

                assign taps[24*(reference*TAPS+tap) +: 24] = value;
            end
        end
    endgenerate

endmodule
