// Arles-RTR top-level testbench
`timescale 1ns/1ps
module arles_tb;
  import arles_ref_pkg::*;

  typedef class bench;

  // register map
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_TILE = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BOUNDS = 12'h010;
  localparam logic [11:0] REG_FLITS_N = 12'h100;
  localparam logic [11:0] REG_FLITS_E = 12'h104;
  localparam logic [11:0] REG_FLITS_S = 12'h108;
  localparam logic [11:0] REG_FLITS_W = 12'h10C;
  localparam logic [11:0] REG_FLITS_L = 12'h110;
  localparam logic [11:0] REG_MCAST_GRANTS = 12'h114;
  localparam logic [11:0] REG_RED_OPS = 12'h118;
  localparam logic [11:0] REG_RED_RESULTS = 12'h11C;
  localparam logic [11:0] REG_TABLE_FULL_CYCLES = 12'h120;
  localparam logic [11:0] REG_AXI_AW = 12'h124;
  localparam logic [11:0] REG_AXI_AR = 12'h128;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // longest wait of a reduction from its last contribution at the pins to its merged result
  localparam int LOOKUP_WAIT_CYCLES = 100;

  // clocks, resets and straps
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [3:0] tile_x;
  logic [3:0] tile_y;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // links, index 0 N, 1 E, 2 S, 3 W
  logic link_in_valid [4];
  logic link_in_vc [4];
  logic link_in_last [4];
  logic [31:0] link_in_side [4];
  logic [255:0] link_in_data [4];
  logic [1:0] link_in_credit [4];
  wire link_out_valid [4];
  wire link_out_vc [4];
  wire link_out_last [4];
  wire [31:0] link_out_side [4];
  wire [255:0] link_out_data [4];
  wire [1:0] link_out_credit [4];

  // cluster master side
  logic axi_slv_awvalid;
  wire axi_slv_awready;
  logic [3:0] axi_slv_awid;
  logic [47:0] axi_slv_awaddr;
  logic [7:0] axi_slv_awlen;
  logic [2:0] axi_slv_awsize;
  logic [1:0] axi_slv_awburst;
  logic [19:0] axi_slv_awuser;
  logic axi_slv_wvalid;
  wire axi_slv_wready;
  logic [255:0] axi_slv_wdata;
  logic [31:0] axi_slv_wstrb;
  logic axi_slv_wlast;
  wire axi_slv_bvalid;
  logic axi_slv_bready;
  wire [3:0] axi_slv_bid;
  wire [1:0] axi_slv_bresp;
  logic axi_slv_arvalid;
  wire axi_slv_arready;
  logic [3:0] axi_slv_arid;
  logic [47:0] axi_slv_araddr;
  logic [7:0] axi_slv_arlen;
  logic [2:0] axi_slv_arsize;
  logic [1:0] axi_slv_arburst;
  wire axi_slv_rvalid;
  logic axi_slv_rready;
  wire [3:0] axi_slv_rid;
  wire [255:0] axi_slv_rdata;
  wire [1:0] axi_slv_rresp;
  wire axi_slv_rlast;

  // cluster slave side
  wire axi_mst_awvalid;
  logic axi_mst_awready;
  wire [3:0] axi_mst_awid;
  wire [47:0] axi_mst_awaddr;
  wire [7:0] axi_mst_awlen;
  wire [2:0] axi_mst_awsize;
  wire [1:0] axi_mst_awburst;
  wire axi_mst_wvalid;
  logic axi_mst_wready;
  wire [255:0] axi_mst_wdata;
  wire [31:0] axi_mst_wstrb;
  wire axi_mst_wlast;
  logic axi_mst_bvalid;
  wire axi_mst_bready;
  logic [3:0] axi_mst_bid;
  logic [1:0] axi_mst_bresp;
  wire axi_mst_arvalid;
  logic axi_mst_arready;
  wire [3:0] axi_mst_arid;
  wire [47:0] axi_mst_araddr;
  wire [7:0] axi_mst_arlen;
  wire [2:0] axi_mst_arsize;
  wire [1:0] axi_mst_arburst;
  logic axi_mst_rvalid;
  wire axi_mst_rready;
  logic [3:0] axi_mst_rid;
  logic [255:0] axi_mst_rdata;
  logic [1:0] axi_mst_rresp;
  logic axi_mst_rlast;

  // offload port
  wire fpu_req_valid;
  wire [2:0] fpu_req_op;
  wire [255:0] fpu_req_a;
  wire [255:0] fpu_req_b;
  wire fpu_rsp_valid;
  wire [255:0] fpu_rsp_data;

  // configuration port
  logic cfg_awvalid;
  wire cfg_awready;
  logic [11:0] cfg_awaddr;
  logic cfg_wvalid;
  wire cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  wire cfg_bvalid;
  logic cfg_bready;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid;
  wire cfg_arready;
  logic [11:0] cfg_araddr;
  wire cfg_rvalid;
  logic cfg_rready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  arles_rtr dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_n_in_valid(link_in_valid[0]),
    .link_n_in_vc(link_in_vc[0]),
    .link_n_in_last(link_in_last[0]),
    .link_n_in_side(link_in_side[0]),
    .link_n_in_data(link_in_data[0]),
    .link_n_in_credit(link_in_credit[0]),
    .link_n_out_valid(link_out_valid[0]),
    .link_n_out_vc(link_out_vc[0]),
    .link_n_out_last(link_out_last[0]),
    .link_n_out_side(link_out_side[0]),
    .link_n_out_data(link_out_data[0]),
    .link_n_out_credit(link_out_credit[0]),
    .link_e_in_valid(link_in_valid[1]),
    .link_e_in_vc(link_in_vc[1]),
    .link_e_in_last(link_in_last[1]),
    .link_e_in_side(link_in_side[1]),
    .link_e_in_data(link_in_data[1]),
    .link_e_in_credit(link_in_credit[1]),
    .link_e_out_valid(link_out_valid[1]),
    .link_e_out_vc(link_out_vc[1]),
    .link_e_out_last(link_out_last[1]),
    .link_e_out_side(link_out_side[1]),
    .link_e_out_data(link_out_data[1]),
    .link_e_out_credit(link_out_credit[1]),
    .link_s_in_valid(link_in_valid[2]),
    .link_s_in_vc(link_in_vc[2]),
    .link_s_in_last(link_in_last[2]),
    .link_s_in_side(link_in_side[2]),
    .link_s_in_data(link_in_data[2]),
    .link_s_in_credit(link_in_credit[2]),
    .link_s_out_valid(link_out_valid[2]),
    .link_s_out_vc(link_out_vc[2]),
    .link_s_out_last(link_out_last[2]),
    .link_s_out_side(link_out_side[2]),
    .link_s_out_data(link_out_data[2]),
    .link_s_out_credit(link_out_credit[2]),
    .link_w_in_valid(link_in_valid[3]),
    .link_w_in_vc(link_in_vc[3]),
    .link_w_in_last(link_in_last[3]),
    .link_w_in_side(link_in_side[3]),
    .link_w_in_data(link_in_data[3]),
    .link_w_in_credit(link_in_credit[3]),
    .link_w_out_valid(link_out_valid[3]),
    .link_w_out_vc(link_out_vc[3]),
    .link_w_out_last(link_out_last[3]),
    .link_w_out_side(link_out_side[3]),
    .link_w_out_data(link_out_data[3]),
    .link_w_out_credit(link_out_credit[3]),
    .axi_slv_awvalid(axi_slv_awvalid),
    .axi_slv_awready(axi_slv_awready),
    .axi_slv_awid(axi_slv_awid),
    .axi_slv_awaddr(axi_slv_awaddr),
    .axi_slv_awlen(axi_slv_awlen),
    .axi_slv_awsize(axi_slv_awsize),
    .axi_slv_awburst(axi_slv_awburst),
    .axi_slv_awuser(axi_slv_awuser),
    .axi_slv_wvalid(axi_slv_wvalid),
    .axi_slv_wready(axi_slv_wready),
    .axi_slv_wdata(axi_slv_wdata),
    .axi_slv_wstrb(axi_slv_wstrb),
    .axi_slv_wlast(axi_slv_wlast),
    .axi_slv_bvalid(axi_slv_bvalid),
    .axi_slv_bready(axi_slv_bready),
    .axi_slv_bid(axi_slv_bid),
    .axi_slv_bresp(axi_slv_bresp),
    .axi_slv_arvalid(axi_slv_arvalid),
    .axi_slv_arready(axi_slv_arready),
    .axi_slv_arid(axi_slv_arid),
    .axi_slv_araddr(axi_slv_araddr),
    .axi_slv_arlen(axi_slv_arlen),
    .axi_slv_arsize(axi_slv_arsize),
    .axi_slv_arburst(axi_slv_arburst),
    .axi_slv_rvalid(axi_slv_rvalid),
    .axi_slv_rready(axi_slv_rready),
    .axi_slv_rid(axi_slv_rid),
    .axi_slv_rdata(axi_slv_rdata),
    .axi_slv_rresp(axi_slv_rresp),
    .axi_slv_rlast(axi_slv_rlast),
    .axi_mst_awvalid(axi_mst_awvalid),
    .axi_mst_awready(axi_mst_awready),
    .axi_mst_awid(axi_mst_awid),
    .axi_mst_awaddr(axi_mst_awaddr),
    .axi_mst_awlen(axi_mst_awlen),
    .axi_mst_awsize(axi_mst_awsize),
    .axi_mst_awburst(axi_mst_awburst),
    .axi_mst_wvalid(axi_mst_wvalid),
    .axi_mst_wready(axi_mst_wready),
    .axi_mst_wdata(axi_mst_wdata),
    .axi_mst_wstrb(axi_mst_wstrb),
    .axi_mst_wlast(axi_mst_wlast),
    .axi_mst_bvalid(axi_mst_bvalid),
    .axi_mst_bready(axi_mst_bready),
    .axi_mst_bid(axi_mst_bid),
    .axi_mst_bresp(axi_mst_bresp),
    .axi_mst_arvalid(axi_mst_arvalid),
    .axi_mst_arready(axi_mst_arready),
    .axi_mst_arid(axi_mst_arid),
    .axi_mst_araddr(axi_mst_araddr),
    .axi_mst_arlen(axi_mst_arlen),
    .axi_mst_arsize(axi_mst_arsize),
    .axi_mst_arburst(axi_mst_arburst),
    .axi_mst_rvalid(axi_mst_rvalid),
    .axi_mst_rready(axi_mst_rready),
    .axi_mst_rid(axi_mst_rid),
    .axi_mst_rdata(axi_mst_rdata),
    .axi_mst_rresp(axi_mst_rresp),
    .axi_mst_rlast(axi_mst_rlast),
    .fpu_req_valid(fpu_req_valid),
    .fpu_req_op(fpu_req_op),
    .fpu_req_a(fpu_req_a),
    .fpu_req_b(fpu_req_b),
    .fpu_rsp_valid(fpu_rsp_valid),
    .fpu_rsp_data(fpu_rsp_data),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp)
  );

  // ------------------------------------------------------------------
  // bench state
  // ------------------------------------------------------------------

  int cycle;
  int errors;
  int notes;
  int tx;
  int ty;
  logic [3:0] bound_x;
  logic [3:0] bound_y;
  string test_name;
  int seed;
  int watchdog_cycles;
  int link_reset_gap;
  int random_cycles;
  bit verbose;
  int group_next;
  link_packet sent_packets[$];
  local_write sent_writes[$];
  link_packet made_packets[$];
  bit quiet_failed;
  int address_next;
  int decerr_count;
  int packets_since_release;
  bit release_bound;

  // report a broken rule

  // report an unspecified difference

  // unique 64 KB region per transaction, bit 39 marks never-written read data

  // ------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------

  real period_ns;
  real half_low_ns;
  real half_high_ns;
  bit clock_run;

  initial begin
    clk_core = 0;
    clk_cfg = 0;
    wait (clock_run);
    forever begin
      #(half_low_ns);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(half_high_ns);
      clk_core = 0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // neighbor routers: injection into the link inputs
  // ------------------------------------------------------------------

  link_packet send_queue [4][2][$];
  int send_index [4][2];
  int credits [4][2];
  bit link_hold [4];
  int link_gap_pct [4];
  int link_vc_turn [4];
  int link_flits_in [4];

  always @(posedge clk_core) begin : link_senders
    for (int d = 0; d < 4; d++) begin
      int chosen;
      link_packet packet;
      flit_t flit;
      chosen = -1;
      if (!rst_core_n) begin
        for (int v = 0; v < 2; v++) begin
          credits[d][v] = LINK_CREDITS;
          send_queue[d][v].delete();
          send_index[d][v] = 0;
        end
      end else begin
        for (int v = 0; v < 2; v++) begin
          if (link_out_credit[d][v]) begin
            credits[d][v]++;
            if (credits[d][v] > LINK_CREDITS) begin
              bench::fail($sformatf("link %s input returned a VC%0d credit beyond the %0d flits sent", port_name(d), v, LINK_CREDITS));
              credits[d][v] = LINK_CREDITS;
            end
          end
        end
        if (!link_hold[d] && (link_gap_pct[d] == 0 || $urandom_range(99) >= link_gap_pct[d])) begin
          for (int k = 0; k < 2; k++) begin
            int v;
            v = (link_vc_turn[d] + k) % 2;
            if (chosen < 0 && send_queue[d][v].size() > 0 && credits[d][v] > 0) chosen = v;
          end
        end
      end
      if (chosen >= 0) begin
        packet = send_queue[d][chosen][0];
        flit = packet.flits[send_index[d][chosen]];
        if (send_index[d][chosen] == 0) begin
          packet.send_cycle = cycle;
          if (packet.notify_head && packet.txn != null) packet.txn.remote_delivered++;
        end
        credits[d][chosen]--;
        link_vc_turn[d] = 1 - chosen;
        link_in_valid[d] <= 1'b1;
        link_in_vc[d] <= flit.vc;
        link_in_last[d] <= flit.last;
        link_in_side[d] <= flit.side;
        link_in_data[d] <= flit.data;
        link_flits_in[d]++;
        send_index[d][chosen]++;
        if (send_index[d][chosen] == packet.flits.size()) begin
          send_index[d][chosen] = 0;
          packet.end_cycle = cycle;
          void'(send_queue[d][chosen].pop_front());
          if (packet.notify && !packet.notify_head && packet.txn != null) packet.txn.remote_delivered++;
        end
      end else begin
        link_in_valid[d] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // neighbor routers: reception from the link outputs and scoreboard
  // ------------------------------------------------------------------

  int occupancy [4][2];
  int drain_pct [4];
  bit drain_hold [4];
  int drain_grant [4][2];
  bit record_on [4];
  flit_t record_flits [4][$];
  int record_cycles [4][$];
  flit_t receive_buffer [4][2][$];
  link_packet pool [4][2][$];
  link_packet candidates [4][2][$];
  int receive_position [4][2];
  int receive_cycles [4][2][$];
  int link_flits_out [4];
  link_packet group_first [int];
  int group_port [int];

  // rest of the mesh: responses to requests that this tile sent
  int response_delay [4];
  int response_jitter;
  logic [255:0] error_tiles;
  int scheduled_due[$];
  int scheduled_port[$];
  link_packet scheduled_packet[$];
  master_txn txn_by_addr [logic [47:0]];

  // B responses of single write packets, by packet address, and the packets of the next
  // unicast burst that are to be answered SLVERR (bit k for packet k)
  logic [1:0] packet_resp [logic [47:0]];
  int error_packet_mask;
  bit ordered_lanes;

  always @(posedge clk_core) begin : link_receivers
    for (int d = 0; d < 4; d++) begin
      logic [1:0] pulse;
      flit_t flit;
      pulse = '0;
      if (!rst_core_n) begin
        for (int v = 0; v < 2; v++) begin
          occupancy[d][v] = 0;
          receive_buffer[d][v].delete();
          receive_position[d][v] = 0;
          candidates[d][v].delete();
          pool[d][v].delete();
        end
      end else begin
        for (int v = 0; v < 2; v++) begin
          if (occupancy[d][v] > 0 && !drain_hold[d] && $urandom_range(99) < drain_pct[d]) begin
            occupancy[d][v]--;
            pulse[v] = 1;
          end

          // return a counted number of credits while draining is held
          if (occupancy[d][v] > 0 && drain_hold[d] && drain_grant[d][v] > 0) begin
            occupancy[d][v]--;
            drain_grant[d][v]--;
            pulse[v] = 1;
          end
        end
        if (link_out_valid[d]) begin
          flit.vc = link_out_vc[d];
          flit.last = link_out_last[d];
          flit.side = link_out_side[d];
          flit.data = link_out_data[d];
          if (verbose && receive_position[d][int'(flit.vc)] == 0 && flit.side[31:28] == KIND_READ_RESP && flit.side[11:8] == 4'(tx) && flit.side[15:12] == 4'(ty)) bench::progress($sformatf("link %s READ_RESP head to (%0d,%0d) id %0d", port_name(d), flit.side[3:0], flit.side[7:4], flit.data[3:0]));
          if (occupancy[d][int'(flit.vc)] >= LINK_CREDITS) begin
            bench::fail($sformatf("link %s output sent a VC%0d flit with no credit (%0d flits unreturned)", port_name(d), flit.vc, occupancy[d][int'(flit.vc)]));
          end
          occupancy[d][int'(flit.vc)]++;
          link_flits_out[d]++;
          if (record_on[d]) begin
            record_flits[d].push_back(flit);
            record_cycles[d].push_back(cycle);
          end
          receive_buffer[d][int'(flit.vc)].push_back(flit);
          bench::score_link_flit(d, flit);
          if (flit.last) begin
            bench::respond(d, int'(flit.vc));
            receive_buffer[d][int'(flit.vc)].delete();
          end
        end
      end
      link_in_credit[d] <= pulse;
    end
  end

  always @(posedge clk_core) begin : response_release
    if (!rst_core_n) begin
      scheduled_due.delete();
      scheduled_port.delete();
      scheduled_packet.delete();
    end else begin
      int i;
      i = 0;
      while (i < scheduled_due.size()) begin
        if (scheduled_due[i] <= cycle) begin
          bench::send_packet(scheduled_port[i], scheduled_packet[i]);
          scheduled_due.delete(i);
          scheduled_port.delete(i);
          scheduled_packet.delete(i);
        end else begin
          i++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // cluster master on axi_slv_
  // ------------------------------------------------------------------

  master_txn aw_queue[$];
  master_txn ar_queue[$];
  master_txn aw_current;
  master_txn ar_current;
  logic [255:0] w_data_queue[$];
  logic [31:0] w_strb_queue[$];
  bit w_last_queue[$];
  master_txn w_txn_queue[$];
  master_txn write_outstanding [16][$];
  master_txn read_outstanding [16][$];
  int master_gap_pct;
  int master_bready_pct;
  int master_rready_pct;
  int slv_aw_count;
  int slv_ar_count;
  int slv_w_count;
  int slv_b_count;
  int slv_r_count;
  int slv_r_bursts;

  always @(posedge clk_core) begin : cluster_master
    if (!rst_core_n) begin
      aw_queue.delete();
      ar_queue.delete();
      aw_current = null;
      ar_current = null;
      w_data_queue.delete();
      w_strb_queue.delete();
      w_last_queue.delete();
      w_txn_queue.delete();
      for (int i = 0; i < 16; i++) begin
        write_outstanding[i].delete();
        read_outstanding[i].delete();
      end
      axi_slv_awvalid <= 0;
      axi_slv_wvalid <= 0;
      axi_slv_arvalid <= 0;
      axi_slv_bready <= 0;
      axi_slv_rready <= 0;
    end else begin
      // write address
      if (axi_slv_awvalid && axi_slv_awready && aw_current != null) begin
        aw_current.issue_cycle = cycle;
        write_outstanding[aw_current.id].push_back(aw_current);
        slv_aw_count++;
        aw_current = null;
      end
      if (aw_current == null && aw_queue.size() > 0 && (master_gap_pct == 0 || $urandom_range(99) >= master_gap_pct)) begin
        aw_current = aw_queue.pop_front();
        for (int beat = 0; beat <= aw_current.len; beat++) begin
          w_data_queue.push_back(aw_current.data[beat]);
          w_strb_queue.push_back(aw_current.strb[beat]);
          w_last_queue.push_back(beat == aw_current.len);
          w_txn_queue.push_back(aw_current);
        end
      end
      if (aw_current != null) begin
        axi_slv_awvalid <= 1;
        axi_slv_awid <= aw_current.id;
        axi_slv_awaddr <= aw_current.addr;
        axi_slv_awlen <= 8'(aw_current.len);
        axi_slv_awsize <= aw_current.size;
        axi_slv_awburst <= aw_current.burst;
        axi_slv_awuser <= aw_current.user;
      end else begin
        axi_slv_awvalid <= 0;
      end

      // write data
      if (axi_slv_wvalid && axi_slv_wready && w_txn_queue.size() > 0) begin
        w_txn_queue[0].beats_accepted++;
        w_txn_queue[0].last_beat_cycle = cycle;
        slv_w_count++;
        void'(w_data_queue.pop_front());
        void'(w_strb_queue.pop_front());
        void'(w_last_queue.pop_front());
        void'(w_txn_queue.pop_front());
        axi_slv_wvalid <= 0;
      end
      if (!(axi_slv_wvalid && !axi_slv_wready)) begin
        if (w_txn_queue.size() > 0 && !bench::w_held(w_txn_queue[0]) && (master_gap_pct == 0 || $urandom_range(99) >= master_gap_pct)) begin
          axi_slv_wvalid <= 1;
          axi_slv_wdata <= w_data_queue[0];
          axi_slv_wstrb <= w_strb_queue[0];
          axi_slv_wlast <= w_last_queue[0];
        end else begin
          axi_slv_wvalid <= 0;
        end
      end

      // read address
      if (axi_slv_arvalid && axi_slv_arready && ar_current != null) begin
        ar_current.issue_cycle = cycle;
        read_outstanding[ar_current.id].push_back(ar_current);
        slv_ar_count++;
        ar_current = null;
      end
      if (ar_current == null && ar_queue.size() > 0 && (master_gap_pct == 0 || $urandom_range(99) >= master_gap_pct)) begin
        ar_current = ar_queue.pop_front();
      end
      if (ar_current != null) begin
        axi_slv_arvalid <= 1;
        axi_slv_arid <= ar_current.id;
        axi_slv_araddr <= ar_current.addr;
        axi_slv_arlen <= 8'(ar_current.len);
        axi_slv_arsize <= 3'd5;
        axi_slv_arburst <= ar_current.burst;
      end else begin
        axi_slv_arvalid <= 0;
      end

      // responses
      if (axi_slv_bvalid && axi_slv_bready) bench::check_b(axi_slv_bid, axi_slv_bresp);
      if (axi_slv_rvalid && axi_slv_rready) bench::check_r(axi_slv_rid, axi_slv_rdata, axi_slv_rresp, axi_slv_rlast);
      axi_slv_bready <= master_bready_pct >= 100 || $urandom_range(99) < master_bready_pct;
      axi_slv_rready <= master_rready_pct >= 100 || $urandom_range(99) < master_rready_pct;
    end
  end

  // ------------------------------------------------------------------
  // cluster slave memory on axi_mst_
  // ------------------------------------------------------------------

  local_write write_pool[$];
  local_read read_pool[$];
  local_write release_write;
  slave_burst slave_aw[$];
  logic [255:0] slave_w_data[$];
  logic [31:0] slave_w_strb[$];
  bit slave_w_last[$];
  int slave_w_cycle[$];
  slave_burst slave_b[$];
  slave_burst slave_ar[$];
  logic [255:0] memory [logic [39:0]];
  int slave_aw_ready_pct;
  int slave_w_ready_pct;
  int slave_ar_ready_pct;
  int slave_b_delay;
  int slave_r_delay;
  int slave_r_gap_pct;
  int slave_reorder;
  slave_burst slave_b_shown;
  slave_burst slave_r_current;
  int mst_aw_count;
  int mst_w_count;
  int mst_ar_count;
  int mst_b_count;
  int mst_r_count;

  always @(posedge clk_core) begin : cluster_slave
    if (!rst_core_n) begin
      slave_aw.delete();
      slave_w_data.delete();
      slave_w_strb.delete();
      slave_w_last.delete();
      slave_w_cycle.delete();
      slave_b.delete();
      slave_ar.delete();
      slave_b_shown = null;
      slave_r_current = null;
      write_pool.delete();
      read_pool.delete();
      release_write = null;
      axi_mst_awready <= 0;
      axi_mst_wready <= 0;
      axi_mst_arready <= 0;
      axi_mst_bvalid <= 0;
      axi_mst_rvalid <= 0;
    end else begin
      // write address and data
      if (axi_mst_awvalid && axi_mst_awready) begin
        slave_burst burst;
        burst = new();
        burst.addr = axi_mst_awaddr;
        burst.len = int'(axi_mst_awlen);
        burst.size = axi_mst_awsize;
        burst.burst = axi_mst_awburst;
        burst.id = axi_mst_awid;
        slave_aw.push_back(burst);
        mst_aw_count++;
      end
      if (axi_mst_wvalid && axi_mst_wready) begin
        slave_w_data.push_back(axi_mst_wdata);
        slave_w_strb.push_back(axi_mst_wstrb);
        slave_w_last.push_back(axi_mst_wlast);
        slave_w_cycle.push_back(cycle);
        mst_w_count++;
      end
      while (slave_aw.size() > 0 && slave_w_data.size() > 0) begin
        slave_burst burst;
        bit last;
        burst = slave_aw[0];
        burst.data.push_back(slave_w_data.pop_front());
        burst.strb.push_back(slave_w_strb.pop_front());
        burst.cycles.push_back(slave_w_cycle.pop_front());
        last = slave_w_last.pop_front();
        if (last != (burst.data.size() == burst.len + 1)) begin
          bench::fail($sformatf("axi_mst_ write to %012h: WLAST %0d on beat %0d of an AWLEN %0d burst", burst.addr, last, burst.data.size() - 1, burst.len));
        end
        if (last || burst.data.size() == burst.len + 1) begin
          void'(slave_aw.pop_front());
          bench::finish_slave_write(burst);
        end
      end
      if (slave_w_data.size() > 300) begin
        bench::fail("axi_mst_ W beats with no write address (300 beats buffered)");
        slave_w_data.delete();
        slave_w_strb.delete();
        slave_w_last.delete();
        slave_w_cycle.delete();
      end

      // write response
      if (axi_mst_bvalid && axi_mst_bready) begin
        slave_burst burst;
        burst = slave_b_shown;
        foreach (slave_b[i]) begin
          if (slave_b[i] == burst) begin
            slave_b.delete(i);
            break;
          end
        end
        slave_b_shown = null;
        mst_b_count++;
        if (burst.expected != null && burst.expected.txn != null) burst.expected.txn.local_delivered++;
        axi_mst_bvalid <= 0;
      end
      if (!(axi_mst_bvalid && !axi_mst_bready)) begin
        int pick;
        pick = bench::slave_pick(slave_b);
        if (pick >= 0) begin
          slave_b_shown = slave_b[pick];
          axi_mst_bvalid <= 1;
          axi_mst_bid <= slave_b_shown.id;
          axi_mst_bresp <= slave_b_shown.resp;
        end else begin
          axi_mst_bvalid <= 0;
        end
      end

      // read address
      if (axi_mst_arvalid && axi_mst_arready) begin
        slave_burst burst;
        burst = new();
        burst.addr = axi_mst_araddr;
        burst.len = int'(axi_mst_arlen);
        burst.size = axi_mst_arsize;
        burst.burst = axi_mst_arburst;
        burst.id = axi_mst_arid;
        mst_ar_count++;
        bench::start_slave_read(burst);
        if (verbose) bench::progress($sformatf("axi_mst_ AR id %0d addr %012h len %0d", burst.id, burst.addr, burst.len));
      end

      // read data, one burst at a time
      if (axi_mst_rvalid && axi_mst_rready) begin
        slave_burst burst;
        burst = slave_r_current;
        mst_r_count++;
        burst.beat++;

        // R beats may stream through the mesh, so the first one releases the requester's check
        if (burst.beat == 1 && burst.expected_read != null && burst.expected_read.txn != null) burst.expected_read.txn.local_delivered++;
        if (burst.beat > burst.len) begin
          if (verbose) bench::progress($sformatf("axi_mst_ R burst done id %0d addr %012h", burst.id, burst.addr));
          foreach (slave_ar[i]) begin
            if (slave_ar[i] == burst) begin
              slave_ar.delete(i);
              break;
            end
          end
          slave_r_current = null;
          if (burst.expected_read != null) burst.expected_read.done = 1;
        end
        axi_mst_rvalid <= 0;
      end
      if (!(axi_mst_rvalid && !axi_mst_rready)) begin
        if (slave_r_current == null) begin
          int pick;
          pick = bench::slave_pick(slave_ar);
          if (pick >= 0) slave_r_current = slave_ar[pick];
        end
        if (slave_r_current != null && (slave_r_gap_pct == 0 || $urandom_range(99) >= slave_r_gap_pct)) begin
          slave_burst burst;
          burst = slave_r_current;
          axi_mst_rvalid <= 1;
          axi_mst_rid <= burst.id;
          axi_mst_rdata <= bench::memory_read(beat_address(burst.addr[39:0], burst.len, burst.burst, burst.beat));
          axi_mst_rresp <= burst.addr[38] ? RESP_SLVERR : RESP_OKAY;
          axi_mst_rlast <= burst.beat == burst.len;
        end else begin
          axi_mst_rvalid <= 0;
        end
      end

      axi_mst_awready <= slave_aw_ready_pct >= 100 || $urandom_range(99) < slave_aw_ready_pct;
      axi_mst_wready <= slave_w_ready_pct >= 100 || $urandom_range(99) < slave_w_ready_pct;
      axi_mst_arready <= slave_ar_ready_pct >= 100 || $urandom_range(99) < slave_ar_ready_pct;
    end
  end

  // ------------------------------------------------------------------
  // offload FPU, FPU_LATENCY cycles pin to pin
  // ------------------------------------------------------------------

  logic fpu_stage_valid [FPU_LATENCY];
  logic [255:0] fpu_stage_data [FPU_LATENCY];
  bit [3:0] fpu_allowed_ops;
  int fpu_requests;

  always @(posedge clk_core) begin : offload_fpu
    if (!rst_core_n) begin
      for (int i = 0; i < FPU_LATENCY; i++) fpu_stage_valid[i] <= 0;
    end else begin
      fpu_stage_valid[0] <= fpu_req_valid;
      fpu_stage_data[0] <= fpu_req_valid ? fpu_compute(fpu_req_op, fpu_req_a, fpu_req_b) : '0;
      for (int i = 1; i < FPU_LATENCY; i++) begin
        fpu_stage_valid[i] <= fpu_stage_valid[i-1];
        fpu_stage_data[i] <= fpu_stage_data[i-1];
      end

      // Judge the request pins only in valid cycles, because the operand buses may carry
      // integer operands while fpu_req_valid is low.
      if (fpu_req_valid) begin
        fpu_requests++;
        if (fpu_req_op > 3'd3) bench::fail($sformatf("fpu_req_op %0d is not an offload operation", fpu_req_op));
        else if (!fpu_allowed_ops[fpu_req_op[1:0]]) bench::fail($sformatf("fpu_ request with op %0d while no reduction of that type is open", fpu_req_op));
      end
    end
  end

  assign fpu_rsp_valid = fpu_stage_valid[FPU_LATENCY-1];
  assign fpu_rsp_data = fpu_stage_data[FPU_LATENCY-1];

  // ------------------------------------------------------------------
  // reset windows and handshake rules
  // ------------------------------------------------------------------

  int core_low_cycles;
  int core_high_cycles;
  bit core_reset_seen;
  int cfg_low_cycles;
  int cfg_high_cycles;
  bit cfg_reset_seen;

  always @(posedge clk_core) begin : core_reset_window
    bit in_reset;
    if (!rst_core_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
      core_reset_seen = 1;
    end else if (core_high_cycles < 1000) begin
      core_high_cycles++;
    end
    if (rst_core_n && core_high_cycles > 3) core_low_cycles = 0;
    in_reset = core_reset_seen && ((!rst_core_n && core_low_cycles >= 4) || (rst_core_n && core_high_cycles <= 2 && core_low_cycles >= 4));
    if (in_reset) begin
      for (int d = 0; d < 4; d++) begin
        if (link_out_valid[d]) bench::fail($sformatf("link %s out_valid during the core reset", port_name(d)));
        if (link_out_credit[d] != 0) bench::fail($sformatf("link %s out_credit during the core reset", port_name(d)));
      end
      if (axi_slv_awready || axi_slv_wready || axi_slv_arready) bench::fail("axi_slv_ ready high during the core reset (a transfer could be accepted)");
      if (axi_slv_bvalid || axi_slv_rvalid) bench::fail("axi_slv_ response valid during the core reset");
      if (axi_mst_awvalid || axi_mst_wvalid || axi_mst_arvalid) bench::fail("axi_mst_ request valid during the core reset");
      if (axi_mst_bready || axi_mst_rready) bench::fail("axi_mst_ ready high during the core reset (a response could be accepted)");
      if (fpu_req_valid) bench::fail("fpu_req_valid during the core reset");
    end
    if (core_reset_seen && !rst_core_n && core_low_cycles >= 8) begin
      if (cfg_awready || cfg_wready || cfg_arready) bench::fail("cfg_ ready high while the core reset is active");
    end
  end

  always @(posedge clk_cfg) begin : cfg_reset_window
    bit in_reset;
    if (!rst_cfg_n) begin
      cfg_low_cycles++;
      cfg_high_cycles = 0;
      cfg_reset_seen = 1;
    end else if (cfg_high_cycles < 1000) begin
      cfg_high_cycles++;
    end
    if (rst_cfg_n && cfg_high_cycles > 3) cfg_low_cycles = 0;
    in_reset = cfg_reset_seen && ((!rst_cfg_n && cfg_low_cycles >= 4) || (rst_cfg_n && cfg_high_cycles <= 2 && cfg_low_cycles >= 4));
    if (in_reset) begin
      if (cfg_awready || cfg_wready || cfg_arready) bench::fail("cfg_ ready high during the cfg reset (a transfer could be accepted)");
      if (cfg_bvalid || cfg_rvalid) bench::fail("cfg_ response valid during the cfg reset");
    end
  end

  // pin trace for diagnosis (+trace_from=N +trace_to=M)
  int trace_from;
  int trace_to;

  always @(posedge clk_core) begin : pin_trace
    if (cycle >= trace_from && cycle <= trace_to) begin
      string line;
      line = $sformatf("TRACE %0d in", cycle);
      for (int d = 0; d < 4; d++) begin
        line = {line, link_in_valid[d] ? $sformatf(" %s%0d%s:%08h", port_name(d), link_in_vc[d], link_in_last[d] ? "L" : "", link_in_side[d]) : $sformatf(" %s-", port_name(d))};
      end
      line = {line, " out"};
      for (int d = 0; d < 4; d++) begin
        line = {line, link_out_valid[d] ? $sformatf(" %s%0d%s:%08h", port_name(d), link_out_vc[d], link_out_last[d] ? "L" : "", link_out_side[d]) : $sformatf(" %s-", port_name(d))};
        if (link_out_credit[d] != 0) line = {line, $sformatf("c%0d", link_out_credit[d])};
      end
      line = {line, $sformatf(" slv aw%0d%0d w%0d%0d b%0d%0d ar%0d%0d r%0d%0d", axi_slv_awvalid, axi_slv_awready, axi_slv_wvalid, axi_slv_wready,
                              axi_slv_bvalid, axi_slv_bready, axi_slv_arvalid, axi_slv_arready, axi_slv_rvalid, axi_slv_rready)};
      line = {line, $sformatf(" mst aw%0d%0d w%0d%0d%s b%0d%0d ar%0d%0d r%0d%0d", axi_mst_awvalid, axi_mst_awready, axi_mst_wvalid, axi_mst_wready,
                              axi_mst_wlast ? "L" : "", axi_mst_bvalid, axi_mst_bready, axi_mst_arvalid, axi_mst_arready, axi_mst_rvalid, axi_mst_rready)};
      line = {line, $sformatf(" fpu %0d/%0d", fpu_req_valid, fpu_rsp_valid)};
      $display("%s", line);
    end
  end

  // payloads held while valid waits for ready
  logic [64:0] hold_aw;
  logic [64:0] hold_ar;
  logic [288:0] hold_w;
  logic [5:0] hold_b;
  logic [262:0] hold_r;
  bit pending_aw;
  bit pending_w;
  bit pending_ar;
  bit pending_b;
  bit pending_r;
  bit pending_cfg_b;
  bit pending_cfg_r;
  logic [1:0] hold_cfg_b;
  logic [33:0] hold_cfg_r;

  always @(posedge clk_core) begin : handshake_rules
    logic [64:0] aw_now;
    logic [64:0] ar_now;
    logic [288:0] w_now;
    logic [5:0] b_now;
    logic [262:0] r_now;
    aw_now = {axi_mst_awid, axi_mst_awaddr, axi_mst_awlen, axi_mst_awsize, axi_mst_awburst};
    ar_now = {axi_mst_arid, axi_mst_araddr, axi_mst_arlen, axi_mst_arsize, axi_mst_arburst};
    w_now = {axi_mst_wdata, axi_mst_wstrb, axi_mst_wlast};
    b_now = {axi_slv_bid, axi_slv_bresp};
    r_now = {axi_slv_rid, axi_slv_rdata, axi_slv_rresp, axi_slv_rlast};
    if (!rst_core_n) begin
      pending_aw = 0;
      pending_w = 0;
      pending_ar = 0;
      pending_b = 0;
      pending_r = 0;
    end else begin
      if (pending_aw && (!axi_mst_awvalid || aw_now != hold_aw)) bench::fail("axi_mst_ AW dropped or changed before AWREADY");
      if (pending_w && (!axi_mst_wvalid || w_now != hold_w)) bench::fail("axi_mst_ W dropped or changed before WREADY");
      if (pending_ar && (!axi_mst_arvalid || ar_now != hold_ar)) bench::fail("axi_mst_ AR dropped or changed before ARREADY");
      if (pending_b && (!axi_slv_bvalid || b_now != hold_b)) bench::fail("axi_slv_ B dropped or changed before BREADY");
      if (pending_r && (!axi_slv_rvalid || r_now != hold_r)) bench::fail("axi_slv_ R dropped or changed before RREADY");
      pending_aw = axi_mst_awvalid && !axi_mst_awready;
      pending_w = axi_mst_wvalid && !axi_mst_wready;
      pending_ar = axi_mst_arvalid && !axi_mst_arready;
      pending_b = axi_slv_bvalid && !axi_slv_bready;
      pending_r = axi_slv_rvalid && !axi_slv_rready;
      hold_aw = aw_now;
      hold_w = w_now;
      hold_ar = ar_now;
      hold_b = b_now;
      hold_r = r_now;
    end
  end

  always @(posedge clk_cfg) begin : cfg_handshake_rules
    if (!rst_cfg_n || !rst_core_n) begin
      pending_cfg_b = 0;
      pending_cfg_r = 0;
    end else begin
      if (pending_cfg_b && (!cfg_bvalid || cfg_bresp != hold_cfg_b)) bench::fail("cfg_ B dropped or changed before BREADY");
      if (pending_cfg_r && (!cfg_rvalid || {cfg_rdata, cfg_rresp} != hold_cfg_r)) bench::fail("cfg_ R dropped or changed before RREADY");
      pending_cfg_b = cfg_bvalid && !cfg_bready;
      pending_cfg_r = cfg_rvalid && !cfg_rready;
      hold_cfg_b = cfg_bresp;
      hold_cfg_r = {cfg_rdata, cfg_rresp};
    end
  end

  // ------------------------------------------------------------------
  // checks, models and tests
  // ------------------------------------------------------------------

  // Keep these as class methods, because Verilator inlines module tasks at every call
  // and the bench then takes many minutes to compile.
  class bench;

    static function void fail(input string message);
      errors++;
      if (errors <= 80) $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == 80) $display("ERROR further errors not printed");
    endfunction

    static function void note(input string message);
      notes++;
      if (notes <= 40) $display("NOTE cycle %0d: %s", cycle, message);
    endfunction

    static function void progress(input string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    static function logic [255:0] random_data();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[i*32 +: 32] = $urandom;
      end
      return value;
    endfunction

    static function bit w_held(input master_txn txn);
      return txn.hold_after >= 0 && txn.beats_accepted >= txn.hold_after && (txn.hold_for == null || !txn.hold_for.finished);
    endfunction

    static function logic [39:0] next_offset(input bit read_region);
      logic [39:0] offset;
      address_next++;
      offset = 40'(address_next) << 16;
      offset[39] = read_region;
      return offset;
    endfunction

    static function logic [47:0] tile_address(input int x, input int y, input logic [39:0] offset);
      return {4'(y), 4'(x), offset};
    endfunction

    static function void send_packet(input int port, input link_packet packet);
      flit_t head;
      head = packet.flits[0];
      if (side_kind(head.side) == KIND_WRITE && is_reduce_op(side_op(head.side)) && head.data[255:65] != 0) begin
        fail($sformatf("bench: reduction head '%s' has data above bit 64, outside the AW descriptor layout", packet.tag));
      end
      send_queue[port][packet.flits[0].vc].push_back(packet);
    endfunction

    static function int queued_flits(input int port);
      int total;
      total = 0;
      for (int v = 0; v < 2; v++) begin
        foreach (send_queue[port][v][i]) total += send_queue[port][v][i].flits.size();
        total -= send_index[port][v];
      end
      return total;
    endfunction

    static function bit flit_matches(input link_packet packet, input int position, input flit_t flit);
      flit_t expected;
      logic [31:0] side_mask;
      logic [255:0] data_mask;
      if (position >= packet.flits.size()) return 0;
      expected = packet.flits[position];
      side_mask = position == 0 ? packet.head_side_mask : packet.body_side_mask;
      data_mask = position == 0 ? packet.head_data_mask : packet.body_data_mask;
      return flit.vc == expected.vc && flit.last == expected.last &&
             ((flit.side ^ expected.side) & side_mask) == 0 &&
             ((flit.data ^ expected.data) & data_mask) == 0;
    endfunction

    static function string pool_summary(input int port, input int vc);
      string text;
      text = $sformatf("%0d packets expected on %s VC%0d", pool[port][vc].size(), port_name(port), vc);
      for (int i = 0; i < pool[port][vc].size() && i < 3; i++) begin
        text = {text, $sformatf("; '%s' head side %08h data[95:0] %024h", pool[port][vc][i].tag,
                pool[port][vc][i].flits[0].side, pool[port][vc][i].flits[0].data[95:0])};
      end
      return text;
    endfunction

    static function void complete_link_packet(input int port, input int vc, input link_packet packet);
      packet.done = 1;
      packet.first_cycle = receive_cycles[port][vc][0];
      packet.done_cycle = cycle;
      packet.flit_cycles = receive_cycles[port][vc];
      for (int i = 0; i < pool[port][vc].size(); i++) begin
        if (pool[port][vc][i] == packet) begin
          pool[port][vc].delete(i);
          break;
        end
      end
      if (packet.payload_note) begin
        for (int i = 0; i < packet.flits.size(); i++) begin
          if (receive_buffer[port][vc][i].data != packet.flits[i].data || receive_buffer[port][vc][i].side != packet.flits[i].side) begin
            note($sformatf("'%s' on %s flit %0d: payload side %08h data[63:0] %016h, reference side %08h data[63:0] %016h (payload not fixed by the specification)",
                 packet.tag, port_name(port), i, receive_buffer[port][vc][i].side, receive_buffer[port][vc][i].data[63:0],
                 packet.flits[i].side, packet.flits[i].data[63:0]));
            break;
          end
        end
      end
      if (packet.group >= 0) begin
        if (group_first.exists(packet.group)) begin
          link_packet first;
          first = group_first[packet.group];
          for (int i = 0; i < packet.flit_cycles.size() && i < first.flit_cycles.size(); i++) begin
            if (packet.flit_cycles[i] != first.flit_cycles[i]) begin
              fail($sformatf("multicast '%s' flit %0d left %s at cycle %0d but %s at cycle %0d (a fork must take all its outputs in one cycle)",
                   packet.tag, i, port_name(group_port[packet.group]), first.flit_cycles[i], port_name(port), packet.flit_cycles[i]));
              break;
            end
          end
        end else begin
          group_first[packet.group] = packet;
          group_port[packet.group] = port;
        end
      end
    endfunction

    static function void score_link_flit(input int port, input flit_t flit);
      int vc;
      vc = int'(flit.vc);
      if (receive_position[port][vc] == 0) begin
        bit [7:0] seen;
        seen = '0;
        candidates[port][vc].delete();
        receive_cycles[port][vc].delete();
        for (int i = 0; i < pool[port][vc].size(); i++) begin
          link_packet packet;
          bit eligible;
          packet = pool[port][vc][i];
          eligible = !(packet.strict && seen[packet.source]);
          if (packet.strict) seen[packet.source] = 1;
          if (eligible && flit_matches(packet, 0, flit)) candidates[port][vc].push_back(packet);
        end
        if (candidates[port][vc].size() == 0) begin
          fail($sformatf("link %s output VC%0d: unexpected head side %08h last %0d data[95:0] %024h (%s)",
               port_name(port), vc, flit.side, flit.last, flit.data[95:0], pool_summary(port, vc)));
          receive_position[port][vc] = -1;
        end else begin
          receive_position[port][vc] = 1;
        end
      end else if (receive_position[port][vc] > 0) begin
        link_packet kept[$];
        foreach (candidates[port][vc][i]) begin
          if (flit_matches(candidates[port][vc][i], receive_position[port][vc], flit)) kept.push_back(candidates[port][vc][i]);
        end
        if (kept.size() == 0) begin
          link_packet packet;
          packet = candidates[port][vc][0];
          if (receive_position[port][vc] < packet.flits.size()) begin
            fail($sformatf("link %s output VC%0d: flit %0d of '%s' differs: got side %08h last %0d data[127:0] %032h, expected side %08h last %0d data[127:0] %032h",
                 port_name(port), vc, receive_position[port][vc], packet.tag, flit.side, flit.last, flit.data[127:0],
                 packet.flits[receive_position[port][vc]].side, packet.flits[receive_position[port][vc]].last,
                 packet.flits[receive_position[port][vc]].data[127:0]));
          end else begin
            fail($sformatf("link %s output VC%0d: '%s' has %0d flits but flit %0d arrived (side %08h)",
                 port_name(port), vc, packet.tag, packet.flits.size(), receive_position[port][vc], flit.side));
          end
          receive_position[port][vc] = -1;
        end else begin
          candidates[port][vc] = kept;
          receive_position[port][vc]++;
        end
      end
      receive_cycles[port][vc].push_back(cycle);
      if (flit.last) begin
        if (receive_position[port][vc] > 0) begin
          link_packet chosen;
          chosen = null;
          foreach (candidates[port][vc][i]) begin
            if (chosen == null && candidates[port][vc][i].flits.size() == receive_position[port][vc]) chosen = candidates[port][vc][i];
          end
          if (chosen == null) fail($sformatf("link %s output VC%0d: packet ended after %0d flits, '%s' has %0d",
                                             port_name(port), vc, receive_position[port][vc], candidates[port][vc][0].tag,
                                             candidates[port][vc][0].flits.size()));
          else complete_link_packet(port, vc, chosen);
        end
        receive_position[port][vc] = 0;
      end
    endfunction

    static function void schedule_packet(input int out_port, input int in_port, input link_packet packet);
      scheduled_due.push_back(cycle + response_delay[out_port] + (response_jitter > 0 ? $urandom_range(response_jitter) : 0));
      scheduled_port.push_back(in_port);
      scheduled_packet.push_back(packet);
    endfunction

    static function void schedule_write_response(input int out_port, input int rx, input int ry, input logic [3:0] id,
                                                    input master_txn txn, input logic [47:0] address);
      link_packet packet;
      flit_t flit;
      logic [1:0] resp;
      resp = error_tiles[ry*16+rx] ? RESP_SLVERR : RESP_OKAY;
      if (packet_resp.exists(address) && packet_resp[address] > resp) resp = packet_resp[address];
      flit.vc = 1;
      flit.last = 1;
      flit.side = head_side(KIND_WRITE_RESP, OP_UNICAST, 4'h0, 4'h0, 4'(ry), 4'(rx), 4'(ty), 4'(tx));
      flit.data = '0;
      flit.data[3:0] = id;
      flit.data[5:4] = resp;
      packet = new();
      packet.flits.push_back(flit);
      packet.txn = txn;
      packet.notify = 1;
      packet.tag = $sformatf("B from (%0d,%0d)", rx, ry);
      schedule_packet(out_port, arrival_port(tx, ty, rx, ry), packet);
    endfunction

    static function void respond(input int port, input int vc);
      flit_t head;
      logic [31:0] side;
      logic [47:0] address;
      logic [3:0] id;
      master_txn txn;
      head = receive_buffer[port][vc][0];
      side = head.side;
      if (int'(side_src_x(side)) != tx || int'(side_src_y(side)) != ty) return;
      address = head.data[47:0];
      id = head.data[64:61];
      txn = txn_by_addr.exists(address) ? txn_by_addr[address] : null;
      if (side_kind(side) == KIND_WRITE && side_op(side) == OP_UNICAST) begin
        schedule_write_response(port, int'(side_dst_x(side)), int'(side_dst_y(side)), id, txn, address);
      end else if (side_kind(side) == KIND_READ && side_op(side) == OP_UNICAST) begin
        link_packet packet;
        flit_t flit;
        int len;
        int rx;
        int ry;
        rx = int'(side_dst_x(side));
        ry = int'(side_dst_y(side));
        len = int'(head.data[55:48]);
        packet = new();
        flit.vc = 1;
        flit.last = 0;
        flit.side = head_side(KIND_READ_RESP, OP_UNICAST, 4'h0, 4'h0, 4'(ry), 4'(rx), 4'(ty), 4'(tx));
        flit.data = '0;
        flit.data[3:0] = id;
        packet.flits.push_back(flit);
        for (int beat = 0; beat <= len; beat++) begin
          flit.last = beat == len;
          flit.side = '0;
          flit.side[1:0] = error_tiles[ry*16+rx] ? RESP_SLVERR : RESP_OKAY;
          flit.data = initial_data(beat_address(address[39:0], len, head.data[60:59], beat));
          packet.flits.push_back(flit);
        end
        packet.txn = txn;
        packet.notify = 1;
        packet.notify_head = 1;
        packet.tag = $sformatf("R from (%0d,%0d)", rx, ry);
        schedule_packet(port, arrival_port(tx, ty, rx, ry), packet);
      end else if (side_kind(side) == KIND_WRITE && side_op(side) == OP_MCAST) begin
        logic [255:0] reach;
        reach = mcast_reach(port, tx, ty, side, bound_x, bound_y);
        for (int i = 0; i < 256; i++) begin
          if (reach[i]) schedule_write_response(port, i % 16, i / 16, id, txn, address);
        end
      end
    endfunction

    static function void check_b(input logic [3:0] id, input logic [1:0] resp);
      master_txn txn;
      if (write_outstanding[id].size() == 0) begin
        fail($sformatf("axi_slv_ B with id %0d and no outstanding write of that id", id));
        return;
      end
      txn = write_outstanding[id].pop_front();

      // count B responses that reached the NI as one flit per packet
      if (txn.user[19:16] == OP_UNICAST) slv_b_count += txn.packets;
      if (txn.beats_accepted < txn.len + 1) fail($sformatf("axi_slv_ B for '%s' before its last W beat (%0d of %0d)", txn.tag, txn.beats_accepted, txn.len + 1));
      if (txn.remote_delivered < txn.remote_expected) fail($sformatf("axi_slv_ B for '%s' after %0d of the %0d responses the mesh owes it (same-ID order or B counting)", txn.tag, txn.remote_delivered, txn.remote_expected));
      if (txn.local_delivered < txn.local_expected) fail($sformatf("axi_slv_ B for '%s' before the local cluster slave answered (%0d of %0d)", txn.tag, txn.local_delivered, txn.local_expected));
      if (resp != txn.resp_expected) fail($sformatf("axi_slv_ B for '%s' has BRESP %0d, expected %0d", txn.tag, resp, txn.resp_expected));
      if (txn.resp_expected == RESP_DECERR) decerr_count++;
      txn.finished = 1;
      txn.finish_cycle = cycle;
    endfunction

    static function void check_r(input logic [3:0] id, input logic [255:0] data, input logic [1:0] resp, input logic last);
      master_txn txn;
      slv_r_count++;
      if (read_outstanding[id].size() == 0) begin
        fail($sformatf("axi_slv_ R with id %0d and no outstanding read of that id", id));
        return;
      end
      txn = read_outstanding[id][0];
      if (txn.beats_received == 0) begin
        slv_r_bursts++;
        if (txn.remote_delivered < txn.remote_expected) fail($sformatf("axi_slv_ R for '%s' before the mesh returned its data (same-ID order): %0d of %0d mesh responses, AR accepted at cycle %0d, rdata[63:0] %016h expected %016h", txn.tag, txn.remote_delivered, txn.remote_expected, txn.issue_cycle, data[63:0], txn.read_expected[0][63:0]));
        if (txn.local_delivered < txn.local_expected) fail($sformatf("axi_slv_ R for '%s' before the local cluster slave answered", txn.tag));
      end
      if (data != txn.read_expected[txn.beats_received]) fail($sformatf("axi_slv_ R beat %0d of '%s': data[127:0] %032h, expected %032h", txn.beats_received, txn.tag, data[127:0], txn.read_expected[txn.beats_received][127:0]));
      if (resp != txn.resp_expected) fail($sformatf("axi_slv_ R beat %0d of '%s': RRESP %0d, expected %0d", txn.beats_received, txn.tag, resp, txn.resp_expected));
      if (last != (txn.beats_received == txn.len)) fail($sformatf("axi_slv_ R beat %0d of '%s': RLAST %0d, burst has %0d beats", txn.beats_received, txn.tag, last, txn.len + 1));
      txn.beats_received++;
      if (last || txn.beats_received > txn.len) begin
        void'(read_outstanding[id].pop_front());
        txn.finished = 1;
        txn.finish_cycle = cycle;
      end
    endfunction

    // next response of the cluster slave: the oldest of one ID, any ID when reordering
    static function int slave_pick(input slave_burst queue[$]);
      int ready[$];
      logic [15:0] seen;
      seen = '0;
      foreach (queue[i]) begin
        if (!seen[queue[i].id] && queue[i].due <= cycle) ready.push_back(i);
        seen[queue[i].id] = 1;
        if (slave_reorder == 0) break;
      end
      if (ready.size() == 0) return -1;
      if (slave_reorder == 0) return ready[0];
      return ready[$urandom_range(ready.size() - 1)];
    endfunction

    static function logic [255:0] memory_read(input logic [39:0] address);
      logic [39:0] aligned;
      aligned = {address[39:5], 5'b0};
      if (memory.exists(aligned)) return memory[aligned];
      return initial_data(aligned);
    endfunction

    static function bit write_data_equal(input local_write expected, input slave_burst burst);
      for (int i = 0; i <= burst.len; i++) begin
        if (burst.data[i] != expected.data[i] || burst.strb[i] != expected.strb[i]) return 0;
      end
      return 1;
    endfunction

    static function void finish_slave_write(input slave_burst burst);
      int chosen;
      int first_address_match;
      chosen = -1;
      first_address_match = -1;
      for (int i = 0; i < write_pool.size(); i++) begin
        local_write expected;
        expected = write_pool[i];
        if (expected.offset == burst.addr[39:0] && expected.len == burst.len) begin
          if (first_address_match < 0) first_address_match = i;
          if (chosen < 0 && !expected.payload_note && write_data_equal(expected, burst)) chosen = i;
        end
      end
      if (chosen < 0) begin
        for (int i = 0; i < write_pool.size(); i++) begin
          if (chosen < 0 && write_pool[i].payload_note && write_pool[i].offset == burst.addr[39:0] && write_pool[i].len == burst.len) chosen = i;
        end
      end
      if (chosen < 0 && first_address_match < 0) begin
        fail($sformatf("axi_mst_ write to %012h (%0d beats, data[63:0] %016h) that no request explains",
             burst.addr, burst.len + 1, burst.data[0][63:0]));
      end else if (chosen < 0) begin
        local_write expected;
        expected = write_pool[first_address_match];
        for (int i = 0; i <= burst.len; i++) begin
          if (burst.data[i] != expected.data[i] || burst.strb[i] != expected.strb[i]) begin
            fail($sformatf("axi_mst_ write '%s' beat %0d: data[127:0] %032h strb %08h, expected %032h strb %08h",
                 expected.tag, i, burst.data[i][127:0], burst.strb[i], expected.data[i][127:0], expected.strb[i]));
            break;
          end
        end
        chosen = first_address_match;
      end
      if (chosen >= 0) begin
        local_write expected;
        expected = write_pool[chosen];
        write_pool.delete(chosen);
        if (expected.payload_note && !write_data_equal(expected, burst)) begin
          note($sformatf("axi_mst_ write '%s': payload data[63:0] %016h, reference %016h (payload not fixed by the specification)",
               expected.tag, burst.data[0][63:0], expected.data[0][63:0]));
        end
        if (burst.addr[47:40] != expected.tile) begin
          fail($sformatf("axi_mst_ write '%s': AWADDR %012h, the request's address had %02h in bits 47:40 (the address is passed unchanged)",
               expected.tag, burst.addr, expected.tile));
        end
        expected.done = 1;
        expected.first_cycle = burst.cycles[0];
        expected.done_cycle = cycle;
        expected.gaps = 0;
        for (int i = 1; i < burst.cycles.size(); i++) begin
          if (burst.cycles[i] != burst.cycles[i-1] + 1) expected.gaps++;
        end
        burst.expected = expected;
      end
      if (burst.size != 3'd5 || burst.burst != (burst.expected != null ? burst.expected.burst : BURST_INCR)) begin
        fail($sformatf("axi_mst_ write to %012h: AWSIZE %0d AWBURST %0d, the packet had 5 and %0d", burst.addr, burst.size, burst.burst,
             burst.expected != null ? burst.expected.burst : BURST_INCR));
      end
      for (int i = 0; i <= burst.len; i++) begin
        logic [255:0] merged;
        logic [39:0] address;
        address = beat_address(burst.addr[39:0], burst.len, burst.burst, i);
        merged = memory_read(address);
        for (int b = 0; b < 32; b++) begin
          if (burst.strb[i][b]) merged[b*8 +: 8] = burst.data[i][b*8 +: 8];
        end
        memory[{address[39:5], 5'b0}] = merged;
      end
      burst.resp = burst.addr[38] ? RESP_SLVERR : RESP_OKAY;
      burst.due = cycle + slave_b_delay;
      slave_b.push_back(burst);
    endfunction

    static function void start_slave_read(input slave_burst burst);
      int chosen;
      chosen = -1;
      for (int i = 0; i < read_pool.size(); i++) begin
        if (chosen < 0 && read_pool[i].offset == burst.addr[39:0] && read_pool[i].len == burst.len) chosen = i;
      end
      if (chosen < 0) begin
        fail($sformatf("axi_mst_ read of %012h (%0d beats) that no request explains", burst.addr, burst.len + 1));
      end else begin
        burst.expected_read = read_pool[chosen];
        read_pool.delete(chosen);
        if (burst.addr[47:40] != burst.expected_read.tile) begin
          fail($sformatf("axi_mst_ read '%s': ARADDR %012h, the request's address had %02h in bits 47:40 (the address is passed unchanged)",
               burst.expected_read.tag, burst.addr, burst.expected_read.tile));
        end
      end
      if (burst.size != 3'd5 || burst.burst != (burst.expected_read != null ? burst.expected_read.burst : BURST_INCR)) begin
        fail($sformatf("axi_mst_ read of %012h: ARSIZE %0d ARBURST %0d, the request had 5 and %0d", burst.addr, burst.size, burst.burst,
             burst.expected_read != null ? burst.expected_read.burst : BURST_INCR));
      end
      burst.beat = 0;
      burst.due = cycle + slave_r_delay;
      slave_ar.push_back(burst);
    endfunction

    static task cfg_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] resp, output bit ok);
      bit address_done;
      bit data_done;
      int waited;
      ok = 0;
      resp = 2'b11;
      address_done = 0;
      data_done = 0;
      waited = 0;
      @(posedge clk_cfg);
      cfg_awvalid <= 1;
      cfg_awaddr <= address;
      cfg_wvalid <= 1;
      cfg_wdata <= value;
      cfg_wstrb <= 4'hF;
      cfg_bready <= 1;
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          cfg_awvalid <= 0;
          cfg_wvalid <= 0;
          cfg_bready <= 0;
          return;
        end
        if (cfg_bvalid && cfg_bready) begin
          if (!(address_done && data_done)) fail($sformatf("cfg_ B for %03h before its address and data were accepted", address));
          resp = cfg_bresp;
          ok = 1;
          cfg_bready <= 0;
          return;
        end
        if (cfg_awvalid && cfg_awready) begin
          address_done = 1;
          cfg_awvalid <= 0;
        end
        if (cfg_wvalid && cfg_wready) begin
          data_done = 1;
          cfg_wvalid <= 0;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("cfg_ write to %03h got no response in 4000 cycles", address));
          cfg_awvalid <= 0;
          cfg_wvalid <= 0;
          cfg_bready <= 0;
          return;
        end
      end
    endtask

    static task cfg_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp, output bit ok);
      bit address_done;
      int waited;
      ok = 0;
      resp = 2'b11;
      value = '0;
      address_done = 0;
      waited = 0;
      @(posedge clk_cfg);
      cfg_arvalid <= 1;
      cfg_araddr <= address;
      cfg_rready <= 1;
      forever begin
        @(posedge clk_cfg);
        if (!rst_cfg_n) begin
          cfg_arvalid <= 0;
          cfg_rready <= 0;
          return;
        end
        if (cfg_rvalid && cfg_rready) begin
          if (!address_done) fail($sformatf("cfg_ R for %03h before its address was accepted", address));
          value = cfg_rdata;
          resp = cfg_rresp;
          ok = 1;
          cfg_rready <= 0;
          return;
        end
        if (cfg_arvalid && cfg_arready) begin
          address_done = 1;
          cfg_arvalid <= 0;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("cfg_ read of %03h got no response in 4000 cycles", address));
          cfg_arvalid <= 0;
          cfg_rready <= 0;
          return;
        end
      end
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] value);
      logic [1:0] resp;
      bit ok;
      cfg_write(address, value, resp, ok);
      if (ok && resp != RESP_OKAY) fail($sformatf("register write %03h answered BRESP %0d", address, resp));
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] value);
      logic [1:0] resp;
      bit ok;
      cfg_read(address, value, resp, ok);
      if (ok && resp != RESP_OKAY) fail($sformatf("register read %03h answered RRESP %0d", address, resp));
    endtask

    static task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("register %s (%03h) reads %08h, expected %08h", name, address, value, expected));
    endtask

    static task set_bounds(input int x, input int y);
      reg_write(REG_BOUNDS, {20'h0, 4'(y), 4'h0, 4'(x)});
      bound_x = 4'(x);
      bound_y = 4'(y);
    endtask

    static function void expect_packet(input int port, input link_packet packet);
      pool[port][packet.flits[0].vc].push_back(packet);
    endfunction

    static function flit_t make_flit(input logic vc, input logic last, input logic [31:0] side, input logic [255:0] data);
      flit_t flit;
      flit.vc = vc;
      flit.last = last;
      flit.side = side;
      flit.data = data;
      return flit;
    endfunction

    static function void expect_b_to(input int sx, input int sy, input logic [3:0] id, input logic [1:0] resp, input string tag);
      link_packet packet;
      logic [255:0] data;
      data = '0;
      data[3:0] = id;
      data[5:4] = resp;
      packet = new();
      packet.flits.push_back(make_flit(1'b1, 1'b1, head_side(KIND_WRITE_RESP, OP_UNICAST, 4'h0, 4'h0, 4'(ty), 4'(tx), 4'(sy), 4'(sx)), data));
      packet.head_data_mask = '0;
      packet.head_data_mask[5:0] = '1;
      packet.source = PORT_L;
      packet.strict = 0;
      packet.tag = {"B ", tag};
      expect_packet(unicast_port(tx, ty, sx, sy), packet);
    endfunction

    static function local_write expect_local_write(input logic [47:0] address, input int len, input logic [255:0] data[$],
                                                      input logic [31:0] strb[$], input master_txn txn, input string tag);
      local_write write;
      write = new();
      write.offset = address[39:0];
      write.tile = address[47:40];
      write.len = len;
      write.size = 3'd5;
      write.burst = 2'd1;
      write.data = data;
      write.strb = strb;
      write.txn = txn;
      write.tag = tag;
      write_pool.push_back(write);
      return write;
    endfunction

    // A write from another tile arrives cut into packets of at most 8 beats, each one its
    // own burst on axi_mst_ and answered with its own B. The packets go to sent_packets.
    static function link_packet link_write_to_local(input int port, input int sx, input int sy, input int len,
                                                       input logic [3:0] id, input bit send);
      logic [39:0] offset;
      logic [255:0] data[$];
      logic [31:0] strb[$];
      string tag;
      offset = next_offset(0);
      tag = $sformatf("write from (%0d,%0d) into this tile", sx, sy);
      for (int beat = 0; beat <= len; beat++) begin
        data.push_back(random_data());
        strb.push_back(($urandom_range(3) == 0) ? $urandom : 32'hFFFF_FFFF);
      end
      sent_packets.delete();
      sent_writes.delete();
      for (int index = 0; index < packet_count(len + 1); index++) begin
        link_packet packet;
        logic [39:0] address;
        logic [255:0] packet_data[$];
        logic [31:0] packet_strb[$];
        int first;
        int beats;
        first = index * WRITE_PACKET_BEATS;
        beats = packet_beats(len + 1, index);
        address = offset + 40'(first * 32);
        packet = ni_packet(head_side(KIND_WRITE, OP_UNICAST, 4'h0, 4'h0, 4'(sy), 4'(sx), 4'(ty), 4'(tx)), tile_address(tx, ty, address),
                           beats - 1, id, data, strb, first, 0);
        packet.source = port;
        packet.strict = 1;
        packet.tag = $sformatf("%s packet %0d", tag, index);
        for (int beat = 0; beat < beats; beat++) begin
          packet_data.push_back(data[first + beat]);
          packet_strb.push_back(strb[first + beat]);
        end
        sent_writes.push_back(expect_local_write(tile_address(tx, ty, address), beats - 1, packet_data, packet_strb, null, packet.tag));
        expect_b_to(sx, sy, id, address[38] ? RESP_SLVERR : RESP_OKAY, packet.tag);
        sent_packets.push_back(packet);
        if (send) send_packet(port, packet);
      end
      return sent_packets[0];
    endfunction

    static function link_packet link_read_to_local(input int port, input int sx, input int sy, input int len,
                                                      input logic [3:0] id);
      return link_read_burst(port, sx, sy, len, id, BURST_INCR, 0);
    endfunction

    static function link_packet link_read_burst(input int port, input int sx, input int sy, input int len,
                                                   input logic [3:0] id, input logic [1:0] burst, input int start_beat);
      link_packet packet;
      link_packet response;
      local_read read;
      logic [39:0] offset;
      logic [255:0] data;
      offset = next_offset(1) + 40'(start_beat * 32);
      packet = new();
      packet.flits.push_back(make_flit(1'b0, 1'b1, head_side(KIND_READ, OP_UNICAST, 4'h0, 4'h0, 4'(sy), 4'(sx), 4'(ty), 4'(tx)),
                                       descriptor(tile_address(tx, ty, offset), 8'(len), 3'd5, burst, id)));
      if (verbose) progress($sformatf("link %s read from (%0d,%0d) id %0d len %0d offset %010h", port_name(port), sx, sy, id, len, offset));
      packet.tag = $sformatf("read from (%0d,%0d) of this tile", sx, sy);
      read = new();
      read.offset = offset;
      read.tile = {4'(ty), 4'(tx)};
      read.len = len;
      read.size = 3'd5;
      read.burst = burst;
      read.tag = packet.tag;
      read_pool.push_back(read);
      response = new();
      data = '0;
      data[3:0] = id;
      response.flits.push_back(make_flit(1'b1, 1'b0, head_side(KIND_READ_RESP, OP_UNICAST, 4'h0, 4'h0, 4'(ty), 4'(tx), 4'(sy), 4'(sx)), data));
      for (int beat = 0; beat <= len; beat++) begin
        response.flits.push_back(make_flit(1'b1, beat == len, 32'(RESP_OKAY), initial_data(beat_address(offset, len, burst, beat))));
      end
      response.head_data_mask = 256'hF;
      response.body_side_mask = 32'h3;
      response.source = PORT_L;
      response.strict = 0;
      response.tag = {"R for ", packet.tag};
      expect_packet(unicast_port(tx, ty, sx, sy), response);
      send_packet(port, packet);
      return packet;
    endfunction

    static function void pick_route(input int in_port, input int out_port, output int sx, output int sy, output int dx, output int dy);
      case (in_port)
        PORT_W: begin
          sx = $urandom_range(tx - 1, 0);
          sy = ty;
        end
        PORT_E: begin
          sx = $urandom_range(15, tx + 1);
          sy = ty;
        end
        PORT_N: begin
          sx = $urandom_range(15, 0);
          sy = $urandom_range(15, ty + 1);
        end
        default: begin
          sx = $urandom_range(15, 0);
          sy = $urandom_range(ty - 1, 0);
        end
      endcase
      case (out_port)
        PORT_E: begin
          dx = $urandom_range(15, tx + 1);
          dy = $urandom_range(15, 0);
        end
        PORT_W: begin
          dx = $urandom_range(tx - 1, 0);
          dy = $urandom_range(15, 0);
        end
        PORT_N: begin
          dx = tx;
          dy = $urandom_range(15, ty + 1);
        end
        PORT_S: begin
          dx = tx;
          dy = $urandom_range(ty - 1, 0);
        end
        default: begin
          dx = tx;
          dy = ty;
        end
      endcase
    endfunction

    static function link_packet transit(input int in_port, input int out_port, input int vc, input int flits, input bit send);
      link_packet packet;
      int sx;
      int sy;
      int dx;
      int dy;
      logic [3:0] kind;
      pick_route(in_port, out_port, sx, sy, dx, dy);
      if (vc == 0 && flits > WRITE_PACKET_BEATS + 1) fail($sformatf("bench: %0d-flit request packet from %s, longer than a write packet", flits, port_name(in_port)));
      if (vc == 0) kind = flits == 1 ? KIND_READ : KIND_WRITE;
      else kind = flits == 1 ? KIND_WRITE_RESP : KIND_READ_RESP;
      packet = new();
      packet.flits.push_back(make_flit(1'(vc), flits == 1, head_side(kind, OP_UNICAST, 4'h0, 4'h0, 4'(sy), 4'(sx), 4'(dy), 4'(dx)), random_data()));
      for (int i = 1; i < flits; i++) begin
        packet.flits.push_back(make_flit(1'(vc), i == flits - 1, $urandom, random_data()));
      end
      packet.source = in_port;
      packet.strict = 1;
      packet.tag = $sformatf("transit %s to %s VC%0d (%0d,%0d)->(%0d,%0d)", port_name(in_port), port_name(out_port), vc, sx, sy, dx, dy);
      expect_packet(out_port, packet.clone());
      if (send) send_packet(in_port, packet);
      return packet;
    endfunction

    // A tile waits for at most one barrier release, so a release into this cluster
    // follows only once the previous one has been written on axi_mst_.
    static function bit release_free();
      return release_write == null || release_write.done;
    endfunction

    static function link_packet link_multicast(input int in_port, input logic [3:0] op, input int sx, input int sy,
                                                  input int dst_x, input int dst_y, input int mask_x, input int mask_y,
                                                  input int beats, input logic [3:0] id, input bit send);
      link_packet packet;
      logic [31:0] side;
      logic [4:0] route;
      logic [39:0] offset;
      logic [255:0] data[$];
      logic [31:0] strb[$];
      int group;
      offset = next_offset(0);
      side = head_side(KIND_WRITE, op, 4'(mask_y), 4'(mask_x), 4'(sy), 4'(sx), 4'(dst_y), 4'(dst_x));
      packet = new();
      packet.flits.push_back(make_flit(op == OP_RELEASE, 1'b0, side, descriptor(tile_address(dst_x, dst_y, offset), 8'(beats - 1), 3'd5, 2'd1, id)));
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] value;
        value = random_data();
        data.push_back(value);
        strb.push_back(32'hFFFF_FFFF);
        packet.flits.push_back(make_flit(op == OP_RELEASE, beat == beats - 1, 32'hFFFF_FFFF, value));
      end
      packet.source = in_port;
      packet.strict = 1;
      packet.tag = $sformatf("%s from (%0d,%0d) on %s", op == OP_RELEASE ? "release" : "multicast", sx, sy, port_name(in_port));
      route = mcast_fork(in_port, tx, ty, side, bound_x, bound_y);
      if (op == OP_RELEASE && beats != BARRIER_BEATS) fail($sformatf("bench: %s with %0d beats", packet.tag, beats));
      if (beats > WRITE_PACKET_BEATS) fail($sformatf("bench: %s with %0d beats, longer than a write packet", packet.tag, beats));
      group_next++;
      group = group_next;
      for (int o = 0; o < 4; o++) begin
        if (route[o]) begin
          link_packet copy;
          copy = packet.clone();
          copy.group = group;
          expect_packet(o, copy);
        end
      end
      if (route[PORT_L]) begin
        local_write write;
        write = expect_local_write(tile_address(dst_x, dst_y, offset), beats - 1, data, strb, null, packet.tag);
        if (op == OP_MCAST) expect_b_to(sx, sy, id, offset[38] ? RESP_SLVERR : RESP_OKAY, packet.tag);
        if (op == OP_RELEASE) begin
          if (release_bound && !release_free()) fail($sformatf("bench: %s reaches this tile while an earlier release is not yet written", packet.tag));
          release_write = write;
        end
      end
      if (send) send_packet(in_port, packet);
      return packet;
    endfunction

    static function master_txn new_write(input logic [47:0] addr, input int len, input logic [3:0] id, input logic [19:0] user);
      master_txn txn;
      txn = new();
      txn.is_write = 1;
      txn.addr = addr;
      txn.len = len;
      txn.id = id;
      txn.user = user;
      for (int beat = 0; beat <= len; beat++) begin
        txn.data.push_back(random_data());
        txn.strb.push_back(($urandom_range(3) == 0) ? $urandom : 32'hFFFF_FFFF);
      end
      return txn;
    endfunction

    static function link_packet ni_packet(input logic [31:0] side, input logic [47:0] addr, input int len, input logic [3:0] id,
                                             input logic [255:0] data[$], input logic [31:0] strb[$], input int first, input bit force_strobe);
      link_packet packet;
      packet = new();
      packet.flits.push_back(make_flit(1'b0, 1'b0, side, descriptor(addr, 8'(len), 3'd5, 2'd1, id)));
      for (int beat = 0; beat <= len; beat++) begin
        packet.flits.push_back(make_flit(1'b0, beat == len, force_strobe ? 32'hFFFF_FFFF : strb[first + beat], data[first + beat]));
      end
      packet.source = PORT_L;
      packet.strict = 0;
      return packet;
    endfunction

    // Packets of a unicast burst, each answered with its own B, and one B to the cluster with
    // the worst of them. A packet holds at most 8 beats. A WRAP burst of 8 beats or fewer
    // stays one WRAP packet, and a 16-beat WRAP burst is cut at its wrap point into INCR packets.
    static function void plan_unicast_write(input master_txn txn, input int dx, input int dy);
      bit cut;
      int first;
      int position;
      int count;
      logic [1:0] packet_burst;
      cut = txn.burst == BURST_WRAP && txn.len == 15;
      packet_burst = cut ? BURST_INCR : txn.burst;

      // count the packets first, for the tags
      count = 0;
      first = 0;
      position = int'(txn.addr[8:5]);
      while (first <= txn.len) begin
        int beats;
        beats = next_packet_beats(txn.len + 1 - first, cut, position);
        first += beats;
        position = (position + beats) % 16;
        count++;
      end
      txn.packets = count;
      txn.resp_expected = RESP_OKAY;
      made_packets.delete();
      first = 0;
      position = int'(txn.addr[8:5]);
      for (int index = 0; index < count; index++) begin
        int beats;
        logic [47:0] address;
        logic [1:0] resp;
        string tag;
        beats = next_packet_beats(txn.len + 1 - first, cut, position);
        if (cut) address = {txn.addr[47:40], beat_address(txn.addr[39:0], txn.len, BURST_WRAP, first)};
        else if (txn.burst == BURST_INCR) address = incr_beat_address(txn.addr, txn.size, first);
        else address = txn.addr;
        tag = count == 1 ? txn.tag : $sformatf("%s packet %0d", txn.tag, index);
        if (dx == tx && dy == ty) begin
          logic [255:0] data[$];
          logic [31:0] strb[$];
          local_write write;
          for (int beat = 0; beat < beats; beat++) begin
            data.push_back(txn.data[first + beat]);
            strb.push_back(txn.strb[first + beat]);
          end
          write = expect_local_write(address, beats - 1, data, strb, txn, tag);
          write.burst = packet_burst;
          txn.local_expected++;
          resp = address[38] ? RESP_SLVERR : RESP_OKAY;
        end else begin
          link_packet packet;
          packet = ni_packet(head_side(KIND_WRITE, OP_UNICAST, 4'h0, 4'h0, 4'(ty), 4'(tx), 4'(dy), 4'(dx)), address, beats - 1, txn.id, txn.data, txn.strb, first, 0);
          packet.flits[0].data[58:56] = txn.size;
          packet.flits[0].data[60:59] = packet_burst;
          packet.tag = tag;
          expect_packet(unicast_port(tx, ty, dx, dy), packet);
          made_packets.push_back(packet);
          txn.remote_expected++;
          resp = error_tiles[dy*16+dx] ? RESP_SLVERR : RESP_OKAY;
          if (error_packet_mask[index]) begin
            packet_resp[address] = RESP_SLVERR;
            resp = RESP_SLVERR;
          end
        end
        if (resp > txn.resp_expected) txn.resp_expected = resp;
        txn_by_addr[address] = txn;
        first += beats;
        position = (position + beats) % 16;
      end
    endfunction

    // unicast WRAP write of 2, 4, 8 or 16 beats, starting at one beat of its window
    static function master_txn master_wrap_write(input int dx, input int dy, input int beats, input int start_beat, input logic [3:0] id);
      master_txn txn;
      logic [39:0] offset;
      offset = next_offset(0) + 40'(start_beat * 32);
      txn = new_write(tile_address(dx, dy, offset), beats - 1, id, 20'h0);
      txn.burst = BURST_WRAP;
      txn.tag = $sformatf("WRAP write id %0d to (%0d,%0d), %0d beats from beat %0d", id, dx, dy, beats, start_beat);
      plan_unicast_write(txn, dx, dy);
      aw_queue.push_back(txn);
      return txn;
    endfunction

    static function master_txn master_write(input int dx, input int dy, input int len, input logic [3:0] id,
                                               input logic [3:0] op, input int mask_x, input int mask_y);
      master_txn txn;
      logic [39:0] offset;
      logic [19:0] user;
      offset = next_offset(0);
      user = {op, 4'(mask_y), 4'(mask_x), 4'(dy), 4'(dx)};
      txn = new_write(tile_address(dx, dy, offset), len, id, op == OP_UNICAST ? 20'h0 : user);
      txn.tag = $sformatf("write id %0d to (%0d,%0d) op %0d masks %0d,%0d len %0d bounds %0d,%0d", id, dx, dy, op, mask_x, mask_y, len, bound_x, bound_y);
      if (op == OP_UNICAST) begin
        plan_unicast_write(txn, dx, dy);
      end else if (op == OP_MCAST) begin
        int first;
        int packet_index;
        logic [31:0] side;
        logic [4:0] route;
        side = head_side(KIND_WRITE, OP_MCAST, 4'(mask_y), 4'(mask_x), 4'(ty), 4'(tx), 4'(dy), 4'(dx));
        route = mcast_fork(PORT_L, tx, ty, side, bound_x, bound_y);
        txn.resp_expected = RESP_OKAY;
        first = 0;

        // a match set with no tile inside MESH_BOUNDS is answered DECERR, nothing injected
        if (match_set(4'(dx), 4'(mask_x), bound_x) == 0 || match_set(4'(dy), 4'(mask_y), bound_y) == 0) begin
          txn.resp_expected = RESP_DECERR;
          first = len + 1;
        end
        packet_index = 0;
        while (first <= len) begin
          int beats;
          logic [47:0] address;
          int group;
          beats = (len + 1 - first) > WRITE_PACKET_BEATS ? WRITE_PACKET_BEATS : (len + 1 - first);
          address = incr_beat_address(txn.addr, txn.size, first);
          txn_by_addr[address] = txn;
          group_next++;
          group = group_next;
          for (int o = 0; o < 4; o++) begin
            if (route[o]) begin
              link_packet packet;
              logic [255:0] reach;
              packet = ni_packet(side, address, beats - 1, id, txn.data, txn.strb, first, 0);
              packet.flits[0].data[58:56] = txn.size;
              packet.group = group;
              packet.tag = $sformatf("%s packet %0d", txn.tag, packet_index);
              expect_packet(o, packet);
              reach = mcast_reach(o, tx, ty, side, bound_x, bound_y);
              txn.remote_expected += count_bits(reach);
              if ((reach & error_tiles) != 0) txn.resp_expected = RESP_SLVERR;
            end
          end
          if (route[PORT_L]) begin
            logic [255:0] data[$];
            logic [31:0] strb[$];
            for (int beat = 0; beat < beats; beat++) begin
              data.push_back(txn.data[first + beat]);
              strb.push_back(txn.strb[first + beat]);
            end
            void'(expect_local_write(address, beats - 1, data, strb, txn, $sformatf("%s packet %0d local copy", txn.tag, packet_index)));
            txn.local_expected++;
            if (address[38]) txn.resp_expected = RESP_SLVERR;
          end
          first += beats;
          packet_index++;
        end
      end else if (is_rejected_write(op, len)) begin
        txn.resp_expected = RESP_SLVERR;
      end
      aw_queue.push_back(txn);
      return txn;
    endfunction

    static function master_txn master_read(input int dx, input int dy, input int len, input logic [3:0] id);
      return master_read_burst(dx, dy, len, id, BURST_INCR, 0);
    endfunction

    static function master_txn master_read_burst(input int dx, input int dy, input int len, input logic [3:0] id,
                                                    input logic [1:0] burst, input int start_beat);
      master_txn txn;
      logic [39:0] offset;
      offset = next_offset(1) + 40'(start_beat * 32);
      txn = new();
      txn.is_write = 0;
      txn.addr = tile_address(dx, dy, offset);
      txn.len = len;
      txn.id = id;
      txn.burst = burst;
      txn.tag = $sformatf("read id %0d of (%0d,%0d) len %0d", id, dx, dy, len);
      if (burst == BURST_WRAP) txn.tag = $sformatf("WRAP read id %0d of (%0d,%0d), %0d beats from beat %0d", id, dx, dy, len + 1, start_beat);
      for (int beat = 0; beat <= len; beat++) begin
        txn.read_expected.push_back(initial_data(beat_address(offset, len, burst, beat)));
      end
      if (dx == tx && dy == ty) begin
        local_read read;
        read = new();
        read.offset = offset;
        read.tile = txn.addr[47:40];
        read.len = len;
        read.size = 3'd5;
        read.burst = burst;
        read.txn = txn;
        read.tag = txn.tag;
        read_pool.push_back(read);
        txn.local_expected = 1;
      end else begin
        link_packet packet;
        packet = new();
        packet.flits.push_back(make_flit(1'b0, 1'b1, head_side(KIND_READ, OP_UNICAST, 4'h0, 4'h0, 4'(ty), 4'(tx), 4'(dy), 4'(dx)),
                                         descriptor(txn.addr, 8'(len), 3'd5, burst, id)));
        packet.source = PORT_L;
        packet.strict = 0;
        packet.tag = txn.tag;
        expect_packet(unicast_port(tx, ty, dx, dy), packet);
        txn.remote_expected = 1;
        txn.resp_expected = error_tiles[dy*16+dx] ? RESP_SLVERR : RESP_OKAY;
      end
      txn_by_addr[txn.addr] = txn;
      ar_queue.push_back(txn);
      return txn;
    endfunction

    // INT32 lanes whose order across the flows flips with the beat, with the signed extremes
    // in lane 6 and values on both sides of zero in lane 7
    static function logic [255:0] ordered_operand(input int flow, input int beat);
      logic [255:0] value;
      for (int lane = 0; lane < 6; lane++) begin
        logic [31:0] base;
        logic [31:0] step;
        base = 32'(lane - 3) * 32'h0123_4567 + 32'(beat);
        step = 32'h0001_0001 * 32'(lane + 1);
        value[lane*32 +: 32] = (lane + beat) % 2 == 0 ? base + 32'(flow) * step : base - 32'(flow) * step;
      end
      value[6*32 +: 32] = (flow + beat) % 2 == 0 ? 32'h8000_0000 + 32'(flow) : 32'h7FFF_FFFF - 32'(flow);
      value[7*32 +: 32] = (flow + beat) % 2 == 0 ? -32'(flow + 1) : 32'(flow + 1);
      return value;
    endfunction

    static function logic [255:0] operand(input logic [3:0] op);
      logic [255:0] value;
      value = random_data();
      case (op)
        OP_INT_AND: value = ~(random_data() & random_data() & random_data());
        OP_INT_OR: value = random_data() & random_data() & random_data();
        OP_BARRIER: value = $urandom_range(7) == 0 ? ~(random_data() & random_data() & random_data() & random_data()) : '1;
        OP_FP32_ADD: for (int i = 0; i < 8; i++) value[i*32 +: 32] = real_to_float(real'(int'($urandom_range(2000)) - 1000), 23);
        OP_FP32_MAX: for (int i = 0; i < 8; i++) value[i*32 +: 32] = real_to_float(real'(int'($urandom_range(200000)) - 100000) / 64.0, 23);
        OP_BF16_ADD: for (int i = 0; i < 16; i++) begin
          logic [31:0] wide;
          wide = real_to_float(real'(int'($urandom_range(80)) - 40), 7);
          value[i*16 +: 16] = wide[31:16];
        end
        OP_BF16_MAX: for (int i = 0; i < 16; i++) begin
          logic [31:0] wide;
          wide = real_to_float(real'(int'($urandom_range(6000)) - 3000) / 8.0, 7);
          value[i*16 +: 16] = wide[31:16];
        end
        default: value = random_data();
      endcase
      return value;
    endfunction

    static function reduction_job make_reduction(input logic [3:0] op, input int root_x, input int root_y, input int base_x,
                                                    input int base_y, input int mask_x, input int mask_y, input int beats,
                                                    input logic [3:0] id);
      reduction_job job;
      logic [39:0] offset;
      int flows;
      int first;
      job = new();
      if (op == OP_BARRIER && beats != BARRIER_BEATS) fail($sformatf("bench: barrier with %0d beats", beats));
      offset = next_offset(0);
      job.addr = tile_address(root_x, root_y, offset);
      job.id = id;
      job.beats = beats;
      job.side = head_side(KIND_WRITE, op, 4'(mask_y), 4'(mask_x), 4'(base_y & ~mask_y), 4'(base_x & ~mask_x), 4'(root_y), 4'(root_x));
      job.expect_set = reduce_expect(tx, ty, job.side, bound_x, bound_y);
      job.root_here = root_x == tx && root_y == ty;
      job.tag = $sformatf("reduction op %0d root (%0d,%0d) inputs %05b", op, root_x, root_y, job.expect_set);
      flows = 0;
      first = -1;

      // Fill each input's contributions in a plain queue and copy it whole. Verilator 5.046
      // carries elements from one queue to the next when push_back indexes an unpacked array
      // of queues with a loop variable, which gave every input the same values.
      for (int p = 0; p < 5; p++) begin
        if (job.expect_set[p]) begin
          logic [255:0] values[$];
          values.delete();
          for (int beat = 0; beat < beats; beat++) values.push_back(ordered_lanes ? ordered_operand(flows, beat) : operand(op));
          job.contribution[p] = values;
          if (job.contribution[p].size() != beats) fail($sformatf("bench: input %s holds %0d contributions of %0d", port_name(p), job.contribution[p].size(), beats));
          if (first >= 0 && op != OP_BARRIER && job.contribution[p] == job.contribution[first]) begin
            fail($sformatf("bench: inputs %s and %s contribute the same values, so the merge is not checked", port_name(first), port_name(p)));
          end
          flows++;
          if (first < 0) first = p;
        end
      end
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] value;
        value = job.contribution[first][beat];
        for (int p = first + 1; p < 5; p++) begin
          if (job.expect_set[p]) value = reduce_combine(op, value, job.contribution[p][beat]);
        end
        job.result.push_back(value);
      end
      job.packets = packet_count(beats);
      if (job.root_here) begin
        logic [31:0] strb[$];
        for (int beat = 0; beat < beats; beat++) strb.push_back(32'hFFFF_FFFF);

        // every packet of the burst is merged and written on its own
        for (int index = 0; index < job.packets; index++) begin
          logic [255:0] data[$];
          logic [31:0] packet_strb[$];
          int start;
          start = index * WRITE_PACKET_BEATS;
          for (int beat = 0; beat < packet_beats(beats, index); beat++) begin
            data.push_back(job.result[start + beat]);
            packet_strb.push_back(32'hFFFF_FFFF);
          end
          job.result_writes.push_back(expect_local_write(incr_beat_address(job.addr, 3'd5, start), packet_beats(beats, index) - 1, data, packet_strb, null,
                                                         $sformatf("%s result packet %0d", job.tag, index)));
        end
        if (op == OP_BARRIER) begin
          logic [31:0] release_side;
          logic [4:0] route;
          int group;
          release_side = head_side(KIND_WRITE, OP_RELEASE, 4'(mask_y), 4'(mask_x), 4'(ty), 4'(tx), job.side[15:12], job.side[11:8]);
          route = mcast_fork(PORT_L, tx, ty, release_side, bound_x, bound_y);
          group_next++;
          group = group_next;
          for (int o = 0; o < 4; o++) begin
            if (route[o]) begin
              link_packet packet;
              packet = ni_packet(release_side, job.addr, beats - 1, id, job.result, strb, 0, 1);
              foreach (packet.flits[f]) packet.flits[f].vc = 1;
              packet.group = group;
              packet.head_data_mask = '0;
              packet.body_data_mask = '0;
              packet.body_side_mask = '0;
              packet.payload_note = 1;
              packet.tag = {job.tag, " release"};
              expect_packet(o, packet);
              job.release_packets.push_back(packet);
            end
          end

          // The root writes the barrier result once, so its own copy of the release is not
          // written again when the root is itself a contributor.
        end
      end else begin
        for (int index = 0; index < job.packets; index++) begin
          link_packet packet;
          packet = contribution_packet(job, index, job.result);
          packet.tag = $sformatf("%s result packet %0d", job.tag, index);
          job.result_packets.push_back(packet);
          expect_packet(unicast_port(tx, ty, root_x, root_y), packet);
        end
      end
      return job;
    endfunction

    // one packet of a reduction burst, every strobe set, address advanced per packet
    static function link_packet contribution_packet(input reduction_job job, input int index, input logic [255:0] data[$]);
      logic [31:0] strb[$];
      int start;
      start = index * WRITE_PACKET_BEATS;
      return ni_packet(job.side, incr_beat_address(job.addr, 3'd5, start), packet_beats(job.beats, index) - 1, job.id, data, strb, start, 1);
    endfunction

    // the contributions of one input, packet by packet, sent in order on its link
    static function void send_contribution(input reduction_job job, input int port);
      for (int index = 0; index < job.packets; index++) begin
        link_packet packet;
        packet = contribution_packet(job, index, job.contribution[port]);
        packet.tag = $sformatf("%s contribution on %s packet %0d", job.tag, port_name(port), index);
        send_packet(port, packet);
      end
    endfunction

    static function void inject_reduction(input reduction_job job, input logic [4:0] ports);
      for (int p = 0; p < 4; p++) begin
        if (job.expect_set[p] && ports[p]) send_contribution(job, p);
      end
      if (job.expect_set[PORT_L] && ports[PORT_L]) begin
        master_txn txn;
        txn = new();
        txn.is_write = 1;
        txn.addr = job.addr;
        txn.len = job.beats - 1;
        txn.id = job.id;
        txn.user = {side_op(job.side), side_mask_y(job.side), side_mask_x(job.side), side_dst_y(job.side), side_dst_x(job.side)};
        txn.data = job.contribution[PORT_L];
        for (int beat = 0; beat < job.beats; beat++) txn.strb.push_back(32'hFFFF_FFFF);
        txn.resp_expected = RESP_OKAY;
        txn.tag = {job.tag, " local contribution"};
        job.local_txn = txn;
        aw_queue.push_back(txn);
      end
    endfunction

    static function bit reduction_done(input reduction_job job);
      foreach (job.result_writes[i]) begin
        if (!job.result_writes[i].done) return 0;
      end
      foreach (job.result_packets[i]) begin
        if (!job.result_packets[i].done) return 0;
      end
      return 1;
    endfunction

    // cycle in which the last result packet of a reduction was complete
    static function int reduction_done_cycle(input reduction_job job);
      int last;
      last = -1;
      foreach (job.result_writes[i]) begin
        if (job.result_writes[i].done_cycle > last) last = job.result_writes[i].done_cycle;
      end
      foreach (job.result_packets[i]) begin
        if (job.result_packets[i].done_cycle > last) last = job.result_packets[i].done_cycle;
      end
      return last;
    endfunction

    static function int pending_count();
      int total;
      total = write_pool.size() + read_pool.size() + aw_queue.size() + ar_queue.size() + scheduled_due.size() + slave_aw.size() + slave_ar.size() + slave_b.size();
      if (aw_current != null) total++;
      if (ar_current != null) total++;
      for (int d = 0; d < 4; d++) begin
        total += queued_flits(d);
        for (int v = 0; v < 2; v++) total += pool[d][v].size();
      end
      for (int i = 0; i < 16; i++) total += write_outstanding[i].size() + read_outstanding[i].size();
      return total;
    endfunction

    static function void report_pending(input string label);
      fail($sformatf("%s: traffic still pending", label));
      for (int d = 0; d < 4; d++) begin
        for (int v = 0; v < 2; v++) begin
          if (pool[d][v].size() > 0) $display("  expected on %s VC%0d: %0d packets, first '%s'", port_name(d), v, pool[d][v].size(), pool[d][v][0].tag);
        end
        if (queued_flits(d) > 0) $display("  %0d flits not yet sent on %s (credits VC0 %0d VC1 %0d)", queued_flits(d), port_name(d), credits[d][0], credits[d][1]);
      end
      if (write_pool.size() > 0) $display("  %0d writes expected at axi_mst_, first '%s'", write_pool.size(), write_pool[0].tag);
      if (read_pool.size() > 0) $display("  %0d reads expected at axi_mst_, first '%s'", read_pool.size(), read_pool[0].tag);
      for (int i = 0; i < 16; i++) begin
        if (write_outstanding[i].size() > 0) $display("  axi_slv_ write id %0d waits for B: '%s' (%0d of %0d mesh responses delivered)", i, write_outstanding[i][0].tag, write_outstanding[i][0].remote_delivered, write_outstanding[i][0].remote_expected);
        if (read_outstanding[i].size() > 0) $display("  axi_slv_ read id %0d waits for R: '%s'", i, read_outstanding[i][0].tag);
      end
      if (aw_queue.size() > 0 || aw_current != null) $display("  axi_slv_ AW not accepted: %0d queued", aw_queue.size() + (aw_current != null ? 1 : 0));
      if (w_txn_queue.size() > 0) $display("  axi_slv_ W beats not accepted: %0d", w_txn_queue.size());
      if (ar_queue.size() > 0 || ar_current != null) $display("  axi_slv_ AR not accepted");
    endfunction

    // forget what a failed step still expects, so the next step is judged on its own
    static function void drop_expectations();
      for (int d = 0; d < 4; d++) begin
        for (int v = 0; v < 2; v++) pool[d][v].delete();
      end
      write_pool.delete();
      read_pool.delete();
      release_write = null;
      for (int i = 0; i < 16; i++) begin
        write_outstanding[i].delete();
        read_outstanding[i].delete();
      end
    endfunction

    static task wait_quiet(input int limit, input string label);
      int waited;
      waited = 0;
      while (pending_count() > 0 && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (20) @(posedge clk_core);
      quiet_failed = pending_count() > 0;
      if (quiet_failed) begin
        report_pending(label);
        drop_expectations();
      end else begin
        progress($sformatf("%s: all traffic delivered and checked", label));
      end
    endtask

    static task wait_cycles(input int count);
      repeat (count) @(posedge clk_core);
    endtask

    // A step that stalls leaves the block stuck, so reset it before the next step.
    static task wait_or_recover(input int limit, input string label);
      wait_quiet(limit, label);
      if (quiet_failed) begin
        progress($sformatf("%s: core reset to recover before the next step", label));
        core_reset(10);
        defaults();
        wait_cycles(20);
      end
    endtask

    static task core_reset(input int cycles);
      @(negedge clk_core);
      rst_core_n = 0;
      repeat (cycles) @(negedge clk_core);
      rst_core_n = 1;
      group_first.delete();
      bound_x = 4'd15;
      bound_y = 4'd15;
    endtask

    // Move the tile to other straps. The straps change only inside a core reset, so the
    // block sees them as static.
    static task retile(input int x, input int y);
      fork
        core_reset(10);
        begin
          repeat (3) @(negedge clk_core);
          tx = x;
          ty = y;
          tile_x = 4'(x);
          tile_y = 4'(y);
        end
      join
      defaults();
      wait_cycles(20);
      progress($sformatf("tile moved to (%0d,%0d) under a core reset", x, y));
    endtask

    static task cfg_reset(input int cycles);
      @(negedge clk_cfg);
      rst_cfg_n = 0;
      repeat (cycles) @(negedge clk_cfg);
      rst_cfg_n = 1;
    endtask

    static task defaults();
      for (int d = 0; d < 4; d++) begin
        link_hold[d] = 0;
        link_gap_pct[d] = 0;
        drain_pct[d] = 100;
        drain_hold[d] = 0;
        drain_grant[d][0] = 0;
        drain_grant[d][1] = 0;
        record_on[d] = 0;
        response_delay[d] = 8;
      end
      response_jitter = 4;
      error_tiles = '0;
      master_gap_pct = 0;
      master_bready_pct = 100;
      master_rready_pct = 100;
      slave_aw_ready_pct = 100;
      slave_w_ready_pct = 100;
      slave_ar_ready_pct = 100;
      slave_b_delay = 2;
      slave_r_delay = 2;
      slave_r_gap_pct = 0;
      slave_reorder = 0;
      fpu_allowed_ops = 4'hF;
    endtask

    static task finish_run();
      $display("BENCH summary: %0d errors, %0d notes, %0d cycles, flits out N %0d E %0d S %0d W %0d, axi_mst_ AW %0d W %0d AR %0d, axi_slv_ B %0d R %0d, DECERR %0d, fpu requests %0d",
               errors, notes, cycle, link_flits_out[0], link_flits_out[1], link_flits_out[2], link_flits_out[3],
               mst_aw_count, mst_w_count, mst_ar_count, slv_b_count, slv_r_count, decerr_count, fpu_requests);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

`include "arles_tb_tests.svh"

  endclass

  // ------------------------------------------------------------------
  // run control
  // ------------------------------------------------------------------

  initial begin
    errors = 0;
    notes = 0;
    decerr_count = 0;
    packets_since_release = 0;
    error_packet_mask = 0;
    ordered_lanes = 0;
    release_bound = 1;
    cycle = 0;
    group_next = 0;
    address_next = 0;
    period_ns = 0.943;
    seed = 1;
    test_name = "workload";
    watchdog_cycles = 60000;

    // A link accepts flits from the second clk_core cycle after rst_core_n rises at the pin
    // (the cycle that ends at edge R+2), and a neighbor with the same synchronizer sends no
    // earlier. A gap of 0 presents a flit in the first cycle, which is outside the specification.
    link_reset_gap = 1;
    random_cycles = 15000;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("link_reset_gap=%d", link_reset_gap));
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    half_low_ns = $floor(period_ns * 500.0) / 1000.0;
    half_high_ns = period_ns - half_low_ns;
    tx = 5;
    ty = 5;
    void'($value$plusargs("tile_x=%d", tx));
    void'($value$plusargs("tile_y=%d", ty));
    bound_x = 4'd15;
    bound_y = 4'd15;
    tile_x = 4'(tx);
    tile_y = 4'(ty);
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_rready = 0;
    cfg_awaddr = '0;
    cfg_araddr = '0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    for (int d = 0; d < 4; d++) begin
      link_in_valid[d] = 0;
      link_in_vc[d] = 0;
      link_in_last[d] = 0;
      link_in_side[d] = '0;
      link_in_data[d] = '0;
      link_in_credit[d] = '0;
    end
    bench::defaults();
    $display("BENCH test=%s seed=%0d clk_core %0.3f ns tile (%0d,%0d)", test_name, seed, period_ns, tx, ty);
    clock_run = 1;
    repeat (12) @(posedge clk_core);
    @(negedge clk_core);
    rst_cfg_n = 1;
    rst_core_n = 1;
    repeat (12) @(posedge clk_core);
    bench::run_test(test_name);
    repeat (10) @(posedge clk_core);
    bench::finish_run();
  end

  // stop a run that hangs
  initial begin
    wait (clock_run);
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles) begin
        bench::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        bench::report_pending("watchdog");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

endmodule
