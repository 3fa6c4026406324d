// Equalize pass: phase ramp by the delay, CORDIC rotation, gain and coefficient, write-back.
module eq_pass (
  input  logic               clk,          // gated clock of this unit
  input  logic               reset_n,      // synchronous, core domain

  input  logic               eq_valid,
  input  logic               eq_last,
  input  logic [9:0]         eq_bin,       // natural order 0..1023
  input  logic [31:0]        eq_fb,
  input  logic [31:0]        eq_coef,      // word eq_bin >> 1
  input  logic [31:0]        delay,        // Q16.16

  output logic               rotate_valid, // to the CORDIC
  output logic               rotate_last,
  output logic signed [25:0] rotate_x,
  output logic signed [25:0] rotate_y,
  output logic [15:0]        rotate_z,

  input  logic               rotated_valid, // rotation results from the CORDIC
  input  logic               rotated_last,
  input  logic signed [25:0] rotated_x,
  input  logic signed [25:0] rotated_y,

  output logic               wb_valid,
  output logic               wb_last,
  output logic [9:0]         wb_bin,
  output logic [31:0]        wb_data,

  output logic               busy
);

  // A bin reaches the coefficient multiply 20 cycles after eq_valid: input
  // register, 17 CORDIC stages and two gain stages. The coefficient line
  // below is sized for exactly that.
  localparam int COEF_DEPTH = 10;

  // CONTROL
  logic gain_valid;
  logic gain_last;
  logic scaled_valid;
  logic scaled_last;
  logic partial_valid;
  logic partial_last;
  logic product_valid;
  logic product_last;
  logic equalized_valid;
  logic equalized_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_valid <= 1'b0;
      rotate_last <= 1'b0;
      gain_valid <= 1'b0;
      gain_last <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      equalized_valid <= 1'b0;
      equalized_last <= 1'b0;
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
    end else begin
      rotate_valid <= eq_valid;
      rotate_last <= eq_valid && eq_last;
      gain_valid <= rotated_valid;
      gain_last <= rotated_valid && rotated_last;
      scaled_valid <= gain_valid;
      scaled_last <= gain_last;
      partial_valid <= scaled_valid;
      partial_last <= scaled_last;
      product_valid <= partial_valid;
      product_last <= partial_last;
      equalized_valid <= product_valid;
      equalized_last <= product_last;
      wb_valid <= equalized_valid;
      wb_last <= equalized_last;
    end
  end

  assign busy = rotate_valid || gain_valid || scaled_valid || partial_valid || product_valid || equalized_valid || wb_valid;

  // PHASE RAMP
  // ramp holds (64 f d + 2^15) mod 2^32 for the current bin, restarted at
  // f = 0 (bin 0) and at f = -512 (bin 512), and advanced by 64 d between.
  // Bins come without gaps, so it runs free and needs no enable.
  logic [31:0] ramp;
  logic [31:0] ramp_next;

  always_comb begin
    if (eq_bin == 10'd0) begin
      ramp_next = 32'h0000_8000;
    end else if (eq_bin == 10'd512) begin
      ramp_next = 32'h0000_8000 - (delay << 15);
    end else begin
      ramp_next = ramp + (delay << 6);
    end
  end

  logic signed [15:0] fb_re;
  logic signed [15:0] fb_im;

  always_ff @(posedge clk) begin
    ramp <= ramp_next;
    fb_re <= eq_fb[31:16];
    fb_im <= eq_fb[15:0];
  end

  assign rotate_x = {{2{fb_re[15]}}, fb_re, 8'd0};
  assign rotate_y = {{2{fb_im[15]}}, fb_im, 8'd0};
  assign rotate_z = ramp[31:16];

  // COEFFICIENT DELAY
  // Each coefficient serves an even bin and the odd bin after it, so the
  // delay line moves on every second cycle and needs half the depth. It
  // takes the word with the odd bin and keeps the cadence while the pass
  // drains, which puts a coefficient at the end of the line exactly when
  // its two bins reach the multiply.
  logic        coef_shift;
  logic        coef_phase;
  logic [31:0] coef_line [COEF_DEPTH];

  assign coef_shift = eq_valid ? eq_bin[0] : coef_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_phase <= 1'b0;
    end else begin
      coef_phase <= !coef_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_shift) begin
      coef_line[0] <= eq_coef;
      for (int i = 1; i < COEF_DEPTH; i++) begin
        coef_line[i] <= coef_line[i - 1];
      end
    end
  end

  // GAIN COMPENSATION
  // v 19898 is taken as v 77 2^8 + v 186 over two stages.
  logic signed [33:0] gain_x_high;
  logic signed [33:0] gain_x_low;
  logic signed [33:0] gain_y_high;
  logic signed [33:0] gain_y_low;
  logic signed [41:0] scaled_x_wide;
  logic signed [41:0] scaled_y_wide;
  logic signed [15:0] scaled_re;           // |g| <= 23,171
  logic signed [15:0] scaled_im;

  always_ff @(posedge clk) begin
    gain_x_high <= rotated_x * 34'sd77;
    gain_x_low <= rotated_x * 34'sd186;
    gain_y_high <= rotated_y * 34'sd77;
    gain_y_low <= rotated_y * 34'sd186;
  end

  assign scaled_x_wide = ((gain_x_high <<< 8) + gain_x_low + 42'sd8388608) >>> 24;
  assign scaled_y_wide = ((gain_y_high <<< 8) + gain_y_low + 42'sd8388608) >>> 24;

  always_ff @(posedge clk) begin
    scaled_re <= scaled_x_wide[15:0];
    scaled_im <= scaled_y_wide[15:0];
  end

  // EQUALIZER PRODUCTS
  // Split on the coefficient as in the cross-spectrum. Index 0 is g.re cr,
  // 1 g.im ci, 2 g.re ci, 3 g.im cr. Each byte product is taken as two
  // nibble products in one stage and added in the next, since a 16 by 8
  // product and its carry-propagate add took 13 ns at ss in one stage.
  logic [31:0]        coef;
  logic signed [3:0]  coef_re_top;
  logic signed [4:0]  coef_re_upper;
  logic signed [4:0]  coef_re_middle;
  logic signed [4:0]  coef_re_bottom;
  logic signed [3:0]  coef_im_top;
  logic signed [4:0]  coef_im_upper;
  logic signed [4:0]  coef_im_middle;
  logic signed [4:0]  coef_im_bottom;
  logic signed [19:0] partial_high_top [4];
  logic signed [20:0] partial_high_bottom [4];
  logic signed [20:0] partial_low_top [4];
  logic signed [20:0] partial_low_bottom [4];
  logic signed [23:0] product_high [4];
  logic signed [23:0] product_low [4];

  assign coef = coef_line[COEF_DEPTH - 1];
  assign coef_re_top = coef[31:28];
  assign coef_re_upper = {1'b0, coef[27:24]};
  assign coef_re_middle = {1'b0, coef[23:20]};
  assign coef_re_bottom = {1'b0, coef[19:16]};
  assign coef_im_top = coef[15:12];
  assign coef_im_upper = {1'b0, coef[11:8]};
  assign coef_im_middle = {1'b0, coef[7:4]};
  assign coef_im_bottom = {1'b0, coef[3:0]};

  always_ff @(posedge clk) begin
    partial_high_top[0] <= scaled_re * coef_re_top;
    partial_high_bottom[0] <= scaled_re * coef_re_upper;
    partial_low_top[0] <= scaled_re * coef_re_middle;
    partial_low_bottom[0] <= scaled_re * coef_re_bottom;
    partial_high_top[1] <= scaled_im * coef_im_top;
    partial_high_bottom[1] <= scaled_im * coef_im_upper;
    partial_low_top[1] <= scaled_im * coef_im_middle;
    partial_low_bottom[1] <= scaled_im * coef_im_bottom;
    partial_high_top[2] <= scaled_re * coef_im_top;
    partial_high_bottom[2] <= scaled_re * coef_im_upper;
    partial_low_top[2] <= scaled_re * coef_im_middle;
    partial_low_bottom[2] <= scaled_re * coef_im_bottom;
    partial_high_top[3] <= scaled_im * coef_re_top;
    partial_high_bottom[3] <= scaled_im * coef_re_upper;
    partial_low_top[3] <= scaled_im * coef_re_middle;
    partial_low_bottom[3] <= scaled_im * coef_re_bottom;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_high[i] <= (24'(partial_high_top[i]) <<< 4) + 24'(partial_high_bottom[i]);
      product_low[i] <= (24'(partial_low_top[i]) <<< 4) + 24'(partial_low_bottom[i]);
    end
  end

  // ROUNDING AND SATURATION
  // The sum of the four products is registered ahead of rounding and
  // saturation.
  logic signed [32:0] equalized_re;
  logic signed [32:0] equalized_im;
  logic signed [32:0] rounded_re;
  logic signed [32:0] rounded_im;
  logic [15:0]        result_re;
  logic [15:0]        result_im;

  always_ff @(posedge clk) begin
    equalized_re <= ((33'(product_high[0]) - 33'(product_high[1])) <<< 8) + 33'(product_low[0]) - 33'(product_low[1]);
    equalized_im <= ((33'(product_high[2]) + 33'(product_high[3])) <<< 8) + 33'(product_low[2]) + 33'(product_low[3]);
  end

  assign rounded_re = (equalized_re + 33'sd16384) >>> 15;
  assign rounded_im = (equalized_im + 33'sd16384) >>> 15;
  assign result_re = rounded_re > 33'sd32767 ? 16'h7FFF : rounded_re < -33'sd32768 ? 16'h8000 : rounded_re[15:0];
  assign result_im = rounded_im > 33'sd32767 ? 16'h7FFF : rounded_im < -33'sd32768 ? 16'h8000 : rounded_im[15:0];

  always_ff @(posedge clk) begin
    wb_data <= {result_re, result_im};
  end

  // BIN COUNT
  // Bins leave in the order they came, 0 to 1023, so a counter gives wb_bin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_bin <= 10'd1023;
    end else if (equalized_valid) begin
      wb_bin <= wb_bin + 10'd1;
    end
  end

endmodule
