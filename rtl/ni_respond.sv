// NI response packets and barrier releases
module ni_respond
  import arles_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_x,
  input  logic [3:0]  tile_y,

  // B and R buffers
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [3:0]  b_id,
  input  logic [1:0]  b_resp,
  input  logic        r_valid,
  output logic        r_ready,
  input  logic [3:0]  r_id,
  input  logic [255:0] r_data,
  input  logic [1:0]  r_resp,
  input  logic        r_last,

  // outstanding table lookups
  input  logic        b_hit,
  input  logic [7:0]  b_source,
  input  logic        b_posted,
  output logic        b_free,
  input  logic        b_busy,
  input  logic        r_hit,
  input  logic [3:0]  r_index,
  input  logic [7:0]  r_source,
  output logic        r_free,
  output logic [3:0]  r_free_index,

  // barrier release packet from the request side
  input  logic        release_valid,
  output logic        release_ready,
  input  flit_t       release_flit,

  // local input, VC1
  output logic        ni_rsp_valid,
  output flit_t       ni_rsp_flit,
  input  logic        ni_rsp_ready,

  output logic        evt_err
);

  logic load;
  logic read_active;
  logic read_drop;
  logic release_active;
  logic [3:0] read_index;
  logic turn;
  logic idle;
  logic b_stray;
  logic b_local;
  logic b_send;
  logic r_start;
  logic r_stray;
  logic r_offer;
  logic b_offer;
  logic head_read;
  logic grant_b;
  logic grant_head;
  logic grant_beat;
  logic grant_release;
  logic release_load;
  flit_t next_flit;

  assign load = !ni_rsp_valid || ni_rsp_ready;
  assign idle = !read_active && !release_active;

  // responses that match no request are dropped
  assign b_stray = b_valid && !b_busy && !b_hit;
  assign b_local = b_valid && !b_busy && b_hit && b_posted;
  assign b_send = b_valid && !b_busy && b_hit && !b_posted;
  assign r_start = r_valid && idle && !read_drop && r_hit;
  assign r_stray = r_valid && idle && !read_drop && !r_hit;

  // choose the head kind from the offers alone
  // The turn is taken by an offered B or R before its table lookup is known, so that the flit
  // fields select without the lookup hits. A stray or posted B, or a stray R, keeps the slot
  // for the cycle in which it is dropped or counted, and the other kind waits one cycle.
  assign r_offer = r_valid && idle && !read_drop;
  assign b_offer = b_valid && !b_busy;
  assign head_read = turn ? r_offer : !b_offer;

  // grant releases first, then B and R in turn at packet boundaries
  // A release goes ahead of every response, so that the wide flit select and
  // the barrier's AW take do not wait for the response table lookups. A root
  // sends one release per barrier, so B and R are held back rarely.
  always_comb begin
    grant_b = 1'b0;
    grant_head = 1'b0;
    grant_release = 1'b0;
    if (idle && load) begin
      grant_release = release_valid;
      grant_head = !release_valid && head_read && r_start;
      grant_b = !release_valid && !head_read && b_send;
    end
  end

  assign grant_beat = load && read_active && r_valid;
  assign release_ready = load && (release_active || grant_release);
  assign release_load = release_valid && release_ready;

  assign b_ready = b_stray || b_local || grant_b;
  assign b_free = b_local || grant_b;
  assign r_ready = grant_beat || r_stray || (r_valid && read_drop);
  assign r_free = grant_beat && r_last;
  assign r_free_index = read_index;

  always_comb begin
    next_flit.vc = 1'b1;
    next_flit.last = 1'b1;
    next_flit.side = {KIND_WRITE_RESP, OP_UNICAST, 8'h00, tile_y, tile_x, b_source};
    next_flit.data = {250'd0, b_resp, b_id};
    if (head_read) begin
      next_flit.last = 1'b0;
      next_flit.side = {KIND_READ_RESP, OP_UNICAST, 8'h00, tile_y, tile_x, r_source};
      next_flit.data = {252'd0, r_id};
    end
    if (read_active) begin
      next_flit.last = r_last;
      next_flit.side = {30'd0, r_resp};
      next_flit.data = r_data;
    end
    // the select skips load and the grant, since the register loads only on a grant
    if (release_active || (idle && release_valid)) begin
      next_flit = release_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ni_rsp_valid <= 1'b0;
      read_active <= 1'b0;
      read_drop <= 1'b0;
      release_active <= 1'b0;
      turn <= 1'b0;
      evt_err <= 1'b0;
    end else begin
      if (load) ni_rsp_valid <= grant_b || grant_head || grant_beat || release_load;
      if (grant_head) read_active <= 1'b1;
      else if (grant_beat && r_last) read_active <= 1'b0;
      if (release_load) release_active <= !release_flit.last;
      if (r_stray) read_drop <= !r_last;
      else if (r_valid && read_drop && r_last) read_drop <= 1'b0;
      if (grant_b) turn <= 1'b1;
      else if (grant_head || grant_release) turn <= 1'b0;
      evt_err <= b_stray || r_stray;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_head) read_index <= r_index;
  end

  // flit register
  logic flit_clk;
  logic flit_load;
  assign flit_load = grant_b || grant_head || grant_beat || release_load;

  clock_gate u_cg_flit (
    .clk(clk),
    .en(flit_load),
    .test_en(scan_en),
    .gclk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    ni_rsp_flit <= next_flit;
  end

endmodule
