// Two-stage reset synchronizer with test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,              // reset port, asynchronous
  input  logic test_mode,
  output logic reset_n,               // synchronous reset of the domain
  output logic first_stage            // for a second stage in another domain
);

  logic second_stage;

  // No asynchronous clear, so assertion also lands on a clock edge
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  assign reset_n = test_mode ? rst_n_in : second_stage;

endmodule
