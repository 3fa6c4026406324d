// Register file and memory windows, core clock domain.
module regs (
  input  logic        clk,
  input  logic        reset_n,        // synchronous, core domain

  input  logic        req,            // four-phase request from the AXI side
  input  logic        req_write,
  input  logic [13:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,      // SLVERR
  input  logic        axi_in_reset,   // registered level from the AXI domain
  output logic        core_in_reset,  // registered level to the AXI domain

  output logic        start,          // pulse, only while idle
  output logic        continuous,
  input  logic        busy,
  input  logic        armed,
  input  logic        block_done,     // pulse, last pair transferred
  input  logic        capture_error,  // pulse
  input  logic [31:0] delay,
  input  logic [5:0]  exponent_ref,
  input  logic [5:0]  exponent_fb,

  output logic        tw_csb,         // twiddle port 0 while idle
  output logic        tw_web,
  output logic [3:0]  tw_wmask,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_din,
  input  logic [31:0] tw_dout,        // wrapper's capture flop

  output logic        coef_csb,       // coefficient port 0 while idle
  output logic        coef_web,
  output logic [3:0]  coef_wmask,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_din,
  input  logic [31:0] coef_dout
);

  localparam logic [31:0] BLOCK_ID = 32'h414C_4E00;

  localparam logic [13:2] ADDRESS_ID       = 12'h000;
  localparam logic [13:2] ADDRESS_CTRL     = 12'h001;
  localparam logic [13:2] ADDRESS_STATUS   = 12'h002;
  localparam logic [13:2] ADDRESS_DELAY    = 12'h003;
  localparam logic [13:2] ADDRESS_EXPONENT = 12'h004;
  localparam logic [13:2] ADDRESS_BLOCKS   = 12'h005;

  typedef enum logic [1:0] {
    IDLE,
    READ_ISSUED,
    READ_LATCHED,
    READ_CAPTURED
  } read_step_t;

  read_step_t read_step;

  logic reset_recent;
  logic take_request;
  logic twiddle_window;
  logic coef_window;
  logic window;
  logic window_refused;
  logic write_byte0;
  logic read_from_coef;
  logic response_dropped;

  logic        done_flag;
  logic        capture_error_flag;
  logic        start_ignored_flag;
  logic [5:0]  exponent_ref_last;
  logic [5:0]  exponent_fb_last;
  logic [15:0] blocks;

  logic        window_web;
  logic [3:0]  window_wmask;
  logic [8:0]  window_address;
  logic [31:0] window_data;

  logic start_write;
  logic status_clear;
  logic [31:0] register_value;

  // RESET LEVEL TO THE AXI SIDE
  // Held for at least two core cycles, so that every reset of the core,
  // however short, is seen at an AXI clock edge.
  always_ff @(posedge clk) begin
    reset_recent  <= !reset_n;
    core_in_reset <= !reset_n || reset_recent;
  end

  // DECODE
  assign take_request = !ack && read_step == IDLE && req && !axi_in_reset && !core_in_reset;

  assign twiddle_window = req_addr[13:10] == 4'b0100;
  assign coef_window    = req_addr[13:11] == 3'b100;
  assign window         = twiddle_window || coef_window;
  assign window_refused = window && busy;

  assign write_byte0  = take_request && req_write && req_wstrb[0];
  assign start_write  = write_byte0 && req_addr == ADDRESS_CTRL && req_wdata[0];
  assign status_clear = write_byte0 && req_addr == ADDRESS_STATUS;

  always_comb begin
    case (req_addr)
      ADDRESS_ID:       register_value = BLOCK_ID;
      ADDRESS_CTRL:     register_value = {30'd0, continuous, 1'b0};
      ADDRESS_STATUS:   register_value = {27'd0, start_ignored_flag, capture_error_flag, done_flag, armed, busy};
      ADDRESS_DELAY:    register_value = delay;
      ADDRESS_EXPONENT: register_value = {18'd0, exponent_fb_last, 2'd0, exponent_ref_last};
      ADDRESS_BLOCKS:   register_value = {16'd0, blocks};
      default:          register_value = '0;
    endcase
  end

  // HANDSHAKE
  // A window read waits for the wrapper's capture flop, which holds the data
  // two cycles after the access is issued. An access taken before an AXI
  // reset is completed, and its acknowledge is withheld.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_step        <= IDLE;
      ack              <= 1'b0;
      ack_error        <= 1'b0;
      read_from_coef   <= 1'b0;
      response_dropped <= 1'b0;
    end else if (ack) begin
      if (!req) begin
        ack <= 1'b0;
      end
    end else begin
      case (read_step)
        IDLE: begin
          response_dropped <= 1'b0;
          if (take_request) begin
            read_from_coef <= coef_window;
            ack_error      <= window_refused;
            if (window && !busy && !req_write) begin
              read_step <= READ_ISSUED;
            end else begin
              ack <= 1'b1;
            end
          end
        end

        READ_ISSUED: begin
          response_dropped <= response_dropped || axi_in_reset;
          read_step        <= READ_LATCHED;
        end

        READ_LATCHED: begin
          response_dropped <= response_dropped || axi_in_reset;
          read_step        <= READ_CAPTURED;
        end

        READ_CAPTURED: begin
          read_step <= IDLE;
          ack       <= !(response_dropped || axi_in_reset);
        end
      endcase
    end
  end

  // RESPONSE DATA
  always_ff @(posedge clk) begin
    if (take_request) begin
      ack_rdata <= (req_write || window) ? '0 : register_value;
    end else if (read_step == READ_CAPTURED) begin
      ack_rdata <= read_from_coef ? coef_dout : tw_dout;
    end
  end

  // CONTROL AND STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start              <= 1'b0;
      continuous         <= 1'b0;
      done_flag          <= 1'b0;
      capture_error_flag <= 1'b0;
      start_ignored_flag <= 1'b0;
    end else begin
      start <= start_write && !busy;
      if (write_byte0 && req_addr == ADDRESS_CTRL) begin
        continuous <= req_wdata[1];
      end
      done_flag          <= block_done || (done_flag && !(status_clear && req_wdata[2]));
      capture_error_flag <= capture_error || (capture_error_flag && !(status_clear && req_wdata[3]));
      start_ignored_flag <= (start_write && busy) || (start_ignored_flag && !(status_clear && req_wdata[4]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exponent_ref_last <= '0;
      exponent_fb_last  <= '0;
      blocks            <= '0;
    end else if (block_done) begin
      exponent_ref_last <= exponent_ref;
      exponent_fb_last  <= exponent_fb;
      blocks            <= blocks + 16'd1;
    end
  end

  // MEMORY PORT 0
  // Address, data and mask follow the request fields in every cycle and are
  // shared by both windows. Only the chip selects need the decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tw_csb       <= 1'b1;
      coef_csb     <= 1'b1;
      window_web   <= 1'b1;
      window_wmask <= '0;
    end else begin
      tw_csb       <= !(take_request && twiddle_window && !busy);
      coef_csb     <= !(take_request && coef_window && !busy);
      window_web   <= !req_write;
      window_wmask <= req_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    window_address <= req_addr[10:2];
    window_data    <= req_wdata;
  end

  assign tw_web     = window_web;
  assign tw_wmask   = window_wmask;
  assign tw_addr    = window_address[7:0];
  assign tw_din     = window_data;
  assign coef_web   = window_web;
  assign coef_wmask = window_wmask;
  assign coef_addr  = window_address;
  assign coef_din   = window_data;

endmodule
