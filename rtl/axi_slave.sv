// AXI4-Lite slave, AXI clock domain.
module axi_slave (
  input  logic        axi_clk,
  input  logic        reset_n,        // synchronous, AXI domain

  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req,
  output logic        req_write,
  output logic [13:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset,  // registered level from the core domain
  input  logic        core_reset_synced_n, // core reset synchronizer's second stage
  output logic        axi_in_reset    // registered level to the core domain
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [13:2] write_address;
  logic [13:2] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic core_open;                    // core seen out of reset at the last edge
  logic responding;
  logic accepting;
  logic write_complete;
  logic access_pending;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;

  // RESET LEVEL TO THE CORE
  always_ff @(posedge axi_clk) begin
    axi_in_reset <= !reset_n;
  end

  // core_open also samples the core reset synchronizer's second stage, so
  // that the ready signals are low from the fifth clk edge after rst_n
  // falls: the core's reset comes from a register after that stage, and
  // its flops take the reset at the fourth edge. The release still waits
  // for core_in_reset.
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= !core_in_reset && core_reset_synced_n;
    end
  end

  // CHANNEL ACCEPTANCE
  assign responding = s_axi_bvalid || s_axi_rvalid;
  assign accepting  = reset_n && core_open && !req && !responding && !write_complete && !read_address_held;

  assign s_axi_awready = accepting && !write_address_held;
  assign s_axi_wready  = accepting && !write_data_held;
  assign s_axi_arready = accepting && !read_address_held;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake  = s_axi_wvalid && s_axi_wready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign b_handshake  = s_axi_bvalid && s_axi_bready;
  assign r_handshake  = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr[13:2];
    end
    if (w_handshake) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_address <= s_axi_araddr[13:2];
    end
  end

  assign write_complete = write_address_held && write_data_held;
  assign access_pending = write_complete || read_address_held;

  // HANDSHAKE AND RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      req                <= 1'b0;
      req_write          <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      s_axi_bvalid       <= 1'b0;
      s_axi_bresp        <= OKAY;
      s_axi_rvalid       <= 1'b0;
      s_axi_rresp        <= OKAY;
    end else begin
      if (aw_handshake) begin
        write_address_held <= 1'b1;
      end
      if (w_handshake) begin
        write_data_held <= 1'b1;
      end
      if (ar_handshake) begin
        read_address_held <= 1'b1;
      end

      // A core reset seen while the request is out ends it with SLVERR. The
      // core drops the request on its side, so no acknowledge follows.
      if (req) begin
        if (core_in_reset || ack) begin
          req <= 1'b0;
          if (req_write) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            s_axi_bvalid       <= 1'b1;
            s_axi_bresp        <= (core_in_reset || ack_error) ? SLVERR : OKAY;
          end else begin
            read_address_held <= 1'b0;
            s_axi_rvalid      <= 1'b1;
            s_axi_rresp       <= (core_in_reset || ack_error) ? SLVERR : OKAY;
            s_axi_rdata       <= core_in_reset ? '0 : ack_rdata;
          end
        end
      end else if (responding) begin
        if (b_handshake) begin
          s_axi_bvalid <= 1'b0;
        end
        if (r_handshake) begin
          s_axi_rvalid <= 1'b0;
        end
      end else if (access_pending && core_in_reset) begin
        // held access caught by a core reset before its request
        if (write_complete) begin
          write_address_held <= 1'b0;
          write_data_held    <= 1'b0;
          s_axi_bvalid       <= 1'b1;
          s_axi_bresp        <= SLVERR;
        end else begin
          read_address_held <= 1'b0;
          s_axi_rvalid      <= 1'b1;
          s_axi_rresp       <= SLVERR;
          s_axi_rdata       <= '0;
        end
      end else if (access_pending) begin
        // write first when both are held
        req       <= 1'b1;
        req_write <= write_complete;
      end
    end
  end

  // REQUEST FIELDS
  assign req_addr  = req_write ? write_address : read_address;
  assign req_wdata = write_data;
  assign req_wstrb = write_strobe;

endmodule
