module jdc_gradient_store #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 grad_valid,
    input  wire                 grad_adapt,
    input  wire                 grad_close,
    input  wire [1:0]           grad_subband,
    input  wire [7:0]           grad_group,
    input  wire [64*TAPS-1:0]   grad_total,
    input  wire [2:0]           read_hit,
    input  wire [64*TAPS-1:0]   read_data0,
    input  wire [64*TAPS-1:0]   read_data1,
    input  wire [64*TAPS-1:0]   read_data2,
    output wire [2:0]           port_enable,
    output wire [2:0]           port_write,
    output wire [23:0]          port_address,
    output wire [64*TAPS-1:0]   write_data,
    output wire                 closing_done,
    output wire                 busy
);

    localparam WIDTH = 64 * TAPS;
    localparam PARTS = 4 * TAPS;

    reg              capture_valid;
    reg              capture_close;
    reg              capture_hit;
    reg              capture_forward;
    reg  [1:0]       capture_subband;
    reg  [7:0]       capture_group;
    reg  [WIDTH-1:0] capture_total;

    reg              add_valid;
    reg              add_close;
    reg              add_forward;
    reg  [1:0]       add_subband;
    reg  [7:0]       add_group;
    reg  [WIDTH-1:0] add_total;
    reg  [WIDTH-1:0] add_word;

    reg              write_valid;
    reg              write_close;
    reg  [1:0]       write_subband;
    reg  [7:0]       write_group;
    reg  [WIDTH-1:0] write_sum;

    reg  [WIDTH-1:0] read_word;
    wire [3:0]       hit_flags;
    wire [WIDTH-1:0] base_word;
    wire [WIDTH-1:0] sum_word;
    wire             read_now;
    wire             write_now;
    wire             older_same;
    wire             gate_enable;
    wire             gated_clk;

    genvar p;

    // the read of a new total goes first and a waiting write follows a cycle later.
    // totals come at least 16 cycles apart except a symbol's closing one, so at
    // most two are in flight and a waiting write is never overtaken
    assign read_now = grad_valid & grad_adapt;
    assign write_now = write_valid & ~(read_now & (grad_subband == write_subband));

    generate
        for (p = 0; p < 3; p = p + 1) begin : port
            localparam [1:0] INDEX = p;
            wire read_here;
            wire write_here;

            assign read_here = read_now & (grad_subband == INDEX);
            assign write_here = write_now & (write_subband == INDEX);
            assign port_enable[p] = read_here | write_here;
            assign port_write[p] = write_here;
            assign port_address[8*p+7:8*p] = read_here ? grad_group : write_group;
        end
    endgenerate

    assign hit_flags = {1'b0, read_hit};
    assign write_data = write_sum;
    assign closing_done = (write_now & write_close) | (grad_valid & ~grad_adapt & grad_close);
    assign busy = capture_valid | add_valid | write_valid;

    // a read of a word whose older total has not reached the array yet takes
    // that total's sum, which is the newest sum when it is added
    assign older_same = (capture_valid & (capture_subband == grad_subband) & (capture_group == grad_group))
                        | (add_valid & (add_subband == grad_subband) & (add_group == grad_group))
                        | (write_valid & (write_subband == grad_subband) & (write_group == grad_group));

    always @(*) begin
        case (capture_subband)
            2'd1:    read_word = read_data1;
            2'd2:    read_word = read_data2;
            default: read_word = read_data0;
        endcase
    end

    assign base_word = add_forward ? write_sum : add_word;

    // saturating add per part
    generate
        for (p = 0; p < PARTS; p = p + 1) begin : part
            wire [16:0] total;

            assign total = {base_word[16*p+15], base_word[16*p+15:16*p]} + {add_total[16*p+15], add_total[16*p+15:16*p]};
            assign sum_word[16*p+15:16*p] = (total[16] == total[15]) ? total[15:0] : {total[16], {15{~total[16]}}};
        end
    endgenerate

    assign gate_enable = rst | grad_valid | capture_valid | add_valid | write_valid;

    jdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // read stage
    always @(posedge gated_clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= read_now;
        end
        if (read_now) begin
            capture_close <= grad_close;
            capture_hit <= hit_flags[grad_subband];
            capture_forward <= older_same;
            capture_subband <= grad_subband;
            capture_group <= grad_group;
            capture_total <= grad_total;
        end
    end

    // read data, zero when the read was merged with the sweep's clear
    always @(posedge gated_clk) begin
        if (rst) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= capture_valid;
        end
        if (capture_valid) begin
            add_close <= capture_close;
            add_forward <= capture_forward;
            add_subband <= capture_subband;
            add_group <= capture_group;
            add_total <= capture_total;
            add_word <= capture_hit ? {WIDTH{1'b0}} : read_word;
        end
    end

    // write stage
    always @(posedge gated_clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else if (add_valid) begin
            write_valid <= 1'b1;
        end else if (write_now) begin
            write_valid <= 1'b0;
        end
        if (add_valid) begin
            write_close <= add_close;
            write_subband <= add_subband;
            write_group <= add_group;
            write_sum <= sum_word;
        end
    end

endmodule
