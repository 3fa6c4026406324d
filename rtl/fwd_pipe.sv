// Two register stages of the through bus.
module fwd_pipe (
  input  logic         clk,
  input  logic [191:0] fwd_in,
  output logic [191:0] fwd_out
);

  // Placed at one third and two thirds of the width
  logic [191:0] stage_a;
  logic [191:0] stage_b;

  always_ff @(posedge clk) begin
    stage_a <= fwd_in;
    stage_b <= stage_a;
  end

  assign fwd_out = stage_b;

endmodule
