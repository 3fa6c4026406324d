// Radix-2 digit-recurrence division of the normalized fit mantissas, one quotient digit a cycle.
module divider (
  input  logic              clk,           // gated clock of the fit
  input  logic              reset_n,       // synchronous, core domain

  input  logic              start,
  input  logic [30:0]       dividend,      // in [2^30, 2^31)
  input  logic [31:0]       divisor,       // in [2^31, 2^32)
  input  logic signed [7:0] digits,        // leading quotient digits kept

  output logic              done,          // pulse, quotient is final
  output logic [32:0]       quotient
);

  // Non-restoring recurrence, as in "Simulating computer division in Python,
  // from non-restoring to radix-2 SRT", sections 2 and 3. The dividend sits
  // one place below the divisor, so the partial remainder stays inside
  // (-divisor, divisor). A digit is 1 when the new remainder is not negative,
  // which gives the restoring quotient without a correction step.
  // Steps past the count in digits leave the quotient unchanged, which gives
  // the full 33-digit quotient shifted right by 33 - digits.

  logic               running;
  logic [5:0]         step;
  logic signed [7:0]  keep;
  logic signed [33:0] remainder;
  logic signed [33:0] remainder_next;
  logic signed [33:0] divisor_wide;

  assign divisor_wide = $signed({2'b00, divisor});
  assign remainder_next = remainder[33] ? (remainder <<< 1) + divisor_wide : (remainder <<< 1) - divisor_wide;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      step <= '0;
      keep <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= '0;
        keep <= digits;
      end else if (running) begin
        step <= step + 6'd1;
        keep <= keep - 8'sd1;
        if (step == 6'd32) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // RECURRENCE
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= $signed({3'b000, dividend});
      quotient <= '0;
    end else if (running) begin
      remainder <= remainder_next;
      if (keep > 8'sd0) begin
        quotient <= {quotient[31:0], !remainder_next[33]};
      end
    end
  end

endmodule
