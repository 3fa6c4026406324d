module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, EXTRA_BITS, LENGTHS, INVERTED, ON_AXI_CLK and SEEDS, traced
  // from the netlist under test
  `include "scan_chains.svh"

  localparam int MAX_BITS = 65536;
  localparam int REPORT_LIMIT = 4;

  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [191:0] fwd_in;
  logic [191:0] fwd_out;
  logic         ref_valid;
  logic [63:0]  ref_data;
  logic         fb_valid;
  logic [63:0]  fb_data;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_edge;
  logic [13:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [13:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  aligner dut (.*);

  // CLOCKS
  // Shift at 25 MHz. axi_clk toggles with every rising edge of clk, so its
  // rising edges meet every other one of clk.
  initial begin
    clk = 0;
    axi_clk = 0;
    forever begin
      #20;
      clk = 1;
      axi_clk = !axi_clk;
      #20;
      clk = 0;
    end
  end

  // INPUTS
  initial begin
    rst_n = 1;
    axi_rst_n = 1;
    scan_en = 1;
    test_mode = 1;
    fwd_in = '0;
    ref_valid = 0;
    ref_data = '0;
    fb_valid = 0;
    fb_data = '0;
    out_ready = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  end

  // SHIFT
  // Each chain takes a new bit after every falling edge of its clock, and
  // scan_out is read there too. After edge e (from 1), scan_out holds the
  // bit that went in before edge e - length + 1.
  int finished = 0;
  int failures = 0;

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    localparam int LENGTH = LENGTHS[32*c +: 32];
    localparam int BITS = LENGTH + EXTRA_BITS;
    wire shift_clk = ON_AXI_CLK[c] ? axi_clk : clk;
    bit sent [0:MAX_BITS-1];
    int unsigned state;
    int edges;
    int checked;
    int wrong;
    logic expected;

    initial begin
      if (BITS > MAX_BITS) begin
        $display("chain %0d: %0d bits do not fit the bench", c, BITS);
        $finish;
      end
      state = SEEDS[32*c +: 32];
      checked = 0;
      wrong = 0;
      for (int k = 0; k < BITS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[k] = state[0];
      end

      scan_in[c] = sent[0];
      for (edges = 1; edges <= BITS; edges++) begin
        @(posedge shift_clk);
        @(negedge shift_clk);
        if (edges >= LENGTH) begin
          expected = sent[edges - LENGTH] ^ INVERTED[c];
          checked++;
          if (scan_out[c] !== expected) begin
            wrong++;
            if (wrong <= REPORT_LIMIT) begin
              $display("mismatch chain %0d after edge %0d: scan_out %b, expected %b", c, edges, scan_out[c], expected);
            end
          end
        end
        if (edges < BITS) begin
          scan_in[c] = sent[edges];
        end
      end
      $display("chain %0d: %0d bits shifted, %0d checked, %0d wrong", c, BITS, checked, wrong);
      failures += (wrong != 0);
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    $display("SCAN SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
