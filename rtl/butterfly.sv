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

endmodule
