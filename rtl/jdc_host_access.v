module jdc_host_access #(
    parameter TAPS = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 axil_rst,
    input  wire                 ind_req,
    input  wire                 ind_write,
    input  wire                 ind_store,
    input  wire [1:0]           ind_subband,
    input  wire [7:0]           ind_group,
    input  wire [64*TAPS-1:0]   ind_wdata,
    output reg                  ind_ack,
    output reg  [64*TAPS-1:0]   ind_rdata,
    input  wire                 core_idle,
    input  wire [5:0]           port_blocked,
    input  wire [64*TAPS-1:0]   read_data0,
    input  wire [64*TAPS-1:0]   read_data1,
    input  wire [64*TAPS-1:0]   read_data2,
    input  wire [64*TAPS-1:0]   read_data3,
    input  wire [64*TAPS-1:0]   read_data4,
    input  wire [64*TAPS-1:0]   read_data5,
    output wire                 request,
    output wire [5:0]           port_enable,
    output wire                 port_write,
    output wire [7:0]           port_address,
    output wire [64*TAPS-1:0]   port_data,
    output wire                 write_issue
);

    localparam WIDTH = 64 * TAPS;
    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam READ = 2'd2;
    localparam DONE = 2'd3;

    reg  [1:0]       state;
    wire [2:0]       port_index;
    wire [5:0]       select;
    reg  [WIDTH-1:0] read_word;

    wire             take;
    wire             issue;
    wire             capture;
    wire             capture_clk;
    wire             capture_enable;

    // port of the access: weights 0 to 2, gradients 3 to 5
    assign port_index = ind_store ? {1'b0, ind_subband} + 3'd3 : {1'b0, ind_subband};
    assign select = (ind_subband == 2'd3) ? 6'd0 : 6'd1 << port_index;

    always @(*) begin
        case (port_index)
            3'd1:    read_word = read_data1;
            3'd2:    read_word = read_data2;
            3'd3:    read_word = read_data3;
            3'd4:    read_word = read_data4;
            3'd5:    read_word = read_data5;
            default: read_word = read_data0;
        endcase
    end

    assign take = ind_req & ~ind_ack & ~axil_rst;
    assign issue = (state == WAIT) & ind_req & ~axil_rst & core_idle & ((select & port_blocked) == 6'd0) & (select != 6'd0);
    assign capture = state == READ;
    assign capture_enable = rst | capture;

    assign request = take | (state == WAIT) | (state == READ);
    assign port_enable = issue ? select : 6'd0;
    assign port_write = ind_write;
    assign port_address = ind_group;
    assign port_data = ind_wdata;
    assign write_issue = issue & ind_write;

    // four-phase handshake, a request not yet issued is cancelled when it falls
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ind_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (~ind_req | axil_rst) begin
                        state <= IDLE;
                    end else if (issue & ind_write) begin
                        state <= DONE;
                        ind_ack <= 1'b1;
                    end else if (issue) begin
                        state <= READ;
                    end
                end
                READ: begin
                    state <= DONE;
                    ind_ack <= 1'b1;
                end
                default: begin
                    if (~ind_req) begin
                        state <= IDLE;
                        ind_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // read word, held while ind_ack is high
    jdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        ind_rdata <= read_word;
    end

endmodule
