// Per-bin path: cross-spectrum, CORDIC, fit and equalize pass.
module bin_path (
  input  logic        clk,            // ungated core clock
  input  logic        reset_n,        // synchronous, core domain
  input  logic        scan_en,

  input  logic        spectrum_phase, // high from the first bin until fit_done
  input  logic        spec_valid,
  input  logic        spec_last,
  input  logic [9:0]  spec_bin,       // natural bin index, frequency order 512..1023, 0..511
  input  logic [31:0] spec_ref,
  input  logic [31:0] spec_fb,

  output logic        fit_done,       // pulse, the solve has ended
  output logic        fit_den_zero,   // with fit_done
  output logic [31:0] delay,          // DELAY register, Q16.16

  input  logic        equalize_phase, // high from the first bin until wb_last
  input  logic        eq_valid,
  input  logic        eq_last,
  input  logic [9:0]  eq_bin,         // natural order 0..1023
  input  logic [31:0] eq_fb,
  input  logic [31:0] eq_coef,

  output logic        wb_valid,
  output logic        wb_last,
  output logic [9:0]  wb_bin,
  output logic [31:0] wb_data
);

  // CLOCK GATES
  // Each gate also runs while reset_n is low, so the control flops behind it
  // take the synchronous reset.
  logic xspec_clk;
  logic cordic_clk;
  logic fit_clk;
  logic eq_clk;
  logic xspec_busy;
  logic cordic_busy;
  logic fit_busy;
  logic eq_busy;
  logic xspec_enable;
  logic cordic_enable;
  logic fit_enable;
  logic eq_enable;
  logic cordic_in_valid;
  logic fit_in_valid;

  assign xspec_enable = !reset_n || spec_valid || xspec_busy;
  assign cordic_enable = !reset_n || cordic_in_valid || cordic_busy;
  assign fit_enable = !reset_n || spectrum_phase || fit_in_valid || fit_busy;
  assign eq_enable = !reset_n || equalize_phase || eq_valid || eq_busy;

  clock_gate xspec_gate (
    .clk         (clk),
    .enable      (xspec_enable),
    .test_enable (scan_en),
    .gated_clk   (xspec_clk)
  );

  clock_gate cordic_gate (
    .clk         (clk),
    .enable      (cordic_enable),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  clock_gate fit_gate (
    .clk         (clk),
    .enable      (fit_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  clock_gate eq_gate (
    .clk         (clk),
    .enable      (eq_enable),
    .test_enable (scan_en),
    .gated_clk   (eq_clk)
  );

  // CROSS-SPECTRUM
  logic               vector_valid;
  logic               vector_last;
  logic signed [23:0] vector_x;
  logic signed [23:0] vector_y;

  xspec xspec_unit (
    .clk       (xspec_clk),
    .reset_n   (reset_n),
    .in_valid  (spec_valid),
    .in_last   (spec_last),
    .in_ref    (spec_ref),
    .in_fb     (spec_fb),
    .out_valid (vector_valid),
    .out_last  (vector_last),
    .out_x     (vector_x),
    .out_y     (vector_y),
    .busy      (xspec_busy)
  );

  // CORDIC
  // The spectrum and equalize passes never overlap, so a valid entry from
  // the equalize pass alone selects rotation.
  logic               rotate_valid;
  logic               rotate_last;
  logic signed [25:0] rotate_x;
  logic signed [25:0] rotate_y;
  logic [15:0]        rotate_z;
  logic               cordic_in_last;
  logic signed [25:0] cordic_in_x;
  logic signed [25:0] cordic_in_y;
  logic               cordic_out_valid;
  logic               cordic_out_rotate;
  logic               cordic_out_last;
  logic signed [25:0] cordic_out_x;
  logic signed [25:0] cordic_out_y;
  logic [15:0]        cordic_out_z;

  assign cordic_in_valid = vector_valid || rotate_valid;
  assign cordic_in_last = rotate_valid ? rotate_last : vector_last;
  assign cordic_in_x = rotate_valid ? rotate_x : 26'(vector_x);
  assign cordic_in_y = rotate_valid ? rotate_y : 26'(vector_y);

  cordic cordic_unit (
    .clk        (cordic_clk),
    .reset_n    (reset_n),
    .in_valid   (cordic_in_valid),
    .in_rotate  (rotate_valid),
    .in_last    (cordic_in_last),
    .in_x       (cordic_in_x),
    .in_y       (cordic_in_y),
    .in_z       (rotate_z),
    .out_valid  (cordic_out_valid),
    .out_rotate (cordic_out_rotate),
    .out_last   (cordic_out_last),
    .out_x      (cordic_out_x),
    .out_y      (cordic_out_y),
    .out_z      (cordic_out_z),
    .busy       (cordic_busy)
  );

  // FIT
  // The fit counts bins in their order of arrival, so spec_bin is not used.
  assign fit_in_valid = cordic_out_valid && !cordic_out_rotate;

  fit fit_unit (
    .clk          (fit_clk),
    .reset_n      (reset_n),
    .in_valid     (fit_in_valid),
    .in_last      (cordic_out_last),
    .in_magnitude (cordic_out_x[23:8]),
    .in_phase     (cordic_out_z),
    .fit_done     (fit_done),
    .fit_den_zero (fit_den_zero),
    .delay        (delay),
    .busy         (fit_busy)
  );

  // EQUALIZE PASS
  eq_pass eq_unit (
    .clk           (eq_clk),
    .reset_n       (reset_n),
    .eq_valid      (eq_valid),
    .eq_last       (eq_last),
    .eq_bin        (eq_bin),
    .eq_fb         (eq_fb),
    .eq_coef       (eq_coef),
    .delay         (delay),
    .rotate_valid  (rotate_valid),
    .rotate_last   (rotate_last),
    .rotate_x      (rotate_x),
    .rotate_y      (rotate_y),
    .rotate_z      (rotate_z),
    .rotated_valid (cordic_out_valid && cordic_out_rotate),
    .rotated_last  (cordic_out_last),
    .rotated_x     (cordic_out_x),
    .rotated_y     (cordic_out_y),
    .wb_valid      (wb_valid),
    .wb_last       (wb_last),
    .wb_bin        (wb_bin),
    .wb_data       (wb_data),
    .busy          (eq_busy)
  );

endmodule
