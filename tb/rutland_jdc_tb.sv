module rutland_jdc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 12;
  localparam int CLEAR_CYCLES = 256;
  localparam int BIN_TIMEOUT = 40000;
  localparam int AXIL_TIMEOUT = 2000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_CHANNELS = 8'h08;
  localparam logic [7:0] ADDR_INTERVAL = 8'h0C;
  localparam logic [7:0] ADDR_STEP = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_IND_ADDR = 8'h20;
  localparam logic [7:0] ADDR_IND_CTRL = 8'h24;
  localparam logic [7:0] ADDR_IND_DATA = 8'h30;

  localparam logic [31:0] IND_BUSY = 32'h1;
  localparam logic [31:0] IND_DONE = 32'h4;
  localparam logic [31:0] IND_ERROR = 32'h8;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXIL = 1;
  localparam int RESET_BOTH = 2;

  // clocks
  real period_ns = 0.0;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 1.0;
    return value;
  endfunction

  // Both clocks toggle in this one block, so that their common rising edges fall in one time step.
  always begin
    if (period_ns == 0.0)
      period_ns = clock_period();
    #(period_ns / 2.0);
    clk = ~clk;
    if (clk)
      axil_clk = ~axil_clk;
  end

  // design
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [159:0] s_bin_tdata = '0;
  logic s_bin_tvalid = 1'b0;
  logic s_bin_tlast = 1'b0;
  wire s_bin_tready;
  wire [63:0] m_out_tdata;
  wire m_out_tvalid;
  wire m_out_tlast;
  logic [255:0] dac_in = '0;
  wire [255:0] dac_out;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  rutland_jdc dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_bin_tdata(s_bin_tdata),
    .s_bin_tvalid(s_bin_tvalid),
    .s_bin_tlast(s_bin_tlast),
    .s_bin_tready(s_bin_tready),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast(m_out_tlast),
    .dac_in(dac_in),
    .dac_out(dac_out),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // edge counts and reset samples
  // Clock edges are numbered from 1. At a falling edge of clk, cycle is the number of the rising edge just
  // passed. Register clock edges are the odd clk edges.
  longint cycle = 0;
  longint core_low_last = -100000;
  bit core_low_ring [64] = '{default: 1'b0};
  bit axil_low_ring [64] = '{default: 1'b0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_ring[(cycle + 1) % 64] <= rst_n !== 1'b1;
    if (rst_n !== 1'b1)
      core_low_last <= cycle + 1;
  end

  always @(posedge axil_clk)
    axil_low_ring[(cycle + 1) % 64] <= axil_rst_n !== 1'b1;

  // a bin accepted at edge a is lost when the core saw its reset at any edge from a-1 to a+10
  function automatic bit lost_to_reset(longint accept);
    for (longint edge_number = accept - 1; edge_number <= accept + LATENCY - 2; edge_number++)
      if (edge_number >= 0 && core_low_ring[edge_number % 64])
        return 1'b1;
    return 1'b0;
  endfunction

  // run state
  string test_name = "";
  string case_path = "";
  bit axil_gaps = 1'b0;
  longint max_cycles = 3000000;
  bit finished = 1'b0;
  int step = 0;

  typedef struct {
    logic [63:0] word;
    logic last;
    longint accept;
    int line;
  } expect_t;

  expect_t expected [$];

  int latency_bins = 0;
  int latency_worst = LATENCY;
  longint symbol_first_edge = -1;
  longint symbol_bins = 0;
  longint output_bins = 0;
  longint output_cycles = 0;
  int symbols_seen = 0;

  function automatic string where_from(int line);
    if (case_path != "")
      return $sformatf("%s line %0d", case_path, line);
    return $sformatf("%s step %0d", test_name, line);
  endfunction

  task automatic print_figures();
    if (latency_bins > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    else
      $display("note: no output bin was seen, so no latency was measured");
    if (output_cycles > 0)
      $display("FIGURE bins_per_cycle %0.4f", real'(output_bins) / real'(output_cycles));
  endtask

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at clk edge %0d: %s", cycle, message);
      print_figures();
      $display("BENCH FAIL %s", message);
      $finish;
    end
    // the caller stops here, since the time step still completes after $finish
    forever @(negedge clk);
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("info: %0d bins checked, %0d symbols, %0d clk cycles", latency_bins, symbols_seen, cycle);
      print_figures();
      $display("BENCH PASS");
      $finish;
    end
    forever @(negedge clk);
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > max_cycles)
      fail($sformatf("watchdog: no verdict after %0d clk cycles", max_cycles));

  // sample bus
  logic [255:0] dac_sent [4] = '{default: '0};

  always @(negedge clk) begin
    if (cycle >= 2 && dac_out !== dac_sent[(cycle - 2) % 4])
      fail($sformatf("dac_out %h, expected %h (dac_in of two cycles earlier)", dac_out, dac_sent[(cycle - 2) % 4]));
    for (int part = 0; part < 8; part++)
      dac_in[32*part +: 32] = $urandom;
    dac_sent[cycle % 4] = dac_in;
  end

  // output stream and port checks
  bit core_armed = 1'b0;

  always @(negedge clk)
    if (!finished)
      check_stream();

  task automatic check_stream();
    expect_t head;
    int latency;

    if (!core_armed) begin
      if (!core_low_ring[(cycle - 1) % 64])
        return;
      core_armed = 1'b1;
    end

    if (core_low_ring[(cycle - 1) % 64]) begin
      if (s_bin_tready !== 1'b0)
        fail("s_bin_tready high while the core is in reset");
      if (m_out_tvalid !== 1'b0 || m_out_tlast !== 1'b0)
        fail("m_out_tvalid or m_out_tlast high while the core is in reset");
      symbol_first_edge = -1;
      symbol_bins = 0;
    end else if (core_low_last < cycle && cycle - core_low_last <= CLEAR_CYCLES && s_bin_tready !== 1'b0)
      fail($sformatf("s_bin_tready high %0d cycles after the core reset was released, before the clear can have ended",
                     cycle - core_low_last - 1));

    if (m_out_tvalid !== 1'b1 && m_out_tlast !== 1'b0)
      fail("m_out_tlast high while m_out_tvalid is low");

    while (expected.size() > 0 && expected[0].accept + LATENCY - 1 <= cycle && lost_to_reset(expected[0].accept))
      void'(expected.pop_front());

    if (m_out_tvalid === 1'b1) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected output word %h, m_out_tlast %b", m_out_tdata, m_out_tlast));
      head = expected.pop_front();
      latency = int'(cycle + 1 - head.accept);
      if (latency != LATENCY) begin
        latency_worst = latency;
        fail($sformatf("%s: output after %0d cycles, expected %0d (word %h, expected %h)",
                       where_from(head.line), latency, LATENCY, m_out_tdata, head.word));
      end
      latency_bins++;
      if (m_out_tdata !== head.word || m_out_tlast !== head.last)
        fail($sformatf("%s: output word %h m_out_tlast %b, expected %h m_out_tlast %b",
                       where_from(head.line), m_out_tdata, m_out_tlast, head.word, head.last));
      if (symbol_first_edge < 0)
        symbol_first_edge = cycle;
      symbol_bins++;
      if (m_out_tlast) begin
        output_bins += symbol_bins;
        output_cycles += cycle - symbol_first_edge + 1;
        symbols_seen++;
        symbol_first_edge = -1;
        symbol_bins = 0;
      end
    end else if (m_out_tvalid !== 1'b0)
      fail("m_out_tvalid unknown");
    else if (expected.size() > 0 && expected[0].accept + LATENCY - 1 <= cycle)
      fail($sformatf("%s: no output %0d cycles after the bin was accepted (expected %h)",
                     where_from(expected[0].line), cycle + 1 - expected[0].accept, expected[0].word));
  endtask

  // register port checks, just before each register clock edge
  bit axil_armed = 1'b0;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(negedge clk)
    if (!finished && axil_clk === 1'b0)
      check_axil();

  task automatic check_axil();
    bit in_reset;

    // the outputs seen here were loaded at edge cycle-1, and act on the reset sampled one register clock earlier
    in_reset = cycle >= 3 && axil_low_ring[(cycle - 3) % 64];
    if (!axil_armed) begin
      if (!in_reset)
        return;
      axil_armed = 1'b1;
    end

    if (in_reset) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("AXI4-Lite READY high while the registers are in reset");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite response VALID high while the registers are in reset");
    end else begin
      if (last_bvalid && !last_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== last_bresp))
        fail("s_axil_bvalid or s_axil_bresp changed before the response was taken");
      if (last_rvalid && !last_rready && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== last_rdata))
        fail("s_axil_rvalid or s_axil_rdata changed before the read data was taken");
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00)
      fail($sformatf("write response %b, expected OKAY", s_axil_bresp));
    if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00)
      fail($sformatf("read response %b, expected OKAY", s_axil_rresp));

    last_bvalid = s_axil_bvalid;
    last_bready = s_axil_bready;
    last_bresp = s_axil_bresp;
    last_rvalid = s_axil_rvalid;
    last_rready = s_axil_rready;
    last_rdata = s_axil_rdata;
  endtask

  // bin stream
  task automatic stream_idle();
    s_bin_tvalid = 1'b0;
    s_bin_tlast = 1'($urandom);
    for (int part = 0; part < 5; part++)
      s_bin_tdata[32*part +: 32] = $urandom;
  endtask

  // Called at a falling edge of clk. Returns at the falling edge before the edge that accepts the bin, and
  // leaves s_bin_tvalid high so that a following bin goes out in the next cycle.
  task automatic offer_bin(input logic [159:0] data, input logic last, output longint accept, input int line);
    int waited = 0;
    s_bin_tdata = data;
    s_bin_tlast = last;
    s_bin_tvalid = 1'b1;
    while (s_bin_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > BIN_TIMEOUT)
        fail($sformatf("%s: bin not accepted within %0d cycles", where_from(line), BIN_TIMEOUT));
    end
    accept = cycle + 1;
  endtask

  // Called at the falling edge after the accepting edge. A bin that carries s_bin_tlast leaves s_bin_tready
  // low for at least one cycle. Any other bin leaves it high, bin N-1 without s_bin_tlast too, because the
  // bins after it are accepted and dropped.
  task automatic check_ready_after(longint accept, bit closing, bit open, int line);
    if (core_low_last >= accept - 1)
      return;
    if (closing && s_bin_tready !== 1'b0)
      fail($sformatf("%s: s_bin_tready high in the cycle after a symbol closed", where_from(line)));
    if (open && s_bin_tready !== 1'b1)
      fail($sformatf("%s: s_bin_tready low within a symbol", where_from(line)));
  endtask

  // register port master
  task automatic to_drive_point();
    do @(negedge clk); while (axil_clk !== 1'b1);
  endtask

  task automatic to_sample_point();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 8'($urandom);
    s_axil_araddr = 8'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
  endtask

  // Called at a drive point, returns at a drive point. A transaction is dropped when axil_rst_n is low.
  // The slave's outputs are read just before each register clock edge, so that the handshakes seen are
  // those of that edge even if a READY follows its VALID.
  task automatic axil_write_now(input logic [7:0] address, input logic [31:0] data, output bit dropped);
    int aw_wait = 0;
    int w_wait = 0;
    int b_wait = 0;
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit b_done = 1'b0;
    dropped = 1'b0;
    if (axil_gaps) begin
      case ($urandom_range(0, 2))
        0: aw_wait = $urandom_range(1, 3);
        1: w_wait = $urandom_range(1, 3);
        default: ;
      endcase
      b_wait = $urandom_range(1, 3);
    end
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    for (int steps = 0; !b_done; steps++) begin
      s_axil_awvalid = !aw_done && steps >= aw_wait;
      s_axil_wvalid = !w_done && steps >= w_wait;
      s_axil_bready = !axil_gaps || b_wait == 0;
      to_sample_point();
      if (axil_rst_n !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (s_axil_bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("write response to 0x%02h before its address and data were taken", address));
      if (s_axil_bvalid === 1'b1 && s_axil_bready)
        b_done = 1'b1;
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1'b1;
      if (s_axil_bvalid === 1'b1 && !s_axil_bready && b_wait > 0)
        b_wait--;
      if (steps > AXIL_TIMEOUT)
        fail($sformatf("write to 0x%02h not completed within %0d register cycles", address, AXIL_TIMEOUT));
      to_drive_point();
    end
    if (dropped)
      to_drive_point();
    axil_idle();
  endtask

  task automatic axil_read_now(input logic [7:0] address, output logic [31:0] data, output bit dropped);
    int r_wait = axil_gaps ? $urandom_range(1, 3) : 0;
    bit ar_done = 1'b0;
    bit r_done = 1'b0;
    dropped = 1'b0;
    data = '0;
    s_axil_araddr = address;
    for (int steps = 0; !r_done; steps++) begin
      s_axil_arvalid = !ar_done;
      s_axil_rready = r_wait == 0;
      to_sample_point();
      if (axil_rst_n !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (s_axil_rvalid === 1'b1 && !ar_done)
        fail($sformatf("read data from 0x%02h before its address was taken", address));
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        r_done = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_done = 1'b1;
      if (s_axil_rvalid === 1'b1 && !s_axil_rready && r_wait > 0)
        r_wait--;
      if (steps > AXIL_TIMEOUT)
        fail($sformatf("read of 0x%02h not completed within %0d register cycles", address, AXIL_TIMEOUT));
      to_drive_point();
    end
    if (dropped)
      to_drive_point();
    axil_idle();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input int line);
    bit dropped;
    to_drive_point();
    axil_write_now(address, data, dropped);
    if (dropped)
      fail($sformatf("%s: write to 0x%02h dropped by a register reset", where_from(line), address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input int line);
    bit dropped;
    to_drive_point();
    axil_read_now(address, data, dropped);
    if (dropped)
      fail($sformatf("%s: read of 0x%02h dropped by a register reset", where_from(line), address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask, input int line);
    logic [31:0] seen;
    reg_read(address, seen, line);
    if ((seen & mask) !== (data & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", where_from(line), address, seen, data, mask));
  endtask

  task automatic reg_poll(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask, input longint limit,
                          input int line);
    logic [31:0] seen;
    longint start = cycle;
    forever begin
      reg_read(address, seen, line);
      if ((seen & mask) === (data & mask))
        break;
      if (cycle - start > limit)
        fail($sformatf("%s: register 0x%02h still reads %h after %0d cycles, expected %h under mask %h",
                       where_from(line), address, seen, limit, data, mask));
    end
  endtask

  // resets
  task automatic reset_core(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_axil(int cycles, bit with_core);
    to_drive_point();
    axil_rst_n = 1'b0;
    if (with_core)
      rst_n = 1'b0;
    repeat (cycles) to_drive_point();
    axil_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic drain(int line);
    while (expected.size() > 0) begin
      @(negedge clk);
      if (finished)
        return;
    end
  endtask

  task automatic end_run(int line);
    stream_idle();
    drain(line);
    repeat (2 * LATENCY) @(negedge clk);
    pass();
  endtask

  // case files
  function automatic bit is_hex(string text, int digits);
    if (digits == 0 || text.len() != digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_decimal(string text);
    if (text.len() == 0 || text.len() > 12)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] >= "0" && text[i] <= "9"))
        return 1'b0;
    return 1'b1;
  endfunction

  // words of one case file line; more than six is an error
  string words [7];

  function automatic int split_words(string text);
    int count = 0;
    int start = -1;
    foreach (words[i])
      words[i] = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") begin
        if (start < 0)
          start = i;
      end else if (start >= 0) begin
        if (count < 7)
          words[count] = text.substr(start, i - 1);
        count++;
        start = -1;
      end
    end
    return count;
  endfunction

  task automatic run_case(string name);
    int file;
    int line = 0;
    int count;
    string text;
    string command;
    logic [159:0] data;
    logic [63:0] word;
    logic [31:0] value;
    logic [31:0] mask;
    logic [7:0] address;
    longint number;
    longint accept;
    expect_t entry;
    bit dropped;

    case_path = {"tests/cases/", name, ".txt"};
    file = $fopen(case_path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", case_path));

    forever begin
      text = "";
      if ($fgets(text, file) == 0) begin
        $fclose(file);
        fail($sformatf("%s ends without an end command", case_path));
      end
      line++;
      if (text.len() > 0 && text[0] == "#")
        continue;
      count = split_words(text);
      if (text.len() > 0 && text[text.len() - 1] == "\n")
        text = text.substr(0, text.len() - 2);
      if (count == 0)
        continue;
      command = words[0];

      if (command != "bin")
        stream_idle();

      case (command)
        "bin": begin
          dropped = words[3] == "-";
          if (count != 5 || !is_hex(words[1], 40) || !(words[2] == "0" || words[2] == "1")
              || !(dropped ? words[4] == "-" : is_hex(words[3], 16) && (words[4] == "0" || words[4] == "1")))
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          void'($sscanf(words[1], "%h", data));
          offer_bin(data, words[2] == "1", accept, line);
          if (!dropped) begin
            void'($sscanf(words[3], "%h", word));
            entry.word = word;
            entry.last = words[4] == "1";
            entry.accept = accept;
            entry.line = line;
            expected.push_back(entry);
          end
          @(negedge clk);
          if (dropped)
            check_ready_after(accept, words[2] == "1", 1'b0, line);
          else
            check_ready_after(accept, words[4] == "1" && words[2] == "1", words[4] == "0" || words[2] == "0", line);
        end
        "idle": begin
          if (count != 2 || !is_decimal(words[1]))
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          void'($sscanf(words[1], "%d", number));
          repeat (number) @(negedge clk);
        end
        "drain": begin
          if (count != 1)
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          drain(line);
        end
        "wr": begin
          if (count != 3 || !is_hex(words[1], words[1].len()) || words[1].len() > 2 || !is_hex(words[2], words[2].len())
              || words[2].len() > 8)
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          void'($sscanf(words[1], "%h", address));
          void'($sscanf(words[2], "%h", value));
          reg_write(address, value, line);
        end
        "rd", "poll": begin
          if (count != (command == "rd" ? 4 : 5) || !is_hex(words[1], words[1].len()) || words[1].len() > 2
              || !is_hex(words[2], words[2].len()) || words[2].len() > 8 || !is_hex(words[3], words[3].len())
              || words[3].len() > 8 || (command == "poll" && !is_decimal(words[4])))
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          void'($sscanf(words[1], "%h", address));
          void'($sscanf(words[2], "%h", value));
          void'($sscanf(words[3], "%h", mask));
          if (command == "rd")
            reg_expect(address, value, mask, line);
          else begin
            void'($sscanf(words[4], "%d", number));
            reg_poll(address, value, mask, number, line);
          end
        end
        "reset": begin
          if (count != 3 || !(words[1] == "core" || words[1] == "axil" || words[1] == "both") || !is_decimal(words[2]))
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          void'($sscanf(words[2], "%d", number));
          if (words[1] == "core")
            reset_core(int'(number));
          else
            reset_axil(int'(number), words[1] == "both");
        end
        "end": begin
          if (count != 1)
            fail($sformatf("%s line %0d: cannot read '%s'", case_path, line, text));
          $fclose(file);
          end_run(line);
          return;
        end
        default:
          fail($sformatf("%s line %0d: unknown command '%s'", case_path, line, command));
      endcase
    end
  endtask

  // output word of a bin while every reference is zero, so that Z = Y
  function automatic logic [15:0] round_saturate(longint product);
    longint value = (product + 2048) >>> 12;
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic void slice(input logic [15:0] part, input int code, output logic [5:0] index, output logic [6:0] error);
    int x = int'($signed(part));
    int level = 0;
    int decision = 0;
    int bits = code >= 1 && code <= 6 ? code : 0;
    if (bits > 0) begin
      level = (x + 32768) >>> (16 - bits);
      decision = (2 * level + 1) * (1 << (15 - bits)) - 32768;
    end
    index = 6'(level);
    error = 7'(((x - decision) * (1 << bits)) >>> 9);
  endfunction

  function automatic logic [63:0] plain_output(logic [159:0] data, bit first);
    longint y_re = longint'($signed(data[15:0]));
    longint y_im = longint'($signed(data[31:16]));
    longint e_re = longint'($signed(data[47:32]));
    longint e_im = longint'($signed(data[63:48]));
    int code = int'(data[148:145]);
    logic [15:0] x_re;
    logic [15:0] x_im;
    logic [5:0] index_i;
    logic [5:0] index_q;
    logic [6:0] error_i;
    logic [6:0] error_q;
    x_re = round_saturate(e_re * y_re - e_im * y_im);
    x_im = round_saturate(e_re * y_im + e_im * y_re);
    slice(x_re, code, index_i, error_i);
    slice(x_im, code, index_q, error_q);
    return {first, error_q, error_i, data[144], data[148:145], index_q, index_i, x_im, x_re};
  endfunction

  function automatic logic [159:0] plain_bin();
    logic [159:0] data;
    for (int part = 0; part < 5; part++)
      data[32*part +: 32] = $urandom;
    data[143:96] = '0;
    data[148:145] = 4'($urandom_range(0, 6));
    return data;
  endfunction

  // directed test: state shared by its threads
  int taps = 2;
  logic [191:0] lane_mask = '0;
  bit traffic_on = 1'b0;
  bit stream_done = 1'b0;
  bit registers_done = 1'b0;
  longint no_gap_until = 0;
  longint previous_accept = 0;
  bit previous_last = 1'b1;
  int axil_resets = 0;
  logic [31:0] step_value = 32'h0808;

  // one generated bin, its expected word and the ready check after it
  task automatic send_plain_bin(logic [159:0] data, bit last);
    longint accept;
    bit first;
    expect_t entry;
    offer_bin(data, last, accept, step);
    first = previous_last || core_low_last >= previous_accept - 1;
    entry.word = plain_output(data, first);
    entry.last = last;
    entry.accept = accept;
    entry.line = step;
    expected.push_back(entry);
    previous_accept = accept;
    previous_last = last;
    @(negedge clk);
    check_ready_after(accept, last, !last, step);
  endtask

  task automatic stream_traffic();
    int length;
    @(negedge clk);
    while (traffic_on) begin
      length = $urandom_range(2, 24);
      for (int k = 0; k < length; k++) begin
        send_plain_bin(plain_bin(), k == length - 1);
        if (cycle >= no_gap_until && $urandom_range(0, 7) == 0) begin
          stream_idle();
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
      end
      if (cycle >= no_gap_until && $urandom_range(0, 1) == 0) begin
        stream_idle();
        repeat ($urandom_range(1, 5)) @(negedge clk);
      end
    end
    stream_idle();
    stream_done = 1'b1;
  endtask

  // register traffic: STEP written and read back, CHANNELS read, CTRL set again after each register reset
  task automatic register_traffic();
    logic [31:0] value;
    int resets_before;
    bit dropped;
    bit restore = 1'b0;
    to_drive_point();
    while (traffic_on) begin
      resets_before = axil_resets;
      if (restore) begin
        axil_write_now(ADDR_CTRL, 32'h1, dropped);
        restore = dropped;
      end else
        case ($urandom_range(0, 2))
          0: begin
            value = {20'h0, 4'($urandom), 4'h0, 4'($urandom)};
            axil_write_now(ADDR_STEP, value, dropped);
            if (!dropped && axil_resets == resets_before)
              step_value = value;
          end
          1: begin
            axil_read_now(ADDR_STEP, value, dropped);
            if (!dropped && axil_resets == resets_before && (value & 32'h0f0f) !== step_value)
              fail($sformatf("%s step %0d: STEP reads %h, expected %h", test_name, step, value, step_value));
          end
          default: begin
            axil_read_now(ADDR_CHANNELS, value, dropped);
            if (!dropped && (value & 32'h7) !== 32'h6)
              fail($sformatf("%s step %0d: CHANNELS reads %h, expected 6", test_name, step, value));
          end
        endcase
      if (dropped) begin
        restore = 1'b1;
        wait (axil_rst_n === 1'b1);
        to_drive_point();
      end
    end
    registers_done = 1'b1;
  endtask

  // each reset at its minimum length in mid-traffic
  task automatic reset_injector();
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      step++;
      repeat ($urandom_range(40, 90)) @(negedge clk);
      if (kind == RESET_CORE) begin
        no_gap_until = cycle + 8 + CLEAR_CYCLES + 40;
        reset_core(4);
      end else begin
        to_drive_point();
        no_gap_until = cycle + 16;
        axil_resets++;
        step_value = 32'h0808;
        axil_rst_n = 1'b0;
        if (kind == RESET_BOTH) begin
          no_gap_until = cycle + 8 + CLEAR_CYCLES + 40;
          rst_n = 1'b0;
        end
        repeat (2) to_drive_point();
        axil_rst_n = 1'b1;
        rst_n = 1'b1;
      end
      if (kind != RESET_AXIL)
        wait (s_bin_tready === 1'b1);
      repeat (60) @(negedge clk);
    end
    traffic_on = 1'b0;
  endtask

  // indirect access
  function automatic logic [31:0] store_address(int store, int subband, int group);
    return {15'h0, 1'(store), 6'h0, 2'(subband), 8'(group)};
  endfunction

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int lane = 0; lane < 6; lane++)
      word[32*lane +: 32] = $urandom;
    return word & lane_mask;
  endfunction

  task automatic wait_access(output logic [31:0] status, input int line);
    longint start = cycle;
    forever begin
      reg_read(ADDR_IND_CTRL, status, line);
      if ((status & IND_BUSY) == 0)
        break;
      if (cycle - start > 20000)
        fail($sformatf("%s: indirect access still busy after 20000 cycles", where_from(line)));
    end
  endtask

  task automatic store_write(int store, int subband, int group, logic [191:0] word, int line);
    logic [31:0] status;
    reg_write(ADDR_IND_ADDR, store_address(store, subband, group), line);
    for (int lane = 0; lane < 2 * taps; lane++)
      reg_write(ADDR_IND_DATA + 8'(4 * lane), word[32*lane +: 32], line);
    reg_write(ADDR_IND_CTRL, 32'h3, line);
    wait_access(status, line);
    if ((status & (IND_DONE | IND_ERROR)) != IND_DONE)
      fail($sformatf("%s: indirect write ended with IND_CTRL %h", where_from(line), status));
  endtask

  task automatic read_lanes(output logic [191:0] word, input int lanes, input int line);
    logic [31:0] value;
    word = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      reg_read(ADDR_IND_DATA + 8'(4 * lane), value, line);
      word[32*lane +: 32] = value;
    end
  endtask

  task automatic store_read(int store, int subband, int group, output logic [191:0] word, input int line);
    logic [31:0] status;
    reg_write(ADDR_IND_ADDR, store_address(store, subband, group), line);
    reg_write(ADDR_IND_CTRL, 32'h1, line);
    wait_access(status, line);
    if ((status & (IND_DONE | IND_ERROR)) != IND_DONE)
      fail($sformatf("%s: indirect read ended with IND_CTRL %h", where_from(line), status));
    read_lanes(word, 2 * taps, line);
  endtask

  task automatic store_expect(int store, int subband, int group, logic [191:0] word, int line);
    logic [191:0] seen;
    store_read(store, subband, group, seen, line);
    if (seen !== word)
      fail($sformatf("%s: store %0d sub-band %0d group %0d reads %h, expected %h", where_from(line), store, subband,
                     group, seen, word));
  endtask

  // Writes IND_CTRL with a bare single-cycle handshake and asserts a reset so that it is first sampled at
  // the START write's edge plus offset. No reset when offset is negative. Returns at a drive point once the
  // reset has ended and the write has finished or been dropped.
  task automatic start_with_reset(input logic [31:0] control, input int kind, input int offset,
                                  output longint start_edge);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit b_done = 1'b0;
    bit dropped = 1'b0;
    longint reset_edge = -1;
    longint release_edge = -1;
    start_edge = -1;
    to_drive_point();
    s_axil_awaddr = ADDR_IND_CTRL;
    s_axil_wdata = control;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    forever begin
      @(negedge clk);
      if (axil_clk === 1'b0) begin
        if (axil_rst_n !== 1'b1 && !b_done)
          dropped = 1'b1;
        if (s_axil_bvalid === 1'b1 && s_axil_bready)
          b_done = 1'b1;
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          aw_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          w_done = 1'b1;
        if (aw_done && w_done && start_edge < 0)
          start_edge = cycle + 1;
      end else begin
        if (axil_rst_n !== 1'b1 && !b_done)
          dropped = 1'b1;
        s_axil_awvalid = s_axil_awvalid && !aw_done && !dropped;
        s_axil_wvalid = s_axil_wvalid && !w_done && !dropped;
        s_axil_bready = !b_done && !dropped;
        if ((b_done || dropped) && (offset < 0 || release_edge >= 0 && cycle >= release_edge))
          break;
      end
      if (offset >= 0 && start_edge >= 0 && reset_edge < 0 && cycle + 1 == start_edge + offset) begin
        reset_edge = cycle + 1;
        release_edge = reset_edge + 4;
        if (kind != RESET_AXIL)
          rst_n = 1'b0;
        if (kind != RESET_CORE) begin
          axil_resets++;
          axil_rst_n = 1'b0;
        end
      end
      if (release_edge >= 0 && cycle + 1 == release_edge) begin
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
      end
      if (cycle > max_cycles)
        fail("watchdog in start_with_reset");
    end
    axil_idle();
  endtask

  // cycles from the START write's edge to the edge of the read that shows DONE
  task automatic access_length(input logic [31:0] control, output int length);
    logic [31:0] status;
    longint start_edge;
    reg_write(ADDR_IND_ADDR, store_address(0, 1, 77), step);
    start_with_reset(control, RESET_CORE, -1, start_edge);
    forever begin
      reg_read(ADDR_IND_CTRL, status, step);
      if ((status & IND_BUSY) == 0)
        break;
    end
    if ((status & (IND_DONE | IND_ERROR)) != IND_DONE)
      fail($sformatf("%s step %0d: indirect access ended with IND_CTRL %h", test_name, step, status));
    length = int'(cycle - start_edge);
  endtask

  int outcome_done = 0;
  int outcome_error = 0;
  int outcome_cancelled = 0;
  int outcome_stood = 0;

  // one START with a reset at the given offset, and the outcome that the reset allows
  task automatic reset_during_access(int kind, bit write, int offset);
    logic [191:0] before_word;
    logic [191:0] new_word;
    logic [191:0] seen;
    logic [31:0] status;
    logic [31:0] value;
    longint start_edge;
    int group = 16 + offset;

    step++;
    before_word = random_word();
    new_word = random_word();
    store_write(0, 2, group, before_word, step);
    reg_write(ADDR_IND_ADDR, store_address(0, 2, group), step);
    if (write)
      for (int lane = 0; lane < 2 * taps; lane++)
        reg_write(ADDR_IND_DATA + 8'(4 * lane), new_word[32*lane +: 32], step);
    start_with_reset(write ? 32'h3 : 32'h1, kind, offset, start_edge);

    if (kind == RESET_CORE) begin
      wait_access(status, step);
      if ((status & IND_ERROR) != 0)
        outcome_error++;
      else if ((status & IND_DONE) != 0) begin
        outcome_done++;
        if (!write) begin
          read_lanes(seen, 2 * taps, step);
          if (seen !== before_word)
            fail($sformatf("%s step %0d: read completed before a core reset returned %h, expected %h", test_name, step,
                           seen, before_word));
        end
      end else
        fail($sformatf("%s step %0d: core reset %0d cycles after START left IND_CTRL %h, neither DONE nor ERROR",
                       test_name, step, offset, status));
      store_expect(0, 2, group, '0, step);
    end else begin
      // first access after the register reset, then again once any access of the core has had time to end
      for (int look = 0; look < 2; look++) begin
        reg_read(ADDR_IND_CTRL, status, step);
        reg_read(ADDR_IND_DATA, value, step);
        if (status !== 32'h0 || value !== 32'h0)
          fail($sformatf("%s step %0d: register reset %0d cycles after START, then IND_CTRL %h IND_DATA0 %h, expected zeros",
                         test_name, step, offset, status, value));
        repeat (8) @(negedge clk);
      end
      store_read(0, 2, group, seen, step);
      if (kind == RESET_BOTH) begin
        if (seen !== '0)
          fail($sformatf("%s step %0d: word %h after both resets, expected zero", test_name, step, seen));
      end else if (write && seen === new_word)
        outcome_stood++;
      else if (seen === before_word)
        outcome_cancelled++;
      else
        fail($sformatf("%s step %0d: word %h after a register reset %0d cycles into a %s, expected %h%s", test_name,
                       step, seen, offset, write ? "write" : "read", before_word,
                       write ? $sformatf(" or %h", new_word) : ""));
    end
  endtask

  // START with the core in reset, then the clear's length
  task automatic start_in_reset(output int clear_length);
    logic [31:0] status;
    longint release_edge;
    step++;
    reg_write(ADDR_IND_ADDR, store_address(0, 0, 9), step);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    reg_write(ADDR_IND_CTRL, 32'h1, step);
    reg_read(ADDR_IND_CTRL, status, step);
    if ((status & (IND_BUSY | IND_ERROR)) != IND_ERROR)
      fail($sformatf("%s step %0d: START with the core in reset, then IND_CTRL %h, expected ERROR", test_name, step, status));
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    while (s_bin_tready !== 1'b1) begin
      @(negedge clk);
      if (cycle - release_edge > 4 * CLEAR_CYCLES)
        fail($sformatf("%s step %0d: port still closed %0d cycles after a core reset", test_name, step,
                       4 * CLEAR_CYCLES));
    end
    clear_length = int'(cycle - release_edge);
    $display("info: port open %0d cycles after the core reset was released", clear_length);
  endtask

  // cycles by which the slave takes a write after its VALID, learnt from the last START
  int start_lead = 0;

  // A core reset released so that the START write is taken offset cycles later. The access must wait for
  // the clear and then complete: a write stands, a read returns the cleared word.
  task automatic start_after_reset(bit write, int offset);
    logic [191:0] before_word;
    logic [191:0] new_word;
    logic [191:0] seen;
    logic [31:0] status;
    longint release_edge;
    longint start_edge = -1;
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit b_done = 1'b0;
    int group = (128 + offset) % 256;

    step++;
    before_word = random_word();
    new_word = random_word();
    store_write(1, 0, group, before_word, step);
    reg_write(ADDR_IND_ADDR, store_address(1, 0, group), step);
    if (write)
      for (int lane = 0; lane < 2 * taps; lane++)
        reg_write(ADDR_IND_DATA + 8'(4 * lane), new_word[32*lane +: 32], step);

    // the release edge is chosen so that the START write's edge, release plus offset, is a register clock edge
    @(negedge clk);
    rst_n = 1'b0;
    release_edge = cycle + 5;
    if ((release_edge + offset) % 2 == 0)
      release_edge++;
    s_axil_awaddr = ADDR_IND_CTRL;
    s_axil_wdata = write ? 32'h3 : 32'h1;
    s_axil_wstrb = 4'hf;
    while (!b_done) begin
      if (cycle + 1 == release_edge)
        rst_n = 1'b1;
      if (cycle + 2 == release_edge + offset - start_lead) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
      end
      if (axil_clk === 1'b0) begin
        if (s_axil_bvalid === 1'b1 && s_axil_bready)
          b_done = 1'b1;
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          aw_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          w_done = 1'b1;
        if (aw_done && w_done && start_edge < 0)
          start_edge = cycle + 1;
      end else begin
        s_axil_awvalid = s_axil_awvalid && !aw_done;
        s_axil_wvalid = s_axil_wvalid && !w_done;
      end
      @(negedge clk);
      if (cycle - release_edge > AXIL_TIMEOUT)
        fail($sformatf("%s step %0d: START write after a core reset not taken", test_name, step));
    end
    axil_idle();
    if (start_edge != release_edge + offset) begin
      $display("info: step %0d: START taken %0d cycles after the core reset, aimed at %0d", step,
               start_edge - release_edge, offset);
      start_lead += int'(start_edge - release_edge - offset);
    end

    wait_access(status, step);
    if ((status & (IND_DONE | IND_ERROR)) != IND_DONE)
      fail($sformatf("%s step %0d: START %0d cycles after a core reset ended with IND_CTRL %h, expected DONE",
                     test_name, step, start_edge - release_edge, status));
    if (write)
      store_expect(1, 0, group, new_word, step);
    else begin
      read_lanes(seen, 2 * taps, step);
      if (seen !== '0)
        fail($sformatf("%s step %0d: read %0d cycles after a core reset returned %h, expected the cleared word",
                       test_name, step, start_edge - release_edge, seen));
    end
  endtask

  // cycles from a short symbol's closing bin to the first bin of the symbol after next, as this design
  // arbitrates the sweep that runs under them. the short symbol closes at bin 8 of group 1 with adaptation
  // disabled, and the 1-bin symbol after it makes an update due, so the port reopens only when the second
  // sweep has written sub-band 0, group 0.
  localparam longint HELD_SWEEP_CYCLES = 2282;

  task automatic held_sweep(output longint length);
    longint close_edge;
    step++;
    reg_poll(ADDR_STATUS, 32'h0, 32'h3, 100000, step);
    reg_write(ADDR_INTERVAL, 32'h0, step);
    reg_write(ADDR_CTRL, 32'h3, step);
    for (int k = 0; k < 40; k++)
      send_plain_bin(plain_bin(), k == 39);
    stream_idle();
    reg_write(ADDR_CTRL, 32'h1, step);
    for (int k = 0; k < 25; k++)
      send_plain_bin(plain_bin(), k == 24);
    close_edge = previous_accept;
    stream_idle();
    reg_write(ADDR_CTRL, 32'h3, step);
    send_plain_bin(plain_bin(), 1'b1);
    for (int k = 0; k < 40; k++) begin
      send_plain_bin(plain_bin(), k == 39);
      if (k == 0)
        length = previous_accept - close_edge;
    end
    stream_idle();
    drain(step);
    reg_poll(ADDR_STATUS, 32'h0, 32'h2, 100000, step);
    $display("info: symbol after next accepted %0d cycles after the short symbol closed", length);
    if (length != HELD_SWEEP_CYCLES)
      fail($sformatf("%s step %0d: symbol after next accepted %0d cycles after the short symbol closed, expected %0d",
                     test_name, step, length, HELD_SWEEP_CYCLES));
  endtask

  task automatic run_reset_timing();
    logic [31:0] value;
    logic [191:0] word;
    int write_length;
    int read_length;
    int length;
    int clear_length;
    longint held_length;

    case_path = "";

    // identity, and the store's own lanes
    step++;
    reg_read(ADDR_ID, value, step);
    if (value[31:4] !== 28'h4a44430 || value[3:0] < 1 || value[3:0] > 3)
      fail($sformatf("%s step %0d: ID reads %h", test_name, step, value));
    taps = int'(value[3:0]);
    for (int lane = 0; lane < 2 * taps; lane++)
      lane_mask[32*lane +: 32] = '1;
    reg_poll(ADDR_STATUS, 32'h0, 32'h1, 4 * CLEAR_CYCLES, step);
    reg_write(ADDR_CTRL, 32'h1, step);
    step++;
    word = random_word();
    store_write(0, 1, 55, word, step);
    store_expect(0, 1, 55, word, step);
    read_lanes(word, 6, step);
    if ((word & ~lane_mask) !== '0)
      fail($sformatf("%s step %0d: unused lanes read %h", test_name, step, word & ~lane_mask));
    store_expect(1, 2, 200, '0, step);
    step++;
    reg_write(ADDR_IND_ADDR, store_address(0, 3, 4), step);
    reg_write(ADDR_IND_CTRL, 32'h1, step);
    reg_expect(ADDR_IND_CTRL, IND_ERROR, IND_BUSY | IND_ERROR, step);

    // each reset in mid-traffic
    traffic_on = 1'b1;
    fork
      stream_traffic();
      register_traffic();
      reset_injector();
    join
    drain(step);

    // resets over every cycle of an indirect access
    step++;
    reg_write(ADDR_CTRL, 32'h1, step);
    reg_poll(ADDR_STATUS, 32'h0, 32'h3, 100000, step);
    access_length(32'h3, write_length);
    access_length(32'h1, read_length);
    length = write_length > read_length ? write_length : read_length;
    $display("info: indirect access seen done %0d cycles after START (write), %0d (read)", write_length, read_length);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int offset = 0; offset <= length + 2; offset += kind == RESET_CORE ? 1 : 2) begin
        reset_during_access(kind, 1'b1, offset);
        reset_during_access(kind, 1'b0, offset);
      end
    $display("info: core reset outcomes: %0d done, %0d error", outcome_done, outcome_error);
    $display("info: register reset outcomes: %0d writes stood, %0d cancelled or read", outcome_stood, outcome_cancelled);

    // START with the core in reset, then accesses at the release and at the end of the clear
    start_in_reset(clear_length);
    start_after_reset(1'b1, 1);
    for (int offset = 1; offset <= 2; offset++) begin
      start_after_reset(1'b1, offset);
      start_after_reset(1'b0, offset);
    end
    for (int offset = clear_length - 10; offset <= clear_length + 2; offset++) begin
      start_after_reset(1'b1, offset);
      start_after_reset(1'b0, offset);
    end

    // a sweep held up by a short symbol
    held_sweep(held_length);

    end_run(step);
  endtask

  // start of every run: both resets from time zero
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    axil_gaps = $test$plusargs("axil_gaps");
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("info: test %s, clk period %0.3f ns", test_name, clock_period());
    if (axil_gaps)
      $display("info: register handshakes with gaps");

    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    stream_idle();
    axil_idle();
    repeat (4) to_drive_point();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    if (test_name == "reset_timing")
      run_reset_timing();
    else
      run_case(test_name);
  end

endmodule
