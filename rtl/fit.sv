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

  typedef enum logic [2:0] {
    ACCUMULATE,
    FLUSH,
    WEIGHT,
    MULTIPLY,
    MAGNITUDE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t state;

  // UNWRAP
  // Each bin steps from the anchor, the last bin with signal (magnitude of
  // at least 1) or bin -512, so that a bin without signal does not move the
  // unwrap: u = u_anchor + P + sext16(p - p_anchor - P). The prediction P is
  // zero up to PREDICT_DISTANCE - 1 bins past the anchor. From there on it is
  // the phase change over the distance at the slope of the fit over the bins
  // up to the anchor, which the solver measures during the gap (GAP SOLVE
  // below), so that only the rest is taken modulo a turn.
  localparam int PREDICT_DISTANCE = 128;
  localparam int GAP_START = 8;             // distance at which the gap solve starts

  logic               first_pending;
  logic               in_anchor;
  logic [9:0]         distance;             // of the bin at the input from the anchor
  logic               slope_valid;          // slope holds the fit up to the anchor
  logic signed [11:0] slope;                // delay of that fit, 1/256 sample
  logic signed [21:0] slope_product;        // 2 - slope times the distance, from PREDICT_DISTANCE on
  logic signed [20:0] predicted;
  logic               step_valid;
  logic               step_first;
  logic               step_last;
  logic [15:0]        step_weight;
  logic [15:0]        step_phase;
  logic               step_anchor;
  logic signed [20:0] step_predicted;
  logic [15:0]        step_delta;          // p - p_anchor modulo a turn
  logic [15:0]        step_rest;           // p - p_anchor - P modulo a turn
  logic [15:0]        phase_anchor;
  logic               gap_start;
  logic               gap_done;
  logic signed [11:0] gap_slope;

  assign in_anchor = in_valid && (first_pending || in_magnitude != 16'd0);
  always_comb begin
    predicted = '0;
    if (slope_valid && distance >= 10'(PREDICT_DISTANCE)) begin
      predicted = 21'(slope_product >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_pending <= 1'b1;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      step_valid <= in_valid;
      step_first <= in_valid && first_pending;
      step_last <= in_valid && in_last;
      if (in_valid) begin
        first_pending <= in_last;
      end
      if (in_anchor) begin
        slope_valid <= 1'b0;
      end else if (gap_done) begin
        slope_valid <= 1'b1;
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
    if (gap_done) begin
      slope <= gap_slope;
    end

    // The product is built by steps rather than by a multiplier, which
    // missed setup at ss by 2.2 ns on the tree's estimates (run A16). The
    // slope is final by then, since the gap solve ends before the bin
    // PREDICT_DISTANCE - 1 past the anchor.
    if (in_valid && distance == 10'(PREDICT_DISTANCE - 1)) begin
      slope_product <= 22'sd2 - 22'(slope) * 22'(PREDICT_DISTANCE);
    end else if (in_valid) begin
      slope_product <= slope_product - 22'(slope);
    end

    step_anchor <= in_magnitude != 16'd0;
    step_weight <= in_magnitude;
    step_phase <= in_phase;
    step_predicted <= predicted;
    step_delta <= in_phase - phase_anchor;
  end

  // The gap solve starts when the bin GAP_START past the anchor enters: the
  // sums, seven stages behind the input, then hold every bin up to the
  // anchor and no later signal, and take only zero weights until the next
  // anchor, which stops the solve.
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
  logic signed [25:0] offset;              // P + sext16(p - p_anchor - P)

  assign step_rest = step_delta - step_predicted[15:0];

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
    offset <= 26'(step_predicted) + 26'($signed(step_rest));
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
  // S0 S1p - S1 Sp and S0 S2 - S1^2 exactly.
  logic [25:0]        weight_sum;
  logic [35:0]        weight_moment;
  logic [45:0]        weight_moment2;
  logic signed [51:0] phase_sum;
  logic signed [61:0] phase_moment;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        weight_sum <= 26'(term_weight);
        phase_sum <= weighted_phase;
      end else begin
        weight_sum <= weight_sum + 26'(term_weight);
        phase_sum <= phase_sum + weighted_phase;
      end
    end

    if (term_valid && term_first) begin
      weight_moment <= '0;
      weight_moment2 <= '0;
      phase_moment <= '0;
    end else if (term_valid || state == FLUSH) begin
      weight_moment <= weight_moment + 36'(weight_sum);
      weight_moment2 <= weight_moment2 + 46'(weight_moment);
      phase_moment <= phase_moment + phase_sum;
    end
  end

  // SOLVE OPERANDS
  // N and D do not depend on the point from which the moments are taken, so
  // a solve may start between any two bins. The moments move with every
  // bin, so the solve takes copies when it starts: in WEIGHT for the solve
  // of the block, and at gap_start for a gap solve. weight_sum and
  // phase_sum hold still during either, since a gap brings zero weights
  // only and its end stops the gap solve.
  logic               solve_load;
  logic               gap_begin;
  logic               gap_solve;           // the running solve is a gap solve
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

  // GAP SOLVE
  // A gap solve ends as the block's solve does, but gives its delay to the
  // unwrap as slope, rounded to 1/256 sample and limited to PREDICT_LIMIT,
  // and raises no fit_done. A zero denominator leaves slope_valid low. It
  // takes at most 82 cycles (36 MULTIPLY, 1 MAGNITUDE, up to 11 NORMALIZE
  // and 34 DIVIDE), so it ends before the bin PREDICT_DISTANCE past the
  // anchor enters, which comes at least PREDICT_DISTANCE - GAP_START cycles
  // after the start.
  localparam int PREDICT_LIMIT = 2047;
  logic signed [31:0] solved_delay;
  logic signed [32:0] rounded_delay;
  logic signed [24:0] delay_steps;         // 1/256 sample

  assign solved_delay = numerator_negative ? $signed(magnitude) : -$signed(magnitude);
  assign rounded_delay = 33'(solved_delay) + 33'sd128;
  assign delay_steps = rounded_delay[32:8];

  always_comb begin
    gap_done = 1'b0;
    gap_slope = '0;
    if (gap_solve && !in_anchor && !(term_valid && term_last)) begin
      if (state == NORMALIZE && !denominator_zero && numerator_zero) begin
        gap_done = 1'b1;
      end else if (state == DIVIDE && divide_done) begin
        gap_done = 1'b1;
        if (delay_steps > 25'(PREDICT_LIMIT)) begin
          gap_slope = 12'(PREDICT_LIMIT);
        end else if (delay_steps < -25'(PREDICT_LIMIT)) begin
          gap_slope = -12'(PREDICT_LIMIT);
        end else begin
          gap_slope = 12'(delay_steps);
        end
      end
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
      end else case (state)
        ACCUMULATE: begin
          if (gap_begin) begin
            bit_index <= 6'd35;
            gap_solve <= 1'b1;
            state <= MULTIPLY;
          end
        end
        FLUSH: begin
          state <= WEIGHT;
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
            fit_done <= !gap_solve;
            fit_den_zero <= !gap_solve;
            gap_solve <= 1'b0;
            state <= ACCUMULATE;
          end else if (numerator_zero) begin
            fit_done <= !gap_solve;
            if (!gap_solve) begin
              delay <= '0;
            end
            gap_solve <= 1'b0;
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
            fit_done <= !gap_solve;
            if (!gap_solve) begin
              delay <= solved_delay;
            end
            gap_solve <= 1'b0;
            state <= ACCUMULATE;
          end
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
