// Arles-RTR tile router
module arles_rtr
  import arles_pkg::*;
#(
  parameter int INT_LANES = 4,
  parameter int FPU_LATENCY = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic [3:0]   tile_x,
  input  logic [3:0]   tile_y,

  // Scan chains are stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         link_n_in_valid,
  input  logic         link_n_in_vc,
  input  logic         link_n_in_last,
  input  logic [31:0]  link_n_in_side,
  input  logic [255:0] link_n_in_data,
  input  logic [1:0]   link_n_in_credit,
  output logic         link_n_out_valid,
  output logic         link_n_out_vc,
  output logic         link_n_out_last,
  output logic [31:0]  link_n_out_side,
  output logic [255:0] link_n_out_data,
  output logic [1:0]   link_n_out_credit,

  input  logic         link_e_in_valid,
  input  logic         link_e_in_vc,
  input  logic         link_e_in_last,
  input  logic [31:0]  link_e_in_side,
  input  logic [255:0] link_e_in_data,
  input  logic [1:0]   link_e_in_credit,
  output logic         link_e_out_valid,
  output logic         link_e_out_vc,
  output logic         link_e_out_last,
  output logic [31:0]  link_e_out_side,
  output logic [255:0] link_e_out_data,
  output logic [1:0]   link_e_out_credit,

  input  logic         link_s_in_valid,
  input  logic         link_s_in_vc,
  input  logic         link_s_in_last,
  input  logic [31:0]  link_s_in_side,
  input  logic [255:0] link_s_in_data,
  input  logic [1:0]   link_s_in_credit,
  output logic         link_s_out_valid,
  output logic         link_s_out_vc,
  output logic         link_s_out_last,
  output logic [31:0]  link_s_out_side,
  output logic [255:0] link_s_out_data,
  output logic [1:0]   link_s_out_credit,

  input  logic         link_w_in_valid,
  input  logic         link_w_in_vc,
  input  logic         link_w_in_last,
  input  logic [31:0]  link_w_in_side,
  input  logic [255:0] link_w_in_data,
  input  logic [1:0]   link_w_in_credit,
  output logic         link_w_out_valid,
  output logic         link_w_out_vc,
  output logic         link_w_out_last,
  output logic [31:0]  link_w_out_side,
  output logic [255:0] link_w_out_data,
  output logic [1:0]   link_w_out_credit,

  input  logic         axi_slv_awvalid,
  output logic         axi_slv_awready,
  input  logic [3:0]   axi_slv_awid,
  input  logic [47:0]  axi_slv_awaddr,
  input  logic [7:0]   axi_slv_awlen,
  input  logic [2:0]   axi_slv_awsize,
  input  logic [1:0]   axi_slv_awburst,
  input  logic [19:0]  axi_slv_awuser,
  input  logic         axi_slv_wvalid,
  output logic         axi_slv_wready,
  input  logic [255:0] axi_slv_wdata,
  input  logic [31:0]  axi_slv_wstrb,
  input  logic         axi_slv_wlast,
  output logic         axi_slv_bvalid,
  input  logic         axi_slv_bready,
  output logic [3:0]   axi_slv_bid,
  output logic [1:0]   axi_slv_bresp,
  input  logic         axi_slv_arvalid,
  output logic         axi_slv_arready,
  input  logic [3:0]   axi_slv_arid,
  input  logic [47:0]  axi_slv_araddr,
  input  logic [7:0]   axi_slv_arlen,
  input  logic [2:0]   axi_slv_arsize,
  input  logic [1:0]   axi_slv_arburst,
  output logic         axi_slv_rvalid,
  input  logic         axi_slv_rready,
  output logic [3:0]   axi_slv_rid,
  output logic [255:0] axi_slv_rdata,
  output logic [1:0]   axi_slv_rresp,
  output logic         axi_slv_rlast,

  output logic         axi_mst_awvalid,
  input  logic         axi_mst_awready,
  output logic [3:0]   axi_mst_awid,
  output logic [47:0]  axi_mst_awaddr,
  output logic [7:0]   axi_mst_awlen,
  output logic [2:0]   axi_mst_awsize,
  output logic [1:0]   axi_mst_awburst,
  output logic         axi_mst_wvalid,
  input  logic         axi_mst_wready,
  output logic [255:0] axi_mst_wdata,
  output logic [31:0]  axi_mst_wstrb,
  output logic         axi_mst_wlast,
  input  logic         axi_mst_bvalid,
  output logic         axi_mst_bready,
  input  logic [3:0]   axi_mst_bid,
  input  logic [1:0]   axi_mst_bresp,
  output logic         axi_mst_arvalid,
  input  logic         axi_mst_arready,
  output logic [3:0]   axi_mst_arid,
  output logic [47:0]  axi_mst_araddr,
  output logic [7:0]   axi_mst_arlen,
  output logic [2:0]   axi_mst_arsize,
  output logic [1:0]   axi_mst_arburst,
  input  logic         axi_mst_rvalid,
  output logic         axi_mst_rready,
  input  logic [3:0]   axi_mst_rid,
  input  logic [255:0] axi_mst_rdata,
  input  logic [1:0]   axi_mst_rresp,
  input  logic         axi_mst_rlast,

  output logic         fpu_req_valid,
  output logic [2:0]   fpu_req_op,
  output logic [255:0] fpu_req_a,
  output logic [255:0] fpu_req_b,
  input  logic         fpu_rsp_valid,
  input  logic [255:0] fpu_rsp_data,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp
);

  logic                            core_rst_n;
  logic                            cfg_rst_n;
  logic [3:0]                      bound_x;
  logic [3:0]                      bound_y;

  // input offers
  logic [NUM_PORTS-1:0]            off_valid;
  logic [NUM_PORTS-1:0]            off_vc;
  logic [NUM_PORTS-1:0]            off_head;
  logic [NUM_PORTS-1:0]            off_last;
  logic [NUM_PORTS-1:0][4:0]       off_route;
  logic [NUM_PORTS-1:0]            off_reduce;
  logic [3:0][1:0]                 off_next_reduce;
  logic [3:0][1:0][HDR_W-1:0]      off_next_header;
  logic [3:0][1:0][4:0]            off_next_index;
  logic [3:0][1:0][4:0]            off_next_expect;
  logic [NUM_PORTS-1:0]            off_mcast;
  logic [NUM_PORTS-1:0]            sa_gnt;
  logic [NUM_PORTS-1:0]            red_gnt;
  logic [3:0]                      gnt;
  // The crossbar takes its valid bits from the allocator, so the local read valid has no load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]            rd_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  flit_t [NUM_PORTS-1:0]           rd_flit;

  // reduction side of the inputs, slot 4 from the local pick lane
  logic                            pick_valid;
  logic                            pick_last;
  logic [HDR_W-1:0]                pick_header;
  logic [4:0]                      pick_index;
  logic [4:0]                      pick_expect;
  logic                            pick_rd_valid;
  flit_t                           pick_rd_flit;
  logic [NUM_PORTS-1:0]            red_off_last;
  logic [NUM_PORTS-1:0]            red_rd_valid;
  flit_t [NUM_PORTS-1:0]           red_rd_flit;

  // switch and outputs
  localparam int XBAR_COPIES = 2;
  logic [3:0][1:0]                 link_in_credit;
  logic [1:0]                      ej_credit;
  logic [XBAR_COPIES-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] xbar_sel_replica;
  logic [NUM_PORTS-1:0]            xbar_valid;
  flit_t [NUM_PORTS-1:0]           xbar_flit;
  logic                            ej_valid;
  logic                            ej_vc;
  logic                            ej_last;
  logic [SIDE_W-1:0]               ej_side;
  logic [DATA_W-1:0]               ej_data;
  flit_t                           ej_flit;

  // local injection
  logic                            ni_req_valid;
  flit_t                           ni_req_flit;
  logic                            ni_req_ready;
  logic                            ni_rsp_valid;
  flit_t                           ni_rsp_flit;
  logic                            ni_rsp_ready;
  logic                            res_valid;
  flit_t                           res_flit;
  logic                            res_ready;

  // register crossing
  logic                            request_toggle;
  logic                            request_write;
  logic [9:0]                      write_address;
  logic [31:0]                     write_data;
  logic [3:0]                      write_strobe;
  logic [9:0]                      read_address;
  logic                            acknowledge_toggle;
  logic [31:0]                     response_data;
  logic                            response_error;

  // events
  logic [NUM_PORTS-1:0]            evt_out;
  logic [1:0]                      evt_mcast;
  logic                            evt_red_op;
  logic                            evt_red_result;
  logic                            evt_table_full;
  logic                            evt_aw;
  logic                            evt_ar;
  logic                            evt_err;

  // Tie off scan outputs
  assign scan_out = '0;

  // Register the straps
  // The straps are static, so they are sampled in every cycle, reset or not. The coordinate is then
  // right from the first clk_core edge, and the pins reach no route compute in the same cycle.
  logic [3:0] tile_x_q;
  logic [3:0] tile_y_q;

  always_ff @(posedge clk_core) begin
    tile_x_q <= tile_x;
    tile_y_q <= tile_y;
  end

  // Synchronize resets
  reset_sync u_rst_core_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_rst_cfg_sync (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .rst_out_n(cfg_rst_n)
  );

  // Queue north input
  input_queue #(
    .PORT(PORT_N)
  ) u_in_n (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_x         (tile_x_q),
    .tile_y         (tile_y_q),
    .bound_x        (bound_x),
    .bound_y        (bound_y),
    .in_valid       (link_n_in_valid),
    .in_vc          (link_n_in_vc),
    .in_last        (link_n_in_last),
    .in_side        (link_n_in_side),
    .in_data        (link_n_in_data),
    .out_credit     (link_n_out_credit),
    .off_valid      (off_valid[PORT_N]),
    .off_vc         (off_vc[PORT_N]),
    .off_head       (off_head[PORT_N]),
    .off_last       (off_last[PORT_N]),
    .off_route      (off_route[PORT_N]),
    .off_reduce     (off_reduce[PORT_N]),
    .off_next_reduce(off_next_reduce[PORT_N]),
    .off_next_header(off_next_header[PORT_N]),
    .off_next_index (off_next_index[PORT_N]),
    .off_next_expect(off_next_expect[PORT_N]),
    .off_mcast      (off_mcast[PORT_N]),
    .gnt            (gnt[PORT_N]),
    .rd_valid       (rd_valid[PORT_N]),
    .rd_flit        (rd_flit[PORT_N])
  );

  // Queue east input
  input_queue #(
    .PORT(PORT_E)
  ) u_in_e (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_x         (tile_x_q),
    .tile_y         (tile_y_q),
    .bound_x        (bound_x),
    .bound_y        (bound_y),
    .in_valid       (link_e_in_valid),
    .in_vc          (link_e_in_vc),
    .in_last        (link_e_in_last),
    .in_side        (link_e_in_side),
    .in_data        (link_e_in_data),
    .out_credit     (link_e_out_credit),
    .off_valid      (off_valid[PORT_E]),
    .off_vc         (off_vc[PORT_E]),
    .off_head       (off_head[PORT_E]),
    .off_last       (off_last[PORT_E]),
    .off_route      (off_route[PORT_E]),
    .off_reduce     (off_reduce[PORT_E]),
    .off_next_reduce(off_next_reduce[PORT_E]),
    .off_next_header(off_next_header[PORT_E]),
    .off_next_index (off_next_index[PORT_E]),
    .off_next_expect(off_next_expect[PORT_E]),
    .off_mcast      (off_mcast[PORT_E]),
    .gnt            (gnt[PORT_E]),
    .rd_valid       (rd_valid[PORT_E]),
    .rd_flit        (rd_flit[PORT_E])
  );

  // Queue south input
  input_queue #(
    .PORT(PORT_S)
  ) u_in_s (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_x         (tile_x_q),
    .tile_y         (tile_y_q),
    .bound_x        (bound_x),
    .bound_y        (bound_y),
    .in_valid       (link_s_in_valid),
    .in_vc          (link_s_in_vc),
    .in_last        (link_s_in_last),
    .in_side        (link_s_in_side),
    .in_data        (link_s_in_data),
    .out_credit     (link_s_out_credit),
    .off_valid      (off_valid[PORT_S]),
    .off_vc         (off_vc[PORT_S]),
    .off_head       (off_head[PORT_S]),
    .off_last       (off_last[PORT_S]),
    .off_route      (off_route[PORT_S]),
    .off_reduce     (off_reduce[PORT_S]),
    .off_next_reduce(off_next_reduce[PORT_S]),
    .off_next_header(off_next_header[PORT_S]),
    .off_next_index (off_next_index[PORT_S]),
    .off_next_expect(off_next_expect[PORT_S]),
    .off_mcast      (off_mcast[PORT_S]),
    .gnt            (gnt[PORT_S]),
    .rd_valid       (rd_valid[PORT_S]),
    .rd_flit        (rd_flit[PORT_S])
  );

  // Queue west input
  input_queue #(
    .PORT(PORT_W)
  ) u_in_w (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_x         (tile_x_q),
    .tile_y         (tile_y_q),
    .bound_x        (bound_x),
    .bound_y        (bound_y),
    .in_valid       (link_w_in_valid),
    .in_vc          (link_w_in_vc),
    .in_last        (link_w_in_last),
    .in_side        (link_w_in_side),
    .in_data        (link_w_in_data),
    .out_credit     (link_w_out_credit),
    .off_valid      (off_valid[PORT_W]),
    .off_vc         (off_vc[PORT_W]),
    .off_head       (off_head[PORT_W]),
    .off_last       (off_last[PORT_W]),
    .off_route      (off_route[PORT_W]),
    .off_reduce     (off_reduce[PORT_W]),
    .off_next_reduce(off_next_reduce[PORT_W]),
    .off_next_header(off_next_header[PORT_W]),
    .off_next_index (off_next_index[PORT_W]),
    .off_next_expect(off_next_expect[PORT_W]),
    .off_mcast      (off_mcast[PORT_W]),
    .gnt            (gnt[PORT_W]),
    .rd_valid       (rd_valid[PORT_W]),
    .rd_flit        (rd_flit[PORT_W])
  );

  // Merge local sources
  local_input u_local (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_x         (tile_x_q),
    .tile_y         (tile_y_q),
    .bound_x        (bound_x),
    .bound_y        (bound_y),
    .ni_req_valid   (ni_req_valid),
    .ni_req_flit    (ni_req_flit),
    .ni_req_ready   (ni_req_ready),
    .ni_rsp_valid   (ni_rsp_valid),
    .ni_rsp_flit    (ni_rsp_flit),
    .ni_rsp_ready   (ni_rsp_ready),
    .res_valid      (res_valid),
    .res_flit       (res_flit),
    .res_ready      (res_ready),
    .xbar_off_valid (off_valid[PORT_L]),
    .xbar_off_vc    (off_vc[PORT_L]),
    .xbar_off_head  (off_head[PORT_L]),
    .xbar_off_last  (off_last[PORT_L]),
    .xbar_off_route (off_route[PORT_L]),
    .xbar_off_mcast (off_mcast[PORT_L]),
    .xbar_gnt       (sa_gnt[PORT_L]),
    .pick_off_valid (pick_valid),
    .pick_off_last  (pick_last),
    .pick_off_header(pick_header),
    .pick_off_index (pick_index),
    .pick_off_expect(pick_expect),
    .pick_gnt       (red_gnt[PORT_L]),
    .xbar_rd_valid  (rd_valid[PORT_L]),
    .xbar_rd_flit   (rd_flit[PORT_L]),
    .pick_rd_valid  (pick_rd_valid),
    .pick_rd_flit   (pick_rd_flit)
  );

  // The local crossbar lane carries no contribution, and its pick lane only contributions.
  assign off_reduce[PORT_L] = 1'b0;
  assign red_off_last = {pick_last, off_last[PORT_W:PORT_N]};
  assign red_rd_valid = {pick_rd_valid, rd_valid[PORT_W:PORT_N]};
  assign red_rd_flit = {pick_rd_flit, rd_flit[PORT_W:PORT_N]};

  // Grant each link input from one side
  assign gnt = sa_gnt[PORT_W:PORT_N] | red_gnt[PORT_W:PORT_N];

  // Allocate outputs
  assign link_in_credit = {link_w_in_credit, link_s_in_credit, link_e_in_credit, link_n_in_credit};

  switch_alloc #(
    .SELECT_COPIES(XBAR_COPIES)
  ) u_alloc (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .off_valid     (off_valid),
    .off_vc        (off_vc),
    .off_head      (off_head),
    .off_last      (off_last),
    .off_route     (off_route),
    .off_reduce    (off_reduce),
    .off_mcast     (off_mcast),
    .sa_gnt        (sa_gnt),
    .link_in_credit(link_in_credit),
    .ej_credit     (ej_credit),
    .xbar_sel_replica(xbar_sel_replica),
    .xbar_valid    (xbar_valid),
    .evt_out       (evt_out),
    .evt_mcast     (evt_mcast)
  );

  // Switch flits
  crossbar #(
    .SELECT_COPIES(XBAR_COPIES)
  ) u_xbar (
    .in_flit (rd_flit),
    .sel     (xbar_sel_replica),
    .out_flit(xbar_flit)
  );

  // Register north output
  output_stage u_out_n (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (xbar_valid[PORT_N]),
    .in_flit  (xbar_flit[PORT_N]),
    .out_valid(link_n_out_valid),
    .out_vc   (link_n_out_vc),
    .out_last (link_n_out_last),
    .out_side (link_n_out_side),
    .out_data (link_n_out_data)
  );

  // Register east output
  output_stage u_out_e (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (xbar_valid[PORT_E]),
    .in_flit  (xbar_flit[PORT_E]),
    .out_valid(link_e_out_valid),
    .out_vc   (link_e_out_vc),
    .out_last (link_e_out_last),
    .out_side (link_e_out_side),
    .out_data (link_e_out_data)
  );

  // Register south output
  output_stage u_out_s (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (xbar_valid[PORT_S]),
    .in_flit  (xbar_flit[PORT_S]),
    .out_valid(link_s_out_valid),
    .out_vc   (link_s_out_vc),
    .out_last (link_s_out_last),
    .out_side (link_s_out_side),
    .out_data (link_s_out_data)
  );

  // Register west output
  output_stage u_out_w (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (xbar_valid[PORT_W]),
    .in_flit  (xbar_flit[PORT_W]),
    .out_valid(link_w_out_valid),
    .out_vc   (link_w_out_vc),
    .out_last (link_w_out_last),
    .out_side (link_w_out_side),
    .out_data (link_w_out_data)
  );

  // Register local output
  output_stage u_out_l (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (xbar_valid[PORT_L]),
    .in_flit  (xbar_flit[PORT_L]),
    .out_valid(ej_valid),
    .out_vc   (ej_vc),
    .out_last (ej_last),
    .out_side (ej_side),
    .out_data (ej_data)
  );

  assign ej_flit = {ej_vc, ej_last, ej_side, ej_data};

  // Merge reductions
  red_unit #(
    .INT_LANES  (INT_LANES),
    .FPU_LATENCY(FPU_LATENCY)
  ) u_red (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .off_last      (red_off_last),
    .next_reduce   (off_next_reduce),
    .next_header   (off_next_header),
    .next_index    (off_next_index),
    .next_expect   (off_next_expect),
    .link_gnt      (gnt),
    .pick_valid    (pick_valid),
    .pick_header   (pick_header),
    .pick_index    (pick_index),
    .pick_expect   (pick_expect),
    .red_gnt       (red_gnt),
    .rd_valid      (red_rd_valid),
    .rd_flit       (red_rd_flit),
    .fpu_req_valid (fpu_req_valid),
    .fpu_req_op    (fpu_req_op),
    .fpu_req_a     (fpu_req_a),
    .fpu_req_b     (fpu_req_b),
    .fpu_rsp_valid (fpu_rsp_valid),
    .fpu_rsp_data  (fpu_rsp_data),
    .res_valid     (res_valid),
    .res_flit      (res_flit),
    .res_ready     (res_ready),
    .evt_table_full(evt_table_full),
    .evt_op        (evt_red_op),
    .evt_result    (evt_red_result)
  );

  // Bridge the cluster ports
  ni u_ni (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_x         (tile_x_q),
    .tile_y         (tile_y_q),
    .bound_x        (bound_x),
    .bound_y        (bound_y),
    .axi_slv_awvalid (axi_slv_awvalid),
    .axi_slv_awready (axi_slv_awready),
    .axi_slv_awid    (axi_slv_awid),
    .axi_slv_awaddr  (axi_slv_awaddr),
    .axi_slv_awlen   (axi_slv_awlen),
    .axi_slv_awsize  (axi_slv_awsize),
    .axi_slv_awburst (axi_slv_awburst),
    .axi_slv_awuser  (axi_slv_awuser),
    .axi_slv_wvalid  (axi_slv_wvalid),
    .axi_slv_wready  (axi_slv_wready),
    .axi_slv_wdata   (axi_slv_wdata),
    .axi_slv_wstrb   (axi_slv_wstrb),
    .axi_slv_wlast   (axi_slv_wlast),
    .axi_slv_bvalid  (axi_slv_bvalid),
    .axi_slv_bready  (axi_slv_bready),
    .axi_slv_bid     (axi_slv_bid),
    .axi_slv_bresp   (axi_slv_bresp),
    .axi_slv_arvalid (axi_slv_arvalid),
    .axi_slv_arready (axi_slv_arready),
    .axi_slv_arid    (axi_slv_arid),
    .axi_slv_araddr  (axi_slv_araddr),
    .axi_slv_arlen   (axi_slv_arlen),
    .axi_slv_arsize  (axi_slv_arsize),
    .axi_slv_arburst (axi_slv_arburst),
    .axi_slv_rvalid  (axi_slv_rvalid),
    .axi_slv_rready  (axi_slv_rready),
    .axi_slv_rid     (axi_slv_rid),
    .axi_slv_rdata   (axi_slv_rdata),
    .axi_slv_rresp   (axi_slv_rresp),
    .axi_slv_rlast   (axi_slv_rlast),
    .axi_mst_awvalid (axi_mst_awvalid),
    .axi_mst_awready (axi_mst_awready),
    .axi_mst_awid    (axi_mst_awid),
    .axi_mst_awaddr  (axi_mst_awaddr),
    .axi_mst_awlen   (axi_mst_awlen),
    .axi_mst_awsize  (axi_mst_awsize),
    .axi_mst_awburst (axi_mst_awburst),
    .axi_mst_wvalid  (axi_mst_wvalid),
    .axi_mst_wready  (axi_mst_wready),
    .axi_mst_wdata   (axi_mst_wdata),
    .axi_mst_wstrb   (axi_mst_wstrb),
    .axi_mst_wlast   (axi_mst_wlast),
    .axi_mst_bvalid  (axi_mst_bvalid),
    .axi_mst_bready  (axi_mst_bready),
    .axi_mst_bid     (axi_mst_bid),
    .axi_mst_bresp   (axi_mst_bresp),
    .axi_mst_arvalid (axi_mst_arvalid),
    .axi_mst_arready (axi_mst_arready),
    .axi_mst_arid    (axi_mst_arid),
    .axi_mst_araddr  (axi_mst_araddr),
    .axi_mst_arlen   (axi_mst_arlen),
    .axi_mst_arsize  (axi_mst_arsize),
    .axi_mst_arburst (axi_mst_arburst),
    .axi_mst_rvalid  (axi_mst_rvalid),
    .axi_mst_rready  (axi_mst_rready),
    .axi_mst_rid     (axi_mst_rid),
    .axi_mst_rdata   (axi_mst_rdata),
    .axi_mst_rresp   (axi_mst_rresp),
    .axi_mst_rlast   (axi_mst_rlast),
    .ni_req_valid   (ni_req_valid),
    .ni_req_flit    (ni_req_flit),
    .ni_req_ready   (ni_req_ready),
    .ni_rsp_valid   (ni_rsp_valid),
    .ni_rsp_flit    (ni_rsp_flit),
    .ni_rsp_ready   (ni_rsp_ready),
    .ej_valid       (ej_valid),
    .ej_flit        (ej_flit),
    .ej_credit      (ej_credit),
    .evt_aw         (evt_aw),
    .evt_ar         (evt_ar),
    .evt_err        (evt_err)
  );

  // Run the AXI4-Lite port
  cfg_slave u_cfg (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .core_rst_n        (core_rst_n),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .read_address      (read_address),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  // Keep registers and counters
  regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .tile_x            (tile_x_q),
    .tile_y            (tile_y_q),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .read_address      (read_address),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .response_error    (response_error),
    .evt_out           (evt_out),
    .evt_mcast         (evt_mcast),
    .evt_red_op        (evt_red_op),
    .evt_red_result    (evt_red_result),
    .evt_table_full    (evt_table_full),
    .evt_aw            (evt_aw),
    .evt_ar            (evt_ar),
    .evt_err           (evt_err),
    .bound_x           (bound_x),
    .bound_y           (bound_y)
  );

endmodule
