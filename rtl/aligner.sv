// Feedback-path frequency-domain aligner, top level.
module aligner #(
  parameter int BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic [191:0] fwd_in,
  output logic [191:0] fwd_out,

  input  logic         ref_valid,
  input  logic [63:0]  ref_data,
  input  logic         fb_valid,
  input  logic [63:0]  fb_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         out_edge,

  input  logic [13:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Bank port 0 data and fit_den_zero are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // RESETS
  logic core_reset_n;
  logic core_reset_synced_n;
  logic axi_reset_n;

  reset_sync #(.REGISTERED(1'b1)) core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n),
    .synced_n  (core_reset_synced_n)
  );

  reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .reset_n   (axi_reset_n),
    .synced_n  ()
  );

  // THROUGH BUS
  fwd_pipe fwd_pipe (
    .clk     (clk),
    .fwd_in  (fwd_in),
    .fwd_out (fwd_out)
  );

  // AXI INTERFACE AND REGISTERS
  logic        req;
  logic        req_write;
  logic [13:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_in_reset;
  logic        axi_in_reset;

  axi_slave axi_slave (
    .axi_clk       (axi_clk),
    .reset_n       (axi_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_in_reset (core_in_reset),
    .core_reset_synced_n (core_reset_synced_n),
    .axi_in_reset  (axi_in_reset)
  );

  logic        start;
  logic        continuous;
  logic        busy;
  logic        armed;
  logic        block_done;
  logic        capture_error;
  logic [31:0] delay;
  logic [5:0]  exponent_ref;
  logic [5:0]  exponent_fb;
  logic        regs_tw_csb;
  logic        regs_tw_web;
  logic [3:0]  regs_tw_wmask;
  logic [7:0]  regs_tw_addr;
  logic [31:0] regs_tw_din;
  logic        regs_coef_csb;
  logic        regs_coef_web;
  logic [3:0]  regs_coef_wmask;
  logic [8:0]  regs_coef_addr;
  logic [31:0] regs_coef_din;
  logic [31:0] twiddle_dout0;
  logic [31:0] twiddle_dout1;
  logic [31:0] coef_dout0;

  regs regs (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .axi_in_reset  (axi_in_reset),
    .core_in_reset (core_in_reset),
    .start         (start),
    .continuous    (continuous),
    .busy          (busy),
    .armed         (armed),
    .block_done    (block_done),
    .capture_error (capture_error),
    .delay         (delay),
    .exponent_ref  (exponent_ref),
    .exponent_fb   (exponent_fb),
    .tw_csb        (regs_tw_csb),
    .tw_web        (regs_tw_web),
    .tw_wmask      (regs_tw_wmask),
    .tw_addr       (regs_tw_addr),
    .tw_din        (regs_tw_din),
    .tw_dout       (twiddle_dout0),
    .coef_csb      (regs_coef_csb),
    .coef_web      (regs_coef_web),
    .coef_wmask    (regs_coef_wmask),
    .coef_addr     (regs_coef_addr),
    .coef_din      (regs_coef_din),
    .coef_dout     (coef_dout0)
  );

  // SEQUENCER
  logic                        ref_valid_q;
  logic                        fb_valid_q;
  logic                        capture_take;
  logic [8:0]                  capture_word;
  logic                        capture_clock_enable;
  logic                        ref_range_r1;
  logic                        ref_range_r2;
  logic                        fb_range_r1;
  logic                        fb_range_r2;
  logic                        ref_range_clear;
  logic                        fb_range_clear;
  logic [BUTTERFLIES-1:0]      stage_start;
  logic                        inverse;
  logic [3:0]                  stage;
  logic [BUTTERFLIES-1:0][1:0] shift;
  logic [BUTTERFLIES-1:0]      stage_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        butterfly_signal;  // used with one unit only
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        butterfly_clock_enable;
  logic                        ref_stream_valid;
  logic                        fb_stream_valid;
  logic [9:0]                  stream_addr;
  logic                        out_rd_valid;
  logic [9:0]                  out_rd_addr;
  logic                        spectrum_phase;
  logic                        spec_valid;
  logic                        spec_last;
  logic [9:0]                  spec_bin;
  logic                        fit_done;
  logic                        equalize_phase;
  logic                        eq_valid;
  logic                        eq_last;
  logic [9:0]                  eq_bin;
  logic                        coef_rd_valid;
  logic [8:0]                  coef_rd_addr;
  logic                        wb_valid;
  logic                        wb_last;
  logic [9:0]                  wb_bin;
  logic [31:0]                 wb_data;
  logic                        out_start;
  logic                        out_clock_enable;
  logic                        out_done;

  sequencer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) sequencer (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .start                  (start),
    .continuous             (continuous),
    .busy                   (busy),
    .armed                  (armed),
    .block_done             (block_done),
    .capture_error          (capture_error),
    .exponent_ref           (exponent_ref),
    .exponent_fb            (exponent_fb),
    .ref_valid              (ref_valid_q),
    .fb_valid               (fb_valid_q),
    .capture_take           (capture_take),
    .capture_word           (capture_word),
    .capture_clock_enable   (capture_clock_enable),
    .ref_range_r1           (ref_range_r1),
    .ref_range_r2           (ref_range_r2),
    .fb_range_r1            (fb_range_r1),
    .fb_range_r2            (fb_range_r2),
    .ref_range_clear        (ref_range_clear),
    .fb_range_clear         (fb_range_clear),
    .stage_start            (stage_start),
    .inverse                (inverse),
    .stage                  (stage),
    .shift                  (shift),
    .stage_done             (stage_done),
    .butterfly_signal       (butterfly_signal),
    .butterfly_clock_enable (butterfly_clock_enable),
    .ref_stream_valid       (ref_stream_valid),
    .fb_stream_valid        (fb_stream_valid),
    .stream_addr            (stream_addr),
    .out_rd_valid           (out_rd_valid),
    .out_rd_addr            (out_rd_addr),
    .spectrum_phase         (spectrum_phase),
    .spec_valid             (spec_valid),
    .spec_last              (spec_last),
    .spec_bin               (spec_bin),
    .fit_done               (fit_done),
    .equalize_phase         (equalize_phase),
    .eq_valid               (eq_valid),
    .eq_last                (eq_last),
    .eq_bin                 (eq_bin),
    .coef_rd_valid          (coef_rd_valid),
    .coef_rd_addr           (coef_rd_addr),
    .wb_last                (wb_last),
    .out_start              (out_start),
    .out_clock_enable       (out_clock_enable),
    .out_done               (out_done)
  );

  // CAPTURE
  logic        ref_capture_clk;
  logic        fb_capture_clk;
  logic        ref_capture_valid;
  logic [8:0]  ref_capture_word;
  logic [31:0] ref_capture_even;
  logic [31:0] ref_capture_odd;
  logic        fb_capture_valid;
  logic [8:0]  fb_capture_word;
  logic [31:0] fb_capture_even;
  logic [31:0] fb_capture_odd;

  clock_gate ref_capture_gate (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ref_capture_clk)
  );

  clock_gate fb_capture_gate (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fb_capture_clk)
  );

  capture ref_capture (
    .clk          (ref_capture_clk),
    .reset_n      (core_reset_n),
    .in_valid     (ref_valid),
    .in_data      (ref_data),
    .valid        (ref_valid_q),
    .take         (capture_take),
    .word         (capture_word),
    .wr_valid     (ref_capture_valid),
    .wr_word      (ref_capture_word),
    .wr_data_even (ref_capture_even),
    .wr_data_odd  (ref_capture_odd)
  );

  capture fb_capture (
    .clk          (fb_capture_clk),
    .reset_n      (core_reset_n),
    .in_valid     (fb_valid),
    .in_data      (fb_data),
    .valid        (fb_valid_q),
    .take         (capture_take),
    .word         (capture_word),
    .wr_valid     (fb_capture_valid),
    .wr_word      (fb_capture_word),
    .wr_data_even (fb_capture_even),
    .wr_data_odd  (fb_capture_odd)
  );

  // BUTTERFLY UNITS
  logic [BUTTERFLIES-1:0]       unit_rd_valid;
  logic [BUTTERFLIES-1:0][9:0]  unit_rd_addr_top;
  logic [BUTTERFLIES-1:0][9:0]  unit_rd_addr_bot;
  logic [BUTTERFLIES-1:0][31:0] unit_rd_data_top;
  logic [BUTTERFLIES-1:0][31:0] unit_rd_data_bot;
  logic [BUTTERFLIES-1:0][7:0]  unit_tw_addr;
  logic [BUTTERFLIES-1:0][31:0] unit_tw_data;
  logic [BUTTERFLIES-1:0]       unit_wr_valid;
  logic [BUTTERFLIES-1:0][9:0]  unit_wr_addr_top;
  logic [BUTTERFLIES-1:0][9:0]  unit_wr_addr_bot;
  logic [BUTTERFLIES-1:0][31:0] unit_wr_data_top;
  logic [BUTTERFLIES-1:0][31:0] unit_wr_data_bot;

  for (genvar u = 0; u < BUTTERFLIES; u++) begin : unit
    logic gated_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (butterfly_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    butterfly butterfly (
      .clk         (gated_clk),
      .reset_n     (core_reset_n),
      .stage_start (stage_start[u]),
      .inverse     (inverse),
      .stage       (stage),
      .shift       (shift[u]),
      .stage_done  (stage_done[u]),
      .rd_valid    (unit_rd_valid[u]),
      .rd_addr_top (unit_rd_addr_top[u]),
      .rd_addr_bot (unit_rd_addr_bot[u]),
      .rd_data_top (unit_rd_data_top[u]),
      .rd_data_bot (unit_rd_data_bot[u]),
      .tw_addr     (unit_tw_addr[u]),
      .tw_data     (unit_tw_data[u]),
      .wr_valid    (unit_wr_valid[u]),
      .wr_addr_top (unit_wr_addr_top[u]),
      .wr_addr_bot (unit_wr_addr_bot[u]),
      .wr_data_top (unit_wr_data_top[u]),
      .wr_data_bot (unit_wr_data_bot[u])
    );
  end

  // Crossbar lanes of the units
  logic        ref_butterfly_rd_valid;
  logic [9:0]  ref_butterfly_rd_addr_top;
  logic [9:0]  ref_butterfly_rd_addr_bot;
  logic [31:0] ref_butterfly_rd_data_top;
  logic [31:0] ref_butterfly_rd_data_bot;
  logic        ref_butterfly_wr_valid;
  logic [9:0]  ref_butterfly_wr_addr_top;
  logic [9:0]  ref_butterfly_wr_addr_bot;
  logic [31:0] ref_butterfly_wr_data_top;
  logic [31:0] ref_butterfly_wr_data_bot;
  logic        fb_butterfly_rd_valid;
  logic [9:0]  fb_butterfly_rd_addr_top;
  logic [9:0]  fb_butterfly_rd_addr_bot;
  logic [31:0] fb_butterfly_rd_data_top;
  logic [31:0] fb_butterfly_rd_data_bot;
  logic        fb_butterfly_wr_valid;
  logic [9:0]  fb_butterfly_wr_addr_top;
  logic [9:0]  fb_butterfly_wr_addr_bot;
  logic [31:0] fb_butterfly_wr_data_top;
  logic [31:0] fb_butterfly_wr_data_bot;
  logic        twiddle_unit_csb0;
  logic [7:0]  twiddle_unit_addr0;

  if (BUTTERFLIES == 2) begin : two_units
    assign ref_butterfly_rd_valid = unit_rd_valid[0];
    assign ref_butterfly_rd_addr_top = unit_rd_addr_top[0];
    assign ref_butterfly_rd_addr_bot = unit_rd_addr_bot[0];
    assign ref_butterfly_wr_valid = unit_wr_valid[0];
    assign ref_butterfly_wr_addr_top = unit_wr_addr_top[0];
    assign ref_butterfly_wr_addr_bot = unit_wr_addr_bot[0];
    assign ref_butterfly_wr_data_top = unit_wr_data_top[0];
    assign ref_butterfly_wr_data_bot = unit_wr_data_bot[0];
    assign unit_rd_data_top[0] = ref_butterfly_rd_data_top;
    assign unit_rd_data_bot[0] = ref_butterfly_rd_data_bot;

    assign fb_butterfly_rd_valid = unit_rd_valid[1];
    assign fb_butterfly_rd_addr_top = unit_rd_addr_top[1];
    assign fb_butterfly_rd_addr_bot = unit_rd_addr_bot[1];
    assign fb_butterfly_wr_valid = unit_wr_valid[1];
    assign fb_butterfly_wr_addr_top = unit_wr_addr_top[1];
    assign fb_butterfly_wr_addr_bot = unit_wr_addr_bot[1];
    assign fb_butterfly_wr_data_top = unit_wr_data_top[1];
    assign fb_butterfly_wr_data_bot = unit_wr_data_bot[1];
    assign unit_rd_data_top[1] = fb_butterfly_rd_data_top;
    assign unit_rd_data_bot[1] = fb_butterfly_rd_data_bot;

    // Unit 0 reads the twiddles on port 1, unit 1 on port 0.
    assign unit_tw_data[0] = twiddle_dout1;
    assign unit_tw_data[1] = twiddle_dout0;
    assign twiddle_unit_csb0 = !unit_rd_valid[1];
    assign twiddle_unit_addr0 = unit_tw_addr[1];
  end else begin : one_unit
    // The unit works on one signal at a time, so only that crossbar sees
    // its valids. The select changes only between stages.
    assign ref_butterfly_rd_valid = unit_rd_valid[0] && !butterfly_signal;
    assign ref_butterfly_rd_addr_top = unit_rd_addr_top[0];
    assign ref_butterfly_rd_addr_bot = unit_rd_addr_bot[0];
    assign ref_butterfly_wr_valid = unit_wr_valid[0] && !butterfly_signal;
    assign ref_butterfly_wr_addr_top = unit_wr_addr_top[0];
    assign ref_butterfly_wr_addr_bot = unit_wr_addr_bot[0];
    assign ref_butterfly_wr_data_top = unit_wr_data_top[0];
    assign ref_butterfly_wr_data_bot = unit_wr_data_bot[0];

    assign fb_butterfly_rd_valid = unit_rd_valid[0] && butterfly_signal;
    assign fb_butterfly_rd_addr_top = unit_rd_addr_top[0];
    assign fb_butterfly_rd_addr_bot = unit_rd_addr_bot[0];
    assign fb_butterfly_wr_valid = unit_wr_valid[0] && butterfly_signal;
    assign fb_butterfly_wr_addr_top = unit_wr_addr_top[0];
    assign fb_butterfly_wr_addr_bot = unit_wr_addr_bot[0];
    assign fb_butterfly_wr_data_top = unit_wr_data_top[0];
    assign fb_butterfly_wr_data_bot = unit_wr_data_bot[0];

    assign unit_rd_data_top[0] = butterfly_signal ? fb_butterfly_rd_data_top : ref_butterfly_rd_data_top;
    assign unit_rd_data_bot[0] = butterfly_signal ? fb_butterfly_rd_data_bot : ref_butterfly_rd_data_bot;

    assign unit_tw_data[0] = twiddle_dout1;
    assign twiddle_unit_csb0 = 1'b1;
    assign twiddle_unit_addr0 = 8'd0;
  end

  // BIN PATH
  logic [31:0] ref_stream_data;
  logic [31:0] fb_stream_data;
  logic [9:0]  writeback_addr;

  bin_path bin_path (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .spectrum_phase (spectrum_phase),
    .spec_valid     (spec_valid),
    .spec_last      (spec_last),
    .spec_bin       (spec_bin),
    .spec_ref       (ref_stream_data),
    .spec_fb        (fb_stream_data),
    .fit_done       (fit_done),
    .fit_den_zero   (),
    .delay          (delay),
    .equalize_phase (equalize_phase),
    .eq_valid       (eq_valid),
    .eq_last        (eq_last),
    .eq_bin         (eq_bin),
    .eq_fb          (fb_stream_data),
    .eq_coef        (coef_dout0),
    .wb_valid       (wb_valid),
    .wb_last        (wb_last),
    .wb_bin         (wb_bin),
    .wb_data        (wb_data)
  );

  // A bin is written back to its own address, bitrev10 of its index.
  for (genvar i = 0; i < 10; i++) begin : writeback_bitrev
    assign writeback_addr[i] = wb_bin[9 - i];
  end

  // OUTPUT STREAM
  logic out_clk;

  clock_gate out_stream_gate (
    .clk         (clk),
    .enable      (out_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  out_stream out_stream (
    .clk          (out_clk),
    .reset_n      (core_reset_n),
    .start        (out_start),
    .exponent_ref (exponent_ref),
    .exponent_fb  (exponent_fb),
    .delay        (delay),
    .rd_valid     (out_rd_valid),
    .rd_addr      (out_rd_addr),
    .rd_data_ref  (ref_stream_data),
    .rd_data_fb   (fb_stream_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_edge     (out_edge),
    .done         (out_done)
  );

  // CROSSBARS
  logic [3:0]       ref_bank_csb0;
  logic [3:0][7:0]  ref_bank_addr0;
  logic [3:0][31:0] ref_bank_din0;
  logic [3:0]       ref_bank_csb1;
  logic [3:0][7:0]  ref_bank_addr1;
  logic [3:0][31:0] ref_bank_dout1;
  logic [3:0]       fb_bank_csb0;
  logic [3:0][7:0]  fb_bank_addr0;
  logic [3:0][31:0] fb_bank_din0;
  logic [3:0]       fb_bank_csb1;
  logic [3:0][7:0]  fb_bank_addr1;
  logic [3:0][31:0] fb_bank_dout1;

  bank_xbar ref_xbar (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .capture_valid         (ref_capture_valid),
    .capture_word          (ref_capture_word),
    .capture_data_even     (ref_capture_even),
    .capture_data_odd      (ref_capture_odd),
    .butterfly_rd_valid    (ref_butterfly_rd_valid),
    .butterfly_rd_addr_top (ref_butterfly_rd_addr_top),
    .butterfly_rd_addr_bot (ref_butterfly_rd_addr_bot),
    .butterfly_rd_data_top (ref_butterfly_rd_data_top),
    .butterfly_rd_data_bot (ref_butterfly_rd_data_bot),
    .butterfly_wr_valid    (ref_butterfly_wr_valid),
    .butterfly_wr_addr_top (ref_butterfly_wr_addr_top),
    .butterfly_wr_addr_bot (ref_butterfly_wr_addr_bot),
    .butterfly_wr_data_top (ref_butterfly_wr_data_top),
    .butterfly_wr_data_bot (ref_butterfly_wr_data_bot),
    .stream_rd_valid       (ref_stream_valid),
    .stream_rd_addr        (stream_addr),
    .stream_rd_data        (ref_stream_data),
    .writeback_valid       (1'b0),
    .writeback_addr        (10'd0),
    .writeback_data        (32'd0),
    .range_clear           (ref_range_clear),
    .range_r1              (ref_range_r1),
    .range_r2              (ref_range_r2),
    .bank_csb0             (ref_bank_csb0),
    .bank_addr0            (ref_bank_addr0),
    .bank_din0             (ref_bank_din0),
    .bank_csb1             (ref_bank_csb1),
    .bank_addr1            (ref_bank_addr1),
    .bank_dout1            (ref_bank_dout1)
  );

  bank_xbar fb_xbar (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .capture_valid         (fb_capture_valid),
    .capture_word          (fb_capture_word),
    .capture_data_even     (fb_capture_even),
    .capture_data_odd      (fb_capture_odd),
    .butterfly_rd_valid    (fb_butterfly_rd_valid),
    .butterfly_rd_addr_top (fb_butterfly_rd_addr_top),
    .butterfly_rd_addr_bot (fb_butterfly_rd_addr_bot),
    .butterfly_rd_data_top (fb_butterfly_rd_data_top),
    .butterfly_rd_data_bot (fb_butterfly_rd_data_bot),
    .butterfly_wr_valid    (fb_butterfly_wr_valid),
    .butterfly_wr_addr_top (fb_butterfly_wr_addr_top),
    .butterfly_wr_addr_bot (fb_butterfly_wr_addr_bot),
    .butterfly_wr_data_top (fb_butterfly_wr_data_top),
    .butterfly_wr_data_bot (fb_butterfly_wr_data_bot),
    .stream_rd_valid       (fb_stream_valid),
    .stream_rd_addr        (stream_addr),
    .stream_rd_data        (fb_stream_data),
    .writeback_valid       (wb_valid),
    .writeback_addr        (writeback_addr),
    .writeback_data        (wb_data),
    .range_clear           (fb_range_clear),
    .range_r1              (fb_range_r1),
    .range_r2              (fb_range_r2),
    .bank_csb0             (fb_bank_csb0),
    .bank_addr0            (fb_bank_addr0),
    .bank_din0             (fb_bank_din0),
    .bank_csb1             (fb_bank_csb1),
    .bank_addr1            (fb_bank_addr1),
    .bank_dout1            (fb_bank_dout1)
  );

  // BANKS
  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) ref_bank0 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (ref_bank_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (ref_bank_addr0[0]),
    .din0   (ref_bank_din0[0]),
    .dout0  (),
    .csb1   (ref_bank_csb1[0]),
    .addr1  (ref_bank_addr1[0]),
    .dout1  (ref_bank_dout1[0])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) ref_bank1 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (ref_bank_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (ref_bank_addr0[1]),
    .din0   (ref_bank_din0[1]),
    .dout0  (),
    .csb1   (ref_bank_csb1[1]),
    .addr1  (ref_bank_addr1[1]),
    .dout1  (ref_bank_dout1[1])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) ref_bank2 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (ref_bank_csb0[2]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (ref_bank_addr0[2]),
    .din0   (ref_bank_din0[2]),
    .dout0  (),
    .csb1   (ref_bank_csb1[2]),
    .addr1  (ref_bank_addr1[2]),
    .dout1  (ref_bank_dout1[2])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) ref_bank3 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (ref_bank_csb0[3]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (ref_bank_addr0[3]),
    .din0   (ref_bank_din0[3]),
    .dout0  (),
    .csb1   (ref_bank_csb1[3]),
    .addr1  (ref_bank_addr1[3]),
    .dout1  (ref_bank_dout1[3])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) fb_bank0 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (fb_bank_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (fb_bank_addr0[0]),
    .din0   (fb_bank_din0[0]),
    .dout0  (),
    .csb1   (fb_bank_csb1[0]),
    .addr1  (fb_bank_addr1[0]),
    .dout1  (fb_bank_dout1[0])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) fb_bank1 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (fb_bank_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (fb_bank_addr0[1]),
    .din0   (fb_bank_din0[1]),
    .dout0  (),
    .csb1   (fb_bank_csb1[1]),
    .addr1  (fb_bank_addr1[1]),
    .dout1  (fb_bank_dout1[1])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) fb_bank2 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (fb_bank_csb0[2]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (fb_bank_addr0[2]),
    .din0   (fb_bank_din0[2]),
    .dout0  (),
    .csb1   (fb_bank_csb1[2]),
    .addr1  (fb_bank_addr1[2]),
    .dout1  (fb_bank_dout1[2])
  );

  sram_256x32 #(
    .PORT0_READ (1'b0)
  ) fb_bank3 (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (fb_bank_csb0[3]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (fb_bank_addr0[3]),
    .din0   (fb_bank_din0[3]),
    .dout0  (),
    .csb1   (fb_bank_csb1[3]),
    .addr1  (fb_bank_addr1[3]),
    .dout1  (fb_bank_dout1[3])
  );

  // TWIDDLE TABLE
  // Port 0 belongs to the register file while idle and to butterfly unit 1
  // while busy, port 1 to butterfly unit 0.
  sram_256x32 twiddle (
    .clk    (clk),
    .reset_n (core_reset_n),
    .csb0   (busy ? twiddle_unit_csb0 : regs_tw_csb),
    .web0   (busy || regs_tw_web),
    .wmask0 (regs_tw_wmask),
    .addr0  (busy ? twiddle_unit_addr0 : regs_tw_addr),
    .din0   (regs_tw_din),
    .dout0  (twiddle_dout0),
    .csb1   (!unit_rd_valid[0]),
    .addr1  (unit_tw_addr[0]),
    .dout1  (twiddle_dout1)
  );

  // EQUALIZER COEFFICIENTS
  // While busy the equalize pass reads word k >> 1 in the cycle of the bank
  // read of bin k, so both arrive together.
  sram_512x32 eq_coef (
    .clk    (clk),
    .csb0   (busy ? !coef_rd_valid : regs_coef_csb),
    .web0   (busy || regs_coef_web),
    .wmask0 (regs_coef_wmask),
    .addr0  (busy ? coef_rd_addr : regs_coef_addr),
    .din0   (regs_coef_din),
    .dout0  (coef_dout0)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 9'd0;

endmodule
