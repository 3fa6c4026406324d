// Pipelined CORDIC, vectoring for the spectrum pass and rotation for the equalize pass.
module cordic (
  input  logic               clk,          // gated clock of this unit
  input  logic               reset_n,      // synchronous, core domain

  input  logic               in_valid,
  input  logic               in_rotate,    // 1 rotation, 0 vectoring
  input  logic               in_last,
  input  logic signed [25:0] in_x,
  input  logic signed [25:0] in_y,
  input  logic [15:0]        in_z,         // rotation angle, unused in vectoring

  output logic               out_valid,
  output logic               out_rotate,
  output logic               out_last,
  output logic signed [25:0] out_x,
  output logic signed [25:0] out_y,
  output logic [15:0]        out_z,

  output logic               busy
);

  localparam int STAGES = 16;

  // round(65536 atan(2^-i) / (2 pi))
  function automatic logic [15:0] atan(input int i);
    case (i)
      0: atan = 16'd8192;
      1: atan = 16'd4836;
      2: atan = 16'd2555;
      3: atan = 16'd1297;
      4: atan = 16'd651;
      5: atan = 16'd326;
      6: atan = 16'd163;
      7: atan = 16'd81;
      8: atan = 16'd41;
      9: atan = 16'd20;
      10: atan = 16'd10;
      11: atan = 16'd5;
      12: atan = 16'd3;
      13: atan = 16'd1;
      14: atan = 16'd1;
      default: atan = 16'd0;
    endcase
  endfunction

  // Entry 0 is the pre-rotation register, entry i + 1 follows micro-rotation i.
  logic [STAGES:0]    stage_valid;
  logic               stage_rotate [STAGES + 1];
  logic               stage_last [STAGES + 1];
  logic signed [25:0] stage_x [STAGES + 1];
  logic signed [25:0] stage_y [STAGES + 1];
  logic [15:0]        stage_z [STAGES + 1];

  // PRE-ROTATION
  logic negate;

  assign negate = in_rotate ? in_z[15] ^ in_z[14] : in_x[25];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES - 1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_rotate[0] <= in_rotate;
    stage_last[0] <= in_last;
    stage_x[0] <= negate ? -in_x : in_x;
    stage_y[0] <= negate ? -in_y : in_y;
    stage_z[0] <= in_rotate ? {in_z[15] ^ negate, in_z[14:0]} : {negate, 15'd0};
  end

  // MICRO-ROTATIONS
  for (genvar i = 0; i < STAGES; i++) begin : rotation
    logic positive;                        // d = +1

    assign positive = stage_rotate[i] ? !stage_z[i][15] : stage_y[i][25];

    always_ff @(posedge clk) begin
      stage_rotate[i + 1] <= stage_rotate[i];
      stage_last[i + 1] <= stage_last[i];
      if (positive) begin
        stage_x[i + 1] <= stage_x[i] - (stage_y[i] >>> i);
        stage_y[i + 1] <= stage_y[i] + (stage_x[i] >>> i);
        stage_z[i + 1] <= stage_z[i] - atan(i);
      end else begin
        stage_x[i + 1] <= stage_x[i] + (stage_y[i] >>> i);
        stage_y[i + 1] <= stage_y[i] - (stage_x[i] >>> i);
        stage_z[i + 1] <= stage_z[i] + atan(i);
      end
    end
  end

  // OUTPUT
  assign busy = |stage_valid;
  assign out_valid = stage_valid[STAGES];
  assign out_rotate = stage_rotate[STAGES];
  assign out_last = stage_last[STAGES];
  assign out_x = stage_x[STAGES];
  assign out_y = stage_y[STAGES];
  assign out_z = stage_z[STAGES];

endmodule
