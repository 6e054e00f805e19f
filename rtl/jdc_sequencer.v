module jdc_sequencer #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 symbol_close,
    input  wire                 snap_adapt_en,
    input  wire [3:0]           snap_interval,
    input  wire [3:0]           snap_step_r1,
    input  wire [3:0]           snap_step_r3,
    input  wire                 closing_wait,
    input  wire [2:0]           weight_read_blocked,
    input  wire [2:0]           weight_write_blocked,
    input  wire [2:0]           gradient_read_blocked,
    input  wire [2:0]           gradient_write_blocked,
    input  wire [64*TAPS-1:0]   weight_data0,
    input  wire [64*TAPS-1:0]   weight_data1,
    input  wire [64*TAPS-1:0]   weight_data2,
    input  wire [64*TAPS-1:0]   gradient_data0,
    input  wire [64*TAPS-1:0]   gradient_data1,
    input  wire [64*TAPS-1:0]   gradient_data2,
    output reg                  clearing,
    output reg  [7:0]           clear_address,
    output wire [2:0]           sweep_enable,
    output wire                 sweep_write,
    output wire [7:0]           sweep_address,
    output wire [64*TAPS-1:0]   sweep_data,
    output wire                 update_hold,
    output wire                 first_write,
    output reg                  sweep_active,
    output wire                 sweep_done
);

    localparam WIDTH = 64 * TAPS;
    localparam PARTS = 4 * TAPS;
    localparam READ = 2'd0;
    localparam CAPTURE = 2'd1;
    localparam WRITE = 2'd2;

    reg  [3:0]       symbol_count;
    reg              due;
    reg  [1:0]       phase;
    reg  [1:0]       subband;
    reg  [7:0]       group;
    reg  [16*TAPS-1:0] part_steps;
    reg  [WIDTH-1:0] weight_word;
    reg  [WIDTH-1:0] shifted_word;
    reg  [PARTS-1:0] round_bits;
    wire [WIDTH-1:0] shifted_read;
    wire [PARTS-1:0] round_read;
    reg  [WIDTH-1:0] weight_read;
    reg  [WIDTH-1:0] gradient_read;

    wire [3:0]       read_blocked;
    wire [3:0]       write_blocked;
    wire             read_go;
    wire             write_go;
    wire             start;
    wire             gate_enable;
    wire             gated_clk;

    genvar p;

    assign read_blocked = {1'b1, weight_read_blocked | gradient_read_blocked};
    assign write_blocked = {1'b1, weight_write_blocked | gradient_write_blocked};

    // a blocked write waits here with its data until both macros are free
    assign read_go = sweep_active & (phase == READ) & ~read_blocked[subband];
    assign write_go = sweep_active & (phase == WRITE) & ~write_blocked[subband];
    assign start = due & ~sweep_active & ~closing_wait;

    assign sweep_enable[0] = (read_go | write_go) & (subband == 2'd0);
    assign sweep_enable[1] = (read_go | write_go) & (subband == 2'd1);
    assign sweep_enable[2] = (read_go | write_go) & (subband == 2'd2);
    assign sweep_write = write_go;
    assign sweep_address = group;

    assign update_hold = due | (sweep_active & (subband == 2'd0) & (group == 8'd0));
    assign first_write = write_go & (subband == 2'd0) & (group == 8'd0);
    assign sweep_done = write_go & (subband == 2'd2) & (group == 8'd255);

    always @(*) begin
        case (subband)
            2'd1: begin
                weight_read = weight_data1;
                gradient_read = gradient_data1;
            end
            2'd2: begin
                weight_read = weight_data2;
                gradient_read = gradient_data2;
            end
            default: begin
                weight_read = weight_data0;
                gradient_read = gradient_data0;
            end
        endcase
    end

    // weight update per part, rhu(G, s) = (G >>> s) + G[s-1]
    // The shift and the rounding bit are taken from the read word in CAPTURE
    // and registered with the weight word, so that WRITE holds only the add
    // and the saturation ahead of the macros' write data and the bypass.
    generate
        for (p = 0; p < PARTS; p = p + 1) begin : part
            wire [3:0]         step;
            wire signed [15:0] gradient;
            wire signed [15:0] shifted;
            wire [16:0]        total;

            assign step = part_steps[4*p+3:4*p];
            assign gradient = gradient_read[16*p+15:16*p];
            assign shifted = gradient >>> step;
            assign shifted_read[16*p+15:16*p] = shifted;
            assign round_read[p] = (step != 4'd0) & gradient[step - 4'd1];
            assign total = {weight_word[16*p+15], weight_word[16*p+15:16*p]} + {shifted_word[16*p+15], shifted_word[16*p+15:16*p]} + {16'd0, round_bits[p]};
            assign sweep_data[16*p+15:16*p] = (total[16] == total[15]) ? total[15:0] : {total[16], {15{~total[16]}}};
        end
    endgenerate

    assign gate_enable = rst | clearing | due | sweep_active | symbol_close;

    jdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // clear, symbol count and sweep
    always @(posedge gated_clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
            symbol_count <= 4'd0;
            due <= 1'b0;
            sweep_active <= 1'b0;
            phase <= READ;
            subband <= 2'd0;
            group <= 8'd0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 8'd1;
                if (clear_address == 8'd255) begin
                    clearing <= 1'b0;
                end
            end

            if (symbol_close & snap_adapt_en) begin
                if (symbol_count >= snap_interval) begin
                    symbol_count <= 4'd0;
                    due <= 1'b1;
                end else begin
                    symbol_count <= symbol_count + 4'd1;
                end
            end

            if (start) begin
                due <= 1'b0;
                sweep_active <= 1'b1;
                phase <= READ;
                subband <= 2'd0;
                group <= 8'd0;
            end

            case (phase)
                READ: begin
                    if (read_go) begin
                        phase <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    phase <= WRITE;
                end
                default: begin
                    if (write_go) begin
                        phase <= READ;
                        group <= group + 8'd1;
                        if (group == 8'd255) begin
                            subband <= subband + 2'd1;
                        end
                        if (sweep_done) begin
                            sweep_active <= 1'b0;
                            subband <= 2'd0;
                        end
                    end
                end
            endcase
        end
    end

    // one step copy per part keeps the fanout of each step bit low in the
    // update path
    generate
        for (p = 0; p < PARTS; p = p + 1) begin : copy
            always @(posedge gated_clk) begin
                if (start) begin
                    part_steps[4*p+3:4*p] <= (p / (2 * TAPS) == 0) ? snap_step_r1 : snap_step_r3;
                end
            end
        end
    endgenerate

    // words of the sweep: the weight word, and the gradient word shifted by
    // its step with its rounding bit
    always @(posedge gated_clk) begin
        if (phase == CAPTURE) begin
            weight_word <= weight_read;
            shifted_word <= shifted_read;
            round_bits <= round_read;
        end
    end

endmodule
