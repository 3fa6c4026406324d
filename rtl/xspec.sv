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
  logic compressed_valid;
  logic compressed_last;
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      compressed_valid <= 1'b0;
      compressed_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_last <= in_valid && in_last;
      compressed_valid <= operand_valid;
      compressed_last <= operand_last;
      product_valid <= compressed_valid;
      product_last <= compressed_last;
      out_valid <= product_valid;
      out_last <= product_last;
    end
  end

  assign busy = operand_valid || compressed_valid || product_valid || out_valid;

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

  // CARRY-SAVE PRODUCTS
  // Each 16x16 product is split on the reference operand into a signed upper
  // byte and an unsigned lower byte. One row of fb per reference bit is
  // compressed to a sum and a carry modulo 2^24, and the carry-propagate add
  // is left to the next stage. The top row of a signed byte has weight -128,
  // so it enters inverted and its +1 takes bit 0 of the carry, which the
  // compression always leaves clear.
  // Index 0 is fb.re ref.re, 1 fb.im ref.im, 2 fb.im ref.re, 3 fb.re ref.im.
  function automatic logic [23:0] majority (input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [47:0] compress (input logic [7:0][23:0] rows);
    logic [5:0][23:0] level1;
    logic [3:0][23:0] level2;
    logic [2:0][23:0] level3;
    logic [23:0]      sum;
    logic [23:0]      carry;
    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = majority(rows[0], rows[1], rows[2]) << 1;
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = majority(rows[3], rows[4], rows[5]) << 1;
    level1[4] = rows[6];
    level1[5] = rows[7];
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
    level2[2] = level1[3] ^ level1[4] ^ level1[5];
    level2[3] = majority(level1[3], level1[4], level1[5]) << 1;
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
    level3[2] = level2[3];
    sum = level3[0] ^ level3[1] ^ level3[2];
    carry = majority(level3[0], level3[1], level3[2]) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [7:0][23:0] signed_rows (input logic [15:0] multiplicand, input logic [7:0] bits);
    logic [7:0][23:0] rows;
    for (int k = 0; k < 7; k++) begin
      rows[k] = bits[k] ? 24'($signed(multiplicand)) << k : 24'd0;
    end
    rows[7] = bits[7] ? ~(24'($signed(multiplicand)) << 7) : 24'd0;
    return rows;
  endfunction

  function automatic logic [7:0][23:0] unsigned_rows (input logic [15:0] multiplicand, input logic [7:0] bits);
    logic [7:0][23:0] rows;
    for (int k = 0; k < 8; k++) begin
      rows[k] = bits[k] ? 24'($signed(multiplicand)) << k : 24'd0;
    end
    return rows;
  endfunction

  logic [47:0] high_compressed [4];
  logic [47:0] low_compressed [4];
  logic [23:0] high_sum [4];
  logic [23:0] high_carry [4];
  logic [23:0] low_sum [4];
  logic [23:0] low_carry [4];

  assign high_compressed[0] = compress(signed_rows(fb_re, ref_re[15:8]));
  assign high_compressed[1] = compress(signed_rows(fb_im, ref_im[15:8]));
  assign high_compressed[2] = compress(signed_rows(fb_im, ref_re[15:8]));
  assign high_compressed[3] = compress(signed_rows(fb_re, ref_im[15:8]));
  assign low_compressed[0] = compress(unsigned_rows(fb_re, ref_re[7:0]));
  assign low_compressed[1] = compress(unsigned_rows(fb_im, ref_im[7:0]));
  assign low_compressed[2] = compress(unsigned_rows(fb_im, ref_re[7:0]));
  assign low_compressed[3] = compress(unsigned_rows(fb_re, ref_im[7:0]));

  always_ff @(posedge clk) begin
    high_sum[0] <= high_compressed[0][47:24];
    high_carry[0] <= {high_compressed[0][23:1], ref_re[15]};
    high_sum[1] <= high_compressed[1][47:24];
    high_carry[1] <= {high_compressed[1][23:1], ref_im[15]};
    high_sum[2] <= high_compressed[2][47:24];
    high_carry[2] <= {high_compressed[2][23:1], ref_re[15]};
    high_sum[3] <= high_compressed[3][47:24];
    high_carry[3] <= {high_compressed[3][23:1], ref_im[15]};
    low_sum[0] <= low_compressed[0][47:24];
    low_carry[0] <= low_compressed[0][23:0];
    low_sum[1] <= low_compressed[1][47:24];
    low_carry[1] <= low_compressed[1][23:0];
    low_sum[2] <= low_compressed[2][47:24];
    low_carry[2] <= low_compressed[2][23:0];
    low_sum[3] <= low_compressed[3][47:24];
    low_carry[3] <= low_compressed[3][23:0];
  end

  // BYTE PRODUCTS
  logic signed [23:0] product_high [4];    // fb ref[15:8]
  logic signed [23:0] product_low [4];     // fb ref[7:0]

  always_ff @(posedge clk) begin
    product_high[0] <= high_sum[0] + high_carry[0];
    product_low[0] <= low_sum[0] + low_carry[0];
    product_high[1] <= high_sum[1] + high_carry[1];
    product_low[1] <= low_sum[1] + low_carry[1];
    product_high[2] <= high_sum[2] + high_carry[2];
    product_low[2] <= low_sum[2] + low_carry[2];
    product_high[3] <= high_sum[3] + high_carry[3];
    product_low[3] <= low_sum[3] + low_carry[3];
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
