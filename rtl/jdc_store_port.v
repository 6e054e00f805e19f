module jdc_store_port #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             clear_enable,
    input  wire [7:0]       clear_address,
    input  wire             stream_enable,
    input  wire             stream_write,
    input  wire [7:0]       stream_address,
    input  wire [WIDTH-1:0] stream_data,
    input  wire             sweep_selected,
    input  wire             sweep_enable,
    input  wire             sweep_write,
    input  wire [7:0]       sweep_address,
    input  wire [WIDTH-1:0] sweep_data,
    input  wire             host_enable,
    input  wire             host_write,
    input  wire [7:0]       host_address,
    input  wire [WIDTH-1:0] host_data,
    output wire             sweep_read_blocked,
    output wire             sweep_write_blocked,
    output wire             host_blocked,
    output wire             read_hit,
    output wire [WIDTH-1:0] read_data
);

    wire             same_word;
    wire             enable;
    reg              write;
    reg  [7:0]       address;
    reg  [WIDTH-1:0] write_data;

    // a stream read and a sweep write of one word are one access, and the read
    // returns the write data through the client's bypass
    assign same_word = stream_enable & ~stream_write & (stream_address == sweep_address);
    assign read_hit = same_word & sweep_enable & sweep_write;

    assign sweep_read_blocked = clear_enable | stream_enable;
    assign sweep_write_blocked = clear_enable | (stream_enable & ~same_word);
    assign host_blocked = clear_enable | stream_enable | sweep_enable;

    // priority clear, stream, sweep, host
    assign enable = clear_enable | stream_enable | sweep_enable | host_enable;

    // address and data follow the owners without waiting for the grants, which
    // keeps the update's write data off the arbitration logic
    always @(*) begin
        if (clear_enable) begin
            address = clear_address;
            write_data = {WIDTH{1'b0}};
        end else if (stream_enable) begin
            address = stream_address;
            write_data = stream_write ? stream_data : sweep_data;
        end else if (sweep_selected) begin
            address = sweep_address;
            write_data = sweep_data;
        end else begin
            address = host_address;
            write_data = host_data;
        end
    end

    always @(*) begin
        if (clear_enable | read_hit) begin
            write = 1'b1;
        end else if (stream_enable) begin
            write = stream_write;
        end else if (sweep_enable) begin
            write = sweep_write;
        end else begin
            write = host_write;
        end
    end

    jdc_sram #(
        .WIDTH (WIDTH)
    ) u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

endmodule
