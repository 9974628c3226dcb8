// AXI4-Lite configuration slave
module cfg_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  // Byte-address bits below the word are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic        busy;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        b_handshake;
  logic        r_handshake;
  logic        start_write;
  logic        start_read;
  logic        acknowledged;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        read_address_full_next;

  // Decode handshakes
  assign aw_handshake = cfg_awvalid && awready_q;
  assign w_handshake = cfg_wvalid && wready_q;
  assign ar_handshake = cfg_arvalid && arready_q;
  assign b_handshake = bvalid_q && cfg_bready;
  assign r_handshake = rvalid_q && cfg_rready;

  // Issue one request at a time, write first
  assign start_write = write_address_full && write_data_full && !busy;
  assign start_read = read_address_full && !busy && !(write_address_full && write_data_full);
  assign acknowledged = busy && !bvalid_q && !rvalid_q && (acknowledge_toggle == request_toggle);

  // Compute holding register state
  assign write_address_full_next = (write_address_full && !b_handshake) || aw_handshake;
  assign write_data_full_next = (write_data_full && !b_handshake) || w_handshake;
  assign read_address_full_next = (read_address_full && !r_handshake) || ar_handshake;

  // Sequence the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
      busy <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      read_address_full <= read_address_full_next;
      if (start_write || start_read) begin
        busy <= 1'b1;
        request_toggle <= !request_toggle;
        request_write <= start_write;
      end else if (b_handshake || r_handshake) begin
        busy <= 1'b0;
      end
      if (acknowledged) begin
        bvalid_q <= request_write;
        rvalid_q <= !request_write;
        error_q <= response_error;
      end else begin
        if (b_handshake) begin
          bvalid_q <= 1'b0;
        end
        if (r_handshake) begin
          rvalid_q <= 1'b0;
        end
      end
    end
  end

  // Register ready flags
  // A ready flag leaves reset at the core reset's level, so the first cycle
  // after a cfg reset can accept a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= core_rst_n;
      wready_q <= core_rst_n;
      arready_q <= core_rst_n;
    end else begin
      awready_q <= core_rst_n && !write_address_full_next;
      wready_q <= core_rst_n && !write_data_full_next;
      arready_q <= core_rst_n && !read_address_full_next;
    end
  end

  // Hold address and data
  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      write_address <= cfg_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
    if (ar_handshake) begin
      read_address <= cfg_araddr[11:2];
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (acknowledged && !request_write) begin
      rdata_q <= response_data;
    end
  end

  // Drive the port
  // Gating with the cfg reset keeps every handshake signal low from the first
  // cycle of that reset, before the registered flags have cleared.
  assign cfg_awready = awready_q && rst_n;
  assign cfg_wready = wready_q && rst_n;
  assign cfg_arready = arready_q && rst_n;
  assign cfg_bvalid = bvalid_q && rst_n;
  assign cfg_bresp = {error_q, 1'b0};
  assign cfg_rvalid = rvalid_q && rst_n;
  assign cfg_rdata = rdata_q;
  assign cfg_rresp = {error_q, 1'b0};

endmodule
