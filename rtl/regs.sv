// Configuration and counter registers
module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_x,
  input  logic [3:0]  tile_y,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [9:0]  read_address,
  output logic        acknowledge_toggle,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic [4:0]  evt_out,
  input  logic [1:0]  evt_mcast,
  input  logic        evt_red_op,
  input  logic        evt_red_result,
  input  logic        evt_table_full,
  input  logic        evt_aw,
  input  logic        evt_ar,
  input  logic        evt_err,

  output logic [3:0]  bound_x,
  output logic [3:0]  bound_y
);

  localparam int COUNTERS = 11;
  localparam int REGISTERS = 5;
  localparam int MCAST_EVENT = 5;
  localparam int TABLE_FULL_EVENT = 8;
  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam logic [9:0] COUNTER_WORD = 10'h040;

  // register words
  localparam int SELECT_VERSION = 0;
  localparam int SELECT_TILE = 1;
  localparam int SELECT_CTRL = 2;
  localparam int SELECT_STATUS = 3;
  localparam int SELECT_MESH_BOUNDS = 4;

  logic                      reset_delay;
  logic                      register_rst_n;
  logic                      request_seen;
  logic                      access;
  logic                      write_access;
  logic [9:0]                address;
  logic [REGISTERS-1:0]      register_select;
  logic [COUNTERS-1:0]       counter_select;
  logic [REGISTERS-1:0]      register_select_q;
  logic [COUNTERS-1:0]       counter_select_q;
  logic [31:0]               strobe_mask;
  logic [31:0]               read_value;
  logic                      address_hit;

  logic                      count_enable;
  logic                      table_full_flag;
  logic                      ni_error_flag;
  logic                      status_clear_table_full;
  logic                      status_clear_ni_error;
  logic [COUNTERS-2:0]       event_q;
  logic [1:0]                mcast_grants_q;
  logic [COUNTERS-1:0]       event_seen;
  logic                      error_event_q;
  logic [COUNTERS-1:0][31:0] counter;

  // Delay the register reset
  // The cfg side samples the core reset only at clk_cfg edges, so the
  // registers enter reset two cycles late, after every ready is low. They
  // leave it one cycle after the rest of the core.
  always_ff @(posedge clk) begin
    reset_delay <= rst_n;
    register_rst_n <= rst_n || reset_delay;
  end

  // Follow the request toggle
  // The handshake flops take the cfg reset only, so a request that is
  // pending across a core reset is still carried out after it, and the toggle
  // cleared by a cfg reset is never taken for a request.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      if (access) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

  assign access = register_rst_n && cfg_rst_n && (request_seen != acknowledge_toggle);
  assign write_access = access && request_write;

  // Decode the held address
  // The address is held from the request edge and the toggle takes one cycle
  // to reach request_seen, so a decode registered every cycle is ready before
  // the access uses it.
  assign address = request_write ? write_address : read_address;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      register_select[i] = address == 10'(i);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_select[i] = address == COUNTER_WORD + 10'(i);
    end
  end

  always_ff @(posedge clk) begin
    register_select_q <= register_select;
    counter_select_q <= counter_select;
  end

  // Expand byte strobes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      strobe_mask[8*i +: 8] = {8{write_strobe[i]}};
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{register_select_q[SELECT_VERSION]}} & VERSION);
    read_value = read_value | ({32{register_select_q[SELECT_TILE]}} & {24'b0, tile_y, tile_x});
    read_value = read_value | ({32{register_select_q[SELECT_CTRL]}} & {31'b0, count_enable});
    read_value = read_value | ({32{register_select_q[SELECT_STATUS]}} & {29'b0, ni_error_flag, 1'b0, table_full_flag});
    read_value = read_value | ({32{register_select_q[SELECT_MESH_BOUNDS]}} & {20'b0, bound_y, 4'b0, bound_x});
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({32{counter_select_q[i]}} & counter[i]);
    end
  end

  assign address_hit = |{register_select_q, counter_select_q};

  // Hold the response
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
      response_error <= !address_hit;
    end
  end

  // Register events
  // The multicast event is a count of grants, up to two a cycle, so it has a register of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      mcast_grants_q <= 2'd0;
      error_event_q <= 1'b0;
    end else begin
      event_q <= {evt_ar, evt_aw, evt_table_full, evt_red_result, evt_red_op, evt_out};
      mcast_grants_q <= evt_mcast;
      error_event_q <= evt_err;
    end
  end

  // Flag the counters that step
  assign event_seen = {event_q[COUNTERS-2:MCAST_EVENT], mcast_grants_q != 2'd0, event_q[MCAST_EVENT-1:0]};

  // Write control registers
  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      count_enable <= 1'b1;
      bound_x <= 4'd15;
      bound_y <= 4'd15;
    end else if (write_access) begin
      if (register_select_q[SELECT_CTRL] && write_strobe[0]) begin
        count_enable <= write_data[0];
      end
      if (register_select_q[SELECT_MESH_BOUNDS] && write_strobe[0]) begin
        bound_x <= write_data[3:0];
      end
      if (register_select_q[SELECT_MESH_BOUNDS] && write_strobe[1]) begin
        bound_y <= write_data[11:8];
      end
    end
  end

  // Set and clear sticky status
  // A new event wins over a clear in the same cycle.
  assign status_clear_table_full = write_access && register_select_q[SELECT_STATUS] && write_strobe[0] && write_data[0];
  assign status_clear_ni_error = write_access && register_select_q[SELECT_STATUS] && write_strobe[0] && write_data[2];

  always_ff @(posedge clk) begin
    if (!register_rst_n) begin
      table_full_flag <= 1'b0;
      ni_error_flag <= 1'b0;
    end else begin
      if (event_seen[TABLE_FULL_EVENT]) begin
        table_full_flag <= 1'b1;
      end else if (status_clear_table_full) begin
        table_full_flag <= 1'b0;
      end
      if (error_event_q) begin
        ni_error_flag <= 1'b1;
      end else if (status_clear_ni_error) begin
        ni_error_flag <= 1'b0;
      end
    end
  end

  // Count events
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        counter_clock;
    logic        counter_write;
    logic        counter_enable;
    logic [1:0]  count_step;
    logic [31:0] count;

    assign counter_write = write_access && counter_select_q[index];
    assign counter_enable = !register_rst_n || counter_write || (count_enable && event_seen[index]);
    assign count_step = (index == MCAST_EVENT) ? mcast_grants_q : 2'd1;

    clock_gate u_cg_counter (
      .clk    (clk),
      .en     (counter_enable),
      .test_en(scan_en),
      .gclk   (counter_clock)
    );

    // Load on a write, dropping that cycle's event
    always_ff @(posedge counter_clock) begin
      if (!register_rst_n) begin
        count <= '0;
      end else if (counter_write) begin
        count <= (count & ~strobe_mask) | (write_data & strobe_mask);
      end else begin
        count <= count + 32'(count_step);
      end
    end

    assign counter[index] = count;
  end

endmodule
