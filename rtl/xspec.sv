// Cross-spectrum of one bin, feedback times conjugate reference, scaled for the CORDIC.
module xspec (
  input  logic               clk,          // gated clock of this unit
  input  logic               reset_n,      // synchronous, core domain

  input  logic               in_valid,
  input  logic               in_last,
  input  logic [31:0]        in_ref,
  input  logic [31:0]        in_fb,

  output logic               out_valid,
  output logic               out_last,
  output logic signed [23:0] out_x,        // C.re >>> 9
  output logic signed [23:0] out_y,        // C.im >>> 9

  output logic               busy
);

  // CONTROL
  logic operand_valid;
  logic operand_last;
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_last <= in_valid && in_last;
      product_valid <= operand_valid;
      product_last <= operand_last;
      out_valid <= product_valid;
      out_last <= product_last;
    end
  end

  assign busy = operand_valid || product_valid || out_valid;

  // OPERAND REGISTERS
  logic signed [15:0] ref_re;
  logic signed [15:0] ref_im;
  logic signed [15:0] fb_re;
  logic signed [15:0] fb_im;

  always_ff @(posedge clk) begin
    ref_re <= in_ref[31:16];
    ref_im <= in_ref[15:0];
    fb_re <= in_fb[31:16];
    fb_im <= in_fb[15:0];
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the reference operand into a signed
  // upper byte and an unsigned lower byte, so that one multiply stage holds
  // a 16x8 array and the two halves are added in the next stage.
  // Index 0 is fb.re ref.re, 1 fb.im ref.im, 2 fb.im ref.re, 3 fb.re ref.im.
  logic signed [7:0]  ref_re_high;
  logic signed [8:0]  ref_re_low;
  logic signed [7:0]  ref_im_high;
  logic signed [8:0]  ref_im_low;
  logic signed [23:0] product_high [4];
  logic signed [23:0] product_low [4];

  assign ref_re_high = ref_re[15:8];
  assign ref_re_low = {1'b0, ref_re[7:0]};
  assign ref_im_high = ref_im[15:8];
  assign ref_im_low = {1'b0, ref_im[7:0]};

  always_ff @(posedge clk) begin
    product_high[0] <= fb_re * ref_re_high;
    product_low[0] <= fb_re * ref_re_low;
    product_high[1] <= fb_im * ref_im_high;
    product_low[1] <= fb_im * ref_im_low;
    product_high[2] <= fb_im * ref_re_high;
    product_low[2] <= fb_im * ref_re_low;
    product_high[3] <= fb_re * ref_im_high;
    product_low[3] <= fb_re * ref_im_low;
  end

  // CROSS-SPECTRUM
  logic signed [32:0] cross_re;
  logic signed [32:0] cross_im;

  assign cross_re = ((product_high[0] + product_high[1]) <<< 8) + product_low[0] + product_low[1];
  assign cross_im = ((product_high[2] - product_high[3]) <<< 8) + product_low[2] - product_low[3];

  always_ff @(posedge clk) begin
    out_x <= cross_re[32:9];
    out_y <= cross_im[32:9];
  end

endmodule
