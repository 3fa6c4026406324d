// Two-stage reset synchronizer with test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,              // reset port, asynchronous
  input  logic test_mode,
  output logic reset_n                // synchronous reset of the domain
);

endmodule
