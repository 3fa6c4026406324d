// Weighted regression of unwrapped phase over the bins of a block, solved for the delay.
module fit (
  input  logic        clk,                 // gated clock of this unit
  input  logic        reset_n,             // synchronous, core domain

  input  logic        in_valid,            // vectoring results in frequency order
  input  logic        in_last,
  input  logic [15:0] in_magnitude,
  input  logic [15:0] in_phase,

  output logic        fit_done,
  output logic        fit_den_zero,
  output logic [31:0] delay,               // Q16.16

  output logic        busy
);

  typedef enum logic [3:0] {
    ACCUMULATE,
    FLUSH,
    WEIGHT,
    MULTIPLY,
    MAGNITUDE,
    NORMALIZE,
    DIVIDE,
    DECIDE,
    MERGE,
    TOTAL
  } state_t;

  state_t state;

  // UNWRAP
  // Each bin steps from the anchor, the last bin with signal (magnitude of
  // at least 1) or bin -512, so that a bin without signal does not move the
  // unwrap: u = u_anchor + sext16(p - p_anchor).
  //
  // SEGMENTS
  // A gap of LONG_GAP bins or more from the anchor ends a segment. The sums
  // of the open segment are the running sums below; the sums of the bins
  // before it are held apart (BEFORE SUMS). When a segment is complete, at
  // the bin LONG_GAP past its last anchor or at the block's end, the turn
  // of the long gap in front of it is decided: the step across the gap is
  // predicted from the fit with the larger denominator, the segment's own
  // or the best segment fit before the gap, and the bins before the gap
  // move by the turns that the prediction takes beyond the step modulo a
  // turn. The segment's fit is measured by the solver during the gap after
  // its last anchor (SEGMENT SOLVE below), and the sums before the gap take
  // the turns one a cycle, so both end before the bin LONG_GAP past it.
  localparam int LONG_GAP = 128;
  localparam int GAP_START = 8;             // distance at which the segment solve starts

  logic               first_pending;
  logic               in_anchor;
  logic [9:0]         distance;             // of the bin at the input from the anchor
  logic               step_valid;
  logic               step_first;
  logic               step_last;
  logic [15:0]        step_weight;
  logic [15:0]        step_phase;
  logic               step_anchor;
  logic [15:0]        step_delta;          // p - p_anchor modulo a turn
  logic [15:0]        phase_anchor;
  logic               gap_start;
  logic               segment_end;         // the bin at the input is LONG_GAP past the anchor
  logic               long_gap_anchor;     // an anchor LONG_GAP or more past the last one

  assign in_anchor = in_valid && (first_pending || in_magnitude != 16'd0);
  assign segment_end = in_valid && !first_pending && distance == 10'(LONG_GAP);
  assign long_gap_anchor = in_anchor && !first_pending && distance >= 10'(LONG_GAP);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_pending <= 1'b1;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= in_valid;
      step_first <= in_valid && first_pending;
      step_last <= in_valid && in_last;
      if (in_valid) begin
        first_pending <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_anchor) begin
      phase_anchor <= in_phase;
      distance <= 10'd1;
    end else if (in_valid) begin
      distance <= distance + 10'd1;
    end

    step_anchor <= in_magnitude != 16'd0;
    step_weight <= in_magnitude;
    step_phase <= in_phase;
    step_delta <= in_phase - phase_anchor;
  end

  // The segment solve starts when the bin GAP_START past the anchor enters:
  // the sums, seven stages behind the input, then hold every bin of the
  // segment up to the anchor and no later signal, and take only zero
  // weights until the next anchor, which stops the solve.
  assign gap_start = in_valid && !in_anchor && distance == 10'(GAP_START);

  // The step from the anchor is registered before it is added to the
  // anchor's unwrapped phase, so that the add that feeds back on
  // anchor_unwrapped is one 26-bit add.
  logic               offset_valid;
  logic               offset_first;
  logic               offset_last;
  logic               offset_anchor;
  logic [15:0]        offset_weight;
  logic [15:0]        offset_phase;
  logic signed [25:0] offset;              // sext16(p - p_anchor)

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset_valid <= 1'b0;
      offset_first <= 1'b0;
      offset_last <= 1'b0;
    end else begin
      offset_valid <= step_valid;
      offset_first <= step_first;
      offset_last <= step_last;
    end
  end

  always_ff @(posedge clk) begin
    offset_anchor <= step_anchor;
    offset_weight <= step_weight;
    offset_phase <= step_phase;
    offset <= 26'($signed(step_delta));
  end

  logic              unwrap_valid;
  logic              unwrap_first;
  logic              unwrap_last;
  logic [15:0]       weight;
  logic signed [25:0] anchor_unwrapped;
  logic signed [25:0] offset_unwrapped;
  logic signed [25:0] unwrapped;           // wraps at 2^26, 512 turns either way

  assign offset_unwrapped = anchor_unwrapped + offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unwrap_valid <= 1'b0;
      unwrap_first <= 1'b0;
      unwrap_last <= 1'b0;
    end else begin
      unwrap_valid <= offset_valid;
      unwrap_first <= offset_first;
      unwrap_last <= offset_last;
    end
  end

  always_ff @(posedge clk) begin
    weight <= offset_weight;
    if (offset_valid) begin
      if (offset_first) begin
        unwrapped <= 26'($signed(offset_phase));
        anchor_unwrapped <= 26'($signed(offset_phase));
      end else begin
        unwrapped <= offset_unwrapped;
        if (offset_anchor) begin
          anchor_unwrapped <= offset_unwrapped;
        end
      end
    end
  end

  // WEIGHTED PHASE PRODUCT
  // w u is split at bit 13 of u into a signed upper and an unsigned lower
  // half. One row of w per bit of u is compressed to a sum and a carry
  // modulo 2^29, and the carry-propagate add is left to the next stage. The
  // row of u[25] has weight -2^12, so it enters inverted and its +1 takes
  // bit 0 of the carry, which the compression always leaves clear.
  function automatic logic [28:0] majority (input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [57:0] compress (input logic [12:0][28:0] rows);
    logic [8:0][28:0] level1;
    logic [5:0][28:0] level2;
    logic [3:0][28:0] level3;
    logic [2:0][28:0] level4;
    logic [28:0]      sum;
    logic [28:0]      carry;
    for (int k = 0; k < 4; k++) begin
      level1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level1[2 * k + 1] = majority(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]) << 1;
    end
    level1[8] = rows[12];
    for (int k = 0; k < 3; k++) begin
      level2[2 * k] = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
      level2[2 * k + 1] = majority(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]) << 1;
    end
    for (int k = 0; k < 2; k++) begin
      level3[2 * k] = level2[3 * k] ^ level2[3 * k + 1] ^ level2[3 * k + 2];
      level3[2 * k + 1] = majority(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
    level4[2] = level3[3];
    sum = level4[0] ^ level4[1] ^ level4[2];
    carry = majority(level4[0], level4[1], level4[2]) << 1;
    return {sum, carry};
  endfunction

  logic [12:0][28:0]  high_rows;
  logic [12:0][28:0]  low_rows;
  logic [57:0]        high_compressed;
  logic [57:0]        low_compressed;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      high_rows[k] = unwrapped[13 + k] ? 29'(weight) << k : 29'd0;
    end
    high_rows[12] = unwrapped[25] ? ~(29'(weight) << 12) : 29'd0;
    for (int k = 0; k < 13; k++) begin
      low_rows[k] = unwrapped[k] ? 29'(weight) << k : 29'd0;
    end
  end

  assign high_compressed = compress(high_rows);
  assign low_compressed = compress(low_rows);

  logic               compressed_valid;
  logic               compressed_first;
  logic               compressed_last;
  logic [15:0]        compressed_weight;
  logic [28:0]        high_sum;
  logic [28:0]        high_carry;
  logic [28:0]        low_sum;
  logic [28:0]        low_carry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compressed_valid <= 1'b0;
      compressed_first <= 1'b0;
      compressed_last <= 1'b0;
    end else begin
      compressed_valid <= unwrap_valid;
      compressed_first <= unwrap_first;
      compressed_last <= unwrap_last;
    end
  end

  always_ff @(posedge clk) begin
    compressed_weight <= weight;
    high_sum <= high_compressed[57:29];
    high_carry <= {high_compressed[28:1], unwrapped[25]};
    low_sum <= low_compressed[57:29];
    low_carry <= low_compressed[28:0];
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [15:0]        product_weight;
  logic signed [28:0] product_high;        // w u[25:13]
  logic [28:0]        product_low;         // w u[12:0]

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= compressed_valid;
      product_first <= compressed_first;
      product_last <= compressed_last;
    end
  end

  always_ff @(posedge clk) begin
    product_weight <= compressed_weight;
    product_high <= high_sum + high_carry;
    product_low <= low_sum + low_carry;
  end

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [15:0]        term_weight;
  logic signed [41:0] weighted_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_first <= product_first;
      term_last <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    term_weight <= product_weight;
    weighted_phase <= (product_high <<< 13) + $signed({1'b0, product_low});
  end

  // SUMS
  // The sums over x are built as running sums of running sums, so that w u
  // is the only product per bin. After the last bin and one flush step,
  // with x = f:
  //   weight_sum     = S0
  //   weight_moment  = sum w (512 - x)               = 512 S0 - S1
  //   weight_moment2 = sum w (512 - x) (511 - x) / 2
  //   phase_sum      = Sp
  //   phase_moment   = sum w u (512 - x)             = 512 Sp - S1p
  // Substituting gives N = weight_moment Sp - S0 phase_moment and
  // D = S0 (2 weight_moment2 + weight_moment) - weight_moment^2, equal to
  // S0 S1p - S1 Sp and S0 S2 - S1^2 exactly. At every step the moments are
  // taken about the same point for every set of sums, so two sets add.
  //
  // These are the sums of the open segment. At segment_close they pass to
  // the before sums and restart from zero. At the block's end MERGE adds
  // them to the before sums, and TOTAL loads the result back for the solve
  // of the block.
  logic [25:0]        weight_sum;
  logic [35:0]        weight_moment;
  logic [45:0]        weight_moment2;
  logic signed [51:0] phase_sum;
  logic signed [61:0] phase_moment;

  logic               moment_step;
  logic [25:0]        weight_sum_next;
  logic [35:0]        weight_moment_next;
  logic [45:0]        weight_moment2_next;
  logic signed [51:0] phase_sum_next;
  logic signed [61:0] phase_moment_next;
  logic               segment_close;       // registered segment_end

  logic [25:0]        before_weight_sum;
  logic [35:0]        before_weight_moment;
  logic [45:0]        before_weight_moment2;
  logic signed [51:0] before_phase_sum;
  logic signed [61:0] before_phase_moment;

  assign moment_step = term_valid || state == FLUSH;

  always_comb begin
    weight_sum_next = weight_sum;
    phase_sum_next = phase_sum;
    weight_moment_next = weight_moment;
    weight_moment2_next = weight_moment2;
    phase_moment_next = phase_moment;
    if (term_valid) begin
      weight_sum_next = weight_sum + 26'(term_weight);
      phase_sum_next = phase_sum + weighted_phase;
    end
    if (moment_step) begin
      weight_moment_next = weight_moment + 36'(weight_sum);
      weight_moment2_next = weight_moment2 + 46'(weight_moment);
      phase_moment_next = phase_moment + phase_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_first) begin
      weight_sum <= 26'(term_weight);
      phase_sum <= weighted_phase;
      weight_moment <= '0;
      weight_moment2 <= '0;
      phase_moment <= '0;
    end else if (segment_close) begin
      weight_sum <= '0;
      phase_sum <= '0;
      weight_moment <= '0;
      weight_moment2 <= '0;
      phase_moment <= '0;
    end else if (state == TOTAL) begin
      weight_sum <= before_weight_sum;
      phase_sum <= before_phase_sum;
      weight_moment <= before_weight_moment;
      weight_moment2 <= before_weight_moment2;
      phase_moment <= before_phase_moment;
    end else begin
      weight_sum <= weight_sum_next;
      phase_sum <= phase_sum_next;
      weight_moment <= weight_moment_next;
      weight_moment2 <= weight_moment2_next;
      phase_moment <= phase_moment_next;
    end
  end

  // BEFORE SUMS
  // The sums of every bin before the open segment's long gap. They take no
  // bins and step their moments with the segment's. At segment_close and in
  // MERGE they take the segment's sums, including the segment's step of
  // this cycle. Otherwise they move by one turn a cycle, all their
  // unwrapped phases at once, until shifted_turns reaches target_turns: a
  // turn t changes phase_sum by t weight_sum and phase_moment by t
  // weight_moment, taken after this cycle's step.
  //
  // The segment's registered sums are taken rather than its next values,
  // which holds because the bin at the sums in those cycles has zero
  // weight. Each update is gated operands reduced by carry-save rows to one
  // carry-propagate add; chained adds missed setup at ss by 5.3 ns on the
  // tree's estimates. phase_moment takes its part of a turn one cycle late,
  // from the registered weight_moment, which then holds the stepped value
  // that the turn needs; the step in between takes phase_sum with the turn.
  logic signed [5:0]  target_turns;        // turns the bins before the gap move down
  logic signed [5:0]  shifted_turns;
  logic signed [5:0]  target_turns_next;
  logic signed [5:0]  shifted_turns_next;
  logic               turn_down;           // shifted_turns < target_turns, registered
  logic               turn_up;
  logic               moment_turn_down;    // phase_moment's part of the last cycle's turn
  logic               moment_turn_up;
  logic               absorb;
  logic               shift_down;
  logic               shift_up;
  logic               step_before;         // the moments step and the turn takes the step's term
  logic [35:0]        moment_sum;          // weight_moment operands
  logic [35:0]        moment_carry;
  logic [45:0]        moment2_sum;
  logic [45:0]        moment2_carry;
  logic [51:0]        phase_sum_sum;
  logic [51:0]        phase_sum_carry;
  logic [61:0]        phase_moment_sum;
  logic [61:0]        phase_moment_carry;

  assign absorb = segment_close || state == MERGE;
  assign shift_down = turn_down && !absorb;
  assign shift_up = turn_up && !absorb;
  assign step_before = moment_step;

  function automatic logic [2 * 62 - 1:0] save3 (input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  always_comb begin
    logic [61:0] row0, row1, row2, row3, level_sum, level_carry;
    logic [61:0] turn_weight;              // weight_sum one turn up, or its ones' complement down
    logic [61:0] turn_moment;

    // weight_moment: B.WM, its step, and the segment's with its step
    {level_sum, level_carry} = save3(62'(before_weight_moment),
                                     step_before ? 62'(before_weight_sum) : 62'd0,
                                     absorb ? 62'(weight_moment) : 62'd0);
    {level_sum, level_carry} = save3(level_sum, level_carry,
                                     absorb && step_before ? 62'(weight_sum) : 62'd0);
    moment_sum = level_sum[35:0];
    moment_carry = level_carry[35:0];

    // weight_moment2
    {level_sum, level_carry} = save3(62'(before_weight_moment2),
                                     step_before ? 62'(before_weight_moment) : 62'd0,
                                     absorb ? 62'(weight_moment2) : 62'd0);
    {level_sum, level_carry} = save3(level_sum, level_carry,
                                     absorb && step_before ? 62'(weight_moment) : 62'd0);
    moment2_sum = level_sum[45:0];
    moment2_carry = level_carry[45:0];

    // phase_sum: B.PS and the segment's, or one turn of B.WS; a turn down
    // adds the ones' complement and 2^16
    turn_weight = {10'd0, before_weight_sum, 16'd0};
    row0 = 62'($signed(before_phase_sum));
    row1 = '0;
    row2 = '0;
    if (absorb) begin
      row1 = 62'($signed(phase_sum));
    end else if (shift_down) begin
      row1 = ~turn_weight & ~62'hFFFF;
      row2 = 62'h10000;
    end else if (shift_up) begin
      row1 = turn_weight;
    end
    {level_sum, level_carry} = save3(row0, row1, row2);
    phase_sum_sum = level_sum[51:0];
    phase_sum_carry = level_carry[51:0];

    // phase_moment: B.PM and its step, then the segment's with its step, or
    // the last cycle's turn of B.WM
    turn_moment = {10'd0, before_weight_moment, 16'd0};
    row0 = 62'(before_phase_moment);
    row1 = step_before ? 62'($signed(before_phase_sum)) : 62'd0;
    row2 = '0;
    row3 = '0;
    if (absorb) begin
      row2 = 62'(phase_moment);
      row3 = step_before ? 62'($signed(phase_sum)) : 62'd0;
    end else if (moment_turn_down) begin
      row2 = ~turn_moment & ~62'hFFFF;
      row3 = 62'h10000;
    end else if (moment_turn_up) begin
      row2 = turn_moment;
    end
    {level_sum, level_carry} = save3(row0, row1, row2);
    {level_sum, level_carry} = save3(level_sum, level_carry, row3);
    phase_moment_sum = level_sum;
    phase_moment_carry = level_carry;
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_first) begin
      before_weight_sum <= '0;
      before_phase_sum <= '0;
      before_weight_moment <= '0;
      before_weight_moment2 <= '0;
      before_phase_moment <= '0;
    end else begin
      before_weight_sum <= before_weight_sum + (absorb ? weight_sum : 26'd0);
      before_weight_moment <= moment_sum + moment_carry;
      before_weight_moment2 <= moment2_sum + moment2_carry;
      before_phase_sum <= $signed(phase_sum_sum + phase_sum_carry);
      before_phase_moment <= $signed(phase_moment_sum + phase_moment_carry);
    end
  end

  // SOLVE OPERANDS
  // N and D do not depend on the point from which the moments are taken, so
  // a solve may start between any two bins. The moments move with every
  // bin, so the solve takes copies when it starts: in WEIGHT for a solve
  // at the block's end, and at gap_start for a segment solve during a gap.
  // weight_sum and phase_sum hold still during either, since a gap brings
  // zero weights only and its end stops the segment solve, which ends
  // before segment_close.
  logic               solve_load;
  logic               gap_begin;
  logic               gap_solve;           // the running solve is a segment solve during a gap
  logic               end_segment;         // the running solve is the last segment's, at the block's end
  logic [35:0]        solve_moment;        // weight_moment
  logic [45:0]        solve_moment2;       // 2 weight_moment2 + weight_moment
  logic signed [61:0] solve_phase_moment;  // phase_moment

  assign gap_begin = gap_start && state == ACCUMULATE && !(term_valid && term_last);
  assign solve_load = state == WEIGHT || gap_begin;

  always_ff @(posedge clk) begin
    if (solve_load) begin
      solve_moment <= weight_moment;
      solve_moment2 <= (weight_moment2 << 1) + 46'(weight_moment);
      solve_phase_moment <= phase_moment;
    end
  end

  // SOLVE
  // N and D are formed by a shift-and-add multiply over the bits of
  // solve_moment and weight_sum, highest first. The registers wrap modulo
  // 2^88 and 2^70 on the way, which is harmless because |N| < 2^86 and
  // D < 2^69 at the end.
  logic [5:0]         bit_index;
  logic [35:0]        weight_sum_bits;
  logic               moment_bit;
  logic               sum_bit;
  logic signed [87:0] numerator;
  logic signed [87:0] numerator_add;
  logic signed [87:0] numerator_subtract;
  logic [69:0]        denominator;
  logic [69:0]        denominator_add;
  logic [69:0]        denominator_subtract;
  logic               numerator_negative;
  logic [6:0]         numerator_shift;
  logic [6:0]         denominator_shift;
  logic [4:0]         numerator_step;
  logic [4:0]         denominator_step;
  logic               numerator_zero;
  logic               denominator_zero;
  logic               normalized;

  logic [35:0]        moment_bits;         // weight_moment, next bit on top
  logic [35:0]        sum_bits;            // weight_sum, next bit on top

  assign weight_sum_bits = 36'(weight_sum);

  // The multiplier bits are shifted out of copies taken at the start rather
  // than selected by bit_index, which kept a 36-way mux in front of the
  // 88-bit add.
  always_ff @(posedge clk) begin
    if (solve_load) begin
      moment_bits <= weight_moment;
      sum_bits <= weight_sum_bits;
    end else if (state == MULTIPLY) begin
      moment_bits <= moment_bits << 1;
      sum_bits <= sum_bits << 1;
    end
  end

  assign moment_bit = moment_bits[35];
  assign sum_bit = sum_bits[35];

  always_comb begin
    numerator_add = '0;
    numerator_subtract = '0;
    denominator_add = '0;
    denominator_subtract = '0;
    if (moment_bit) begin
      numerator_add = phase_sum;
      denominator_subtract = 70'(solve_moment);
    end
    if (sum_bit) begin
      numerator_subtract = solve_phase_moment;
      denominator_add = 70'(solve_moment2);
    end
  end

  assign numerator_zero = numerator == '0;
  // The zero test is a register, so that it keeps its name through layout
  // and the B1 respin can take it. The denominator holds still in MAGNITUDE
  // and NORMALIZE shifts never turn a nonzero value to zero, so in every
  // NORMALIZE cycle the registered test equals the current one.
  always_ff @(posedge clk) begin
    denominator_zero <= denominator == '0;
  end
  assign normalized = numerator[87] && denominator[69];

  // NORMALIZATION STEPS
  always_comb begin
    if (numerator[87]) begin
      numerator_step = 5'd0;
    end else if (numerator[87:72] == '0) begin
      numerator_step = 5'd16;
    end else if (numerator[87:84] == '0) begin
      numerator_step = 5'd4;
    end else begin
      numerator_step = 5'd1;
    end

    if (denominator[69]) begin
      denominator_step = 5'd0;
    end else if (denominator[69:54] == '0) begin
      denominator_step = 5'd16;
    end else if (denominator[69:66] == '0) begin
      denominator_step = 5'd4;
    end else begin
      denominator_step = 5'd1;
    end
  end

  // DIVISION
  logic              divide_start;
  logic signed [7:0] divide_digits;
  logic              divide_done;
  logic [32:0]       quotient;
  logic [31:0]       magnitude;

  // 29 + denominator_shift - numerator_shift equals 33 + sh, the number of
  // quotient digits that survive the shift by sh.
  assign divide_start = state == NORMALIZE && !numerator_zero && !denominator_zero && normalized;
  assign divide_digits = 8'sd29 + $signed({1'b0, denominator_shift}) - $signed({1'b0, numerator_shift});

  divider division (
    .clk      (clk),
    .reset_n  (reset_n),
    .start    (divide_start),
    .dividend (numerator[87:57]),
    .divisor  (denominator[69:38]),
    .digits   (divide_digits),
    .done     (divide_done),
    .quotient (quotient)
  );

  assign magnitude = quotient[32:31] != 2'b00 ? 32'h7FFF_FFFF : {1'b0, quotient[30:0]};

  // SEGMENT SOLVE
  // A segment solve ends as the block's solve does, but raises no fit_done.
  // Its delay, rounded to 1/256 sample and limited to PREDICT_LIMIT, and
  // its denominator are the segment's fit; a zero denominator gives a zero
  // slope. During a gap it starts at gap_start and takes at most 82 cycles
  // (36 MULTIPLY, 1 MAGNITUDE, up to 11 NORMALIZE and 34 DIVIDE), so it
  // ends by the bin 90 past the anchor. The decision then takes six
  // cycles and the before sums at most 19 more, so both end before the bin
  // LONG_GAP past the anchor enters.
  localparam int PREDICT_LIMIT = 2047;
  logic signed [31:0] solved_delay;
  logic signed [32:0] rounded_delay;
  logic signed [24:0] delay_steps;         // 1/256 sample
  logic signed [11:0] limited_slope;
  logic               segment_done;        // a segment solve ends this cycle
  logic               segment_zero_slope;  // with a zero numerator or denominator

  assign solved_delay = numerator_negative ? $signed(magnitude) : -$signed(magnitude);
  assign rounded_delay = 33'(solved_delay) + 33'sd128;
  assign delay_steps = rounded_delay[32:8];

  always_comb begin
    if (delay_steps > 25'(PREDICT_LIMIT)) begin
      limited_slope = 12'(PREDICT_LIMIT);
    end else if (delay_steps < -25'(PREDICT_LIMIT)) begin
      limited_slope = -12'(PREDICT_LIMIT);
    end else begin
      limited_slope = 12'(delay_steps);
    end
  end

  always_comb begin
    segment_done = 1'b0;
    segment_zero_slope = 1'b0;
    if (end_segment || (gap_solve && !in_anchor && !(term_valid && term_last))) begin
      if (state == NORMALIZE && (denominator_zero || numerator_zero)) begin
        segment_done = 1'b1;
        segment_zero_slope = 1'b1;
      end else if (state == DIVIDE && divide_done) begin
        segment_done = 1'b1;
      end
    end
  end

  // SEGMENT FITS AND DECISION
  // best_den and best_slope hold the segment fit with the largest
  // denominator among the segments before the open one's long gap. The
  // decision takes the segment's fit if its denominator is larger, else
  // the best; a zero denominator has slope zero, which predicts no step.
  // Then P = (2 - s g) >>> 2 over the gap's distance g, and the bins before
  // the gap move down by (P + sext16(delta - P) - sext16(delta)) / 2^16
  // turns, where delta is the phase step across the gap modulo a turn.
  logic               gap_pending;         // a long gap lies in front of the open segment
  logic [9:0]         gap_distance;
  logic [15:0]        gap_delta;
  logic               before_valid;        // the before sums hold the bins of a closed segment
  logic [69:0]        segment_den;         // D of the last segment solve
  logic signed [11:0] segment_slope;
  logic               segment_ready;       // the last segment solve holds every bin of the open segment
  logic [69:0]        best_den;
  logic signed [11:0] best_slope;
  logic               segment_judged;      // one cycle after segment_done
  logic               segment_better;      // the last segment solve's D exceeds best_den
  logic               decide_request;
  logic               decide_choose;
  logic signed [11:0] decide_slope;
  logic               decide_predict;
  logic signed [20:0] decide_predicted;
  logic               decide_count;
  logic               decide_apply;
  logic signed [5:0]  decide_turns;
  logic [15:0]        decide_rest;         // delta - P modulo a turn
  logic signed [25:0] decide_turn_offset;
  logic               decide_busy;

  logic signed [22:0] decide_product;      // s g

  assign decide_product = decide_slope * $signed({1'b0, gap_distance});
  assign decide_turn_offset = 26'(decide_predicted) + 26'($signed(decide_rest)) - 26'($signed(gap_delta));
  assign decide_busy = segment_judged || decide_request || decide_choose || decide_predict || decide_count || decide_apply
                       || moment_turn_down || moment_turn_up;

  // The shift's direction is registered, so that the turn count's compare
  // stays out of the before sums' adds.
  always_comb begin
    target_turns_next = target_turns;
    shifted_turns_next = shifted_turns;
    if ((in_valid && first_pending) || long_gap_anchor) begin
      target_turns_next = '0;
      shifted_turns_next = '0;
    end else begin
      if (decide_apply) begin
        target_turns_next = decide_turns;
      end
      if (shift_down) begin
        shifted_turns_next = shifted_turns + 6'sd1;
      end else if (shift_up) begin
        shifted_turns_next = shifted_turns - 6'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_pending <= 1'b0;
      before_valid <= 1'b0;
      segment_ready <= 1'b0;
      segment_close <= 1'b0;
      segment_judged <= 1'b0;
      decide_request <= 1'b0;
      decide_choose <= 1'b0;
      decide_predict <= 1'b0;
      decide_count <= 1'b0;
      decide_apply <= 1'b0;
      moment_turn_down <= 1'b0;
      moment_turn_up <= 1'b0;
      target_turns <= '0;
      shifted_turns <= '0;
      turn_down <= 1'b0;
      turn_up <= 1'b0;
    end else begin
      target_turns <= target_turns_next;
      shifted_turns <= shifted_turns_next;
      turn_down <= shifted_turns_next < target_turns_next;
      turn_up <= shifted_turns_next > target_turns_next;
      segment_close <= segment_end;
      segment_judged <= segment_done;
      decide_request <= segment_judged && gap_pending;
      decide_choose <= decide_request;
      decide_predict <= decide_choose;
      decide_count <= decide_predict;
      decide_apply <= decide_count;
      moment_turn_down <= shift_down;
      moment_turn_up <= shift_up;
      if (in_valid && first_pending) begin
        gap_pending <= 1'b0;
        before_valid <= 1'b0;
        segment_ready <= 1'b0;
      end else begin
        if (long_gap_anchor) begin
          gap_pending <= 1'b1;
        end else if (segment_end) begin
          gap_pending <= 1'b0;
        end
        if (segment_close) begin
          before_valid <= 1'b1;
        end
        // An anchor in the cycle of segment_end is the next segment's
        // first bin: the closing segment's solve stays ready for
        // segment_close.
        if ((in_anchor && !segment_end) || segment_close) begin
          segment_ready <= 1'b0;
        end else if (segment_done) begin
          segment_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && first_pending) begin
      best_den <= '0;
      best_slope <= '0;
    end else if (segment_close && segment_ready && segment_better) begin
      best_den <= segment_den;
      best_slope <= segment_slope;
    end
    if (long_gap_anchor) begin
      gap_distance <= distance;
      gap_delta <= in_phase - phase_anchor;
    end
    if ((gap_solve || end_segment) && state == MAGNITUDE) begin
      segment_den <= denominator;
    end
    if (segment_done) begin
      segment_slope <= segment_zero_slope ? 12'sd0 : limited_slope;
    end
    if (segment_judged) begin
      segment_better <= segment_den > best_den;
    end
    if (decide_request) begin
      decide_slope <= segment_better ? segment_slope : best_slope;
    end
    if (decide_choose) begin
      decide_predicted <= 21'((23'sd2 - decide_product) >>> 2);
    end
    if (decide_predict) begin
      decide_rest <= gap_delta - decide_predicted[15:0];
    end
    if (decide_count) begin
      decide_turns <= 6'(decide_turn_offset >>> 16);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ACCUMULATE;
      bit_index <= '0;
      numerator_shift <= '0;
      denominator_shift <= '0;
      fit_done <= 1'b0;
      fit_den_zero <= 1'b0;
      gap_solve <= 1'b0;
      end_segment <= 1'b0;
      delay <= '0;
    end else begin
      fit_done <= 1'b0;
      fit_den_zero <= 1'b0;
      if ((state == ACCUMULATE || gap_solve) && term_valid && term_last) begin
        state <= FLUSH;
        gap_solve <= 1'b0;
      end else if (gap_solve && in_anchor) begin
        state <= ACCUMULATE;
        gap_solve <= 1'b0;
      end else if (segment_done) begin
        if (gap_solve) begin
          state <= ACCUMULATE;
        end else begin
          state <= DECIDE;
        end
        gap_solve <= 1'b0;
        end_segment <= 1'b0;
      end else case (state)
        ACCUMULATE: begin
          if (gap_begin) begin
            bit_index <= 6'd35;
            gap_solve <= 1'b1;
            state <= MULTIPLY;
          end
        end
        FLUSH: begin
          if (gap_pending) begin
            end_segment <= 1'b1;
            state <= WEIGHT;
          end else if (before_valid) begin
            state <= MERGE;
          end else begin
            state <= WEIGHT;
          end
        end
        WEIGHT: begin
          bit_index <= 6'd35;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          bit_index <= bit_index - 6'd1;
          if (bit_index == '0) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          numerator_shift <= '0;
          denominator_shift <= '0;
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          if (denominator_zero) begin
            fit_done <= 1'b1;
            fit_den_zero <= 1'b1;
            state <= ACCUMULATE;
          end else if (numerator_zero) begin
            fit_done <= 1'b1;
            delay <= '0;
            state <= ACCUMULATE;
          end else if (normalized) begin
            state <= DIVIDE;
          end else begin
            numerator_shift <= numerator_shift + 7'(numerator_step);
            denominator_shift <= denominator_shift + 7'(denominator_step);
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            fit_done <= 1'b1;
            delay <= solved_delay;
            state <= ACCUMULATE;
          end
        end
        DECIDE: begin
          if (!decide_busy && shifted_turns == target_turns) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          state <= TOTAL;
        end
        TOTAL: begin
          state <= WEIGHT;
        end
        default: begin
          state <= ACCUMULATE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (solve_load) begin
      numerator <= '0;
      denominator <= '0;
    end else case (state)
      MULTIPLY: begin
        numerator <= (numerator <<< 1) + numerator_add - numerator_subtract;
        denominator <= (denominator << 1) + denominator_add - denominator_subtract;
      end
      MAGNITUDE: begin
        numerator_negative <= numerator[87];
        if (numerator[87]) begin
          numerator <= -numerator;
        end
      end
      NORMALIZE: begin
        case (numerator_step)
          5'd16: numerator <= numerator <<< 16;
          5'd4: numerator <= numerator <<< 4;
          5'd1: numerator <= numerator <<< 1;
          default: begin
          end
        endcase
        case (denominator_step)
          5'd16: denominator <= denominator << 16;
          5'd4: denominator <= denominator << 4;
          5'd1: denominator <= denominator << 1;
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  assign busy = state != ACCUMULATE || step_valid || offset_valid || unwrap_valid || compressed_valid || product_valid || term_valid || fit_done;

endmodule
