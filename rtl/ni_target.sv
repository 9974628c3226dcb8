// NI requests and barrier releases into the cluster
module ni_target
  import arles_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_x,
  input  logic [3:0]  tile_y,

  // request ejection queue
  input  logic        req_valid,
  input  logic        req_head,
  input  logic        req_last,
  input  logic [31:0] req_side,
  input  logic [255:0] req_data,
  output logic        req_pop,
  input  logic        req_has_head,

  // write heads taken straight from the local output
  input  logic        arrive_valid,
  input  logic        arrive_head,
  input  logic        arrive_last,
  // the masks and destination play no part in the AW
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] arrive_side,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [64:0] arrive_data,
  output logic        arrive_take,

  // release packets at the response ejection queue
  input  logic        rel_valid,
  input  logic        rel_head,
  input  logic        rel_last,
  input  logic        rel_is_release,
  input  logic        rel_is_echo,
  input  logic [255:0] rel_data,
  output logic        rel_owns,
  output logic        rel_pop,

  // outstanding table allocation
  input  logic        table_free,
  input  logic        table_spare,
  output logic        alloc,
  output logic        alloc_read,
  output logic        alloc_posted,
  output logic        alloc_arrive,
  output logic [3:0]  arrive_id,
  output logic [3:0]  queue_id,
  output logic        queue_read,
  output logic [7:0]  alloc_source,

  // barrier release packet to the response channel
  output logic        release_valid,
  input  logic        release_ready,
  output flit_t       release_flit,

  // AXI AW, W and AR channels
  output logic        axi_aw_valid,
  input  logic        axi_aw_ready,
  output logic [3:0]  axi_aw_id,
  output logic [47:0] axi_aw_addr,
  output logic [7:0]  axi_aw_len,
  output logic [2:0]  axi_aw_size,
  output logic [1:0]  axi_aw_burst,
  output logic        axi_w_valid,
  input  logic        axi_w_ready,
  output logic [255:0] axi_w_data,
  output logic [31:0] axi_w_strb,
  output logic        axi_w_last,
  output logic        axi_ar_valid,
  input  logic        axi_ar_ready,
  output logic [3:0]  axi_ar_id,
  output logic [47:0] axi_ar_addr,
  output logic [7:0]  axi_ar_len,
  output logic [2:0]  axi_ar_size,
  output logic [1:0]  axi_ar_burst,

  output logic        evt_err
);

  typedef enum logic [1:0] {
    BODY_DROP,
    BODY_WRITE,
    BODY_BARRIER
  } body_t;

  typedef enum logic [1:0] {
    PARK_EMPTY,
    PARK_HEAD,
    PARK_FULL
  } park_t;

  logic [3:0] kind;
  logic [3:0] op;
  logic head_write;
  logic head_barrier;
  logic head_read;
  logic head_other;
  logic body;
  logic aw_free;
  logic w_free;
  logic ar_free;
  logic aw_take;
  logic ar_take;
  logic w_take;
  logic drop;
  logic request_busy;
  logic release_head;
  logic release_waiting;
  logic park_take;
  logic park_fill;
  logic park_short;
  logic park_skip;
  logic skip_pop;
  park_t park_state;
  logic [56:0] park_descriptor;
  logic [255:0] park_data;
  logic echo_head;
  logic echo_busy;
  logic echo_pop;
  logic release_take;
  logic request_turn;
  logic release_fire;
  logic packet_open;
  logic next_pending;
  logic body_end;
  logic arrive_write;
  logic [3:0] alloc_op;
  body_t body_mode;

  assign kind = req_side[31:28];
  assign op = req_side[27:24];
  assign head_write = req_valid && req_head && (kind == KIND_WRITE);
  assign head_barrier = head_write && (op == OP_BARRIER);
  assign head_read = req_valid && req_head && (kind == KIND_READ);
  assign head_other = req_valid && req_head && !head_write && !head_read;
  assign body = req_valid && !req_head;
  // AW and AR issue only from an empty register, so awready and arready stay
  // off the table allocation; every write packet has two flits or more anyway
  assign aw_free = !axi_aw_valid;
  assign w_free = !axi_w_valid || axi_w_ready;
  assign ar_free = !axi_ar_valid;

  // VC1 ejection never waits on VC0. B heads go to the B channel and R packets
  // to the R channel, which the cluster always drains, and echoes are dropped. A
  // release moves at once into the park register, which is empty on arrival as
  // long as a tile waits for at most one barrier release, and only the register
  // then waits for AW and W. Those can be held by a multicast burst that waits on
  // other tiles' VC0 ejection, which in turn can wait for R packets that reach
  // this tile behind the release. A second release that meets a full register
  // waits in the queue, which only a breach of that bound allows.
  assign release_head = rel_valid && rel_head && rel_is_release && !rel_is_echo;
  // the register refills in the cycle it is written out, one release per two cycles
  assign park_take = release_head && !rel_last && ((park_state == PARK_EMPTY) || release_take);
  assign park_fill = rel_valid && !rel_head && (park_state == PARK_HEAD);
  assign skip_pop = rel_valid && !rel_head && park_skip;
  // a release without a beat is outside the bound and is dropped
  assign park_short = release_head && rel_last;
  assign rel_owns = release_head || echo_head || (rel_valid && !rel_head && ((park_state == PARK_HEAD) || park_skip || echo_busy));
  assign rel_pop = park_take || park_fill || skip_pop || park_short || echo_pop;

  // The parked release loads AW and W together at a VC0 packet boundary, ahead
  // of VC0. VC0 allocations leave one table entry spare, so it never waits for
  // entries that only VC1 injection frees. It waits for an empty W register to
  // keep wready off the table allocation.
  assign release_waiting = park_state == PARK_FULL;
  assign request_turn = !release_waiting;
  assign release_take = release_waiting && !request_busy && aw_free && !axi_w_valid && table_free;

  // The root's own release comes back while its barrier burst may still hold W, and
  // that burst waits for the release to leave. The root has already written the same
  // data to the same address, so the returning copy is dropped.
  assign echo_head = rel_valid && rel_head && rel_is_release && rel_is_echo;
  assign echo_pop = echo_head || (rel_valid && !rel_head && echo_busy);

  // a barrier flit leaves only when both the cluster port and the release take it
  assign release_valid = (head_barrier && request_turn && table_spare && aw_free) || (body && (body_mode == BODY_BARRIER) && !axi_w_valid);
  assign release_fire = release_valid && release_ready;
  assign aw_take = head_write && request_turn && table_spare && (head_barrier ? release_fire : aw_free);
  // a release head and a read head can meet here in one cycle, and the table
  // allocates one entry per cycle, so the read waits for the release
  assign ar_take = head_read && table_spare && ar_free && !release_take;
  assign w_take = body && (((body_mode == BODY_WRITE) && w_free) || ((body_mode == BODY_BARRIER) && release_fire));
  assign drop = head_other || (body && (body_mode == BODY_DROP));
  assign req_pop = aw_take || ar_take || w_take || drop;
  assign body_end = req_pop && !req_head && req_last;

  // A write head that arrives with no other head queued is taken into AW at
  // once, so its AW overlaps the W beats of the packet before it. One such
  // packet may wait behind the open one.
  assign arrive_write = arrive_valid && arrive_head && !arrive_last && (arrive_side[31:28] == KIND_WRITE) && (arrive_side[27:24] != OP_BARRIER);
  assign arrive_take = arrive_write && !req_has_head && !next_pending && !(packet_open && (body_mode == BODY_BARRIER)) && request_turn && table_spare && aw_free;

  assign alloc_op = arrive_take ? arrive_side[27:24] : op;
  assign alloc = aw_take || ar_take || release_take || arrive_take;
  assign alloc_read = ar_take;
  assign alloc_posted = release_take || is_reduce_op(alloc_op) || (alloc_op == OP_RELEASE);
  // The table matches the arriving head and the queue head side by side, and
  // the late arrive_take picks one. A queue allocation is a read exactly when
  // its head is a read.
  assign alloc_arrive = arrive_take;
  assign arrive_id = arrive_data[64:61];
  assign queue_id = release_take ? park_descriptor[56:53] : req_data[64:61];
  assign queue_read = head_read && !release_take;
  assign alloc_source = arrive_take ? arrive_side[15:8] : req_side[15:8];

  // release packet: same masks and data, sent back to the contributor set
  always_comb begin
    release_flit.vc = 1'b1;
    release_flit.last = req_last;
    release_flit.side = req_side;
    release_flit.data = req_data;
    if (req_head) release_flit.side = {KIND_WRITE, OP_RELEASE, req_side[23:16], tile_y, tile_x, req_side[15:8]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_mode <= BODY_DROP;
      packet_open <= 1'b0;
      next_pending <= 1'b0;
      request_busy <= 1'b0;
      park_state <= PARK_EMPTY;
      park_skip <= 1'b0;
      echo_busy <= 1'b0;
      evt_err <= 1'b0;
    end else begin
      if (req_pop && req_head) begin
        if (head_barrier) body_mode <= BODY_BARRIER;
        else if (head_write) body_mode <= BODY_WRITE;
        else body_mode <= BODY_DROP;
      end

      // a bypassed head opens its packet once the one before it has ended
      if (req_pop && req_head) packet_open <= !req_last;
      else if (body_end) packet_open <= next_pending || arrive_take;
      else if (arrive_take) packet_open <= 1'b1;
      if (arrive_take && (!packet_open || body_end)) body_mode <= BODY_WRITE;
      if (body_end && next_pending) body_mode <= BODY_WRITE;
      if (arrive_take && packet_open && !body_end) next_pending <= 1'b1;
      else if (body_end) next_pending <= 1'b0;

      if (aw_take || arrive_take) request_busy <= 1'b1;
      else if (w_take && req_last && !next_pending) request_busy <= 1'b0;
      case (park_state)
        PARK_EMPTY: if (park_take) park_state <= PARK_HEAD;
        PARK_HEAD: if (park_fill) park_state <= PARK_FULL;
        default: begin
          if (park_take) park_state <= PARK_HEAD;
          else if (release_take) park_state <= PARK_EMPTY;
        end
      endcase
      // beats beyond the first are outside the bound and are dropped
      if (park_fill) park_skip <= !rel_last;
      else if (skip_pop && rel_last) park_skip <= 1'b0;
      if (echo_pop) echo_busy <= !rel_last;
      evt_err <= head_other || park_short || (park_fill && !rel_last);
    end
  end

  // park register, the release's AW with one beat
  logic park_head_clk;
  clock_gate u_cg_park_head (
    .clk(clk),
    .en(park_take),
    .test_en(scan_en),
    .gclk(park_head_clk)
  );

  always_ff @(posedge park_head_clk) begin
    park_descriptor <= {rel_data[64:56], rel_data[47:0]};
  end

  logic park_data_clk;
  clock_gate u_cg_park_data (
    .clk(clk),
    .en(park_fill),
    .test_en(scan_en),
    .gclk(park_data_clk)
  );

  always_ff @(posedge park_data_clk) begin
    park_data <= rel_data;
  end

  // cluster write source
  logic [64:0] aw_descriptor;
  logic write_take;
  always_comb begin
    aw_descriptor = req_data[64:0];
    if (arrive_take) aw_descriptor = arrive_data;
    if (release_take) aw_descriptor = {park_descriptor[56:48], 8'd0, park_descriptor[47:0]};
  end
  assign write_take = aw_take || release_take || arrive_take;

  // AW register
  logic aw_clk;
  clock_gate u_cg_aw (
    .clk(clk),
    .en(write_take),
    .test_en(scan_en),
    .gclk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    axi_aw_addr <= aw_descriptor[47:0];
    axi_aw_len <= aw_descriptor[55:48];
    axi_aw_size <= aw_descriptor[58:56];
    axi_aw_burst <= aw_descriptor[60:59];
    axi_aw_id <= aw_descriptor[64:61];
  end

  // AR register
  logic ar_clk;
  clock_gate u_cg_ar (
    .clk(clk),
    .en(ar_take),
    .test_en(scan_en),
    .gclk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_ar_addr <= req_data[47:0];
    axi_ar_len <= req_data[55:48];
    axi_ar_size <= req_data[58:56];
    axi_ar_burst <= req_data[60:59];
    axi_ar_id <= req_data[64:61];
  end

  // W register
  logic w_clk;
  clock_gate u_cg_w (
    .clk(clk),
    .en(w_take || release_take),
    .test_en(scan_en),
    .gclk(w_clk)
  );

  // a release writes one beat with every byte
  always_ff @(posedge w_clk) begin
    axi_w_data <= release_take ? park_data : req_data;
    axi_w_strb <= release_take ? 32'hFFFF_FFFF : req_side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_aw_valid <= 1'b0;
      axi_w_valid <= 1'b0;
      axi_ar_valid <= 1'b0;
      axi_w_last <= 1'b0;
    end else begin
      if (w_take || release_take) axi_w_last <= release_take || req_last;
      if (write_take) axi_aw_valid <= 1'b1;
      else if (axi_aw_ready) axi_aw_valid <= 1'b0;
      if (w_take || release_take) axi_w_valid <= 1'b1;
      else if (axi_w_ready) axi_w_valid <= 1'b0;
      if (ar_take) axi_ar_valid <= 1'b1;
      else if (axi_ar_ready) axi_ar_valid <= 1'b0;
    end
  end

endmodule
