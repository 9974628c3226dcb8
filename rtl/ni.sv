// Network interface
module ni
  import arles_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   tile_x,
  input  logic [3:0]   tile_y,
  input  logic [3:0]   bound_x,
  input  logic [3:0]   bound_y,

  // AXI4 slave, the cluster's master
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
  // beat counts come from awlen, so wlast is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_slv_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // AXI4 master, into the cluster's slave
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

  // local input
  output logic         ni_req_valid,
  output flit_t        ni_req_flit,
  input  logic         ni_req_ready,
  output logic         ni_rsp_valid,
  output flit_t        ni_rsp_flit,
  input  logic         ni_rsp_ready,

  // local output
  input  logic         ej_valid,
  input  flit_t        ej_flit,
  output logic [1:0]   ej_credit,

  output logic         evt_aw,
  output logic         evt_ar,
  output logic         evt_err
);

  // slave pin buffers
  logic aw_valid;
  logic aw_ready;
  logic [3:0] aw_id;
  logic [47:0] aw_addr;
  logic [7:0] aw_len;
  logic [2:0] aw_size;
  logic [1:0] aw_burst;
  logic [19:0] aw_user;

  ni_in_fifo #(
    .WIDTH(85),
    .DEPTH(1)
  ) u_aw_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(axi_slv_awvalid),
    .in_ready(axi_slv_awready),
    .in_data({axi_slv_awid, axi_slv_awaddr, axi_slv_awlen, axi_slv_awsize, axi_slv_awburst, axi_slv_awuser}),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_user})
  );

  logic w_valid;
  logic w_ready;
  logic [255:0] w_data;
  logic [31:0] w_strb;
  logic [3:0] w_count;

  // One packet's beats and one more slot: a packet's head waits until all its
  // beats are held, and the extra slot lets the next packet fill while the
  // head leaves, so back-to-back W keeps 8 beats in every 9 flits.
  ni_w_buffer #(
    .WIDTH(288),
    .DEPTH(WRITE_PACKET_BEATS + 1)
  ) u_w_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(axi_slv_wvalid),
    .in_ready(axi_slv_wready),
    .in_data({axi_slv_wdata, axi_slv_wstrb}),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data({w_data, w_strb}),
    .count(w_count)
  );

  logic ar_valid;
  logic ar_ready;
  logic [3:0] ar_id;
  logic [47:0] ar_addr;
  logic [7:0] ar_len;
  logic [2:0] ar_size;
  logic [1:0] ar_burst;

  ni_in_fifo #(
    .WIDTH(65),
    .DEPTH(1)
  ) u_ar_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(axi_slv_arvalid),
    .in_ready(axi_slv_arready),
    .in_data({axi_slv_arid, axi_slv_araddr, axi_slv_arlen, axi_slv_arsize, axi_slv_arburst}),
    .out_valid(ar_valid),
    .out_ready(ar_ready),
    .out_data({ar_id, ar_addr, ar_len, ar_size, ar_burst})
  );

  // master pin buffers
  logic b_valid;
  logic b_ready;
  logic [3:0] b_id;
  logic [1:0] b_resp;

  ni_in_fifo #(
    .WIDTH(6),
    .DEPTH(1),
    .GATED(1'b0)
  ) u_b_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(axi_mst_bvalid),
    .in_ready(axi_mst_bready),
    .in_data({axi_mst_bid, axi_mst_bresp}),
    .out_valid(b_valid),
    .out_ready(b_ready),
    .out_data({b_id, b_resp})
  );

  logic r_valid;
  logic r_ready;
  logic [3:0] r_id;
  logic [255:0] r_data;
  logic [1:0] r_resp;
  logic r_last;

  ni_in_fifo #(
    .WIDTH(263),
    .KEY_WIDTH(4)
  ) u_r_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(axi_mst_rvalid),
    .in_ready(axi_mst_rready),
    .in_data({axi_mst_rid, axi_mst_rdata, axi_mst_rresp, axi_mst_rlast}),
    .out_valid(r_valid),
    .out_ready(r_ready),
    .out_data({r_id, r_data, r_resp, r_last})
  );

  // ejection buffers, VC0 requests and VC1 responses
  logic request_valid;
  logic request_head;
  logic request_last;
  logic [31:0] request_side;
  logic [255:0] request_data;
  logic request_pop;
  logic request_arrive_head;
  logic request_has_head;
  logic request_bypass;

  ni_eject_queue #(
    .WIDTH(288),
    .DEPTH(EJECT_DEPTH),
    .KEY_WIDTH(8),
    .BYPASS(1'b1)
  ) u_eject_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ej_valid && !ej_flit.vc),
    .in_last(ej_flit.last),
    .in_data({ej_flit.side, ej_flit.data}),
    .in_bypass(request_bypass),
    .in_head(request_arrive_head),
    .has_head(request_has_head),
    .credit(ej_credit[0]),
    .out_valid(request_valid),
    .out_head(request_head),
    .out_last(request_last),
    .out_data({request_side, request_data}),
    .out_pop(request_pop)
  );

  logic response_valid;
  logic response_head;
  logic response_last;
  logic response_is_b;
  logic response_is_r;
  logic response_is_release;
  logic response_is_echo;
  logic [1:0] response_status;
  logic [255:0] response_data;
  logic response_pop;
  logic response_read_pop;
  logic response_release_pop;
  logic response_release;
  // heads are never bypassed on VC1
  /* verilator lint_off UNUSEDSIGNAL */
  logic response_arrive_head;
  logic response_has_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign response_pop = response_read_pop || response_release_pop;

  // Heads keep only their decoded kind, bodies their R status. The kind, the
  // status and the B fields lead, so that the queue reads them as its key.
  logic [3:0] eject_kind;
  assign eject_kind[0] = ej_flit.side[31:28] == KIND_WRITE_RESP;
  assign eject_kind[1] = ej_flit.side[31:28] == KIND_READ_RESP;
  assign eject_kind[2] = (ej_flit.side[31:28] == KIND_WRITE) && (ej_flit.side[27:24] == OP_RELEASE);
  assign eject_kind[3] = ej_flit.side[15:8] == {tile_y, tile_x};

  ni_eject_queue #(
    .WIDTH(262),
    .DEPTH(EJECT_DEPTH),
    .KEY_WIDTH(12)
  ) u_eject_response (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ej_valid && ej_flit.vc),
    .in_last(ej_flit.last),
    .in_data({eject_kind, ej_flit.side[1:0], ej_flit.data[5:0], ej_flit.data[255:6]}),
    .in_bypass(1'b0),
    .in_head(response_arrive_head),
    .has_head(response_has_head),
    .credit(ej_credit[1]),
    .out_valid(response_valid),
    .out_head(response_head),
    .out_last(response_last),
    .out_data({response_is_echo, response_is_release, response_is_r, response_is_b, response_status, response_data[5:0], response_data[255:6]}),
    .out_pop(response_pop)
  );

  // request injection
  logic [1:0] source_valid;
  logic [1:0] source_ready;
  flit_t write_flit;
  logic write_post;
  flit_t read_flit;
  logic post_done;
  logic post_busy;
  logic flit_room;
  logic read_room;

  ni_inject u_inject (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .write_flit(write_flit),
    .write_post(write_post),
    .read_flit(read_flit),
    .ni_req_valid(ni_req_valid),
    .ni_req_flit(ni_req_flit),
    .ni_req_ready(ni_req_ready),
    .flit_room(flit_room),
    .read_room(read_room),
    .post_done(post_done),
    .post_busy(post_busy)
  );

  // barrier release from the root into the response channel
  logic release_valid;
  logic release_ready;
  flit_t release_flit;

  // cluster writes and reads into the mesh
  logic net_b_valid;
  logic net_b_ready;
  logic [3:0] net_b_id;
  logic [1:0] net_b_resp;
  logic write_evt_err;
  logic read_evt_err;
  logic target_evt_err;
  logic respond_evt_err;

  ni_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .bound_x(bound_x),
    .bound_y(bound_y),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_id(aw_id),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .aw_size(aw_size),
    .aw_burst(aw_burst),
    .aw_user(aw_user),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_count(w_count),
    .packet_valid(source_valid[0]),
    .packet_ready(source_ready[0]),
    .packet_room(flit_room),
    .packet_flit(write_flit),
    .packet_post(write_post),
    .post_done(post_done),
    .post_busy(post_busy),
    .net_b_valid(net_b_valid),
    .net_b_ready(net_b_ready),
    .net_b_id(net_b_id),
    .net_b_resp(net_b_resp),
    .axi_b_valid(axi_slv_bvalid),
    .axi_b_ready(axi_slv_bready),
    .axi_b_id(axi_slv_bid),
    .axi_b_resp(axi_slv_bresp),
    .evt_aw(evt_aw),
    .evt_err(write_evt_err)
  );

  ni_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_id(ar_id),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .ar_size(ar_size),
    .ar_burst(ar_burst),
    .packet_valid(source_valid[1]),
    .packet_ready(source_ready[1]),
    .packet_room(read_room),
    .packet_flit(read_flit),
    .rsp_valid(response_valid),
    .rsp_head(response_head),
    .rsp_last(response_last),
    .rsp_is_b(response_is_b),
    .rsp_is_r(response_is_r),
    .rsp_status(response_status),
    .rsp_data(response_data),
    .rsp_release(response_release),
    .rsp_pop(response_read_pop),
    .net_b_valid(net_b_valid),
    .net_b_ready(net_b_ready),
    .net_b_id(net_b_id),
    .net_b_resp(net_b_resp),
    .axi_r_valid(axi_slv_rvalid),
    .axi_r_ready(axi_slv_rready),
    .axi_r_id(axi_slv_rid),
    .axi_r_data(axi_slv_rdata),
    .axi_r_resp(axi_slv_rresp),
    .axi_r_last(axi_slv_rlast),
    .evt_ar(evt_ar),
    .evt_err(read_evt_err)
  );

  // mesh requests into the cluster and their responses
  logic table_free;
  logic table_spare;
  logic alloc;
  logic alloc_read;
  logic alloc_posted;
  logic alloc_arrive;
  logic [3:0] arrive_id;
  logic [3:0] queue_id;
  logic queue_read;
  logic [7:0] alloc_source;
  logic b_hit;
  logic [7:0] b_source;
  logic b_posted;
  logic b_free;
  logic b_busy;
  logic r_hit;
  logic [3:0] r_index;
  logic [7:0] r_source;
  logic r_free;
  logic [3:0] r_free_index;

  ni_target u_target (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .req_valid(request_valid),
    .req_head(request_head),
    .req_last(request_last),
    .req_side(request_side),
    .req_data(request_data),
    .req_pop(request_pop),
    .req_has_head(request_has_head),
    .arrive_valid(ej_valid && !ej_flit.vc),
    .arrive_head(request_arrive_head),
    .arrive_last(ej_flit.last),
    .arrive_side(ej_flit.side),
    .arrive_data(ej_flit.data[64:0]),
    .arrive_take(request_bypass),
    .rel_valid(response_valid),
    .rel_head(response_head),
    .rel_last(response_last),
    .rel_is_release(response_is_release),
    .rel_is_echo(response_is_echo),
    .rel_data(response_data),
    .rel_owns(response_release),
    .rel_pop(response_release_pop),
    .table_free(table_free),
    .table_spare(table_spare),
    .alloc(alloc),
    .alloc_read(alloc_read),
    .alloc_posted(alloc_posted),
    .alloc_arrive(alloc_arrive),
    .arrive_id(arrive_id),
    .queue_id(queue_id),
    .queue_read(queue_read),
    .alloc_source(alloc_source),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_flit(release_flit),
    .axi_aw_valid(axi_mst_awvalid),
    .axi_aw_ready(axi_mst_awready),
    .axi_aw_id(axi_mst_awid),
    .axi_aw_addr(axi_mst_awaddr),
    .axi_aw_len(axi_mst_awlen),
    .axi_aw_size(axi_mst_awsize),
    .axi_aw_burst(axi_mst_awburst),
    .axi_w_valid(axi_mst_wvalid),
    .axi_w_ready(axi_mst_wready),
    .axi_w_data(axi_mst_wdata),
    .axi_w_strb(axi_mst_wstrb),
    .axi_w_last(axi_mst_wlast),
    .axi_ar_valid(axi_mst_arvalid),
    .axi_ar_ready(axi_mst_arready),
    .axi_ar_id(axi_mst_arid),
    .axi_ar_addr(axi_mst_araddr),
    .axi_ar_len(axi_mst_arlen),
    .axi_ar_size(axi_mst_arsize),
    .axi_ar_burst(axi_mst_arburst),
    .evt_err(target_evt_err)
  );

  ni_outstanding u_outstanding (
    .clk(clk),
    .rst_n(rst_n),
    .has_free(table_free),
    .has_spare(table_spare),
    .alloc(alloc),
    .alloc_read(alloc_read),
    .alloc_posted(alloc_posted),
    .alloc_arrive(alloc_arrive),
    .arrive_id(arrive_id),
    .queue_id(queue_id),
    .queue_read(queue_read),
    .alloc_source(alloc_source),
    .b_id(b_id),
    .b_hit(b_hit),
    .b_source(b_source),
    .b_posted(b_posted),
    .b_free(b_free),
    .b_busy(b_busy),
    .r_id(r_id),
    .r_hit(r_hit),
    .r_index(r_index),
    .r_source(r_source),
    .r_free(r_free),
    .r_free_index(r_free_index)
  );

  ni_respond u_respond (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_id(r_id),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .b_hit(b_hit),
    .b_source(b_source),
    .b_posted(b_posted),
    .b_free(b_free),
    .b_busy(b_busy),
    .r_hit(r_hit),
    .r_index(r_index),
    .r_source(r_source),
    .r_free(r_free),
    .r_free_index(r_free_index),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_flit(release_flit),
    .ni_rsp_valid(ni_rsp_valid),
    .ni_rsp_flit(ni_rsp_flit),
    .ni_rsp_ready(ni_rsp_ready),
    .evt_err(respond_evt_err)
  );

  assign evt_err = write_evt_err || read_evt_err || target_evt_err || respond_evt_err;

endmodule
