// Two-stage reset synchronizer with test-mode bypass. With REGISTERED set,
// the domain's reset comes from a register after the second stage, so that
// the second stage can also feed a register in another domain and that
// register still changes before the domain's flops take the reset.
module reset_sync #(
  parameter bit REGISTERED = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,              // reset port, asynchronous
  input  logic test_mode,
  output logic reset_n,               // synchronous reset of the domain
  output logic synced_n               // second stage, for a register in another domain
);

  logic first_stage;
  logic second_stage;

  // No asynchronous clear, so assertion also lands on a clock edge
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  assign synced_n = second_stage;

  if (REGISTERED) begin : registered
    logic reset_stage;

    always_ff @(posedge clk) begin
      reset_stage <= second_stage;
    end

    assign reset_n = test_mode ? rst_n_in : reset_stage;
  end else begin : direct
    assign reset_n = test_mode ? rst_n_in : second_stage;
  end

endmodule
