// NI read requests and read data return
module ni_read
  import arles_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_x,
  input  logic [3:0]  tile_y,

  // AR buffer
  input  logic        ar_valid,
  output logic        ar_ready,
  input  logic [3:0]  ar_id,
  input  logic [47:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic [2:0]  ar_size,
  input  logic [1:0]  ar_burst,

  // read packets to the injection register
  output logic        packet_valid,
  input  logic        packet_ready,
  input  logic        packet_room,
  output flit_t       packet_flit,

  // response ejection queue
  input  logic        rsp_valid,
  input  logic        rsp_head,
  input  logic        rsp_last,
  input  logic        rsp_is_b,
  input  logic        rsp_is_r,
  input  logic [1:0]  rsp_status,
  input  logic [255:0] rsp_data,
  input  logic        rsp_release,
  output logic        rsp_pop,

  // write responses to the write side
  output logic        net_b_valid,
  input  logic        net_b_ready,
  output logic [3:0]  net_b_id,
  output logic [1:0]  net_b_resp,

  // AXI R channel
  output logic        axi_r_valid,
  input  logic        axi_r_ready,
  output logic [3:0]  axi_r_id,
  output logic [255:0] axi_r_data,
  output logic [1:0]  axi_r_resp,
  output logic        axi_r_last,

  output logic        evt_ar,
  output logic        evt_err
);

  localparam int OUTSTANDING_MAX = 7;

  // per-ID read tracker
  // The count of each ID is a thermometer code, bit k set when more than k
  // reads are outstanding.
  logic [OUTSTANDING_MAX-1:0] track_level [16];
  logic [7:0] track_key [16];
  logic [15:0] track_idle;
  logic [15:0] ar_select;
  logic [15:0] id_open;
  logic [7:0] ar_dst;
  logic id_go;
  logic packet_load;

  assign ar_dst = ar_addr[47:40];

  // compare every ID's key in parallel, and let the AR's ID pick one flag
  for (genvar id = 0; id < 16; id++) begin : g_open
    assign track_idle[id] = !track_level[id][0];
    assign ar_select[id] = ar_id == 4'(id);
    assign id_open[id] = track_idle[id] || ((track_key[id] == ar_dst) && !track_level[id][OUTSTANDING_MAX-1]);
  end
  assign id_go = (ar_select & id_open) != 16'd0;
  // The AR register at the pins already holds the descriptor, so the read packet is
  // built from it and the AR leaves when the injection register takes the packet.
  assign packet_valid = ar_valid && id_go;
  assign packet_load = packet_valid && packet_ready;
  assign ar_ready = packet_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ar <= 1'b0;
    end else begin
      evt_ar <= packet_load;
    end
  end

  assign packet_flit.vc = 1'b0;
  assign packet_flit.last = 1'b1;
  assign packet_flit.side = {KIND_READ, OP_UNICAST, 8'h00, tile_y, tile_x, ar_dst};
  assign packet_flit.data = {191'd0, ar_id, ar_burst, ar_size, ar_len, ar_addr};

  // response demultiplex
  logic read_body;
  logic [3:0] read_id;
  logic head_b;
  logic head_r;
  logic head_other;
  logic r_load;
  logic r_beat;
  logic r_done;
  logic done_q;
  logic [3:0] done_id;

  // release packets are left to the target side
  assign head_b = rsp_valid && rsp_head && rsp_is_b;
  // R packets for an ID with no read outstanding are dropped
  assign head_r = rsp_valid && rsp_head && rsp_is_r && !track_idle[rsp_data[3:0]];
  assign head_other = rsp_valid && rsp_head && !head_b && !head_r && !rsp_release;
  assign r_load = !axi_r_valid || axi_r_ready;
  assign r_beat = rsp_valid && !rsp_head && read_body && r_load;
  assign r_done = r_beat && rsp_last;

  assign net_b_valid = head_b;
  assign net_b_id = rsp_data[3:0];
  assign net_b_resp = rsp_data[5:4];

  // heads and beats leave at once, B heads when taken, stray bodies are dropped
  always_comb begin
    rsp_pop = 1'b0;
    if (rsp_valid && !rsp_release) begin
      if (rsp_head) rsp_pop = head_b ? net_b_ready : 1'b1;
      else rsp_pop = read_body ? r_load : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_body <= 1'b0;
      evt_err <= 1'b0;
    end else begin
      if (rsp_valid && rsp_head && !rsp_release) read_body <= head_r && !rsp_last;
      else if (r_done) read_body <= 1'b0;
      evt_err <= head_other;
    end
  end

  always_ff @(posedge clk) begin
    if (head_r) read_id <= rsp_data[3:0];
  end

  // R register at the pins
  logic r_clk;
  clock_gate u_cg_r (
    .clk(clk),
    .en(r_beat),
    .test_en(scan_en),
    .gclk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    axi_r_data <= rsp_data;
    axi_r_id <= read_id;
    axi_r_resp <= rsp_status;
  end

  // The last flag is a control output, so it has a reset, unlike the data beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_r_valid <= 1'b0;
      axi_r_last <= 1'b0;
    end else begin
      if (r_load) axi_r_valid <= r_beat;
      if (r_beat) axi_r_last <= rsp_last;
    end
  end

  // tracker update, the completion a cycle late to keep rready off the counters
  // Each ID's load skips the reduction over IDs and the grant, which both
  // follow from its own flag.
  logic [15:0] load_select;
  logic [15:0] done_select;

  for (genvar id = 0; id < 16; id++) begin : g_update
    assign load_select[id] = ar_valid && ar_select[id] && id_open[id] && packet_room;
    assign done_select[id] = done_q && (done_id == 4'(id));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      for (int id = 0; id < 16; id++) begin
        track_level[id] <= '0;
      end
    end else begin
      done_q <= r_done;
      for (int id = 0; id < 16; id++) begin
        if (load_select[id] && !done_select[id]) begin
          track_level[id] <= {track_level[id][OUTSTANDING_MAX-2:0], 1'b1};
        end else if (done_select[id] && !load_select[id]) begin
          track_level[id] <= {1'b0, track_level[id][OUTSTANDING_MAX-1:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_done) done_id <= read_id;
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < 16; id++) begin
      if (load_select[id]) track_key[id] <= ar_dst;
    end
  end

endmodule
