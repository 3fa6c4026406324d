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

endmodule
