// Two register stages of the through bus.
module fwd_pipe (
  input  logic         clk,
  input  logic [191:0] fwd_in,
  output logic [191:0] fwd_out
);

endmodule
