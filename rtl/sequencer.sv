// Phase sequencer of one block pair and stage schedule of the butterfly units.
module sequencer #(
  parameter int BUTTERFLIES = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,

  // REGISTER FILE
  input  logic                        start,          // pulse, only while idle
  input  logic                        continuous,
  output logic                        busy,
  output logic                        armed,
  output logic                        block_done,     // pulse
  output logic                        capture_error,  // pulse
  output logic [5:0]                  exponent_ref,   // final block exponents
  output logic [5:0]                  exponent_fb,

  // CAPTURE
  input  logic                        ref_valid,      // capture input registers
  input  logic                        fb_valid,
  output logic                        capture_take,
  output logic [8:0]                  capture_word,
  output logic                        capture_clock_enable,

  // RANGE DETECTORS
  input  logic                        ref_range_r1,
  input  logic                        ref_range_r2,
  input  logic                        fb_range_r1,
  input  logic                        fb_range_r2,
  output logic                        ref_range_clear,
  output logic                        fb_range_clear,

  // BUTTERFLIES
  output logic [BUTTERFLIES-1:0]      stage_start,
  output logic                        inverse,
  output logic [3:0]                  stage,
  output logic [BUTTERFLIES-1:0][1:0] shift,
  input  logic [BUTTERFLIES-1:0]      stage_done,
  output logic                        butterfly_signal,  // 1 while a single unit works on the feedback
  output logic                        butterfly_clock_enable,

  // STREAM READ LANE
  output logic                        ref_stream_valid,
  output logic                        fb_stream_valid,
  output logic [9:0]                  stream_addr,
  input  logic                        out_rd_valid,
  input  logic [9:0]                  out_rd_addr,

  // BIN PATH
  output logic                        spectrum_phase,
  output logic                        spec_valid,
  output logic                        spec_last,
  output logic [9:0]                  spec_bin,
  input  logic                        fit_done,
  output logic                        equalize_phase,
  output logic                        eq_valid,
  output logic                        eq_last,
  output logic [9:0]                  eq_bin,
  output logic                        coef_rd_valid,
  output logic [8:0]                  coef_rd_addr,
  input  logic                        wb_last,

  // OUTPUT STREAM
  output logic                        out_start,
  output logic                        out_clock_enable,
  input  logic                        out_done
);

  typedef enum logic [3:0] {
    IDLE,
    ARMED,
    CAPTURE,
    FORWARD,
    SPECTRUM,
    SOLVE,
    EQUALIZE,
    INVERSE,
    OUTPUT
  } phase_t;

  function automatic logic [1:0] stage_shift(input logic r1, input logic r2);
    return r2 ? 2'd2 : r1 ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [9:0] bitrev10(input logic [9:0] index);
    logic [9:0] reversed;
    for (int i = 0; i < 10; i++) begin
      reversed[i] = index[9 - i];
    end
    return reversed;
  endfunction

  phase_t                 phase;
  logic [10:0]            count;          // capture word, then bin of a stream pass
  logic                   armed_seen;
  logic                   running;        // a stage is started and not yet done
  logic [BUTTERFLIES-1:0] done_seen;
  logic [5:0]             block_exponent_ref;
  logic [5:0]             block_exponent_fb;

  // CAPTURE RULE
  // The capture registers hold a valid sampled before arming during the
  // first armed cycle, so that cycle is not watched.
  logic watching;
  logic mismatch;
  logic block_end;
  logic arm;
  logic disarm;

  assign watching = (phase == ARMED && armed_seen) || (phase == CAPTURE && !count[9]);
  assign capture_take = watching && ref_valid && fb_valid;
  assign capture_word = count[8:0];
  assign mismatch = phase == CAPTURE && !count[9] && ref_valid != fb_valid;
  assign block_end = mismatch || (phase == OUTPUT && out_done);
  assign arm = (phase == IDLE && start) || (block_end && continuous);
  assign disarm = block_end && !continuous;

  // STAGE SCHEDULE
  logic       setup;
  logic       setup_ref;
  logic       setup_fb;
  logic       all_done;
  logic       last_stage;
  logic [1:0] ref_shift;
  logic [1:0] fb_shift;

  assign setup = (phase == FORWARD || phase == INVERSE) && !running;
  assign setup_ref = setup && (BUTTERFLIES == 2 || !butterfly_signal);
  assign setup_fb = setup && (BUTTERFLIES == 2 || butterfly_signal);
  assign all_done = &(done_seen | stage_done);
  assign last_stage = stage == 4'd9 && (BUTTERFLIES == 2 || butterfly_signal);
  assign ref_shift = stage_shift(ref_range_r1, ref_range_r2);
  assign fb_shift = stage_shift(fb_range_r1, fb_range_r2);

  // PHASES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
      count <= '0;
      armed_seen <= 1'b0;
      running <= 1'b0;
      done_seen <= '0;
      stage <= 4'd0;
      inverse <= 1'b0;
      butterfly_signal <= 1'b0;
      stage_start <= '0;
      block_exponent_ref <= 6'd0;
      block_exponent_fb <= 6'd0;
      exponent_ref <= 6'd0;
      exponent_fb <= 6'd0;
      ref_range_clear <= 1'b0;
      fb_range_clear <= 1'b0;
      spectrum_phase <= 1'b0;
      equalize_phase <= 1'b0;
      out_start <= 1'b0;
    end else begin
      stage_start <= '0;
      ref_range_clear <= setup_ref;
      fb_range_clear <= setup_fb;
      out_start <= 1'b0;

      if (setup_ref) begin
        block_exponent_ref <= block_exponent_ref + 6'(ref_shift);
      end
      if (setup_fb) begin
        block_exponent_fb <= block_exponent_fb + 6'(fb_shift);
      end

      if (arm) begin
        phase <= ARMED;
        count <= '0;
        armed_seen <= 1'b0;
        block_exponent_ref <= 6'd0;
        block_exponent_fb <= 6'd0;
        ref_range_clear <= 1'b1;
        fb_range_clear <= 1'b1;
      end else if (disarm) begin
        phase <= IDLE;
      end else begin
        case (phase)
          ARMED: begin
            armed_seen <= 1'b1;
            if (capture_take) begin
              phase <= CAPTURE;
              count <= 11'd1;
            end
          end

          // Count 512 is one more cycle for the write of the last word.
          CAPTURE: begin
            if (count[9]) begin
              phase <= FORWARD;
              stage <= 4'd0;
              inverse <= 1'b0;
              butterfly_signal <= 1'b0;
            end else if (capture_take) begin
              count <= count + 11'd1;
            end
          end

          FORWARD, INVERSE: begin
            if (setup) begin
              running <= 1'b1;
              stage_start <= '1;
              done_seen <= '0;
            end else if (all_done) begin
              running <= 1'b0;
              if (!last_stage) begin
                stage <= stage == 4'd9 ? 4'd0 : stage + 4'd1;
                butterfly_signal <= butterfly_signal || stage == 4'd9;
              end else if (phase == FORWARD) begin
                phase <= SPECTRUM;
                count <= '0;
                spectrum_phase <= 1'b1;
              end else begin
                phase <= OUTPUT;
                out_start <= 1'b1;
                exponent_ref <= block_exponent_ref;
                exponent_fb <= block_exponent_fb;
              end
            end else begin
              done_seen <= done_seen | stage_done;
            end
          end

          SPECTRUM: begin
            count <= count + 11'd1;
            if (count[9:0] == 10'd1023) begin
              phase <= SOLVE;
            end
          end

          // The equalize pass halves its input, which adds one to the
          // feedback exponent.
          SOLVE: begin
            if (fit_done) begin
              phase <= EQUALIZE;
              count <= '0;
              spectrum_phase <= 1'b0;
              equalize_phase <= 1'b1;
              block_exponent_fb <= block_exponent_fb + 6'd1;
              fb_range_clear <= 1'b1;
            end
          end

          EQUALIZE: begin
            if (!count[10]) begin
              count <= count + 11'd1;
            end else if (wb_last) begin
              phase <= INVERSE;
              stage <= 4'd0;
              inverse <= 1'b1;
              butterfly_signal <= 1'b0;
              equalize_phase <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // STAGE SHIFTS
  if (BUTTERFLIES == 2) begin : two_units
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        shift <= '0;
      end else if (setup) begin
        shift[0] <= ref_shift;
        shift[1] <= fb_shift;
      end
    end
  end else begin : one_unit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        shift <= '0;
      end else if (setup) begin
        shift[0] <= butterfly_signal ? fb_shift : ref_shift;
      end
    end
  end

  // STREAM PASSES
  // Spectrum bins go in frequency order, k = 512 to 1023 and then 0 to 511,
  // and equalize bins in natural order. Both read at bitrev10(k), and the
  // bin leaves two cycles after its read, with the data.
  logic       issue_spectrum;
  logic       issue_equalize;
  logic [9:0] issue_bin;
  logic       read_ref;
  logic       read_fb;
  logic [9:0] read_addr;
  logic       read_spectrum;
  logic       read_equalize;
  logic       read_last;
  logic [9:0] read_bin;
  logic       spectrum_1;
  logic       equalize_1;
  logic       last_1;
  logic [9:0] bin_1;
  logic [9:0] bin_2;

  assign issue_spectrum = phase == SPECTRUM;
  assign issue_equalize = phase == EQUALIZE && !count[10];
  assign issue_bin = issue_spectrum ? {!count[9], count[8:0]} : count[9:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ref <= 1'b0;
      read_fb <= 1'b0;
      coef_rd_valid <= 1'b0;
      read_spectrum <= 1'b0;
      read_equalize <= 1'b0;
      spectrum_1 <= 1'b0;
      equalize_1 <= 1'b0;
      spec_valid <= 1'b0;
      eq_valid <= 1'b0;
      spec_last <= 1'b0;
      eq_last <= 1'b0;
    end else begin
      read_ref <= issue_spectrum;
      read_fb <= issue_spectrum || issue_equalize;
      coef_rd_valid <= issue_equalize;
      read_spectrum <= issue_spectrum;
      read_equalize <= issue_equalize;
      spectrum_1 <= read_spectrum;
      equalize_1 <= read_equalize;
      spec_valid <= spectrum_1;
      eq_valid <= equalize_1;
      spec_last <= spectrum_1 && last_1;
      eq_last <= equalize_1 && last_1;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= bitrev10(issue_bin);
    coef_rd_addr <= count[9:1];
    read_bin <= issue_bin;
    read_last <= count[9:0] == 10'd1023;
    bin_1 <= read_bin;
    last_1 <= read_last;
    bin_2 <= bin_1;
  end

  assign spec_bin = bin_2;
  assign eq_bin = bin_2;

  // The output stream takes the lane during its own phase.
  assign ref_stream_valid = read_ref || out_rd_valid;
  assign fb_stream_valid = read_fb || out_rd_valid;
  assign stream_addr = out_rd_valid ? out_rd_addr : read_addr;

  // STATUS AND CLOCK ENABLES
  assign busy = phase != IDLE;
  assign armed = phase == ARMED;
  assign block_done = phase == OUTPUT && out_done;
  assign capture_error = mismatch;

  assign capture_clock_enable = phase == ARMED || phase == CAPTURE || !reset_n;
  assign butterfly_clock_enable = phase == FORWARD || phase == INVERSE || !reset_n;
  assign out_clock_enable = phase == OUTPUT || !reset_n;

endmodule
