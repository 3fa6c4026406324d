// Output of the aligned pairs on the east valid/ready port.
module out_stream (
  input  logic        clk,            // gated clock of this unit
  input  logic        reset_n,

  input  logic        start,          // pulse, first cycle of the output phase
  input  logic [5:0]  exponent_ref,   // final block exponents, held
  input  logic [5:0]  exponent_fb,
  input  logic [31:0] delay,          // DELAY register, held

  output logic        rd_valid,       // stream read lane of both signals
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data_ref,    // two cycles after rd_valid
  input  logic [31:0] rd_data_fb,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_edge,

  output logic        done            // pulse, the cycle after the last transfer
);

  // Five slots cover the loop from a read to the return of its credit, so
  // the port sends one pair a cycle while out_ready stays high.
  localparam int SLOTS = 5;

  // SCALING
  // A component of a signal with exponent E goes back to input scale by
  // 2^(E - 10), a left shift with saturation or a rounded right shift. Left
  // shifts stop at 15, which saturates every component that 16 would.
  function automatic logic [3:0] left_of(input logic [5:0] exponent);
    if (exponent >= 6'd25) begin
      return 4'd15;
    end
    if (exponent >= 6'd10) begin
      return 4'(exponent - 6'd10);
    end
    return 4'd0;
  endfunction

  function automatic logic [3:0] right_of(input logic [5:0] exponent);
    if (exponent >= 6'd10) begin
      return 4'd0;
    end
    return 4'(6'd10 - exponent);
  endfunction

  function automatic logic [9:0] half_of(input logic [5:0] exponent);
    if (exponent >= 6'd10) begin
      return 10'd0;
    end
    return 10'd1 << (4'd9 - 4'(exponent));
  endfunction

  function automatic logic [15:0] rescale(input logic [15:0] value,
                                          input logic [3:0]  left,
                                          input logic [14:0] overflow_mask,
                                          input logic [3:0]  right,
                                          input logic [9:0]  half);
    logic [16:0] rounded;
    if (right != 4'd0) begin
      rounded = {value[15], value} + {7'd0, half};
      return 16'(signed'(rounded) >>> right);
    end
    if (((value[14:0] ^ {15{value[15]}}) & overflow_mask) != 15'd0) begin
      return value[15] ? 16'h8000 : 16'h7fff;
    end
    return value << left;
  endfunction

  logic [3:0]  ref_left;
  logic [14:0] ref_mask;              // bits that the left shift drops
  logic [3:0]  ref_right;
  logic [9:0]  ref_half;
  logic [3:0]  fb_left;
  logic [14:0] fb_mask;
  logic [3:0]  fb_right;
  logic [9:0]  fb_half;
  logic [16:0] guard;
  logic        delay_negative;
  logic [15:0] delay_whole;

  assign delay_whole = 16'((delay[31] ? -delay : delay) >> 16);

  always_ff @(posedge clk) begin
    if (start) begin
      ref_left <= left_of(exponent_ref);
      ref_mask <= ~(15'h7fff >> left_of(exponent_ref));
      ref_right <= right_of(exponent_ref);
      ref_half <= half_of(exponent_ref);
      fb_left <= left_of(exponent_fb);
      fb_mask <= ~(15'h7fff >> left_of(exponent_fb));
      fb_right <= right_of(exponent_fb);
      fb_half <= half_of(exponent_fb);
      guard <= {1'b0, delay_whole} + 17'd4;
      delay_negative <= delay[31];
    end
  end

  // READ ISSUE
  logic       reading;
  logic [9:0] next_addr;
  logic [2:0] credits;
  logic       pop;
  logic       issue;

  assign pop = out_valid && out_ready;
  assign issue = reading && (credits != 3'd0 || pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      rd_valid <= 1'b0;
      credits <= 3'd0;
    end else if (start) begin
      reading <= 1'b1;
      rd_valid <= 1'b0;
      credits <= 3'(SLOTS);
    end else begin
      rd_valid <= issue;
      credits <= credits - 3'(issue) + 3'(pop);
      if (issue && next_addr == 10'd1023) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_addr <= 10'd0;
    end else if (issue) begin
      next_addr <= next_addr + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= next_addr;
    end
  end

  // RAW REGISTER
  logic        read_1;
  logic        read_2;
  logic        raw_valid;
  logic [31:0] raw_ref;
  logic [31:0] raw_fb;
  logic [9:0]  arrival;
  logic        raw_last;
  logic        raw_edge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      read_1 <= rd_valid;
      read_2 <= read_1;
      raw_valid <= read_2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      arrival <= 10'd0;
    end else if (read_2) begin
      arrival <= arrival + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_2) begin
      raw_ref <= rd_data_ref;
      raw_fb <= rd_data_fb;
      raw_last <= arrival == 10'd1023;
      raw_edge <= delay_negative ? 17'(arrival) < guard : 17'(arrival) + guard >= 17'd1024;
    end
  end

  // PREFETCH BUFFER
  // Slot 0 drives the port, and a transfer moves every slot down by one.
  // The flags take the reset, so the port shows no unknown flag after it.
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_edge;
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] target;
  logic [63:0]      incoming;

  assign incoming = {rescale(raw_ref[31:16], ref_left, ref_mask, ref_right, ref_half),
                     rescale(raw_ref[15:0], ref_left, ref_mask, ref_right, ref_half),
                     rescale(raw_fb[31:16], fb_left, fb_mask, fb_right, fb_half),
                     rescale(raw_fb[15:0], fb_left, fb_mask, fb_right, fb_half)};

  assign kept = pop ? filled >> 1 : filled;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      target[i] = raw_valid && !kept[i] && (i == 0 || kept[i - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
    end else begin
      filled <= kept | target;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_last <= '0;
      slot_edge <= '0;
    end else begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        if (target[i]) begin
          slot_last[i] <= raw_last;
          slot_edge[i] <= raw_edge;
        end else if (pop) begin
          slot_last[i] <= slot_last[i + 1];
          slot_edge[i] <= slot_edge[i + 1];
        end
      end
      if (target[SLOTS - 1]) begin
        slot_last[SLOTS - 1] <= raw_last;
        slot_edge[SLOTS - 1] <= raw_edge;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS - 1; i++) begin
      if (target[i]) begin
        slot_data[i] <= incoming;
      end else if (pop) begin
        slot_data[i] <= slot_data[i + 1];
      end
    end
    if (target[SLOTS - 1]) begin
      slot_data[SLOTS - 1] <= incoming;
    end
  end

  assign out_valid = filled[0];
  assign out_last = slot_last[0];
  assign out_edge = slot_edge[0];
  assign out_data = slot_data[0];

  // BLOCK END
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= pop && out_last;
    end
  end

endmodule
