// Crossbar between the clients of one signal and its four banks, with the signal's range detector.
module bank_xbar (
  input  logic             clk,
  input  logic             reset_n,

  // CAPTURE
  input  logic             capture_valid,
  input  logic [8:0]       capture_word,
  input  logic [31:0]      capture_data_even,
  input  logic [31:0]      capture_data_odd,

  // BUTTERFLY
  input  logic             butterfly_rd_valid,
  input  logic [9:0]       butterfly_rd_addr_top,
  input  logic [9:0]       butterfly_rd_addr_bot,
  output logic [31:0]      butterfly_rd_data_top,
  output logic [31:0]      butterfly_rd_data_bot,
  input  logic             butterfly_wr_valid,
  input  logic [9:0]       butterfly_wr_addr_top,
  input  logic [9:0]       butterfly_wr_addr_bot,
  input  logic [31:0]      butterfly_wr_data_top,
  input  logic [31:0]      butterfly_wr_data_bot,

  // STREAM READ AND WRITE-BACK
  input  logic             stream_rd_valid,
  input  logic [9:0]       stream_rd_addr,
  output logic [31:0]      stream_rd_data,
  input  logic             writeback_valid,
  input  logic [9:0]       writeback_addr,
  input  logic [31:0]      writeback_data,

  // RANGE DETECTOR
  input  logic             range_clear,
  output logic             range_r1,
  output logic             range_r2,

  // BANKS
  output logic [3:0]       bank_csb0,
  output logic [3:0][7:0]  bank_addr0,
  output logic [3:0][31:0] bank_din0,
  output logic [3:0]       bank_csb1,
  output logic [3:0][7:0]  bank_addr1,
  input  logic [3:0][31:0] bank_dout1
);

  function automatic logic [1:0] bank_of(input logic [9:0] addr);
    return {addr[9], ^addr};
  endfunction

  // Range flags {r2, r1} of one component from its three top bits
  function automatic logic [1:0] range_of(input logic [2:0] top);
    return {top[2] != top[1], top != {3{top[2]}}};
  endfunction

  logic [9:0] capture_addr_even;
  logic [9:0] capture_addr_odd;

  assign capture_addr_even = {capture_word, 1'b0};
  assign capture_addr_odd = {capture_word, 1'b1};

  // WRITE PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic even;
      logic odd;
      logic top;
      logic bot;
      logic back;
      even = capture_valid && bank_of(capture_addr_even) == 2'(b);
      odd = capture_valid && bank_of(capture_addr_odd) == 2'(b);
      top = butterfly_wr_valid && bank_of(butterfly_wr_addr_top) == 2'(b);
      bot = butterfly_wr_valid && bank_of(butterfly_wr_addr_bot) == 2'(b);
      back = writeback_valid && bank_of(writeback_addr) == 2'(b);
      bank_csb0[b] = !(even || odd || top || bot || back);
      bank_addr0[b] = ({8{even || odd}} & capture_word[7:0])
                    | ({8{top}} & butterfly_wr_addr_top[8:1])
                    | ({8{bot}} & butterfly_wr_addr_bot[8:1])
                    | ({8{back}} & writeback_addr[8:1]);
      bank_din0[b] = ({32{even}} & capture_data_even)
                   | ({32{odd}} & capture_data_odd)
                   | ({32{top}} & butterfly_wr_data_top)
                   | ({32{bot}} & butterfly_wr_data_bot)
                   | ({32{back}} & writeback_data);
    end
  end

  // READ PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic top;
      logic bot;
      logic stream;
      top = butterfly_rd_valid && bank_of(butterfly_rd_addr_top) == 2'(b);
      bot = butterfly_rd_valid && bank_of(butterfly_rd_addr_bot) == 2'(b);
      stream = stream_rd_valid && bank_of(stream_rd_addr) == 2'(b);
      bank_csb1[b] = !(top || bot || stream);
      bank_addr1[b] = ({8{top}} & butterfly_rd_addr_top[8:1])
                    | ({8{bot}} & butterfly_rd_addr_bot[8:1])
                    | ({8{stream}} & stream_rd_addr[8:1]);
    end
  end

  // READ RETURN
  // The bank of each read lane follows its data, which the wrappers hold two
  // cycles after the address.
  logic [1:0] top_bank_1;
  logic [1:0] top_bank_2;
  logic [1:0] bot_bank_1;
  logic [1:0] bot_bank_2;
  logic [1:0] stream_bank_1;
  logic [1:0] stream_bank_2;

  always_ff @(posedge clk) begin
    top_bank_1 <= bank_of(butterfly_rd_addr_top);
    top_bank_2 <= top_bank_1;
    bot_bank_1 <= bank_of(butterfly_rd_addr_bot);
    bot_bank_2 <= bot_bank_1;
    stream_bank_1 <= bank_of(stream_rd_addr);
    stream_bank_2 <= stream_bank_1;
  end

  assign butterfly_rd_data_top = bank_dout1[top_bank_2];
  assign butterfly_rd_data_bot = bank_dout1[bot_bank_2];
  assign stream_rd_data = bank_dout1[stream_bank_2];

  // RANGE DETECTOR
  logic [1:0] hit;

  always_comb begin
    hit = 2'b00;
    if (capture_valid) begin
      hit = hit | range_of(capture_data_even[31:29]) | range_of(capture_data_even[15:13]);
      hit = hit | range_of(capture_data_odd[31:29]) | range_of(capture_data_odd[15:13]);
    end
    if (butterfly_wr_valid) begin
      hit = hit | range_of(butterfly_wr_data_top[31:29]) | range_of(butterfly_wr_data_top[15:13]);
      hit = hit | range_of(butterfly_wr_data_bot[31:29]) | range_of(butterfly_wr_data_bot[15:13]);
    end
    if (writeback_valid) begin
      hit = hit | range_of(writeback_data[31:29]) | range_of(writeback_data[15:13]);
    end
  end

  // A write in the cycle of the clear counts for the new pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range_r1 <= 1'b0;
      range_r2 <= 1'b0;
    end else begin
      range_r1 <= (range_r1 && !range_clear) || hit[0];
      range_r2 <= (range_r2 && !range_clear) || hit[1];
    end
  end

endmodule
