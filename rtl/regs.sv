// Register file and memory windows, core clock domain.
module regs (
  input  logic        clk,
  input  logic        reset_n,        // synchronous, core domain

  input  logic        req,            // four-phase request from the AXI side
  input  logic        req_write,
  input  logic [13:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,      // SLVERR
  input  logic        axi_in_reset,   // registered level from the AXI domain
  output logic        core_in_reset,  // registered level to the AXI domain

  output logic        start,          // pulse, only while idle
  output logic        continuous,
  input  logic        busy,
  input  logic        armed,
  input  logic        block_done,     // pulse, last pair transferred
  input  logic        capture_error,  // pulse
  input  logic [31:0] delay,
  input  logic [5:0]  exponent_ref,
  input  logic [5:0]  exponent_fb,

  output logic        tw_csb,         // twiddle port 0 while idle
  output logic        tw_web,
  output logic [3:0]  tw_wmask,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_din,
  input  logic [31:0] tw_dout,        // wrapper's capture flop

  output logic        coef_csb,       // coefficient port 0 while idle
  output logic        coef_web,
  output logic [3:0]  coef_wmask,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_din,
  input  logic [31:0] coef_dout
);

endmodule
