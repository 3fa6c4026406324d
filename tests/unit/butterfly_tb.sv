module butterfly_tb;

  localparam int POINTS = 1024;
  localparam int STAGES = 10;
  localparam int BUTTERFLIES = 512;
  localparam int LATENCY = 7;                  // rd_valid to wr_valid
  localparam int STAGE_CYCLES = 519;           // stage_start to stage_done
  localparam int CASE_WORDS = 1 + 256 + POINTS + STAGES * POINTS;
  localparam int MAX_CASES = 16;
  localparam int WATCHDOG_CYCLES = 2000;

  logic        clk;
  logic        reset_n;
  logic        stage_start;
  logic        inverse;
  logic [3:0]  stage;
  logic [1:0]  shift;
  logic        stage_done;
  logic        rd_valid;
  logic [9:0]  rd_addr_top;
  logic [9:0]  rd_addr_bot;
  logic [31:0] rd_data_top;
  logic [31:0] rd_data_bot;
  logic [7:0]  tw_addr;
  logic [31:0] tw_data;
  logic        wr_valid;
  logic [9:0]  wr_addr_top;
  logic [9:0]  wr_addr_bot;
  logic [31:0] wr_data_top;
  logic [31:0] wr_data_bot;

  butterfly dut (.*);

  initial begin
    clk = 1'b0;
    forever #6 clk = ~clk;
  end

  // BANKS AND TWIDDLE TABLE

  logic [31:0] bank [POINTS];                  // by physical address
  logic [31:0] twiddle [256];
  logic [31:0] macro_top;
  logic [31:0] macro_bottom;
  logic [31:0] macro_twiddle;
  logic [31:0] capture_top;
  logic [31:0] capture_bottom;
  logic [31:0] capture_twiddle;

  // Reads leave the macro one edge after the address and the capture flop
  // one edge later. Cycles without a read return noise.
  always @(posedge clk) begin
    if (rd_valid) begin
      macro_top <= bank[rd_addr_top];
      macro_bottom <= bank[rd_addr_bot];
      macro_twiddle <= twiddle[tw_addr];
    end else begin
      macro_top <= $urandom();
      macro_bottom <= $urandom();
      macro_twiddle <= $urandom();
    end
    capture_top <= macro_top;
    capture_bottom <= macro_bottom;
    capture_twiddle <= macro_twiddle;
    if (wr_valid) begin
      bank[wr_addr_top] <= wr_data_top;
      bank[wr_addr_bot] <= wr_data_bot;
    end
  end

  assign rd_data_top = capture_top;
  assign rd_data_bot = capture_bottom;
  assign tw_data = capture_twiddle;

  // PORT MONITOR

  function automatic logic [1:0] bank_of(input logic [9:0] address);
    return {address[9], ^address};
  endfunction

  int          cycle;
  int          issued_cycle [$];
  logic [19:0] issued_address [$];
  int          writes;
  int          done_pulses;
  int          done_cycle;
  int          port_errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      issued_cycle.delete();
      issued_address.delete();
    end else begin
      if (rd_valid) begin
        issued_cycle.push_back(cycle);
        issued_address.push_back({rd_addr_top, rd_addr_bot});
        if (bank_of(rd_addr_top) == bank_of(rd_addr_bot)) begin
          port_errors <= port_errors + 1;
          $display("cycle %0d: reads %0d and %0d in one bank", cycle, rd_addr_top, rd_addr_bot);
        end
      end
      if (rd_valid && wr_valid && (rd_addr_top == wr_addr_top || rd_addr_top == wr_addr_bot
                                   || rd_addr_bot == wr_addr_top || rd_addr_bot == wr_addr_bot)) begin
        port_errors <= port_errors + 1;
        $display("cycle %0d: read and write of one row in one bank", cycle);
      end
      if (wr_valid) begin
        writes <= writes + 1;
        if (issued_cycle.size() == 0) begin
          port_errors <= port_errors + 1;
          $display("cycle %0d: write without a read", cycle);
        end else begin
          if (cycle - issued_cycle[0] != LATENCY || {wr_addr_top, wr_addr_bot} != issued_address[0]) begin
            port_errors <= port_errors + 1;
            $display("cycle %0d: write %0d/%0d after %0d cycles, read was %0d/%0d", cycle, wr_addr_top,
                     wr_addr_bot, cycle - issued_cycle[0], issued_address[0][19:10], issued_address[0][9:0]);
          end
          void'(issued_cycle.pop_front());
          void'(issued_address.pop_front());
        end
      end
      if (stage_done) begin
        done_pulses <= done_pulses + 1;
        done_cycle <= cycle;
        if (!wr_valid) begin
          port_errors <= port_errors + 1;
          $display("cycle %0d: stage_done without a write", cycle);
        end
      end
    end
  end

  // VECTORS

  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int          passed = 0;
  int          failed = 0;

  function automatic int case_base(input int index);
    return 1 + index * CASE_WORDS;
  endfunction

  task automatic result(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic load_case(input int base);
    for (int k = 0; k < 256; k++) begin
      twiddle[k] = vectors[base + 1 + k];
    end
    for (int a = 0; a < POINTS; a++) begin
      bank[a] = vectors[base + 257 + a];
    end
  endtask

  // STAGES

  task automatic start_stage(input int t, input logic [31:0] header);
    stage_start = 1'b1;
    stage = 4'(t);
    shift = header[2*t +: 2];
    inverse = header[31];
  endtask

  task automatic check_stage(input int base, input int t, input string name, input int started);
    int mismatches = 0;
    for (int a = 0; a < POINTS; a++) begin
      logic [31:0] expected = vectors[base + 257 + (t + 1) * POINTS + a];
      if (bank[a] !== expected) begin
        if (mismatches < 4) begin
          $display("%s stage %0d address %0d: %08h, model %08h", name, t, a, bank[a], expected);
        end
        mismatches++;
      end
    end
    result(mismatches == 0, $sformatf("%s stage %0d data, %0d words differ", name, t, mismatches));
    result(writes == BUTTERFLIES && done_pulses == 1 && done_cycle - started == STAGE_CYCLES && port_errors == 0,
           $sformatf("%s stage %0d ports: %0d writes, %0d done pulses, %0d cycles, %0d port errors",
                     name, t, writes, done_pulses, done_cycle - started, port_errors));
  endtask

  // Stage inputs change at the falling edge, and the caller has started
  // stage 0 at the current one. In a tight case the next stage starts in the
  // cycle of stage_done, the earliest the schedule allows.
  task automatic run_case(input int index, input string name);
    int          base = case_base(index);
    logic [31:0] header = vectors[base];
    bit          tight = header[30];
    int          started = cycle;
    int          next_started = 0;
    int          waited;

    for (int t = 0; t < STAGES; t++) begin
      writes = 0;
      done_pulses = 0;
      port_errors = 0;
      @(negedge clk);
      stage_start = 1'b0;
      waited = 0;
      while (!stage_done && waited < WATCHDOG_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      if (!stage_done) begin
        result(1'b0, $sformatf("%s stage %0d never finished", name, t));
        return;
      end
      if (tight && t < STAGES - 1) begin
        start_stage(t + 1, header);
        next_started = cycle;
      end
      @(negedge clk);
      stage_start = 1'b0;
      check_stage(base, t, name, started);
      if (!tight && t < STAGES - 1) begin
        start_stage(t + 1, header);
        next_started = cycle;
      end
      started = next_started;
    end
  endtask

  // A reset in mid-stage must silence the ports from the next edge, and a
  // stage may start in the first cycle after it.
  task automatic reset_in_stage(input int index, input string name);
    int          base = case_base(index);
    logic [31:0] header = vectors[base];
    bit          quiet = 1'b1;

    load_case(base);
    port_errors = 0;
    start_stage(3, header);
    @(negedge clk);
    stage_start = 1'b0;
    repeat (300) @(negedge clk);
    reset_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      quiet &= !rd_valid && !wr_valid && !stage_done;
    end
    result(quiet && port_errors == 0, $sformatf("%s reset in mid-stage: ports busy or %0d port errors", name, port_errors));
    reset_n = 1'b1;
  endtask

  // MAIN

  initial begin
    string       path;
    string       name;
    int          cases;
    logic [31:0] header;

    cycle = 0;
    port_errors = 0;
    reset_n = 1'b0;
    stage_start = 1'b0;
    inverse = 1'b0;
    stage = '0;
    shift = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("no +vectors=FILE given");
      $display("0 passed, 1 failed");
      $display("UNIT FAIL");
      $fatal(1);
    end
    vectors[0] = 'x;
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if ($isunknown(vectors[0]) || cases < 1 || cases > MAX_CASES) begin
      $display("cannot read %s", path);
      $display("0 passed, 1 failed");
      $display("UNIT FAIL");
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    for (int c = 0; c < cases; c++) begin
      header = vectors[case_base(c)];
      name = $sformatf("case %0d", c);
      if (header[31]) begin
        name = {name, " inverse"};
      end else begin
        name = {name, " forward"};
      end
      if (header[30]) begin
        name = {name, " tight"};
      end
      if (header[29]) begin
        reset_in_stage(c, name);
      end else begin
        @(negedge clk);
      end
      load_case(case_base(c));
      start_stage(0, header);
      run_case(c, name);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("UNIT PASS");
      $finish(0);
    end else begin
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

endmodule
