`timescale 1ns/1ps

module axi_regs_tb;

  localparam logic [13:0] ID       = 14'h0000;
  localparam logic [13:0] CTRL     = 14'h0004;
  localparam logic [13:0] STATUS   = 14'h0008;
  localparam logic [13:0] DELAY    = 14'h000C;
  localparam logic [13:0] EXPONENT = 14'h0010;
  localparam logic [13:0] BLOCKS   = 14'h0014;
  localparam logic [13:0] TWIDDLE  = 14'h1000;
  localparam logic [13:0] COEF     = 14'h2000;

  localparam logic [31:0] BLOCK_ID = 32'h414C_4E00;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam int RESPONSE_TIMEOUT = 400;     // AXI cycles
  localparam int WATCHDOG_NS      = 20_000_000;

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic core_reset_n;
  logic core_reset_synced_n;
  logic axi_reset_n;

  // axi_clk rises with every other clk edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #6;
      clk = 1'b1;
      axi_clk = 1'b1;
      #6;
      clk = 1'b0;
      #6;
      clk = 1'b1;
      axi_clk = 1'b0;
      #6;
      clk = 1'b0;
    end
  end

  reset_sync #(.REGISTERED(1'b1)) core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .reset_n   (core_reset_n),
    .synced_n  (core_reset_synced_n)
  );

  reset_sync axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (1'b0),
    .reset_n   (axi_reset_n),
    .synced_n  ()
  );

  // UNITS UNDER TEST
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        req;
  logic        req_write;
  logic [13:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_in_reset;
  logic        axi_in_reset;

  logic        start;
  logic        continuous;
  logic        busy;
  logic        armed;
  logic        block_done;
  logic        capture_error;
  logic [31:0] delay;
  logic [5:0]  exponent_ref;
  logic [5:0]  exponent_fb;

  logic        tw_csb;
  logic        tw_web;
  logic [3:0]  tw_wmask;
  logic [7:0]  tw_addr;
  logic [31:0] tw_din;
  logic [31:0] tw_dout;
  logic        coef_csb;
  logic        coef_web;
  logic [3:0]  coef_wmask;
  logic [8:0]  coef_addr;
  logic [31:0] coef_din;
  logic [31:0] coef_dout;

  axi_slave slave (
    .axi_clk            (axi_clk),
    .reset_n            (axi_reset_n),
    .core_reset_synced_n (core_reset_synced_n),
    .*
  );

  regs registers (
    .clk     (clk),
    .reset_n (core_reset_n),
    .*
  );

  // SCOREBOARD
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  int violations = 0;
  bit monitoring = 1'b0;

  task automatic violation(input string what);
    if (!monitoring) begin
      return;
    end
    violations++;
    if (violations <= 20) begin
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // MEMORIES
  // A read leaves the macro one edge after the chip select and the capture
  // flop one edge later. Every other cycle the capture flop shows noise.
  logic [31:0] twiddle_memory [256];
  logic [31:0] coef_memory [512];
  logic [31:0] twiddle_macro;
  logic [31:0] coef_macro;
  logic        twiddle_read;
  logic        coef_read;
  logic        twiddle_selected;
  logic        coef_selected;
  int          twiddle_accesses = 0;
  int          coef_accesses = 0;

  always @(posedge clk) begin
    twiddle_read <= !tw_csb && tw_web;
    coef_read    <= !coef_csb && coef_web;
    twiddle_macro <= twiddle_memory[tw_addr];
    coef_macro    <= coef_memory[coef_addr];
    tw_dout   <= twiddle_read ? twiddle_macro : $urandom();
    coef_dout <= coef_read ? coef_macro : $urandom();

    if (!tw_csb && monitoring) begin
      twiddle_accesses++;
      if (!tw_web) begin
        for (int b = 0; b < 4; b++) begin
          if (tw_wmask[b]) begin
            twiddle_memory[tw_addr][8*b +: 8] <= tw_din[8*b +: 8];
          end
        end
      end
    end
    if (!coef_csb && monitoring) begin
      coef_accesses++;
      if (!coef_web) begin
        for (int b = 0; b < 4; b++) begin
          if (coef_wmask[b]) begin
            coef_memory[coef_addr][8*b +: 8] <= coef_din[8*b +: 8];
          end
        end
      end
    end

    if (!tw_csb && !coef_csb) begin
      violation("both windows selected in one cycle");
    end
    if ((!tw_csb || !coef_csb) && busy) begin
      violation("window memory selected while busy");
    end
    if ((!tw_csb && twiddle_selected) || (!coef_csb && coef_selected)) begin
      violation("chip select low for two cycles");
    end
    twiddle_selected <= !tw_csb;
    coef_selected    <= !coef_csb;
  end

  // SEQUENCER SIDE
  int      start_pulses = 0;
  realtime last_start_time = 0;       // edge that set the pulse
  logic    start_previous = 1'b0;

  always @(posedge clk) begin
    if (start && monitoring) begin
      start_pulses++;
      last_start_time = $realtime - 12.0;
      if (busy) begin
        violation("start while busy");
      end
      if (start_previous) begin
        violation("start longer than one cycle");
      end
    end
    start_previous <= start;
  end

  realtime core_reset_fall_time = 0;
  realtime core_reset_rise_time = 0;

  always @(negedge core_reset_n) begin
    core_reset_fall_time = $realtime;
  end

  always @(posedge core_reset_n) begin
    core_reset_rise_time = $realtime;
  end

  // HANDSHAKE CHECKS
  // The core takes a request at the first clk edge at which it is high with
  // the core idle and neither domain in reset. Counting those edges here
  // tells which requests an AXI reset may drop.
  logic        req_previous = 1'b0;
  logic        ack_previous = 1'b0;
  logic [48:0] fields_previous;
  logic        request_taken = 1'b0;
  int          requests_taken = 0;

  always @(posedge clk) begin
    if (req && !req_previous && ack_previous) begin
      violation("request raised with acknowledge high");
    end
    if (ack && !ack_previous && !req_previous) begin
      violation("acknowledge raised without request");
    end
    if (req && req_previous && {req_write, req_addr, req_wdata, req_wstrb} != fields_previous) begin
      violation("request fields changed while held");
    end
    if (axi_in_reset && req) begin
      violation("request high while the AXI domain is in reset");
    end
    if (core_in_reset && ack) begin
      violation("acknowledge high while the core is in reset");
    end

    if (!req) begin
      request_taken = 1'b0;
    end else if (!request_taken && !ack && core_reset_n && !axi_in_reset && !core_in_reset) begin
      request_taken = 1'b1;
      requests_taken++;
    end

    req_previous    <= req;
    ack_previous    <= ack;
    fields_previous <= {req_write, req_addr, req_wdata, req_wstrb};
  end

  // READY AND RESPONSE CHECKS
  // A core reset reaches the AXI side through two registered levels, so the
  // ready signals may stay high for up to three clk cycles after it.
  logic [3:0] core_reset_history = '0;

  always @(negedge clk) begin
    core_reset_history <= {core_reset_history[2:0], !core_reset_n};
  end

  logic [1:0]  write_responses [$];
  logic [33:0] read_responses [$];
  string       response_order = "";
  int          write_address_handshakes = 0;
  int          write_data_handshakes = 0;
  int          read_address_handshakes = 0;
  realtime     write_address_time = 0;
  realtime     write_data_time = 0;
  realtime     read_address_time = 0;
  logic        b_waiting = 1'b0;
  logic        r_waiting = 1'b0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always @(posedge axi_clk) begin
    if ((s_axi_awready || s_axi_wready || s_axi_arready) && !axi_reset_n) begin
      violation("ready high while the AXI domain is in reset");
    end
    if ((s_axi_awready || s_axi_wready || s_axi_arready) && core_reset_history == 4'b1111) begin
      violation("ready high while the core is in reset");
    end

    if (b_waiting && axi_reset_n && !(s_axi_bvalid && s_axi_bresp == b_held)) begin
      violation("write response changed before it was taken");
    end
    if (r_waiting && axi_reset_n && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held)) begin
      violation("read response changed before it was taken");
    end
    b_waiting <= s_axi_bvalid && !s_axi_bready && axi_reset_n;
    r_waiting <= s_axi_rvalid && !s_axi_rready && axi_reset_n;
    b_held <= s_axi_bresp;
    r_held <= {s_axi_rresp, s_axi_rdata};

    if (s_axi_awvalid && s_axi_awready) begin
      write_address_handshakes++;
      write_address_time = $realtime;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data_handshakes++;
      write_data_time = $realtime;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address_handshakes++;
      read_address_time = $realtime;
    end
    if (s_axi_bvalid && s_axi_bready && monitoring) begin
      write_responses.push_back(s_axi_bresp);
      response_order = {response_order, "B"};
    end
    if (s_axi_rvalid && s_axi_rready && monitoring) begin
      read_responses.push_back({s_axi_rresp, s_axi_rdata});
      response_order = {response_order, "R"};
    end
  end

  // AXI MASTER
  // Inputs change between edges of axi_clk, and a valid drops once the
  // monitor has counted its handshake. An abort drops every channel, as a
  // master does when it resets the AXI domain.
  bit abort = 1'b0;
  int accesses_since_reset = 0;

  task automatic send_write_address(input logic [13:0] address, input int gap);
    int handshakes;
    for (int i = 0; i < gap && !abort; i++) begin
      @(negedge axi_clk);
    end
    if (abort) begin
      return;
    end
    handshakes    = write_address_handshakes;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    while (write_address_handshakes == handshakes && !abort) begin
      @(negedge axi_clk);
    end
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, input int gap);
    int handshakes;
    for (int i = 0; i < gap && !abort; i++) begin
      @(negedge axi_clk);
    end
    if (abort) begin
      return;
    end
    handshakes   = write_data_handshakes;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    while (write_data_handshakes == handshakes && !abort) begin
      @(negedge axi_clk);
    end
    s_axi_wvalid = 1'b0;
  endtask

  task automatic send_read_address(input logic [13:0] address, input int gap);
    int handshakes;
    for (int i = 0; i < gap && !abort; i++) begin
      @(negedge axi_clk);
    end
    if (abort) begin
      return;
    end
    handshakes    = read_address_handshakes;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (read_address_handshakes == handshakes && !abort) begin
      @(negedge axi_clk);
    end
    s_axi_arvalid = 1'b0;
  endtask

  task automatic take_write_response(output logic [1:0] response, output bit received);
    int cycles = 0;
    received = 1'b0;
    response = 2'bxx;
    while (!received && cycles < RESPONSE_TIMEOUT) begin
      if (write_responses.size() > 0) begin
        response = write_responses.pop_front();
        received = 1'b1;
      end else if (abort) begin
        break;
      end else begin
        @(negedge axi_clk);
        cycles++;
      end
    end
  endtask

  task automatic take_read_response(output logic [1:0] response, output logic [31:0] data, output bit received);
    int cycles = 0;
    logic [33:0] entry;
    received = 1'b0;
    response = 2'bxx;
    data = 'x;
    while (!received && cycles < RESPONSE_TIMEOUT) begin
      if (read_responses.size() > 0) begin
        entry = read_responses.pop_front();
        response = entry[33:32];
        data = entry[31:0];
        received = 1'b1;
      end else if (abort) begin
        break;
      end else begin
        @(negedge axi_clk);
        cycles++;
      end
    end
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit received,
                           input int address_gap = 0, input int data_gap = 0);
    accesses_since_reset++;
    fork
      send_write_address(address, address_gap);
      send_write_data(data, strobe, data_gap);
    join
    take_write_response(response, received);
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [1:0] response,
                          output logic [31:0] data, output bit received);
    accesses_since_reset++;
    send_read_address(address, 0);
    take_read_response(response, data, received);
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit received;
    axi_write(address, data, strobe, response, received);
    check(received && response == expected,
          $sformatf("%s: write 0x%04h got %0s response %0d", what, address, received ? "a" : "no", response));
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input string what,
                             input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    logic [31:0] data;
    bit received;
    axi_read(address, response, data, received);
    check(received && response == expected_response && data == expected,
          $sformatf("%s: read 0x%04h gave 0x%08h response %0d, expected 0x%08h", what, address, data, response, expected));
  endtask

  task automatic read_value(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit received;
    axi_read(address, response, data, received);
    check(received && response == OKAY, $sformatf("read 0x%04h answered", address));
  endtask

  task automatic pad_accesses(input bit odd);
    while (accesses_since_reset % 2 != (odd ? 1 : 0) || accesses_since_reset < 3) begin
      expect_read(ID, BLOCK_ID, "traffic before reset");
    end
  endtask

  // SEQUENCER STIMULUS
  task automatic pulse_block_done(input int count);
    @(negedge clk);
    block_done = 1'b1;
    repeat (count) begin
      @(negedge clk);
    end
    block_done = 1'b0;
  endtask

  task automatic pulse_capture_error;
    @(negedge clk);
    capture_error = 1'b1;
    @(negedge clk);
    capture_error = 1'b0;
  endtask

  task automatic set_busy(input logic value);
    @(negedge clk);
    busy = value;
    @(negedge clk);
  endtask

  // Waits for the first clk cycle of the next request, the cycle before the
  // core takes it
  task automatic wait_request_cycle;
    @(negedge clk);
    while (!(req && !req_previous)) begin
      @(negedge clk);
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) begin
      @(negedge axi_clk);
    end
  endtask

  task automatic release_resets;
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (!core_reset_n || !axi_reset_n || core_in_reset || axi_in_reset) begin
      @(negedge axi_clk);
    end
    settle(2);
    accesses_since_reset = 0;
    monitoring = 1'b1;
  endtask

  // REGISTERS
  task automatic test_reset_values;
    expect_read(ID, BLOCK_ID, "ID");
    expect_read(ID | 14'h3, BLOCK_ID, "ID with address bits 1:0 set");
    expect_read(CTRL, 32'h0, "CTRL after reset");
    expect_read(STATUS, 32'h0, "STATUS after reset");
    expect_read(DELAY, 32'h0, "DELAY after reset");
    expect_read(EXPONENT, 32'h0, "EXPONENT after reset");
    expect_read(BLOCKS, 32'h0, "BLOCKS after reset");
    check(start_pulses == 0 && twiddle_accesses == 0 && coef_accesses == 0, "no start or memory access out of reset");
  endtask

  task automatic test_control;
    int starts;

    expect_write(CTRL, 32'h2, 4'hF, OKAY, "CONTINUOUS set");
    expect_read(CTRL, 32'h2, "CONTINUOUS reads back");
    expect_write(CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, "CTRL all ones but START");
    expect_read(CTRL, 32'h2, "CTRL keeps only CONTINUOUS");
    expect_write(CTRL, 32'h0, 4'hE, OKAY, "CTRL without byte 0");
    expect_read(CTRL, 32'h2, "CTRL ignores other bytes");
    expect_write(CTRL, 32'h0, 4'h1, OKAY, "CONTINUOUS cleared");
    expect_read(CTRL, 32'h0, "CONTINUOUS reads 0");
    check(start_pulses == 0, "no start without START");

    starts = start_pulses;
    expect_write(CTRL, 32'h1, 4'hF, OKAY, "START while idle");
    settle(2);
    check(start_pulses == starts + 1, "START while idle gives one pulse");
    expect_read(CTRL, 32'h0, "START reads 0");
    check(continuous == 1'b0, "START alone leaves CONTINUOUS");

    starts = start_pulses;
    expect_write(CTRL, 32'h3, 4'hF, OKAY, "START and CONTINUOUS while idle");
    settle(2);
    check(start_pulses == starts + 1 && continuous, "START and CONTINUOUS both take effect");
    expect_read(CTRL, 32'h2, "CONTINUOUS after START");

    starts = start_pulses;
    expect_write(CTRL, 32'h1, 4'hE, OKAY, "START without byte 0");
    settle(2);
    check(start_pulses == starts, "START ignored without byte 0");
    expect_read(STATUS, 32'h0, "START_IGNORED stays clear");

    starts = start_pulses;
    set_busy(1'b1);
    expect_write(CTRL, 32'h1, 4'hF, OKAY, "START while busy");
    settle(2);
    check(start_pulses == starts, "START while busy gives no pulse");
    expect_read(STATUS, 32'h11, "START_IGNORED set with BUSY");
    expect_read(CTRL, 32'h0, "CONTINUOUS written with START while busy");
    set_busy(1'b0);
    expect_write(STATUS, 32'h10, 4'hF, OKAY, "START_IGNORED cleared");
    expect_read(STATUS, 32'h0, "START_IGNORED reads 0");
  endtask

  task automatic test_status;
    logic [1:0] response;
    bit received;

    for (int state = 0; state < 4; state++) begin
      @(negedge clk);
      busy  = state[0];
      armed = state[1];
      expect_read(STATUS, {30'd0, 2'(state)}, $sformatf("BUSY and ARMED %0d", state));
    end
    set_busy(1'b0);
    armed = 1'b0;

    pulse_block_done(1);
    expect_read(STATUS, 32'h4, "DONE set");
    pulse_capture_error;
    expect_read(STATUS, 32'hC, "CAPTURE_ERROR set");
    expect_write(STATUS, 32'hFFFF_FFE3, 4'hF, OKAY, "STATUS with the flags written 0");
    expect_read(STATUS, 32'hC, "writing 0 keeps the flags");
    expect_write(STATUS, 32'h0000_001C, 4'hE, OKAY, "STATUS without byte 0");
    expect_read(STATUS, 32'hC, "W1C needs byte 0");
    expect_write(STATUS, 32'h4, 4'h1, OKAY, "DONE cleared");
    expect_read(STATUS, 32'h8, "DONE alone cleared");
    expect_write(STATUS, 32'h8, 4'h1, OKAY, "CAPTURE_ERROR cleared");
    expect_read(STATUS, 32'h0, "CAPTURE_ERROR cleared");

    // set in the cycle the core takes the clear
    for (int offset = 0; offset < 3; offset++) begin
      pulse_block_done(1);
      pulse_capture_error;
      fork
        axi_write(STATUS, 32'h0C, 4'h1, response, received);
        begin
          wait_request_cycle;
          repeat (offset) begin
            @(negedge clk);
          end
          block_done = 1'b1;
          capture_error = 1'b1;
          @(negedge clk);
          block_done = 1'b0;
          capture_error = 1'b0;
        end
      join
      check(received && response == OKAY, "W1C against a set answered");
      expect_read(STATUS, 32'hC, $sformatf("set wins over W1C, offset %0d", offset));
      expect_write(STATUS, 32'h0C, 4'h1, OKAY, "flags cleared");
      expect_read(STATUS, 32'h0, "flags cleared after the race");
    end

    // set just before the clear
    fork
      axi_write(STATUS, 32'h0C, 4'h1, response, received);
      begin
        @(negedge clk);
        while (!(s_axi_awvalid && s_axi_wvalid)) begin
          @(negedge clk);
        end
        block_done = 1'b1;
        capture_error = 1'b1;
        @(negedge clk);
        block_done = 1'b0;
        capture_error = 1'b0;
      end
    join
    expect_read(STATUS, 32'h0, "set before W1C is cleared");
  endtask

  task automatic test_delay_and_exponent;
    logic [31:0] patterns [4] = '{32'h8000_0001, 32'h7FFF_FFFF, 32'h1234_5678, 32'hFFFE_8000};
    logic [31:0] blocks_before;

    read_value(BLOCKS, blocks_before);

    foreach (patterns[i]) begin
      @(negedge clk);
      delay = patterns[i];
      expect_read(DELAY, patterns[i], "DELAY follows its input");
    end
    @(negedge clk);
    delay = 32'h0;

    @(negedge clk);
    exponent_ref = 6'h2A;
    exponent_fb  = 6'h15;
    expect_read(EXPONENT, 32'h0, "EXPONENT waits for block_done");
    pulse_block_done(1);
    @(negedge clk);
    exponent_ref = 6'h3F;
    exponent_fb  = 6'h3F;
    expect_read(EXPONENT, 32'h0000_152A, "EXPONENT latched at block_done");
    expect_write(EXPONENT, 32'hFFFF_FFFF, 4'hF, OKAY, "EXPONENT is read-only");
    pulse_block_done(1);
    expect_read(EXPONENT, 32'h0000_3F3F, "EXPONENT follows the next block");
    @(negedge clk);
    exponent_ref = 6'h00;
    exponent_fb  = 6'h00;
    pulse_block_done(1);
    expect_read(EXPONENT, 32'h0, "EXPONENT clears");

    expect_read(BLOCKS, blocks_before + 32'd3, "BLOCKS counts block_done");
    expect_write(BLOCKS, 32'h0, 4'hF, OKAY, "BLOCKS is read-only");
    expect_write(ID, 32'h0, 4'hF, OKAY, "ID is read-only");
    expect_write(DELAY, 32'h0, 4'hF, OKAY, "DELAY is read-only");
    expect_read(BLOCKS, blocks_before + 32'd3, "BLOCKS keeps its count");
    expect_read(ID, BLOCK_ID, "ID keeps its value");

    pulse_block_done(65535 - int'(blocks_before) - 3);
    expect_read(BLOCKS, 32'd65535, "BLOCKS at its top");
    pulse_block_done(1);
    expect_read(BLOCKS, 32'd0, "BLOCKS wraps");
    pulse_block_done(2);
    expect_read(BLOCKS, 32'd2, "BLOCKS after the wrap");
    expect_write(STATUS, 32'h4, 4'h1, OKAY, "DONE cleared after counting");
  endtask

  task automatic test_unmapped;
    logic [13:0] addresses [8] = '{14'h0018, 14'h00FC, 14'h0404, 14'h0FFC, 14'h1400, 14'h1FFC, 14'h2800, 14'h3FFC};
    int starts = start_pulses;
    int twiddles = twiddle_accesses;
    int coefs = coef_accesses;

    foreach (addresses[i]) begin
      expect_write(addresses[i], 32'hFFFF_FFFF, 4'hF, OKAY, "unmapped write");
      expect_read(addresses[i], 32'h0, "unmapped read");
    end
    settle(2);
    check(start_pulses == starts, "unmapped writes give no start");
    check(twiddle_accesses == twiddles && coef_accesses == coefs, "unmapped accesses leave the memories alone");
    expect_read(CTRL, 32'h2, "unmapped writes leave CTRL");
    expect_read(STATUS, 32'h0, "unmapped writes leave STATUS");
  endtask

  // WINDOWS
  logic [31:0] twiddle_expected [256];
  logic [31:0] coef_expected [512];

  task automatic window_write(input bit coef, input int index, input logic [31:0] data, input logic [3:0] strobe);
    logic [13:0] address = coef ? COEF + 14'(index * 4) : TWIDDLE + 14'(index * 4);
    int accesses = coef ? coef_accesses : twiddle_accesses;
    expect_write(address, data, strobe, OKAY, coef ? "coef window write" : "twiddle window write");
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        if (coef) begin
          coef_expected[index][8*b +: 8] = data[8*b +: 8];
        end else begin
          twiddle_expected[index][8*b +: 8] = data[8*b +: 8];
        end
      end
    end
    settle(1);
    check((coef ? coef_accesses : twiddle_accesses) == accesses + 1, "one memory cycle for a window write");
  endtask

  task automatic window_read(input bit coef, input int index);
    logic [13:0] address = coef ? COEF + 14'(index * 4) : TWIDDLE + 14'(index * 4);
    logic [31:0] expected = coef ? coef_expected[index] : twiddle_expected[index];
    int accesses = coef ? coef_accesses : twiddle_accesses;
    expect_read(address, expected, coef ? "coef window read" : "twiddle window read");
    check((coef ? coef_accesses : twiddle_accesses) == accesses + 1, "one memory cycle for a window read");
  endtask

  task automatic test_windows;
    int indices [6] = '{0, 1, 2, 128, 254, 255};
    int coef_indices [6] = '{0, 1, 255, 256, 300, 511};

    foreach (indices[i]) begin
      window_write(1'b0, indices[i], $urandom(), 4'hF);
    end
    foreach (coef_indices[i]) begin
      window_write(1'b1, coef_indices[i], $urandom(), 4'hF);
    end
    foreach (indices[i]) begin
      window_read(1'b0, indices[i]);
    end
    foreach (coef_indices[i]) begin
      window_read(1'b1, coef_indices[i]);
    end

    for (int strobe = 0; strobe < 16; strobe++) begin
      window_write(1'b0, 7, 32'h0000_0000, 4'hF);
      window_write(1'b0, 7, 32'hA5C3_9F17, 4'(strobe));
      window_read(1'b0, 7);
      window_write(1'b1, 9, 32'hFFFF_FFFF, 4'hF);
      window_write(1'b1, 9, 32'h0102_0304, 4'(strobe));
      window_read(1'b1, 9);
    end

    for (int i = 0; i < 32; i++) begin
      bit coef = 1'($urandom_range(1));
      int index = coef ? $urandom_range(511) : $urandom_range(255);
      window_write(coef, index, $urandom(), 4'($urandom()));
    end
    for (int index = 0; index < 256; index++) begin
      window_read(1'b0, index);
    end
    for (int index = 0; index < 512; index++) begin
      window_read(1'b1, index);
    end
  endtask

  task automatic test_busy_windows;
    int twiddles = twiddle_accesses;
    int coefs = coef_accesses;

    set_busy(1'b1);
    expect_write(TWIDDLE + 14'h8, 32'hDEAD_BEEF, 4'hF, SLVERR, "twiddle write while busy");
    expect_write(COEF + 14'h24, 32'hDEAD_BEEF, 4'hF, SLVERR, "coef write while busy");
    expect_read(TWIDDLE + 14'h8, 32'h0, "twiddle read while busy", SLVERR);
    expect_read(COEF + 14'h24, 32'h0, "coef read while busy", SLVERR);
    expect_read(ID, BLOCK_ID, "registers answer while busy");
    expect_read(STATUS, 32'h1, "STATUS while busy");
    set_busy(1'b0);
    check(twiddle_accesses == twiddles && coef_accesses == coefs, "refused window accesses leave the memories alone");
    window_read(1'b0, 2);
    window_read(1'b1, 9);
  endtask

  // ORDER AND BACKPRESSURE
  task automatic test_write_and_read_together;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_received;
    bit read_received;

    expect_write(CTRL, 32'h0, 4'hF, OKAY, "CTRL cleared");

    response_order = "";
    fork
      axi_write(CTRL, 32'h2, 4'hF, write_response, write_received);
      axi_read(CTRL, read_response, data, read_received);
    join
    check(write_received && read_received && write_response == OKAY && read_response == OKAY, "write and read together answered");
    check(data == 32'h2, "write served before the read presented with it");
    check(response_order == "BR", $sformatf("write response first, order %s", response_order));

    response_order = "";
    fork
      axi_write(TWIDDLE + 14'h10, 32'h1357_9BDF, 4'hF, write_response, write_received);
      axi_read(TWIDDLE + 14'h10, read_response, data, read_received);
    join
    twiddle_expected[4] = 32'h1357_9BDF;
    check(data == 32'h1357_9BDF && response_order == "BR", "window write served before the read presented with it");

    // address first, data after the read
    response_order = "";
    fork
      axi_write(CTRL, 32'h0, 4'hF, write_response, write_received, 0, 6);
      begin
        settle(1);
        axi_read(CTRL, read_response, data, read_received);
      end
    join
    check(data == 32'h2 && response_order == "RB", "read served while the write waits for data");
    expect_read(CTRL, 32'h0, "write completed after its data");

    // data first
    fork
      axi_write(CTRL, 32'h2, 4'hF, write_response, write_received, 5, 0);
    join
    check(write_received && write_response == OKAY, "data before address");
    expect_read(CTRL, 32'h2, "data before address performed");
  endtask

  task automatic test_backpressure;
    logic [1:0] response;
    logic [31:0] data;
    bit received;

    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      axi_write(CTRL, 32'h0, 4'hF, response, received);
      begin
        settle(12);
        check(s_axi_bvalid && s_axi_bresp == OKAY && !s_axi_awready && !s_axi_arready, "write response held");
        s_axi_bready = 1'b1;
      end
    join
    fork
      axi_read(TWIDDLE + 14'h4, response, data, received);
      begin
        settle(12);
        check(s_axi_rvalid && s_axi_rdata == twiddle_expected[1], "read response held");
        s_axi_rready = 1'b1;
      end
    join
    check(received && response == OKAY && data == twiddle_expected[1], "read after backpressure");
  endtask

  // CORE RESET IN FLIGHT
  // The victim starts at a fixed time and the reset port falls at a swept clk
  // edge around it, for one, two or six cycles.
  int core_caught = 0;
  int core_after = 0;
  int core_before = 0;

  task automatic core_reset_victim(input int kind, input int offset, input int hold, input bit odd);
    logic [1:0] response;
    logic [31:0] data;
    bit received;
    int starts;
    realtime assert_time;
    realtime accept_time;
    string what = $sformatf("core reset kind %0d offset %0d hold %0d %s", kind, offset, hold, odd ? "odd" : "even");

    expect_write(CTRL, 32'h0, 4'hF, OKAY, "CTRL cleared");
    window_write(1'b0, 20, 32'h0BAD_F00D, 4'hF);
    window_write(1'b1, 40, 32'h7777_0000, 4'hF);
    pulse_block_done(1);
    pad_accesses(odd);
    starts = start_pulses;
    access_time = 1.0e12;
    @(negedge axi_clk);

    fork
      begin
        settle(4);
        case (kind)
          0: axi_write(CTRL, 32'h3, 4'hF, response, received);
          1: axi_read(TWIDDLE + 14'd80, response, data, received);
          default: axi_write(COEF + 14'd160, 32'h1111_2222, 4'hF, response, received);
        endcase
      end
      begin
        repeat (offset + 8) begin
          @(negedge clk);
        end
        rst_n = 1'b0;
        assert_time = $realtime;
        repeat (hold) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
    join

    check(received, {what, ": answered"});
    while (!core_reset_n || core_in_reset) begin
      @(negedge axi_clk);
    end
    settle(2);
    accesses_since_reset = 0;

    // OKAY only for an access answered before the reset or accepted after it
    accept_time = (kind == 1) ? read_address_time
                              : (write_address_time > write_data_time ? write_address_time : write_data_time);
    check(response != OKAY || last_access_time(kind, starts) <= core_reset_fall_time || accept_time > core_reset_rise_time,
          {what, ": OKAY only outside the reset"});
    check(response != SLVERR || accept_time <= core_reset_rise_time, {what, ": SLVERR only for an access accepted before the reset ended"});

    if (response == SLVERR) begin
      core_caught++;
      check(kind != 1 || data == 32'h0, {what, ": SLVERR read returns 0"});
      check(start_pulses == starts || last_start_time < core_reset_fall_time, {what, ": no start after the reset"});
      if (kind == 0) begin
        expect_read(CTRL, 32'h0, {what, ": CTRL cleared"});
      end
      check(kind != 2 || coef_memory[40] == 32'h7777_0000 || coef_memory[40] == 32'h1111_2222,
            {what, ": window write performed or not"});
    end else if (response == OKAY && core_reset_fall_time > assert_time && last_access_time(kind, starts) <= core_reset_fall_time) begin
      core_before++;
      check(kind != 1 || data == 32'h0BAD_F00D, {what, ": read before the reset"});
      if (kind == 0) begin
        expect_read(CTRL, 32'h0, {what, ": CTRL cleared after the access"});
      end
      if (kind == 2) begin
        expect_read(COEF + 14'd160, 32'h1111_2222, {what, ": window written before the reset"});
      end
    end else begin
      core_after++;
      check(response == OKAY, {what, ": answered OKAY after the reset"});
      check(kind != 1 || data == 32'h0BAD_F00D, {what, ": read after the reset"});
      if (kind == 0) begin
        check(start_pulses == starts + 1 && last_start_time > core_reset_rise_time, {what, ": start after the reset"});
        expect_read(CTRL, 32'h2, {what, ": CTRL written after the reset"});
      end
      if (kind == 2) begin
        expect_read(COEF + 14'd160, 32'h1111_2222, {what, ": window written after the reset"});
      end
    end
    coef_expected[40] = coef_memory[40];

    expect_read(STATUS, 32'h0, {what, ": DONE cleared by the core reset"});
    expect_read(BLOCKS, 32'h0, {what, ": BLOCKS cleared by the core reset"});
    check(start_pulses <= starts + 1, {what, ": at most one start"});
  endtask

  // Edge at which the core answered the victim, or a late time if it did not
  realtime access_time;

  function automatic realtime last_access_time(input int kind, input int starts);
    if (kind == 0) begin
      return start_pulses > starts ? last_start_time : 1.0e12;
    end
    return access_time;
  endfunction

  always @(posedge clk) begin
    if (ack && !ack_previous) begin
      access_time = $realtime - 12.0;
    end
  end

  task automatic test_core_reset;
    int holds [3] = '{1, 2, 6};
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -8; offset <= 14; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin
          core_reset_victim(kind, offset, holds[(offset + 8 + kind) % 3], parity == 1);
        end
      end
    end
    $display("core reset sweep: %0d caught, %0d after completion, %0d served after the reset", core_caught, core_before, core_after);
    check(core_caught > 0, $sformatf("core reset caught accepted accesses (%0d)", core_caught));
    check(core_before > 0, $sformatf("core reset after completed accesses (%0d)", core_before));
    check(core_after > 0, $sformatf("core reset before accepted accesses (%0d)", core_after));
  endtask

  // AXI RESET IN FLIGHT
  int axi_dropped = 0;
  int axi_performed = 0;
  int axi_completed = 0;

  task automatic axi_reset_victim(input int kind, input int offset, input int hold, input bit odd);
    logic [1:0] response;
    logic [31:0] data;
    bit received;
    int starts;
    int taken;
    int handshakes;
    int twiddles;
    bit performed;
    bit accepted;
    string what = $sformatf("AXI reset kind %0d offset %0d hold %0d %s", kind, offset, hold, odd ? "odd" : "even");

    expect_write(CTRL, 32'h0, 4'hF, OKAY, "CTRL cleared");
    pulse_block_done(1);
    pad_accesses(odd);
    starts = start_pulses;
    taken = requests_taken;
    handshakes = write_address_handshakes + read_address_handshakes;
    twiddles = twiddle_accesses;
    @(negedge axi_clk);

    fork
      begin
        case (kind)
          0: axi_write(CTRL, 32'h3, 4'hF, response, received);
          1: axi_write(CTRL, 32'h3, 4'hF, response, received, 0, 3);
          default: axi_read(TWIDDLE + 14'd80, response, data, received);
        endcase
      end
      begin
        repeat (offset) begin
          @(negedge clk);
        end
        axi_rst_n = 1'b0;
        abort = 1'b1;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        repeat (hold) begin
          @(posedge axi_clk);
        end
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join

    while (!axi_reset_n || axi_in_reset) begin
      @(negedge axi_clk);
    end
    settle(8);
    check(write_responses.size() == 0 && read_responses.size() == 0 && !s_axi_bvalid && !s_axi_rvalid,
          {what, ": no response after the reset"});
    write_responses.delete();
    read_responses.delete();
    abort = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    accesses_since_reset = 0;

    performed = (kind == 2) ? (twiddle_accesses > twiddles) : (start_pulses > starts);
    accepted = write_address_handshakes + read_address_handshakes > handshakes;
    check(performed == (requests_taken > taken), {what, ": performed exactly when the core took it"});
    check(start_pulses <= starts + 1 && twiddle_accesses <= twiddles + 1, {what, ": performed at most once"});

    if (received) begin
      axi_completed++;
      check(performed && response == OKAY, {what, ": completed before the reset"});
      check(kind != 2 || data == 32'h0BAD_F00D, {what, ": read completed before the reset"});
    end else if (performed) begin
      axi_performed++;
    end else if (accepted) begin
      axi_dropped++;
    end

    if (kind != 2) begin
      expect_read(CTRL, performed ? 32'h2 : 32'h0, {what, ": CTRL"});
    end
    expect_read(STATUS, 32'h4, {what, ": DONE kept through the AXI reset"});
    expect_write(STATUS, 32'h4, 4'h1, OKAY, {what, ": DONE cleared"});
    window_read(1'b0, 20);
  endtask

  task automatic test_axi_reset;
    window_write(1'b0, 20, 32'h0BAD_F00D, 4'hF);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 16; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin
          axi_reset_victim(kind, offset, 1 + (offset % 3), parity == 1);
        end
      end
    end
    $display("AXI reset sweep: %0d dropped, %0d performed without response, %0d completed", axi_dropped, axi_performed, axi_completed);
    check(axi_dropped > 0, $sformatf("AXI reset dropped accesses the core had not taken (%0d)", axi_dropped));
    check(axi_performed > 0, $sformatf("AXI reset after the core took the access (%0d)", axi_performed));
    check(axi_completed > 0, $sformatf("AXI reset after completed accesses (%0d)", axi_completed));
  endtask

  // FIRST CYCLE AFTER RESET
  task automatic test_first_cycle;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_received;
    bit read_received;
    logic [31:0] value;

    for (int length = 1; length <= 4; length++) begin
      value = {30'd0, 1'(length % 2), 1'b0};
      @(negedge clk);
      axi_rst_n = 1'b0;
      repeat (length) begin
        @(posedge axi_clk);
      end
      @(negedge clk);
      axi_rst_n = 1'b1;
      while (axi_reset_n) begin
        @(negedge axi_clk);
      end
      while (!axi_reset_n) begin
        @(negedge axi_clk);
      end
      fork
        axi_write(CTRL, value, 4'hF, write_response, write_received);
        axi_read(TWIDDLE + 14'd80, read_response, data, read_received);
      join
      check(write_received && write_response == OKAY, "write in the first cycle after the AXI reset answered");
      check(read_received && read_response == OKAY && data == 32'h0BAD_F00D, "read in the first cycle after the AXI reset");
      expect_read(CTRL, value, "write in the first cycle after the AXI reset performed");

      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      while (core_reset_n) begin
        @(negedge clk);
      end
      while (!core_reset_n) begin
        @(negedge clk);
      end
      fork
        axi_write(CTRL, 32'h2, 4'hF, write_response, write_received);
        axi_read(TWIDDLE + 14'd80, read_response, data, read_received);
      join
      check(write_received && write_response == OKAY, "write in the first cycle after the core reset answered");
      check(read_received && read_response == OKAY && data == 32'h0BAD_F00D, "read in the first cycle after the core reset");
      expect_read(CTRL, 32'h2, "write in the first cycle after the core reset performed");
      expect_write(CTRL, 32'h0, 4'hF, OKAY, "CTRL cleared");
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    busy = 1'b0;
    armed = 1'b0;
    block_done = 1'b0;
    capture_error = 1'b0;
    delay = '0;
    exponent_ref = '0;
    exponent_fb = '0;
    foreach (twiddle_memory[i]) begin
      twiddle_memory[i] = $urandom();
      twiddle_expected[i] = twiddle_memory[i];
    end
    foreach (coef_memory[i]) begin
      coef_memory[i] = $urandom();
      coef_expected[i] = coef_memory[i];
    end

    repeat (8) begin
      @(negedge clk);
    end
    release_resets;

    test_reset_values;
    test_control;
    test_status;
    test_delay_and_exponent;
    expect_write(CTRL, 32'h2, 4'hF, OKAY, "CONTINUOUS set");
    test_unmapped;
    test_windows;
    test_busy_windows;
    test_write_and_read_together;
    test_backpressure;
    test_core_reset;
    test_axi_reset;
    test_first_cycle;

    check(violations == 0, $sformatf("protocol checks (%0d violations)", violations));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
