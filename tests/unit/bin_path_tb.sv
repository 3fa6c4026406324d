// Unit bench of the per-bin path against vectors from the reference model.
`timescale 1ns / 1ps

module bin_path_tb;

  localparam int BINS = 1024;
  localparam int ABORT_BINS = 300;
  // 26 cycles from spec_last to the last bin's sums, then at most 210 for the
  // last segment's solve, its gap's turns and the solve of the block
  localparam int FIT_LATENCY_LIMIT = 236;
  localparam int EQ_LATENCY = 24;
  localparam int TIMEOUT = 2000;
  localparam int RESET_BEFORE = 1;
  localparam int RESET_IN_SPECTRUM = 2;
  localparam int RESET_IN_EQUALIZE = 3;

  logic        clk = 1'b0;
  logic        reset_n;
  logic        scan_en;
  logic        spectrum_phase;
  logic        spec_valid;
  logic        spec_last;
  logic [9:0]  spec_bin;
  logic [31:0] spec_ref;
  logic [31:0] spec_fb;
  logic        fit_done;
  logic        fit_den_zero;
  logic [31:0] delay;
  logic        equalize_phase;
  logic        eq_valid;
  logic        eq_last;
  logic [9:0]  eq_bin;
  logic [31:0] eq_fb;
  logic [31:0] eq_coef;
  logic        wb_valid;
  logic        wb_last;
  logic [9:0]  wb_bin;
  logic [31:0] wb_data;

  always #5 clk = !clk;

  bin_path dut (.*);

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  task automatic give_up(input string why);
    $display("FAIL %s", why);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("UNIT FAIL");
    $finish(0);
  endtask

  // VECTORS
  int          cases;
  logic [3:0]  case_reset [];
  logic        case_den_zero [];
  logic [31:0] case_delay [];
  logic [31:0] spectrum_ref [];
  logic [31:0] spectrum_fb [];
  logic [31:0] equalize_fb [];
  logic [31:0] equalize_coef [];
  logic [31:0] expected_wb [];

  task automatic read_vectors();
    string path;
    int    file;
    int    items;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    if (!$value$plusargs("vectors=%s", path)) begin
      give_up("no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("cannot open %s", path));
    end
    items = $fscanf(file, "%h", cases);
    if (items != 1 || cases < 1) begin
      give_up($sformatf("no cases in %s", path));
    end
    case_reset = new[cases];
    case_den_zero = new[cases];
    case_delay = new[cases];
    spectrum_ref = new[cases * BINS];
    spectrum_fb = new[cases * BINS];
    equalize_fb = new[cases * BINS];
    equalize_coef = new[cases * BINS];
    expected_wb = new[cases * BINS];
    for (int c = 0; c < cases; c++) begin
      items = $fscanf(file, "%h %h %h", first, second, third);
      case_reset[c] = 4'(first);
      case_den_zero[c] = second[0];
      case_delay[c] = third;
      for (int i = 0; i < BINS; i++) begin
        items = $fscanf(file, "%h %h", first, second);
        spectrum_ref[c * BINS + i] = first;
        spectrum_fb[c * BINS + i] = second;
      end
      for (int k = 0; k < BINS; k++) begin
        items = $fscanf(file, "%h %h %h", first, second, third);
        equalize_fb[c * BINS + k] = first;
        equalize_coef[c * BINS + k] = second;
        expected_wb[c * BINS + k] = third;
      end
      if (items != 3) begin
        give_up($sformatf("vector file %s ends early in case %0d", path, c));
      end
    end
    $fclose(file);
  endtask

  // MONITOR
  int          cycle = 0;
  int          current_case = 0;
  bit          in_equalize = 1'b0;
  bit          aborting = 1'b0;
  int          written = 0;
  int          last_spec_cycle;
  int          fit_done_cycle;
  int          fit_done_count = 0;
  logic        den_zero_seen;
  int          first_eq_cycle;
  int          first_wb_cycle;
  bit          fit_done_previous = 1'b0;
  int          fit_latency_min = 1 << 30;
  int          fit_latency_max = 0;
  int          eq_latency_seen = -1;

  always @(posedge clk) begin
    cycle++;
    if (spec_valid && spec_last) begin
      last_spec_cycle = cycle;
    end
    if (eq_valid && eq_bin == 10'd0) begin
      first_eq_cycle = cycle;
    end
    if (reset_n) begin
      if (fit_done) begin
        fit_done_cycle = cycle;
        fit_done_count++;
        den_zero_seen = fit_den_zero;
        check(!fit_done_previous, $sformatf("case %0d: fit_done longer than one cycle", current_case));
      end
      if (wb_valid && !aborting) begin
        check(in_equalize, $sformatf("case %0d: wb_valid outside the equalize pass", current_case));
        check(wb_bin == 10'(written), $sformatf("case %0d: wb_bin %0d, expected %0d", current_case, wb_bin, written));
        check(wb_last == (written == BINS - 1), $sformatf("case %0d: wb_last %0b at bin %0d", current_case, wb_last, written));
        check(wb_data == expected_wb[current_case * BINS + written],
              $sformatf("case %0d bin %0d: wb_data %08h, expected %08h", current_case, written, wb_data,
                        expected_wb[current_case * BINS + written]));
        if (written == 0) begin
          first_wb_cycle = cycle;
        end
        written++;
      end
    end
    fit_done_previous = fit_done;
  end

  // SEGMENTS
  // When the bin LONG_GAP past the anchor enters, the open segment passes to
  // the before sums, so by then its segment solve, the decision on the gap
  // in front of it and the before sums' turns must have ended, and the bin
  // at the sums must have zero weight. The fit relies on this and does not
  // wait. Sampled at the falling edge, where
  // the fit's inputs and state for the next edge are set.
  localparam int LONG_GAP = 128;
  int segment_ends = 0;
  int turned_closes = 0;
  int anchor_stops = 0;
  int block_end_stops = 0;
  int end_decisions = 0;
  bit gap_solve_previous = 1'b0;
  bit long_gap_seen = 1'b0;          // a segment has ended on a long gap in this block
  logic [3:0] fit_state_previous;
  int merges = 0;
  int straight_solves = 0;

  always @(negedge clk) begin
    if (reset_n) begin
      if (dut.fit_unit.segment_end) begin
        segment_ends++;
        if (dut.fit_unit.target_turns != 0) begin
          turned_closes++;
        end
        check(dut.fit_unit.state == dut.fit_unit.ACCUMULATE && !dut.fit_unit.gap_solve,
              $sformatf("case %0d: the bin %0d past its anchor enters during a segment solve", current_case, LONG_GAP));
        check(dut.fit_unit.segment_ready,
              $sformatf("case %0d: a segment ends without its solve", current_case));
        check(!dut.fit_unit.decide_busy && dut.fit_unit.shifted_turns == dut.fit_unit.target_turns,
              $sformatf("case %0d: a segment ends while its gap's turns are still moving", current_case));
      end
      if (dut.fit_unit.segment_close || dut.fit_unit.state == dut.fit_unit.MERGE) begin
        check(!dut.fit_unit.term_valid || dut.fit_unit.term_weight == 0,
              $sformatf("case %0d: a bin with weight reaches the sums as they pass to the before sums", current_case));
      end
      if (dut.fit_unit.gap_solve && dut.fit_unit.in_anchor) begin
        anchor_stops++;
      end
      if (dut.fit_unit.gap_solve && dut.fit_unit.term_valid && dut.fit_unit.term_last) begin
        block_end_stops++;
      end
      if (dut.fit_unit.state == dut.fit_unit.DECIDE && dut.fit_unit.decide_request) begin
        end_decisions++;
      end
      check(!(fit_done && gap_solve_previous), $sformatf("case %0d: fit_done at the end of a segment solve", current_case));

      // merge only after a long gap
      if (dut.fit_unit.in_valid && dut.fit_unit.first_pending) begin
        long_gap_seen = 1'b0;
      end
      if (dut.fit_unit.segment_end) begin
        long_gap_seen = 1'b1;
      end
      if (dut.fit_unit.state == dut.fit_unit.MERGE) begin
        merges++;
        check(long_gap_seen, $sformatf("case %0d: the fit enters MERGE in a block without a long gap", current_case));
      end
      if (fit_state_previous == dut.fit_unit.FLUSH && !long_gap_seen) begin
        straight_solves++;
        check(dut.fit_unit.state == dut.fit_unit.WEIGHT,
              $sformatf("case %0d: a block without a long gap does not go from FLUSH straight to WEIGHT", current_case));
      end
    end
    gap_solve_previous = dut.fit_unit.gap_solve;
    fit_state_previous = dut.fit_unit.state;
  end

  // STIMULUS
  task automatic idle_inputs();
    spectrum_phase = 1'b0;
    spec_valid = 1'b0;
    spec_last = 1'b0;
    spec_bin = '0;
    spec_ref = '0;
    spec_fb = '0;
    equalize_phase = 1'b0;
    eq_valid = 1'b0;
    eq_last = 1'b0;
    eq_bin = '0;
    eq_fb = '0;
    eq_coef = '0;
  endtask

  task automatic apply_reset();
    @(negedge clk);
    idle_inputs();
    reset_n = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    check(delay == '0, $sformatf("case %0d: delay %08h after reset", current_case, delay));
    check(!fit_done && !wb_valid, $sformatf("case %0d: outputs active after reset", current_case));
  endtask

  task automatic spectrum_pass(input int c, input int bin_count);
    for (int i = 0; i < bin_count; i++) begin
      @(negedge clk);
      spectrum_phase = 1'b1;
      spec_valid = 1'b1;
      spec_last = i == BINS - 1;
      spec_bin = 10'((i + 512) % BINS);
      spec_ref = spectrum_ref[c * BINS + i];
      spec_fb = spectrum_fb[c * BINS + i];
    end
    @(negedge clk);
    spec_valid = 1'b0;
    spec_last = 1'b0;
  endtask

  task automatic equalize_pass(input int c, input int bin_count);
    for (int k = 0; k < bin_count; k++) begin
      @(negedge clk);
      equalize_phase = 1'b1;
      eq_valid = 1'b1;
      eq_last = k == BINS - 1;
      eq_bin = 10'(k);
      eq_fb = equalize_fb[c * BINS + k];
      eq_coef = equalize_coef[c * BINS + k];
    end
    @(negedge clk);
    eq_valid = 1'b0;
    eq_last = 1'b0;
  endtask

  task automatic run_case(input int c);
    int count;
    int waited;

    current_case = c;
    if (case_reset[c] == RESET_BEFORE) begin
      apply_reset();
    end
    if (case_reset[c] == RESET_IN_SPECTRUM) begin
      spectrum_pass(c, ABORT_BINS);
      apply_reset();
    end
    if (case_reset[c] == RESET_IN_EQUALIZE) begin
      written = 0;
      aborting = 1'b1;
      equalize_pass(c, ABORT_BINS);
      apply_reset();
      aborting = 1'b0;
      repeat (EQ_LATENCY + 2) @(negedge clk);
      check(written == 0, $sformatf("case %0d: %0d bins written back after reset", c, written));
    end

    // spectrum pass and fit
    count = fit_done_count;
    spectrum_pass(c, BINS);
    waited = 0;
    while (fit_done_count == count && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(fit_done_count == count + 1, $sformatf("case %0d: %0d fit_done pulses", c, fit_done_count - count));
    check(den_zero_seen == case_den_zero[c], $sformatf("case %0d: fit_den_zero %0b, expected %0b", c, den_zero_seen, case_den_zero[c]));
    check(delay == case_delay[c], $sformatf("case %0d: delay %08h, expected %08h", c, delay, case_delay[c]));
    if (fit_done_count == count + 1) begin
      fit_latency_min = fit_done_cycle - last_spec_cycle < fit_latency_min ? fit_done_cycle - last_spec_cycle : fit_latency_min;
      fit_latency_max = fit_done_cycle - last_spec_cycle > fit_latency_max ? fit_done_cycle - last_spec_cycle : fit_latency_max;
      check(fit_done_cycle - last_spec_cycle <= FIT_LATENCY_LIMIT,
            $sformatf("case %0d: fit_done %0d cycles after spec_last", c, fit_done_cycle - last_spec_cycle));
    end
    spectrum_phase = 1'b0;
    repeat ($urandom_range(16)) @(negedge clk);

    // equalize pass
    in_equalize = 1'b1;
    written = 0;
    equalize_pass(c, BINS);
    waited = 0;
    while (written < BINS && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(written == BINS, $sformatf("case %0d: %0d bins written back", c, written));
    if (written > 0) begin
      eq_latency_seen = first_wb_cycle - first_eq_cycle;
      check(eq_latency_seen == EQ_LATENCY, $sformatf("case %0d: wb_valid %0d cycles after eq_valid", c, eq_latency_seen));
    end
    equalize_phase = 1'b0;
    repeat (1 + $urandom_range(16)) @(negedge clk);
    in_equalize = 1'b0;
    check(!dut.xspec_enable && !dut.cordic_enable && !dut.fit_enable && !dut.eq_enable,
          $sformatf("case %0d: a clock gate is still enabled while idle", c));
    check(delay == case_delay[c], $sformatf("case %0d: delay changed to %08h after the equalize pass", c, delay));
    check(fit_done_count == count + 1, $sformatf("case %0d: fit_done during the equalize pass", c));
  endtask

  initial begin
    read_vectors();
    scan_en = 1'b0;
    reset_n = 1'b1;
    idle_inputs();
    apply_reset();
    for (int c = 0; c < cases; c++) begin
      run_case(c);
    end
    $display("fit_done after spec_last: %0d to %0d cycles", fit_latency_min, fit_latency_max);
    $display("wb_valid after eq_valid: %0d cycles", eq_latency_seen);
    $display("segments ended by a long gap: %0d (%0d with turns), segment solves stopped by an anchor: %0d, by the block end: %0d, decisions at the block end: %0d",
             segment_ends, turned_closes, anchor_stops, block_end_stops, end_decisions);
    check(segment_ends > 0, "no segment ended on a long gap");
    check(turned_closes > 0, "no long gap moved the bins before it by a turn");
    check(anchor_stops > 0, "no segment solve was stopped by an anchor");
    check(block_end_stops > 0, "no segment solve was stopped by the block end");
    check(end_decisions > 0, "no long gap was decided at the block end");
    $display("merges of the before sums: %0d, blocks without a long gap: %0d", merges, straight_solves);
    check(merges > 0, "no block merged its before sums");
    check(straight_solves > 0, "no block went without a long gap");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish(0);
  end

endmodule
