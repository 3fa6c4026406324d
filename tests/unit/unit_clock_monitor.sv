module unit_clock_monitor (
  input wire GCLK
);
  initial aligner_tb.unit_clock_gates++;

  always @(posedge GCLK) begin
    aligner_tb.unit_clock_edges++;
    aligner_tb.unit_clock_name = $sformatf("%m");
  end
endmodule

// The equalize pass's clock must stay still from the block's first spectrum
// bin through the edge at which the sequencer takes fit_done, because the
// spectrum and equalize passes share the CORDIC and never overlap. Each check
// on the falling edge covers the rising edge before it.
module equalize_clock_monitor (
  input wire clk,
  input wire reset_n,
  input wire spec_valid,
  input wire fit_done,
  input wire eq_clk
);
  int unsigned edges = 0;
  int unsigned checked = 0;
  int unsigned solves = 0;
  bit          solving = 0;    // a spectrum bin seen, fit_done not yet taken
  bit          done_taken = 0; // fit_done in the last cycle

  always @(posedge eq_clk)
    edges++;

  always @(negedge clk) begin
    if (aligner_tb.unit_clock_check && solving && edges != checked)
      aligner_tb.fail("equalize pass clock ran during the spectrum pass or the solve");
    checked = edges;

    if (!reset_n || done_taken)
      solving = 0;
    if (done_taken && reset_n)
      solves++;
    if (reset_n && spec_valid)
      solving = 1;
    done_taken = reset_n && solving && fit_done;
  end

  final
    $display("UNIT CLOCKS equalize rule over %0d solves", solves);
endmodule

// Functional model of the kit's clock gate: a latch open while CLK is low,
// and an AND with CLK.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;
endmodule

// The monitor sits on the cell rather than on the wrapper, so that it sees
// the same clocks in the RTL and in a flattened netlist.
bind sky130_fd_sc_hd__sdlclkp_1 unit_clock_monitor unit_clock_monitor (.GCLK(GCLK));

// The equalize rule runs on the RTL only, because it is bound to the bin
// path module and reads its eq_clk.
bind bin_path equalize_clock_monitor equalize_clock_monitor (
  .clk        (clk),
  .reset_n    (reset_n),
  .spec_valid (spec_valid),
  .fit_done   (fit_done),
  .eq_clk     (eq_clk)
);
