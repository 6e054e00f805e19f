module jdc_output (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  rank_clk,
    input  wire [31:0] equalized,
    input  wire [11:0] index,
    input  wire [3:0]  code,
    input  wire        grant,
    input  wire [13:0] error,
    input  wire        first,
    input  wire        close,
    input  wire        last_valid,
    output wire [63:0] m_out_tdata,
    output wire        m_out_tlast
);

    // rank 10, output word
    reg [63:0] word_r10;
    reg        close_r10;

    always @(posedge rank_clk[0]) begin
        word_r10 <= {first, error[13:7], error[6:0], grant, code, index[11:6], index[5:0], equalized};
        close_r10 <= close;
    end

    // rank 11
    reg [63:0] word_r11;
    reg        close_r11;

    always @(posedge rank_clk[1]) begin
        word_r11 <= word_r10;
        close_r11 <= close_r10;
    end

    // rank 12, output register, with tlast kept low outside valid words
    reg [63:0] word_r12;
    reg        last_r12;

    always @(posedge rank_clk[2]) begin
        word_r12 <= word_r11;
    end

    always @(posedge clk) begin
        if (rst) begin
            last_r12 <= 1'b0;
        end else begin
            last_r12 <= last_valid & close_r11;
        end
    end

    assign m_out_tdata = word_r12;
    assign m_out_tlast = last_r12;

endmodule
