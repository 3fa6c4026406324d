// Radix-2 decimation-in-frequency butterfly unit, one butterfly a cycle.
module butterfly (
  input  logic        clk,            // gated clock of this unit
  input  logic        reset_n,        // synchronous, core domain

  input  logic        stage_start,    // pulse, begins a stage of 512 butterflies
  input  logic        inverse,        // held through the stage
  input  logic [3:0]  stage,          // 0 to 9, held through the stage
  input  logic [1:0]  shift,          // block scaling of the stage, held
  output logic        stage_done,     // pulse in the cycle of the stage's last write

  output logic        rd_valid,       // bank reads, physical addresses
  output logic [9:0]  rd_addr_top,
  output logic [9:0]  rd_addr_bot,
  input  logic [31:0] rd_data_top,    // two cycles after rd_valid
  input  logic [31:0] rd_data_bot,

  output logic [7:0]  tw_addr,        // with rd_valid
  input  logic [31:0] tw_data,        // two cycles after rd_valid

  output logic        wr_valid,       // seven cycles after rd_valid
  output logic [9:0]  wr_addr_top,
  output logic [9:0]  wr_addr_bot,
  output logic [31:0] wr_data_top,
  output logic [31:0] wr_data_bot
);

  localparam int WIDTH = 34;          // product sums, exact below 2^33
  localparam int DIGITS = 8;          // radix-4 Booth digits of a twiddle
  localparam int ROWS = DIGITS + 1;

  // Every partial-product row is kept unsigned by inverting its sign bit.
  // This constant puts back the 2^17 taken from each of the 16 rows of a sum.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = -(34'h5555 << 18);

  // FUNCTIONS

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = value[9 - i];
    end
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      negate = 16'h7fff;
    end else begin
      negate = -value;
    end
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == {4{value[18]}}) begin
      saturate = value[15:0];
    end else begin
      saturate = value[18] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  function automatic logic [17:0] booth_row(input logic [16:0] multiplicand,
                                            input logic one,
                                            input logic two,
                                            input logic negative);
    logic [17:0] magnitude;
    magnitude = ({18{one}} & 18'($signed(multiplicand))) | ({18{two}} & {multiplicand, 1'b0});
    booth_row = magnitude ^ {18{negative}} ^ 18'h20000;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] add_3_to_2(input logic [WIDTH-1:0] x,
                                                       input logic [WIDTH-1:0] y,
                                                       input logic [WIDTH-1:0] z);
    add_3_to_2[0] = x ^ y ^ z;
    add_3_to_2[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Nine rows to a sum and carry in four full-adder levels
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [1:0][WIDTH-1:0] first;
    logic [1:0][WIDTH-1:0] second;
    logic [1:0][WIDTH-1:0] third;
    logic [1:0][WIDTH-1:0] fourth;
    logic [1:0][WIDTH-1:0] fifth;
    logic [1:0][WIDTH-1:0] sixth;
    first = add_3_to_2(rows[0], rows[1], rows[2]);
    second = add_3_to_2(rows[3], rows[4], rows[5]);
    third = add_3_to_2(rows[6], rows[7], rows[8]);
    fourth = add_3_to_2(first[0], first[1], second[0]);
    fifth = add_3_to_2(second[1], third[0], third[1]);
    sixth = add_3_to_2(fourth[0], fourth[1], fifth[0]);
    compress = add_3_to_2(sixth[0], sixth[1], fifth[1]);
  endfunction

  // ADDRESS GENERATOR

  logic       active;
  logic [8:0] count;                  // butterfly j, zero between stages
  logic       issue;
  logic [9:0] span;
  logic [8:0] low_mask;
  logic [9:0] top_logical;
  logic [9:0] bottom_logical;
  logic [8:0] twiddle_index;

  assign issue = stage_start | active;
  assign span = 10'd512 >> stage;
  assign low_mask = 9'(span - 10'd1);
  assign top_logical = {count & ~low_mask, 1'b0} | {1'b0, count & low_mask};
  assign bottom_logical = top_logical | span;
  assign twiddle_index = (count & low_mask) << stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (issue) begin
      active <= count != 9'd511;
      count <= count + 9'd1;
    end
  end

  // ADDRESS REGISTER

  logic upper_issued;                 // twiddle index 256 or above
  logic bypass_issued;                // twiddle index 0 or 256

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_top <= inverse ? bitrev10(top_logical) : top_logical;
    rd_addr_bot <= inverse ? bitrev10(bottom_logical) : bottom_logical;
    tw_addr <= twiddle_index[7:0];
    upper_issued <= twiddle_index[8];
    bypass_issued <= twiddle_index[7:0] == 8'd0;
  end

  // CONTROL DELAY

  logic       valid_delay [1:7];
  logic [9:0] top_delay [1:7];
  logic [9:0] bottom_delay [1:7];
  logic       upper_delay [1:3];
  logic       bypass_delay [1:3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 1; e <= 7; e++) begin
        valid_delay[e] <= 1'b0;
      end
    end else begin
      valid_delay[1] <= rd_valid;
      for (int e = 2; e <= 7; e++) begin
        valid_delay[e] <= valid_delay[e - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    top_delay[1] <= rd_addr_top;
    bottom_delay[1] <= rd_addr_bot;
    for (int e = 2; e <= 7; e++) begin
      top_delay[e] <= top_delay[e - 1];
      bottom_delay[e] <= bottom_delay[e - 1];
    end
    upper_delay[1] <= upper_issued;
    upper_delay[2] <= upper_delay[1];
    upper_delay[3] <= upper_delay[2];
    bypass_delay[1] <= bypass_issued;
    bypass_delay[2] <= bypass_delay[1];
    bypass_delay[3] <= bypass_delay[2];
  end

  // The last butterfly of every stage is the only one whose bottom address
  // is 1023, forward and inverse alike.
  assign wr_valid = valid_delay[7];
  assign wr_addr_top = top_delay[7];
  assign wr_addr_bot = bottom_delay[7];
  assign stage_done = valid_delay[7] & (bottom_delay[7] == 10'd1023);

  // OPERANDS AND TWIDDLE EXPANSION

  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;
  logic [15:0] w_re;
  logic [15:0] w_im;

  assign cosine = tw_data[31:16];
  assign sine = tw_data[15:0];

  // Indices 0 and 256 leave the twiddle at zero and take a Booth digit of
  // 2^15 in the next stage, which the table cannot hold.
  always_comb begin
    if (bypass_delay[2]) begin
      twiddle_re = '0;
      twiddle_im = '0;
    end else if (upper_delay[2]) begin
      twiddle_re = negate(sine);
      twiddle_im = inverse ? cosine : negate(cosine);
    end else begin
      twiddle_re = cosine;
      twiddle_im = inverse ? sine : negate(sine);
    end
  end

  always_ff @(posedge clk) begin
    a_re <= rd_data_top[31:16];
    a_im <= rd_data_top[15:0];
    b_re <= rd_data_bot[31:16];
    b_im <= rd_data_bot[15:0];
    w_re <= twiddle_re;
    w_im <= twiddle_im;
  end

  // ADD AND SUBTRACT

  logic [17:0] half;
  logic [17:0] sum_re;
  logic [17:0] sum_im;
  logic [17:0] scaled_re;
  logic [17:0] scaled_im;
  logic [31:0] top_word [4:6];       // top result by edge
  logic [16:0] difference_re;
  logic [16:0] difference_im;

  assign half = (shift == 2'd0) ? 18'd0 : 18'd1 << (shift - 2'd1);
  assign sum_re = {{2{a_re[15]}}, a_re} + {{2{b_re[15]}}, b_re} + half;
  assign sum_im = {{2{a_im[15]}}, a_im} + {{2{b_im[15]}}, b_im} + half;
  assign scaled_re = $signed(sum_re) >>> shift;
  assign scaled_im = $signed(sum_im) >>> shift;

  always_ff @(posedge clk) begin
    top_word[4] <= {saturate({scaled_re[17], scaled_re}), saturate({scaled_im[17], scaled_im})};
    difference_re <= {a_re[15], a_re} - {b_re[15], b_re};
    difference_im <= {a_im[15], a_im} - {b_im[15], b_im};
  end

  // BOOTH RECODING

  logic [DIGITS-1:0] re_one;
  logic [DIGITS-1:0] re_two;
  logic [DIGITS-1:0] re_negative;
  logic [DIGITS-1:0] im_one;
  logic [DIGITS-1:0] im_two;
  logic [DIGITS-1:0] im_negative;
  logic [16:0]       w_re_window;
  logic [16:0]       w_im_window;

  assign w_re_window = {w_re, 1'b0};
  assign w_im_window = {w_im, 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < DIGITS; k++) begin
      re_one[k] <= w_re_window[2*k+1] ^ w_re_window[2*k];
      re_two[k] <= (w_re_window[2*k+2] & ~w_re_window[2*k+1] & ~w_re_window[2*k])
                 | (~w_re_window[2*k+2] & w_re_window[2*k+1] & w_re_window[2*k]);
      re_negative[k] <= w_re_window[2*k+2] & ~(w_re_window[2*k+1] & w_re_window[2*k]);
      im_one[k] <= w_im_window[2*k+1] ^ w_im_window[2*k];
      im_two[k] <= (w_im_window[2*k+2] & ~w_im_window[2*k+1] & ~w_im_window[2*k])
                 | (~w_im_window[2*k+2] & w_im_window[2*k+1] & w_im_window[2*k]);
      im_negative[k] <= w_im_window[2*k+2] & ~(w_im_window[2*k+1] & w_im_window[2*k]);
    end

    // bypass digit, 2^15
    if (bypass_delay[3]) begin
      re_two[DIGITS-1] <= ~upper_delay[3];
      im_two[DIGITS-1] <= upper_delay[3];
      im_negative[DIGITS-1] <= upper_delay[3] & ~inverse;
    end
  end

  // PRODUCTS IN CARRY-SAVE FORM

  // The real part subtracts d.im times w.im, so its digits are the
  // imaginary digits with the sign turned, except where the digit is zero.
  logic [DIGITS-1:0]            minus_im_negative;
  logic [WIDTH-1:0]             offset_row;
  logic [ROWS-1:0][WIDTH-1:0]   re_first_rows;
  logic [ROWS-1:0][WIDTH-1:0]   re_second_rows;
  logic [ROWS-1:0][WIDTH-1:0]   im_first_rows;
  logic [ROWS-1:0][WIDTH-1:0]   im_second_rows;
  logic [1:0][WIDTH-1:0]        re_first_compressed;
  logic [1:0][WIDTH-1:0]        re_second_compressed;
  logic [1:0][WIDTH-1:0]        im_first_compressed;
  logic [1:0][WIDTH-1:0]        im_second_compressed;

  assign minus_im_negative = ~im_negative & (im_one | im_two);

  // sign offset and rounding
  assign offset_row = SIGN_OFFSET + (WIDTH'(1) << (5'd14 + 5'(shift)));

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      re_first_rows[k] = WIDTH'(booth_row(difference_re, re_one[k], re_two[k], re_negative[k])) << (2 * k);
      re_second_rows[k] = WIDTH'(booth_row(difference_im, im_one[k], im_two[k], minus_im_negative[k])) << (2 * k);
      im_first_rows[k] = WIDTH'(booth_row(difference_re, im_one[k], im_two[k], im_negative[k])) << (2 * k);
      im_second_rows[k] = WIDTH'(booth_row(difference_im, re_one[k], re_two[k], re_negative[k])) << (2 * k);
    end

    // plus one for every negated row
    re_first_rows[DIGITS] = '0;
    im_first_rows[DIGITS] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      re_first_rows[DIGITS][2*k] = re_negative[k] ^ minus_im_negative[k];
      re_first_rows[DIGITS][2*k+1] = re_negative[k] & minus_im_negative[k];
      im_first_rows[DIGITS][2*k] = im_negative[k] ^ re_negative[k];
      im_first_rows[DIGITS][2*k+1] = im_negative[k] & re_negative[k];
    end

    re_second_rows[DIGITS] = offset_row;
    im_second_rows[DIGITS] = offset_row;
  end

  assign re_first_compressed = compress(re_first_rows);
  assign re_second_compressed = compress(re_second_rows);
  assign im_first_compressed = compress(im_first_rows);
  assign im_second_compressed = compress(im_second_rows);

  logic [1:0][WIDTH-1:0] re_first;    // sum and carry of each product
  logic [1:0][WIDTH-1:0] re_second;
  logic [1:0][WIDTH-1:0] im_first;
  logic [1:0][WIDTH-1:0] im_second;

  always_ff @(posedge clk) begin
    re_first <= re_first_compressed;
    re_second <= re_second_compressed;
    im_first <= im_first_compressed;
    im_second <= im_second_compressed;
    top_word[5] <= top_word[4];
  end

  // SUM, SCALING AND SATURATION

  logic [1:0][WIDTH-1:0] re_merged;
  logic [1:0][WIDTH-1:0] re_pair;
  logic [1:0][WIDTH-1:0] im_merged;
  logic [1:0][WIDTH-1:0] im_pair;
  logic [WIDTH-1:0]      re_total;
  logic [WIDTH-1:0]      im_total;
  logic [18:0]           re_scaled;
  logic [18:0]           im_scaled;
  logic [31:0]           bottom_result;

  assign re_merged = add_3_to_2(re_first[0], re_first[1], re_second[0]);
  assign re_pair = add_3_to_2(re_merged[0], re_merged[1], re_second[1]);
  assign im_merged = add_3_to_2(im_first[0], im_first[1], im_second[0]);
  assign im_pair = add_3_to_2(im_merged[0], im_merged[1], im_second[1]);
  assign re_total = re_pair[0] + re_pair[1];
  assign im_total = im_pair[0] + im_pair[1];
  assign re_scaled = 19'($signed(re_total) >>> (5'd15 + 5'(shift)));
  assign im_scaled = 19'($signed(im_total) >>> (5'd15 + 5'(shift)));

  always_ff @(posedge clk) begin
    bottom_result <= {saturate(re_scaled), saturate(im_scaled)};
    top_word[6] <= top_word[5];
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    wr_data_top <= top_word[6];
    wr_data_bot <= bottom_result;
  end

  // READ TO WRITE-BACK CHECK

  // The read history is kept apart from the control delay, so that a change
  // of pipeline depth is caught here rather than copied into the check.
  logic        read_history_valid [1:7];
  logic [19:0] read_history_address [1:7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 1; e <= 7; e++) begin
        read_history_valid[e] <= 1'b0;
      end
    end else begin
      read_history_valid[1] <= rd_valid;
      for (int e = 2; e <= 7; e++) begin
        read_history_valid[e] <= read_history_valid[e - 1];
      end
    end
    read_history_address[1] <= {rd_addr_top, rd_addr_bot};
    for (int e = 2; e <= 7; e++) begin
      read_history_address[e] <= read_history_address[e - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (wr_valid == read_history_valid[7])
        else $error("butterfly write-back is not eight edges after its read");
      assert (!wr_valid || {wr_addr_top, wr_addr_bot} == read_history_address[7])
        else $error("butterfly write-back address %0d/%0d differs from its read", wr_addr_top, wr_addr_bot);
      assert (!stage_start || !(active || rd_valid || valid_delay[1] || valid_delay[2] || valid_delay[3]
                                || valid_delay[4] || valid_delay[5] || valid_delay[6]))
        else $error("butterfly stage started before the last write of the previous stage");
      assert (!stage_start || stage <= 4'd9)
        else $error("butterfly stage %0d out of range", stage);
    end
  end

endmodule
