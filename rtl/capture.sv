// Capture of one sample stream into the banks of its signal.
module capture (
  input  logic        clk,            // gated clock of this unit
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        valid,          // port valid, registered

  input  logic        take,           // write the registered word
  input  logic [8:0]  word,           // index of the word taken

  output logic        wr_valid,       // samples 2 word and 2 word + 1
  output logic [8:0]  wr_word,
  output logic [31:0] wr_data_even,
  output logic [31:0] wr_data_odd
);

  logic [63:0] data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= in_data;
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wr_word <= word;
      wr_data_even <= data[31:0];
      wr_data_odd <= data[63:32];
    end
  end

endmodule
