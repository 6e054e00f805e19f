`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

// The read word is valid from the read edge until 1 ps after the next clk
// edge, and unknown at every other time. The simulator has two states only,
// so an unknown word is a pseudo-random one, renewed at every access, which
// a consumer that samples it passes on to the bench's bit-exact compare.
// The period comes from the bench's clock, so that the window ends just past
// the edge at which a consumer samples. +sram_read_window=<periods> sets the
// window's length (1 by default).
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

    reg [127:0] memory [0:255];
    reg [127:0] read_word;
    reg [127:0] unknown_word;
    reg [127:0] next_unknown_word;
    reg         read_valid = 1'b0;
    reg [63:0]  random_state = 64'h9e3779b97f4a7c15;
    integer     word;

    real    window;
    real    period;
    real    last_edge = -1.0;
    real    cycles;
    integer edges = 0;
    integer reads = 0;
    integer writes = 0;
    integer expired = 0;
    integer errors = 0;

    assign rd_out = read_valid ? read_word : unknown_word;

    // xorshift64, kept apart from the bench's own random numbers
    function [63:0] next_random(input [63:0] state);
        reg [63:0] value;
        begin
            value = state ^ (state << 13);
            value = value ^ (value >> 7);
            next_random = value ^ (value << 17);
        end
    endfunction

    task new_unknown_word(output [127:0] value);
        begin
            random_state = next_random(random_state);
            value[63:0] = random_state;
            random_state = next_random(random_state);
            value[127:64] = random_state;
        end
    endtask

    // power-up contents
    initial begin
        if (!$value$plusargs("sram_read_window=%f", window))
            window = 1.0;
        for (word = 0; word < 256; word = word + 1)
            new_unknown_word(memory[word]);
        new_unknown_word(unknown_word);
    end

    // The window is closed by a process of its own per read, since a delayed
    // nonblocking assignment takes its value at the end of the delay here.
    task automatic close_window(input integer read_edge, input real length);
        begin
            #(length);
            if (edges == read_edge) begin
                expired = expired + 1;
                read_valid <= 1'b0;
            end
        end
    endtask

    // access
    always @(posedge clk) begin
        edges = edges + 1;
        period = rutland_jdc_tb.period_ns;
        if (period <= 0.0) begin
            errors = errors + 1;
            $display("sram_model: error %m: no clk period from the bench at %0.3f ns", $realtime);
        end

        // every edge that reaches the macro must fall on a clk edge, or the
        // window would not end just past a consumer's edge
        if (last_edge >= 0.0 && period > 0.0) begin
            cycles = ($realtime - last_edge) / period;
            if (cycles < 0.999 || cycles - $floor(cycles + 0.5) > 0.001 || $floor(cycles + 0.5) - cycles > 0.001) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("sram_model: error %m: edge at %0.3f ns, %0.3f ns after the one before, period %0.3f ns",
                             $realtime, $realtime - last_edge, period);
            end
        end
        last_edge = $realtime;

        new_unknown_word(next_unknown_word);
        unknown_word <= next_unknown_word;
        if (ce_in && !we_in) begin
            reads = reads + 1;
            read_word <= memory[addr_in];
            read_valid <= 1'b1;
            fork
                close_window(edges, window * period + 0.001);
            join_none
        end else begin
            if (ce_in) begin
                writes = writes + 1;
                memory[addr_in] <= wd_in;
            end
            read_valid <= 1'b0;
        end
    end

    final
        $display("sram_model: %m: %0d edges, %0d reads, %0d writes, %0d read words expired, %0d errors",
                 edges, reads, writes, expired, errors);

endmodule
