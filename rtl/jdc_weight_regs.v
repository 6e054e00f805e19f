module jdc_weight_regs #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 load_current,
    input  wire                 first_accept,
    input  wire                 in_symbol,
    input  wire                 r1_valid,
    input  wire                 r1_prefetch,
    input  wire [1:0]           r1_subband,
    input  wire [7:0]           r1_group,
    input  wire                 clearing,
    input  wire                 update_hold,
    input  wire                 first_write,
    input  wire                 host_write,
    input  wire [2:0]           bypass_hit,
    input  wire [64*TAPS-1:0]   sweep_data,
    input  wire [64*TAPS-1:0]   read_data0,
    input  wire [64*TAPS-1:0]   read_data1,
    input  wire [64*TAPS-1:0]   read_data2,
    output wire [2:0]           read_enable,
    output wire [7:0]           read_address,
    output reg                  first_ready,
    output wire [64*TAPS-1:0]   weights
);

    localparam WIDTH = 64 * TAPS;

    reg  [WIDTH-1:0] current_word;
    reg  [WIDTH-1:0] next_word;
    reg              read_pending;
    reg              reload_pending;
    reg  [1:0]       pending_subband;
    reg  [WIDTH-1:0] read_word;

    wire [8:0]       next_index;
    wire [1:0]       next_subband;
    wire             prefetch;
    wire             reload;
    wire             hit;
    wire             first_capture;
    wire             bypass;
    wire             next_enable;
    wire             current_enable;
    wire             next_clk;
    wire             current_clk;

    assign weights = current_word;

    // next group of the bin in rank 1, carried into the following sub-band
    assign next_index = {1'b0, r1_group} + 9'd1;
    assign next_subband = r1_subband + {1'b0, next_index[8]};
    assign prefetch = r1_valid & r1_prefetch & (next_subband != 2'd3);

    // sub-band 0, group 0 for the next symbol
    assign reload = ~first_ready & ~in_symbol & ~r1_valid & ~read_pending & ~clearing & ~update_hold & ~rst;
    assign first_capture = ~first_ready & ~in_symbol & update_hold & first_write;

    assign read_enable[0] = (prefetch & (next_subband == 2'd0)) | reload;
    assign read_enable[1] = prefetch & (next_subband == 2'd1);
    assign read_enable[2] = prefetch & (next_subband == 2'd2);
    assign read_address = reload ? 8'd0 : next_index[7:0];

    assign hit = |bypass_hit;
    assign bypass = hit | first_capture;

    always @(*) begin
        case (pending_subband)
            2'd1:    read_word = read_data1;
            2'd2:    read_word = read_data2;
            default: read_word = read_data0;
        endcase
    end

    // read tracking
    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            reload_pending <= 1'b0;
            first_ready <= 1'b0;
        end else begin
            read_pending <= (prefetch | reload) & ~hit;
            reload_pending <= reload & ~hit;
            if (prefetch) begin
                pending_subband <= next_subband;
            end else if (reload) begin
                pending_subband <= 2'd0;
            end

            if (first_accept | host_write) begin
                first_ready <= 1'b0;
            end else if ((read_pending & reload_pending) | first_capture | (reload & hit)) begin
                first_ready <= 1'b1;
            end
        end
    end

    // next-group register
    assign next_enable = rst | bypass | read_pending;

    jdc_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_enable),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    // the sweep's write data is taken in the cycle of the write, so a same-word
    // read never waits for the array
    always @(posedge next_clk) begin
        if (rst) begin
            next_word <= {WIDTH{1'b0}};
        end else if (bypass) begin
            next_word <= sweep_data;
        end else begin
            next_word <= read_word;
        end
    end

    // current-group register
    assign current_enable = rst | load_current;

    jdc_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (current_enable),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk) begin
        if (rst) begin
            current_word <= {WIDTH{1'b0}};
        end else begin
            current_word <= next_word;
        end
    end

endmodule
