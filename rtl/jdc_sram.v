module jdc_sram #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             enable,
    input  wire             write,
    input  wire [7:0]       address,
    input  wire [WIDTH-1:0] write_data,
    output wire [WIDTH-1:0] read_data
);

    // one or two taps fit the 128-bit macro, three taps need the 256-bit one
    generate
        if (WIDTH <= 128) begin : narrow
            wire [127:0] padded_write;
            wire [127:0] padded_read;

            assign padded_write = write_data;
            assign read_data = padded_read[WIDTH-1:0];

            fakeram_256x128 u_macro (
                .clk     (clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (padded_write),
                .rd_out  (padded_read)
            );
        end else begin : wide
            wire [255:0] padded_write;
            wire [255:0] padded_read;

            assign padded_write = write_data;
            assign read_data = padded_read[WIDTH-1:0];

            fakeram7_256x256 u_macro (
                .clk     (clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (padded_write),
                .rd_out  (padded_read)
            );
        end
    endgenerate

endmodule
