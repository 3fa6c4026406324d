module aligner_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP

  localparam logic [13:0] ID_ADDRESS = 14'h000;
  localparam logic [13:0] CTRL_ADDRESS = 14'h004;
  localparam logic [13:0] STATUS_ADDRESS = 14'h008;
  localparam logic [13:0] DELAY_ADDRESS = 14'h00C;
  localparam logic [13:0] EXPONENT_ADDRESS = 14'h010;
  localparam logic [13:0] BLOCKS_ADDRESS = 14'h014;
  localparam logic [13:0] TWIDDLE_BASE = 14'h1000;
  localparam logic [13:0] COEF_BASE = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h414C_4E00;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CONTINUOUS = 32'h2;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] ARMED = 32'h02;
  localparam logic [31:0] DONE = 32'h04;
  localparam logic [31:0] CAPTURE_ERROR = 32'h08;
  localparam logic [31:0] START_IGNORED = 32'h10;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // BENCH LIMITS

  localparam int MAX_BLOCKS = 16;
  localparam int POWER_UP_CYCLES = 100;    // clk cycles before the first core reset
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int BLOCK_TIMEOUT = 40000;    // clk cycles from the last capture word
  localparam int HANDSHAKE_TIMEOUT = 2000; // axi_clk cycles
  localparam int STATUS_POLLS = 200;
  localparam int MESSAGE_LIMIT = 30;
  localparam int ERROR_LIMIT = 200;
  localparam int UNIT_CLOCK_GATES = 9;     // two captures, two butterflies, four in the bin path, output
  localparam int FORWARD_CYCLES = 5200;    // ten stages of 520 cycles, two butterfly units
  localparam int SPECTRUM_BINS = 1024;     // one bin a cycle
  localparam int SPECTRUM_READS = 16;      // DELAY reads needed within each spectrum pass

  // DUT

  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [191:0] fwd_in;
  logic [191:0] fwd_out;
  logic         ref_valid;
  logic [63:0]  ref_data;
  logic         fb_valid;
  logic [63:0]  fb_data;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_edge;
  logic [13:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [13:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  aligner dut (.*);

  // CLOCKS

  real period_ns;

  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Every bench process acts on the falling edge of clk, so nothing it drives
  // or samples can race a rising edge.
  int unsigned clock_count = 0;
  int core_reset_age = 0;
  int axi_reset_age = 0;
  bit first_reset_done = 0;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    axi_reset_age <= axi_rst_n ? 0 : axi_reset_age + 1;
  end

  // RESULTS

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR at cycle %0d: %s", clock_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void abort(string message);
    fail(message);
    finish_bench();
  endfunction

  initial begin : watchdog
    while (clock_count < WATCHDOG_CYCLES)
      @(posedge clk);
    abort("watchdog expired");
  end

  // THROUGH BUS

  logic [191:0] fwd_previous = '0;
  logic [191:0] fwd_before = '0;
  int fwd_driven = 0;

  always @(negedge clk) begin : through_bus
    if (fwd_driven >= 2 && fwd_out !== fwd_before)
      fail($sformatf("fwd_out %h, expected %h", fwd_out, fwd_before));
    fwd_before = fwd_previous;
    fwd_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    fwd_previous = fwd_in;
    if (fwd_driven < 2)
      fwd_driven++;
  end

  // UNIT CLOCKS
  // With +unit_clocks, monitors bound to the clock gate cells count the gated
  // edges (tests/unit/run_unit_clocks.sh). While the core is idle every gated
  // clock must stay still, and while a block is processed some unit must hold
  // its clock open in every cycle. Idle starts with a STATUS read that shows
  // BUSY low and ends with the next CTRL write or core reset. The sign-off
  // runs leave this out, because a bench there must not reach inside the
  // design.
  bit unit_clock_check = 0;
  int unsigned unit_clock_gates = 0;      // counted by the monitors
  int unsigned unit_clock_edges = 0;
  string unit_clock_name = "";
  int unsigned unit_clock_checked = 0;
  bit units_idle = 0;
  bit block_running = 0;

  always @(negedge clk) begin : unit_clocks
    if (unit_clock_check && units_idle && unit_clock_edges != unit_clock_checked)
      fail($sformatf("gated clock at %s ran while the core was idle", unit_clock_name));
    if (unit_clock_check && block_running && rst_n && unit_clock_edges == unit_clock_checked)
      fail("no unit clock ran in a cycle of block processing");
    unit_clock_checked = unit_clock_edges;
  end

  // TEST VECTORS

  logic [31:0] twiddle_table [256];
  logic [31:0] coefficients [512];
  logic [63:0] reference_words [MAX_BLOCKS * 512];
  logic [63:0] feedback_words [MAX_BLOCKS * 512];
  logic [63:0] expected_out [MAX_BLOCKS * 1024];
  logic        expected_edge [MAX_BLOCKS * 1024];
  logic [31:0] expected_meta [MAX_BLOCKS * 4];
  int block_count = 0;

  function automatic int count_words(string path);
    int handle;
    int count;
    string line;
    logic [63:0] word;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%h", word) == 1)
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic bit expect_words(string path, int words);
    int count;
    count = count_words(path);
    if (count < 0) begin
      abort($sformatf("cannot open %s", path));
      return 0;
    end
    if (count != words) begin
      abort($sformatf("%s holds %0d words, expected %0d", path, count, words));
      return 0;
    end
    return 1;
  endfunction

  // cos_k is clamped to 32767 because 1.0 has no Q1.15 code
  function automatic logic [31:0] twiddle_rule(int k);
    real angle;
    int cosine;
    int sine;
    angle = 2.0 * 3.14159265358979323846 * k / 1024.0;
    cosine = $rtoi(32768.0 * $cos(angle) + 0.5);
    sine = $rtoi(32768.0 * $sin(angle) + 0.5);
    if (cosine > 32767)
      cosine = 32767;
    return {cosine[15:0], sine[15:0]};
  endfunction

  function automatic logic edge_rule(logic [31:0] delay, int pair);
    int magnitude;
    int guard;
    magnitude = $signed(delay) < 0 ? -$signed(delay) : $signed(delay);
    guard = (magnitude >> 16) + 4;
    if ($signed(delay) >= 0)
      return pair >= 1024 - guard;
    return pair < guard;
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int count;
    prefix = {"tests/cases/", name};
    count = count_words({prefix, "_meta.hex"});
    if (count <= 0 || count % 4 != 0) begin
      abort($sformatf("%s_meta.hex is missing or holds %0d words", prefix, count));
      return;
    end
    block_count = count / 4;
    if (block_count > MAX_BLOCKS) begin
      abort($sformatf("case %s has %0d blocks, the bench holds %0d", name, block_count, MAX_BLOCKS));
      return;
    end
    if (!expect_words("tests/cases/twiddle.hex", 256)
        || !expect_words({prefix, "_coef.hex"}, 512)
        || !expect_words({prefix, "_ref.hex"}, 512 * block_count)
        || !expect_words({prefix, "_fb.hex"}, 512 * block_count)
        || !expect_words({prefix, "_out.hex"}, 1024 * block_count)
        || !expect_words({prefix, "_edge.hex"}, 1024 * block_count))
      return;
    $readmemh("tests/cases/twiddle.hex", twiddle_table);
    $readmemh({prefix, "_coef.hex"}, coefficients);
    $readmemh({prefix, "_ref.hex"}, reference_words, 0, 512 * block_count - 1);
    $readmemh({prefix, "_fb.hex"}, feedback_words, 0, 512 * block_count - 1);
    $readmemh({prefix, "_out.hex"}, expected_out, 0, 1024 * block_count - 1);
    $readmemh({prefix, "_edge.hex"}, expected_edge, 0, 1024 * block_count - 1);
    $readmemh({prefix, "_meta.hex"}, expected_meta, 0, 4 * block_count - 1);

    // vectors against the loading and out_edge rules
    for (int k = 0; k < 256; k++) begin
      if (twiddle_table[k] !== twiddle_rule(k)) begin
        abort($sformatf("twiddle.hex word %0d is %h, the loading rule gives %h", k, twiddle_table[k], twiddle_rule(k)));
        return;
      end
    end
    for (int block = 0; block < block_count; block++) begin
      for (int pair = 0; pair < 1024; pair++) begin
        if (expected_edge[block * 1024 + pair] !== edge_rule(expected_meta[block * 4], pair)) begin
          abort($sformatf("%s_edge.hex block %0d pair %0d disagrees with the out_edge rule", prefix, block, pair));
          return;
        end
      end
    end
    $display("case %s: %0d blocks", name, block_count);
  endtask

  // AXI4-LITE MASTER

  typedef struct {
    bit          answered;
    logic [1:0]  response;
    logic [31:0] data;
    int unsigned response_clock; // first cycle with the response valid
  } axi_result_t;

  int accesses_since_reset = 0;
  int master_reset_lag = 0;   // clk edges before the master sees its reset

  // Waits for the falling clk edge just ahead of a rising axi_clk edge.
  task automatic axi_tick();
    @(negedge clk);
    if (axi_clk)
      @(negedge clk);
  endtask

  task automatic axi_access(
    input  bit          write_enable,
    input  logic [13:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    input  bit          read_enable,
    input  logic [13:0] read_address,
    output axi_result_t write_result,
    output axi_result_t read_result
  );
    int address_start;
    int data_start;
    int bready_delay;
    int rready_delay;
    bit aw_done;
    bit w_done;
    bit b_seen;
    bit b_done;
    bit ar_done;
    bit r_seen;
    bit r_done;
    int b_wait;
    int r_wait;
    logic [1:0] b_held;
    logic [33:0] r_held;
    bit write_open;
    bit read_open;
    string kind;
    int cycles;

    write_result.answered = 0;
    write_result.response = OKAY;
    write_result.data = 0;
    write_result.response_clock = 0;
    read_result = write_result;

    // channel order and ready delays, a write with a read comes complete
    address_start = 0;
    data_start = 0;
    if (!read_enable) begin
      case ($urandom_range(3))
        2: data_start = $urandom_range(1, 3);
        3: address_start = $urandom_range(1, 3);
        default: ;
      endcase
    end
    bready_delay = $urandom_range(1) == 0 ? 0 : $urandom_range(1, 3);
    rready_delay = $urandom_range(1) == 0 ? 0 : $urandom_range(1, 3);

    aw_done = !write_enable;
    w_done = !write_enable;
    b_done = !write_enable;
    ar_done = !read_enable;
    r_done = !read_enable;
    b_seen = 0;
    r_seen = 0;
    b_wait = 0;
    r_wait = 0;
    b_held = OKAY;
    r_held = '0;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_araddr = read_address;
    cycles = 0;

    while (!(b_done && r_done)) begin
      axi_tick();

      // the master shares the AXI reset
      if (!axi_rst_n && axi_reset_age >= master_reset_lag) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
        break;
      end

      s_axi_awvalid = !aw_done && cycles >= address_start;
      s_axi_wvalid = !w_done && cycles >= data_start;
      s_axi_arvalid = !ar_done;
      s_axi_bready = aw_done && w_done && !b_done && (bready_delay == 0 || b_wait >= bready_delay);
      s_axi_rready = ar_done && !r_done && (rready_delay == 0 || r_wait >= rready_delay);
      #(period_ns / 8.0);

      // protocol
      write_open = aw_done && w_done && !b_done && !(s_axi_bvalid && s_axi_bready);
      read_open = ar_done && !r_done && !(s_axi_rvalid && s_axi_rready);
      if ((write_open || read_open) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        kind = write_open ? "write" : "read";
        fail($sformatf("AXI ready high while a %s is in progress (awready %b, wready %b, arready %b)",
                       kind, s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (write_enable && aw_done && !w_done && s_axi_awready)
        fail("awready high while a write address is held");
      if (write_enable && w_done && !aw_done && s_axi_wready)
        fail("wready high while write data is held");
      if (s_axi_bvalid && !(aw_done && w_done && !b_done))
        fail("bvalid without an accepted write");
      if (s_axi_rvalid && !(ar_done && !r_done))
        fail("rvalid without an accepted read");
      if (b_seen && !b_done && (!s_axi_bvalid || s_axi_bresp !== b_held))
        fail("write response changed before bready");
      if (r_seen && !r_done && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("read response changed before rready");

      // handshakes at the coming edge
      if (s_axi_bvalid && aw_done && w_done && !b_done) begin
        if (!b_seen) begin
          b_held = s_axi_bresp;
          write_result.response_clock = clock_count;
        end
        b_seen = 1;
        b_wait++;
        if (s_axi_bready) begin
          b_done = 1;
          write_result.answered = 1;
          write_result.response = s_axi_bresp;
        end
      end
      if (s_axi_rvalid && ar_done && !r_done) begin
        if (!r_seen) begin
          r_held = {s_axi_rresp, s_axi_rdata};
          read_result.response_clock = clock_count;
        end
        r_seen = 1;
        r_wait++;
        if (s_axi_rready) begin
          r_done = 1;
          read_result.answered = 1;
          read_result.response = s_axi_rresp;
          read_result.data = s_axi_rdata;
        end
      end
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1;
      if (s_axi_arvalid && s_axi_arready)
        ar_done = 1;

      cycles++;
      if (cycles > HANDSHAKE_TIMEOUT)
        abort($sformatf("AXI access to %h/%h timed out", write_address, read_address));
    end
    accesses_since_reset++;
  endtask

  // One process owns the master and checks the answers, so its body is
  // elaborated once rather than at every call.
  int request_count = 0;
  int served_count = 0;
  bit request_write = 0;
  logic [13:0] request_write_address = '0;
  logic [31:0] request_write_data = '0;
  logic [3:0] request_write_strobe = '0;
  bit request_read = 0;
  logic [13:0] request_read_address = '0;
  bit request_check = 0;
  logic [1:0] request_response = OKAY;
  bit request_check_data = 0;
  logic [31:0] request_data = '0;
  axi_result_t served_write;
  axi_result_t served_read;

  initial begin : axi_master
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    forever begin
      wait (request_count != served_count);
      if (request_write && request_write_address[13:2] == CTRL_ADDRESS[13:2])
        units_idle = 0;
      axi_access(request_write, request_write_address, request_write_data, request_write_strobe,
                 request_read, request_read_address, served_write, served_read);
      if (request_check && request_write) begin
        if (!served_write.answered)
          fail($sformatf("write to %h got no response", request_write_address));
        else if (served_write.response !== request_response)
          fail($sformatf("write to %h answered %0d, expected %0d", request_write_address, served_write.response, request_response));
      end
      if (request_check && request_read) begin
        if (!served_read.answered)
          fail($sformatf("read of %h got no response", request_read_address));
        else if (served_read.response !== request_response)
          fail($sformatf("read of %h answered %0d, expected %0d", request_read_address, served_read.response, request_response));
        else if (request_check_data && served_read.data !== request_data)
          fail($sformatf("read of %h returned %h, expected %h", request_read_address, served_read.data, request_data));
      end
      if (request_read && request_read_address[13:2] == STATUS_ADDRESS[13:2] && served_read.answered
          && served_read.response === OKAY && !served_read.data[0] && rst_n)
        units_idle = 1;
      served_count++;
    end
  end

  task automatic axi_post();
    request_count++;
    wait (served_count == request_count);
    request_check = 0;
    request_check_data = 0;
  endtask

  task automatic axi_request(
    input bit          write_enable,
    input logic [13:0] write_address,
    input logic [31:0] write_data,
    input bit          read_enable,
    input logic [13:0] read_address
  );
    request_write = write_enable;
    request_write_address = write_address;
    request_write_data = write_data;
    request_write_strobe = 4'hF;
    request_read = read_enable;
    request_read_address = read_address;
    axi_post();
  endtask

  task automatic write_word(
    input logic [13:0] address,
    input logic [31:0] data,
    input logic [3:0]  strobe = 4'hF,
    input logic [1:0]  expected = OKAY
  );
    request_write = 1;
    request_write_address = address;
    request_write_data = data;
    request_write_strobe = strobe;
    request_read = 0;
    request_check = 1;
    request_response = expected;
    axi_post();
  endtask

  task automatic read_word(
    input  logic [13:0] address,
    output logic [31:0] data,
    input  logic [1:0]  expected = OKAY
  );
    request_write = 0;
    request_read = 1;
    request_read_address = address;
    request_check = 1;
    request_response = expected;
    axi_post();
    data = served_read.data;
  endtask

  task automatic read_expect(
    input logic [13:0] address,
    input logic [31:0] expected_data,
    input logic [1:0]  expected_response = OKAY
  );
    request_write = 0;
    request_read = 1;
    request_read_address = address;
    request_check = 1;
    request_response = expected_response;
    request_check_data = 1;
    request_data = expected_data;
    axi_post();
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = ~value & mask;
    while ((status & mask) != value) begin
      if (polls == STATUS_POLLS)
        abort($sformatf("STATUS stayed %h, waiting for %h under mask %h", status, value, mask));
      read_word(STATUS_ADDRESS, status);
      polls++;
    end
  endtask

  // Keeps the count of accesses since the last reset at the given parity.
  task automatic align_accesses(input int parity);
    if (accesses_since_reset % 2 != parity)
      read_expect(ID_ADDRESS, ID_VALUE);
  endtask

  function automatic logic [13:0] twiddle_address(int k);
    return TWIDDLE_BASE + 14'(4 * k);
  endfunction

  function automatic logic [13:0] coef_address(int i);
    return COEF_BASE + 14'(4 * i);
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_word & ~mask) | (new_word & mask);
  endfunction

  task automatic load_memories();
    int k;
    for (int i = 0; i < 256; i++)
      write_word(twiddle_address(i), twiddle_table[i]);
    for (int i = 0; i < 512; i++)
      write_word(coef_address(i), coefficients[i]);
    repeat (6) begin
      k = $urandom_range(255);
      read_expect(twiddle_address(k), twiddle_table[k]);
      k = $urandom_range(511);
      read_expect(coef_address(k), coefficients[k]);
    end
  endtask

  // STREAMS

  int unsigned last_capture_clock = 0;

  task automatic idle_streams();
    ref_valid = 0;
    fb_valid = 0;
    ref_data = {$urandom, $urandom};
    fb_data = {$urandom, $urandom};
  endtask

  // A leading stream starts early with words outside the block, and the
  // block's word 0 is the first in which both valids are high.
  task automatic feed_block(
    input int block,
    input int gap_percent,
    input int lead = 0,
    input bit reference_leads = 1
  );
    int word;
    repeat (lead) begin
      @(negedge clk);
      idle_streams();
      ref_valid = reference_leads;
      fb_valid = !reference_leads;
    end
    word = 0;
    while (word < 512) begin
      @(negedge clk);
      if (word > 0 && $urandom_range(99) < gap_percent) begin
        idle_streams();
      end else begin
        ref_valid = 1;
        fb_valid = 1;
        ref_data = reference_words[block * 512 + word];
        fb_data = feedback_words[block * 512 + word];
        block_running = 1;
        if (word == 511)
          last_capture_clock = clock_count;
        word++;
      end
    end
    @(negedge clk);
    idle_streams();
  endtask

  // Some common words, then one cycle with a single valid.
  task automatic provoke_capture_error(input int words, input bit reference_alone);
    repeat (words) begin
      @(negedge clk);
      idle_streams();
      ref_valid = 1;
      fb_valid = 1;
    end
    @(negedge clk);
    idle_streams();
    ref_valid = reference_alone;
    fb_valid = !reference_alone;
    @(negedge clk);
    idle_streams();
  endtask

  // ALIGNED OUTPUT

  int output_block = -2;      // vector block expected, -1 none, -2 ignored
  bit output_data_free = 0;   // out_data of the block has no vector
  int output_generation = 0;
  int ready_percent = 100;
  int monitor_generation = 0;
  int finished_generation = 0;
  int output_pair = 0;
  int unsigned last_output_clock = 0;
  bit held_valid = 0;
  logic [65:0] held_pair = '0;
  int stall_left = 0;

  always @(negedge clk) begin : output_monitor
    logic ready;
    logic [65:0] pair;
    int index;

    if (monitor_generation != output_generation) begin
      monitor_generation = output_generation;
      output_pair = 0;
    end
    pair = {out_last, out_edge, out_data};

    // held while stalled
    if (held_valid && rst_n && (!out_valid || pair !== held_pair))
      fail("aligned output changed before its transfer");
    if (core_reset_age >= 4 && out_valid)
      fail("out_valid high during the core reset");

    // ready for the coming edge
    if (stall_left > 0) begin
      ready = 0;
      stall_left--;
    end else if ($urandom_range(99) < ready_percent) begin
      ready = 1;
    end else begin
      ready = 0;
      if ($urandom_range(15) == 0)
        stall_left = $urandom_range(60);
    end
    out_ready = ready;

    if (out_valid && ready && output_block != -2) begin
      if (output_block < 0 || finished_generation == monitor_generation) begin
        fail($sformatf("unexpected pair %h", out_data));
      end else begin
        index = output_block * 1024 + output_pair;
        if (!output_data_free && out_data !== expected_out[index])
          fail($sformatf("block %0d pair %0d: out_data %h, expected %h", output_block, output_pair, out_data, expected_out[index]));
        if (out_edge !== expected_edge[index])
          fail($sformatf("block %0d pair %0d: out_edge %b, expected %b", output_block, output_pair, out_edge, expected_edge[index]));
        if (out_last !== (output_pair == 1023))
          fail($sformatf("block %0d pair %0d: out_last %b", output_block, output_pair, out_last));
        output_pair++;
        if (output_pair == 1024) begin
          finished_generation = monitor_generation;
          last_output_clock = clock_count;
          block_running = 0;
        end
      end
    end
    held_valid = out_valid && !ready && rst_n && first_reset_done;
    held_pair = pair;
  end

  task automatic expect_output(input int block);
    output_block = block;
    output_generation++;
  endtask

  task automatic wait_output();
    int unsigned start;
    start = clock_count;
    while (finished_generation != output_generation) begin
      @(negedge clk);
      if (clock_count - start > BLOCK_TIMEOUT)
        abort($sformatf("block %0d: %0d of 1024 pairs after %0d cycles", output_block, output_pair, BLOCK_TIMEOUT));
    end
  endtask

  task automatic wait_pairs(input int pairs);
    int unsigned start;
    start = clock_count;
    while (output_pair < pairs) begin
      @(negedge clk);
      if (clock_count - start > BLOCK_TIMEOUT)
        abort($sformatf("block %0d: no pair %0d after %0d cycles", output_block, pairs, BLOCK_TIMEOUT));
    end
  endtask

  // BLOCK RESULTS

  task automatic check_block(
    input int          block,
    input int          completed,
    input logic [31:0] status,
    input logic [31:0] delay_before
  );
    if (expected_meta[block * 4 + 2][0] && expected_meta[block * 4] !== delay_before)
      fail($sformatf("vectors: block %0d has a zero denominator but changes the delay", block));
    read_expect(STATUS_ADDRESS, status);
    read_expect(DELAY_ADDRESS, expected_meta[block * 4]);
    read_expect(EXPONENT_ADDRESS, expected_meta[block * 4 + 1]);
    read_expect(BLOCKS_ADDRESS, completed & 32'hFFFF);
    write_word(STATUS_ADDRESS, DONE);
    read_expect(STATUS_ADDRESS, status & ~DONE);
  endtask

  // DELAY must hold the previous block's value until the block's own solve
  // ends and then take the new one. The gap solves of the spectrum pass use
  // the same solver and must leave it alone. The solve cannot end before the
  // forward transforms and every bin of the spectrum pass have run, and it
  // has ended once the first pair is sent.
  task automatic watch_delay(input int block, input logic [31:0] delay_before);
    logic [31:0] delay_after;
    logic [31:0] value;
    int unsigned watch_start;
    int unsigned since_capture;
    bit captured;
    bit changed;
    bit sending;
    int pass_reads;

    delay_after = expected_meta[block * 4];
    watch_start = clock_count;
    changed = 0;
    pass_reads = 0;
    while (finished_generation != output_generation) begin
      sending = monitor_generation == output_generation && output_pair > 0;
      read_word(DELAY_ADDRESS, value);

      // answer time against the last capture word
      captured = last_capture_clock >= watch_start && served_read.response_clock > last_capture_clock;
      since_capture = served_read.response_clock - last_capture_clock;
      if (captured && since_capture >= FORWARD_CYCLES && since_capture < FORWARD_CYCLES + SPECTRUM_BINS)
        pass_reads++;

      if ((!captured || since_capture < FORWARD_CYCLES + SPECTRUM_BINS) && value !== delay_before)
        fail($sformatf("block %0d: DELAY read %h before the solve can end (%0d cycles after the last capture word), expected %h",
                       block, value, since_capture, delay_before));
      else if (value !== delay_before && value !== delay_after)
        fail($sformatf("block %0d: DELAY read %h while processing, neither %h before nor %h after the solve",
                       block, value, delay_before, delay_after));
      else if ((changed || sending) && value !== delay_after)
        fail($sformatf("block %0d: DELAY read %h after the solve, expected %h", block, value, delay_after));

      if (value === delay_after)
        changed = 1;
    end

    if (pass_reads < SPECTRUM_READS)
      fail($sformatf("block %0d: %0d DELAY reads in the spectrum pass, at least %0d needed", block, pass_reads, SPECTRUM_READS));
  endtask

  int completed_blocks = 0;
  logic [31:0] delay_register = 0;

  task automatic run_case(
    input string name,
    input int    gap_percent,
    input int    ready,
    input bit    continuous,
    input bit    wind_down
  );
    logic [31:0] status;
    int unsigned worst;
    bit last;

    load_case(name);
    load_memories();
    ready_percent = ready;
    worst = 0;
    if (continuous) begin
      write_word(CTRL_ADDRESS, START | CONTINUOUS);
      read_expect(CTRL_ADDRESS, CONTINUOUS);
    end

    for (int block = 0; block < block_count; block++) begin
      last = block == block_count - 1;
      if (!continuous)
        write_word(CTRL_ADDRESS, START);
      wait_status(BUSY | ARMED, BUSY | ARMED);
      expect_output(block);

      // DELAY polled through the block while the master is free
      if (continuous) begin
        feed_block(block, gap_percent);
      end else begin
        fork
          feed_block(block, gap_percent);
          watch_delay(block, delay_register);
        join
      end
      status = continuous ? BUSY | ARMED | DONE : DONE;

      // leave continuous mode during the last block
      if (continuous && wind_down && last) begin
        write_word(CTRL_ADDRESS, 0);
        read_expect(STATUS_ADDRESS, BUSY);
        write_word(CTRL_ADDRESS, START);
        read_expect(STATUS_ADDRESS, BUSY | START_IGNORED);
        write_word(STATUS_ADDRESS, START_IGNORED);
        status = DONE;
      end

      wait_output();
      if (last_output_clock - last_capture_clock > worst)
        worst = last_output_clock - last_capture_clock;
      repeat (8) @(negedge clk);
      completed_blocks++;
      check_block(block, completed_blocks, status, delay_register);
      delay_register = expected_meta[block * 4];
    end

    $display("%s: worst %0d cycles from the last capture word to the last pair", name, worst);
    if (name == "workload")
      $display("FIGURE pair_cycles %0d", worst);
    repeat (100) @(negedge clk);
  endtask

  // One block with signal in bins -512 and 0 only, fed to both streams, so
  // both bins have the same phase. Their magnitudes (474) keep their weight
  // in stepping B1 too. The gap solve after bin 0 then meets a
  // zero numerator with a nonzero denominator, as does the block's own solve,
  // and DELAY must go to 0 at the end of that solve and not before.
  task automatic run_two_bin_block();
    int block;

    block = block_count;
    if (block >= MAX_BLOCKS)
      abort("no room for the two-bin block");
    if (delay_register == 0)
      abort("the two-bin block needs a nonzero DELAY before it");
    for (int word = 0; word < 512; word++) begin
      reference_words[block * 512 + word] = {32'h0, 32'h3000_0000};
      feedback_words[block * 512 + word] = {32'h0, 32'h3000_0000};
    end
    for (int pair = 0; pair < 1024; pair++)
      expected_edge[block * 1024 + pair] = edge_rule(0, pair);
    expected_meta[block * 4] = 0;

    write_word(CTRL_ADDRESS, START);
    wait_status(BUSY | ARMED, BUSY | ARMED);
    output_data_free = 1;
    expect_output(block);
    fork
      feed_block(block, 0);
      watch_delay(block, delay_register);
    join
    wait_output();
    output_data_free = 0;
    repeat (8) @(negedge clk);

    completed_blocks++;
    read_expect(STATUS_ADDRESS, DONE);
    read_expect(DELAY_ADDRESS, 0);
    read_expect(BLOCKS_ADDRESS, completed_blocks & 32'hFFFF);
    write_word(STATUS_ADDRESS, DONE);
    delay_register = 0;
    $display("two-bin block: DELAY 0");
  endtask

  // REGISTERS

  task automatic test_registers();
    logic [13:0] unmapped [10];
    logic [31:0] value;
    logic [3:0] strobe;
    int k;

    // reset values
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(CTRL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(DELAY_ADDRESS, 0);
    read_expect(EXPONENT_ADDRESS, 0);
    read_expect(BLOCKS_ADDRESS, 0);

    // read-only and reserved bits
    write_word(ID_ADDRESS, 32'hFFFF_FFFF);
    write_word(DELAY_ADDRESS, 32'hFFFF_FFFF);
    write_word(EXPONENT_ADDRESS, 32'hFFFF_FFFF);
    write_word(BLOCKS_ADDRESS, 32'hFFFF_FFFF);
    write_word(STATUS_ADDRESS, 32'hFFFF_FFFF);
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(DELAY_ADDRESS, 0);
    read_expect(EXPONENT_ADDRESS, 0);
    read_expect(BLOCKS_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);
    write_word(CTRL_ADDRESS, 32'hFFFF_FFFE);
    read_expect(CTRL_ADDRESS, CONTINUOUS);

    // byte strobes on CTRL
    write_word(CTRL_ADDRESS, 0, 4'b1110);
    read_expect(CTRL_ADDRESS, CONTINUOUS);
    write_word(CTRL_ADDRESS, 0, 4'b0001);
    read_expect(CTRL_ADDRESS, 0);
    write_word(CTRL_ADDRESS, START | CONTINUOUS, 4'b0000);
    read_expect(CTRL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);

    // address bits 1:0 are ignored
    read_expect(ID_ADDRESS | 14'h3, ID_VALUE);
    read_expect(CTRL_ADDRESS | 14'h2, 0);

    // both windows, written and read back
    for (int i = 0; i < 256; i++) begin
      twiddle_table[i] = $urandom;
      write_word(twiddle_address(i) | 14'($urandom_range(3)), twiddle_table[i]);
    end
    for (int i = 0; i < 512; i++) begin
      coefficients[i] = $urandom;
      write_word(coef_address(i) | 14'($urandom_range(3)), coefficients[i]);
    end
    for (int i = 0; i < 256; i++)
      read_expect(twiddle_address(i) | 14'($urandom_range(3)), twiddle_table[i]);
    for (int i = 0; i < 512; i++)
      read_expect(coef_address(i) | 14'($urandom_range(3)), coefficients[i]);

    // byte strobes on the windows
    for (int s = 0; s < 16; s++) begin
      strobe = 4'(s);
      value = $urandom;
      twiddle_table[20 + s] = merge_bytes(twiddle_table[20 + s], value, strobe);
      write_word(twiddle_address(20 + s), value, strobe);
      value = $urandom;
      coefficients[300 + s] = merge_bytes(coefficients[300 + s], value, strobe);
      write_word(coef_address(300 + s), value, strobe);
    end
    for (int s = 0; s < 16; s++) begin
      read_expect(twiddle_address(20 + s), twiddle_table[20 + s]);
      read_expect(coef_address(300 + s), coefficients[300 + s]);
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{14'h0018, 14'h001C, 14'h0800, 14'h0FFC, 14'h1400, 14'h17FC,
                 14'h1FFC, 14'h2800, 14'h3000, 14'h3FFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0);
      write_word(unmapped[i], 32'hFFFF_FFFF);
      read_expect(unmapped[i], 0);
    end
    foreach (unmapped[i]) begin
      k = int'(unmapped[i]) >> 2;
      read_expect(twiddle_address(k % 256), twiddle_table[k % 256]);
      read_expect(coef_address(k % 512), coefficients[k % 512]);
    end
    read_expect(CTRL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);

    // a write and a read presented together, the write is served first
    value = $urandom;
    request_check = 1;
    request_response = OKAY;
    request_check_data = 1;
    request_data = value;
    axi_request(1, twiddle_address(7), value, 1, twiddle_address(7));
    twiddle_table[7] = value;
    for (int i = 0; i < 2; i++) begin
      value = i == 0 ? CONTINUOUS : 0;
      request_check = 1;
      request_response = OKAY;
      request_check_data = 1;
      request_data = value;
      axi_request(1, CTRL_ADDRESS, value, 1, CTRL_ADDRESS);
    end

    // windows refuse access while busy
    write_word(CTRL_ADDRESS, START);
    read_expect(STATUS_ADDRESS, BUSY | ARMED);
    read_expect(CTRL_ADDRESS, 0);
    write_word(twiddle_address(3), ~twiddle_table[3], 4'hF, SLVERR);
    write_word(coef_address(400), ~coefficients[400], 4'hF, SLVERR);
    read_expect(twiddle_address(3), 0, SLVERR);
    read_expect(coef_address(400), 0, SLVERR);

    // START while busy
    write_word(CTRL_ADDRESS, START);
    read_expect(STATUS_ADDRESS, BUSY | ARMED | START_IGNORED);
    read_expect(ID_ADDRESS, ID_VALUE);

    // write one to clear
    write_word(STATUS_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, BUSY | ARMED | START_IGNORED);
    write_word(STATUS_ADDRESS, START_IGNORED, 4'b1110);
    read_expect(STATUS_ADDRESS, BUSY | ARMED | START_IGNORED);
    write_word(STATUS_ADDRESS, START_IGNORED | BUSY | ARMED, 4'b0001);
    read_expect(STATUS_ADDRESS, BUSY | ARMED);

    // a discarded capture ends the busy phase
    provoke_capture_error($urandom_range(1, 300), 1);
    repeat (8) @(negedge clk);
    read_expect(STATUS_ADDRESS, CAPTURE_ERROR);
    read_expect(BLOCKS_ADDRESS, 0);
    write_word(STATUS_ADDRESS, CAPTURE_ERROR);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(twiddle_address(3), twiddle_table[3]);
    read_expect(coef_address(400), coefficients[400]);
  endtask

  // CAPTURE

  // A STATUS read that meets a discarded capture must return the value of
  // the cycle before the single valid or of the cycle after it. A read
  // reaches the core on alternate clk edges only, so the count of common
  // words moves the discard across both axi_clk phases, and the read is
  // swept over the cycles around it.
  task automatic read_across_capture_error(input logic [31:0] flags);
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int seen_before;
    int seen_after;

    for (int continuous = 0; continuous < 2; continuous++) begin
      status_before = BUSY | flags;
      status_after = (continuous ? BUSY | ARMED : 0) | CAPTURE_ERROR | flags;
      seen_before = 0;
      seen_after = 0;
      if (continuous)
        write_word(CTRL_ADDRESS, START | CONTINUOUS);

      for (int words = 3; words <= 6; words++) begin
        for (int delay = 0; delay < 8; delay++) begin
          if (!continuous)
            write_word(CTRL_ADDRESS, START);
          read_expect(STATUS_ADDRESS, BUSY | ARMED | flags);

          axi_tick();
          fork
            provoke_capture_error(words, 1);
            begin
              repeat (delay) @(negedge clk);
              read_word(STATUS_ADDRESS, status);
            end
          join
          if (status === status_before)
            seen_before++;
          else if (status === status_after)
            seen_after++;
          else
            fail($sformatf("STATUS read across a capture error returned %h, expected %h or %h (%0d words, read after %0d cycles)",
                           status, status_before, status_after, words, delay));

          repeat (4) @(negedge clk);
          read_expect(STATUS_ADDRESS, status_after);
          write_word(STATUS_ADDRESS, CAPTURE_ERROR);
        end
      end
      if (seen_before == 0 || seen_after == 0)
        fail($sformatf("STATUS reads across a capture error saw %0d values before and %0d after, the sweep missed the event",
                       seen_before, seen_after));
    end

    // the armed capture runs on, so one more discard ends continuous mode
    write_word(CTRL_ADDRESS, 0);
    provoke_capture_error(3, 1);
    repeat (8) @(negedge clk);
    read_expect(STATUS_ADDRESS, CAPTURE_ERROR | flags);
    write_word(STATUS_ADDRESS, CAPTURE_ERROR);
    read_expect(STATUS_ADDRESS, flags);
  endtask

  task automatic test_capture();
    load_case("unity");
    load_memories();
    ready_percent = 80;

    // words before arming are ignored
    repeat (40) begin
      @(negedge clk);
      idle_streams();
      ref_valid = 1;
      fb_valid = 1;
    end
    @(negedge clk);
    idle_streams();
    repeat (8) @(negedge clk);
    read_expect(STATUS_ADDRESS, 0);

    // unequal valids discard the block
    write_word(CTRL_ADDRESS, START);
    wait_status(ARMED, ARMED);
    provoke_capture_error(100, 1);
    repeat (8) @(negedge clk);
    read_expect(STATUS_ADDRESS, CAPTURE_ERROR);
    read_expect(BLOCKS_ADDRESS, 0);
    write_word(STATUS_ADDRESS, CAPTURE_ERROR);
    read_expect(STATUS_ADDRESS, 0);

    // STATUS read as a capture is discarded
    read_across_capture_error(0);

    // in continuous mode the capture re-arms
    write_word(CTRL_ADDRESS, START | CONTINUOUS);
    wait_status(ARMED, ARMED);
    provoke_capture_error(300, 0);
    repeat (8) @(negedge clk);
    read_expect(STATUS_ADDRESS, BUSY | ARMED | CAPTURE_ERROR);
    write_word(STATUS_ADDRESS, CAPTURE_ERROR);
    read_expect(STATUS_ADDRESS, BUSY | ARMED);
    read_expect(BLOCKS_ADDRESS, 0);

    // reference valid rises first
    expect_output(0);
    feed_block(0, 10, $urandom_range(1, 40), 1);
    write_word(CTRL_ADDRESS, 0);
    wait_output();
    repeat (8) @(negedge clk);

    // discards with DONE still set
    read_across_capture_error(DONE);
    check_block(0, 1, DONE, 0);

    // feedback valid rises first
    write_word(CTRL_ADDRESS, START);
    wait_status(ARMED, ARMED);
    expect_output(0);
    feed_block(0, 10, $urandom_range(1, 40), 0);
    wait_output();
    repeat (8) @(negedge clk);
    check_block(0, 2, DONE, expected_meta[0]);
    repeat (200) @(negedge clk);
  endtask

  // RESETS

  int unsigned release_clock = 0;
  int outcome_okay = 0;
  int outcome_waited = 0;
  int outcome_slverr = 0;
  int outcome_none = 0;

  // Stream words offered once the reset has landed must be ignored.
  task automatic core_reset_pulse(input int cycles);
    rst_n = 0;
    units_idle = 0;
    block_running = 0;
    accesses_since_reset = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      idle_streams();
      ref_valid = i >= 4;
      fb_valid = i >= 4;
    end
    rst_n = 1;
    idle_streams();
    release_clock = clock_count;
  endtask

  task automatic axi_reset_pulse(input int cycles);
    axi_rst_n = 0;
    accesses_since_reset = 0;
    repeat (cycles) @(negedge clk);
    axi_rst_n = 1;
    release_clock = clock_count;
  endtask

  // One access with a reset of one domain asserted some cycles after it
  // starts. A write answered OKAY must have been performed, and one left
  // unanswered or answered SLVERR may or may not have been.
  task automatic reset_during_access(input bit core, input int kind, input int delay, input int index);
    axi_result_t result;
    logic [13:0] address;
    logic [31:0] new_value;
    logic [31:0] value;
    bit after_release;

    // window write, CTRL write, ID read, window read
    case (kind)
      1: address = CTRL_ADDRESS;
      2: address = ID_ADDRESS;
      default: address = twiddle_address(index);
    endcase
    new_value = kind == 1 ? CONTINUOUS : $urandom;
    fork
      axi_request(kind < 2, address, new_value, kind >= 2, address);
      begin
        repeat (delay) @(negedge clk);
        if (core)
          core_reset_pulse($urandom_range(6, 12));
        else
          axi_reset_pulse($urandom_range(6, 12));
      end
    join

    result = kind < 2 ? served_write : served_read;
    after_release = result.answered && result.response_clock > release_clock;
    if (core && !result.answered)
      fail($sformatf("access kind %0d, reset after %0d cycles: no response", kind, delay));
    if (result.answered && result.response !== OKAY && !(core && result.response === SLVERR))
      fail($sformatf("access kind %0d, reset after %0d cycles: response %0d", kind, delay, result.response));
    if (kind >= 2 && result.answered && result.response === SLVERR && result.data !== 0)
      fail($sformatf("read answered SLVERR around a core reset returned %h", result.data));

    // the next access follows at once
    read_expect(ID_ADDRESS, ID_VALUE);
    case (kind)
      0: begin
        read_word(twiddle_address(index), value);
        if (result.answered && result.response === OKAY && value !== new_value)
          fail($sformatf("window write answered OKAY around a reset was not performed: %h", value));
        if (value !== new_value && value !== twiddle_table[index])
          fail($sformatf("window word after a reset is %h, neither old %h nor new %h", value, twiddle_table[index], new_value));
        twiddle_table[index] = value;
      end
      1: begin
        read_word(CTRL_ADDRESS, value);
        if (core && value !== (after_release && result.response === OKAY ? CONTINUOUS : 0))
          fail($sformatf("CTRL is %h after a core reset during its write (response %0d)", value, result.response));
        if (!core && result.answered && value !== CONTINUOUS)
          fail($sformatf("CTRL write answered OKAY around an AXI reset left %h", value));
        if (!core && value !== CONTINUOUS && value !== 0)
          fail($sformatf("CTRL is %h after an AXI reset during its write", value));
        write_word(CTRL_ADDRESS, 0);
      end
      2: begin
        if (result.answered && result.response === OKAY && result.data !== ID_VALUE)
          fail($sformatf("ID read around a reset returned %h", result.data));
        read_expect(STATUS_ADDRESS, 0);
      end
      default: begin
        if (result.answered && result.response === OKAY && result.data !== twiddle_table[index])
          fail($sformatf("window read around a reset returned %h, expected %h", result.data, twiddle_table[index]));
        read_expect(STATUS_ADDRESS, 0);
      end
    endcase
    if (!result.answered)
      outcome_none++;
    else if (result.response === SLVERR)
      outcome_slverr++;
    else if (after_release)
      outcome_waited++;
    else
      outcome_okay++;
  endtask

  task automatic reset_sweep(input bit core);
    int index;
    string domain;
    outcome_okay = 0;
    outcome_waited = 0;
    outcome_slverr = 0;
    outcome_none = 0;
    index = 0;
    for (int lag = 0; lag <= (core ? 0 : 4); lag += 4) begin
      master_reset_lag = lag;
      for (int kind = 0; kind < 4; kind++) begin
        for (int delay = 0; delay < 16; delay++) begin
          align_accesses(delay % 2);
          reset_during_access(core, kind, delay, 64 + index % 128);
          index++;
        end
      end
    end
    master_reset_lag = 0;
    domain = core ? "core" : "AXI";
    $display("%s reset sweep: %0d OKAY before, %0d OKAY after release, %0d SLVERR, %0d unanswered",
             domain, outcome_okay, outcome_waited, outcome_slverr, outcome_none);
  endtask

  // The reset runs use twiddle words as scratch, so the table is put back
  // before a block runs.
  task automatic restore_twiddle();
    logic [31:0] table_words [256];
    $readmemh("tests/cases/twiddle.hex", table_words);
    for (int k = 0; k < 256; k++) begin
      if (twiddle_table[k] !== table_words[k]) begin
        write_word(twiddle_address(k), table_words[k]);
        twiddle_table[k] = table_words[k];
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int unsigned fall_clock;
    axi_result_t result;
    string access_kind;

    load_case("workload");
    if (block_count < 4)
      abort("the workload case needs four blocks for the core reset run");
    if (expected_meta[2 * 4 + 2][0])
      abort("workload block 2 has a zero denominator");
    load_memories();
    ready_percent = 100;

    // START then a reset with the AXI side idle, after an odd and an even count
    for (int parity = 1; parity >= 0; parity--) begin
      align_accesses(parity);
      write_word(CTRL_ADDRESS, START);
      read_expect(STATUS_ADDRESS, BUSY | ARMED);
      @(negedge clk);
      core_reset_pulse($urandom_range(6, 12));
      read_expect(STATUS_ADDRESS, 0);
      read_expect(CTRL_ADDRESS, 0);
    end

    // an access presented during the reset waits for its end
    for (int parity = 1; parity >= 0; parity--) begin
      align_accesses(parity);
      value = $urandom;
      fork
        begin
          @(negedge clk);
          core_reset_pulse(24);
        end
        begin
          repeat (12) @(negedge clk);
          write_word(twiddle_address(40), value);
        end
      join
      twiddle_table[40] = value;
      read_expect(twiddle_address(40), value);
    end

    // Readies must be low at every axi_clk edge from the fifth clk edge of a
    // core reset until the core leaves it. The reset falls one or two clk
    // edges ahead of an axi_clk edge, so that edge 6 or edge 5 is the first
    // one checked. The access raised after edge 4 must wait for the release.
    for (int shift = 0; shift < 2; shift++) begin
      for (int write = 0; write < 2; write++) begin
        axi_tick();
        if (shift == 1)
          @(negedge clk);
        fall_clock = clock_count;
        fork
          core_reset_pulse(16);

          begin
            @(negedge clk);
            #(period_ns / 4.0);
            while (!rst_n || clock_count <= release_clock + 1) begin
              if (!axi_clk && clock_count - fall_clock >= 4 && (s_axi_arready || s_axi_awready || s_axi_wready))
                fail($sformatf("AXI ready high at clk edge %0d of a core reset (arready %b, awready %b, wready %b)",
                               clock_count - fall_clock + 1, s_axi_arready, s_axi_awready, s_axi_wready));
              @(negedge clk);
              #(period_ns / 4.0);
            end
          end

          begin
            repeat (3) @(negedge clk);
            if (write)
              write_word(CTRL_ADDRESS, START);
            else
              read_expect(STATUS_ADDRESS, 0);
          end
        join

        result = write ? served_write : served_read;
        access_kind = write ? "CTRL write" : "STATUS read";
        if (result.response_clock <= release_clock)
          fail($sformatf("%s raised in a core reset was answered before the release", access_kind));
        if (write) begin
          read_expect(STATUS_ADDRESS, BUSY | ARMED);
          @(negedge clk);
          core_reset_pulse($urandom_range(6, 12));
          read_expect(STATUS_ADDRESS, 0);
        end
      end
    end

    // a reset at every offset of an access
    reset_sweep(1);
    restore_twiddle();

    // A reset stops the block in the forward transform, the fit and the
    // equalize pass. Each block differs from the one after it, so one that
    // kept running would show in the later output.
    for (int phase = 0; phase < 3; phase++) begin
      write_word(CTRL_ADDRESS, START);
      wait_status(ARMED, ARMED);
      feed_block(phase == 0 ? 0 : phase == 1 ? 3 : 1, 0);
      repeat (phase == 0 ? 2000 : phase == 1 ? 5800 : 6900) @(negedge clk);
      core_reset_pulse(10);
      read_expect(STATUS_ADDRESS, 0);
      read_expect(CTRL_ADDRESS, 0);
      read_expect(DELAY_ADDRESS, 0);
      read_expect(EXPONENT_ADDRESS, 0);
      read_expect(BLOCKS_ADDRESS, 0);
      repeat (300) @(negedge clk);
    end

    // A reset of a single cycle in the equalize pass must clear it as fully
    // as a long one. The block after it is checked below. The interface asks
    // for three edges: a pulse of one cycle can pass between two axi_clk
    // edges without closing the readies, so the reads wait until the core
    // has taken and left it.
    write_word(CTRL_ADDRESS, START);
    wait_status(ARMED, ARMED);
    feed_block(0, 0);
    repeat (6900) @(negedge clk);
    core_reset_pulse(1);
    repeat (4) @(negedge clk);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(DELAY_ADDRESS, 0);
    repeat (300) @(negedge clk);

    // memories keep their contents
    for (int i = 0; i < 4; i++) begin
      read_expect(twiddle_address(i), twiddle_table[i]);
      read_expect(twiddle_address(252 + i), twiddle_table[252 + i]);
      read_expect(coef_address(i), coefficients[i]);
      read_expect(coef_address(508 + i), coefficients[508 + i]);
    end

    // a reset during the output drops it
    write_word(CTRL_ADDRESS, START);
    wait_status(ARMED, ARMED);
    ready_percent = 70;
    expect_output(3);
    feed_block(3, 5);
    wait_pairs(300);
    output_block = -2;
    core_reset_pulse(10);
    repeat (4) @(negedge clk);
    expect_output(-1);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(BLOCKS_ADDRESS, 0);
    repeat (300) @(negedge clk);

    // a new block after the reset
    write_word(CTRL_ADDRESS, START);
    wait_status(ARMED, ARMED);
    expect_output(2);
    feed_block(2, 5);
    wait_output();
    repeat (8) @(negedge clk);
    check_block(2, 1, DONE, 0);
  endtask

  task automatic test_axi_reset();
    logic [31:0] value;

    load_case("unity");
    if (expected_meta[2][0])
      abort("the unity block has a zero denominator");
    load_memories();
    ready_percent = 100;

    // START then an AXI reset, after an odd and an even count
    for (int parity = 1; parity >= 0; parity--) begin
      align_accesses(parity);
      write_word(CTRL_ADDRESS, START);
      read_expect(STATUS_ADDRESS, BUSY | ARMED);
      @(negedge clk);
      axi_reset_pulse($urandom_range(6, 12));
      read_expect(STATUS_ADDRESS, BUSY | ARMED);
      read_expect(CTRL_ADDRESS, 0);
      write_word(CTRL_ADDRESS, CONTINUOUS);
      read_expect(CTRL_ADDRESS, CONTINUOUS);
      write_word(CTRL_ADDRESS, 0);
      provoke_capture_error($urandom_range(1, 100), parity[0]);
      repeat (8) @(negedge clk);
      read_expect(STATUS_ADDRESS, CAPTURE_ERROR);
      write_word(STATUS_ADDRESS, CAPTURE_ERROR);
    end

    // an idle AXI reset followed by a window write
    for (int parity = 1; parity >= 0; parity--) begin
      align_accesses(parity);
      @(negedge clk);
      axi_reset_pulse($urandom_range(6, 12));
      value = $urandom;
      write_word(twiddle_address(41), value);
      twiddle_table[41] = value;
      read_expect(twiddle_address(41), value);
    end

    // a reset at every offset of an access
    reset_sweep(0);
    read_expect(STATUS_ADDRESS, 0);
    restore_twiddle();

    // processing runs through AXI resets
    write_word(CTRL_ADDRESS, START | CONTINUOUS);
    wait_status(ARMED, ARMED);
    ready_percent = 70;
    expect_output(0);
    feed_block(0, 5);
    repeat (1000) @(negedge clk);
    axi_reset_pulse(10);
    read_expect(CTRL_ADDRESS, CONTINUOUS);
    read_expect(STATUS_ADDRESS, BUSY);
    wait_pairs(500);
    axi_reset_pulse(10);
    wait_output();
    repeat (8) @(negedge clk);
    read_expect(CTRL_ADDRESS, CONTINUOUS);
    check_block(0, 1, BUSY | ARMED | DONE, 0);
  endtask

  // AXI READY DURING RESETS

  always @(negedge clk) begin : reset_ready_check
    if (!axi_clk) begin
      if ((core_reset_age >= 8 || axi_reset_age >= 8) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high during a reset");
      if (axi_reset_age >= 8 && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid during the AXI reset");
    end
  end

  // MAIN

  initial begin : main
    string test;
    int seed;
    int gap_percent;
    int ready;
    bit continuous;
    bit wind_down;

    rst_n = 1;
    axi_rst_n = 0;
    idle_streams();
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The core runs from its power-up state before its first reset. A unit
    // whose clock gate stayed shut during that reset would keep stale state.
    repeat (POWER_UP_CYCLES) @(negedge clk);
    rst_n = 0;
    repeat (10) @(negedge clk);
    rst_n = 1;
    first_reset_done = 1;
    repeat ($urandom_range(3)) @(negedge clk);
    axi_rst_n = 1;
    repeat (4) @(negedge clk);
    expect_output(-1);
    read_expect(ID_ADDRESS, ID_VALUE);
    unit_clock_check = $test$plusargs("unit_clocks");
    if (unit_clock_check && unit_clock_gates != UNIT_CLOCK_GATES)
      abort($sformatf("%0d clock gate cells seen, expected %0d", unit_clock_gates, UNIT_CLOCK_GATES));
    read_expect(STATUS_ADDRESS, 0);
    repeat (20) @(negedge clk);

    gap_percent = 0;
    ready = 100;
    continuous = 0;
    wind_down = 0;
    case (test)
      "workload": continuous = 1;
      "stalls": begin
        ready = 60;
        continuous = 1;
        wind_down = 1;
      end
      "sweep": gap_percent = 10;
      "tones": ready = 90;
      "zero_den", "unity": gap_percent = 5;
      default: ;
    endcase

    case (test)
      "workload", "stalls", "zero_den", "unity", "weak_bins":
        run_case(test, gap_percent, ready, continuous, wind_down);
      "band": begin
        run_case("band", gap_percent, ready, continuous, wind_down);
        run_case("gap_edge", gap_percent, ready, continuous, wind_down);
        run_two_bin_block();
      end
      "sweep": begin
        run_case("sweep", gap_percent, ready, continuous, wind_down);
        run_case("slip", gap_percent, ready, continuous, wind_down);
      end
      "tones": begin
        run_case("tones", gap_percent, ready, continuous, wind_down);
        run_case("limits", gap_percent, ready, continuous, wind_down);
      end
      "regs": test_registers();
      "capture": test_capture();
      "reset_core": test_core_reset();
      "reset_axi": test_axi_reset();
      default: abort($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(negedge clk);
    finish_bench();
  end

endmodule
