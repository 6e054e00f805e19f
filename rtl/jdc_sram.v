module jdc_sram #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             enable,
    input  wire             write,
    input  wire [7:0]       address,
    input  wire [WIDTH-1:0] write_data,
    output wire [WIDTH-1:0] read_data
);

    wire macro_clk;

    // The macro is clocked only in cycles with an access, since its timing
    // view charges the clock pin at every edge, whatever ce_in is, and the
    // stores are idle in most cycles. Read data is used only in the cycle
    // after a read. The enable holds no reset because the macro has no state
    // to clear. In scan shift the test enable opens the gate and the macro
    // takes whatever the shifting registers ask for, and the clear after the
    // core reset sets every word again.
    jdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    // one or two taps fit the 128-bit macro, three taps need the 256-bit one
    generate
        if (WIDTH <= 128) begin : narrow
            wire [127:0] padded_write;
            wire [127:0] padded_read;

            assign padded_write = write_data;
            assign read_data = padded_read[WIDTH-1:0];

            fakeram_256x128 u_macro (
                .clk     (macro_clk),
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
                .clk     (macro_clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (padded_write),
                .rd_out  (padded_read)
            );
        end
    endgenerate

endmodule
