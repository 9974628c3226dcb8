// NI write requests and write responses
module ni_write
  import arles_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_x,
  input  logic [3:0]  tile_y,
  input  logic [3:0]  bound_x,
  input  logic [3:0]  bound_y,

  // AW and W buffers
  input  logic        aw_valid,
  output logic        aw_ready,
  input  logic [3:0]  aw_id,
  input  logic [47:0] aw_addr,
  input  logic [7:0]  aw_len,
  input  logic [2:0]  aw_size,
  input  logic [1:0]  aw_burst,
  input  logic [19:0] aw_user,
  input  logic        w_valid,
  output logic        w_ready,
  input  logic [255:0] w_data,
  input  logic [31:0] w_strb,
  input  logic [3:0]  w_count,

  // write packets to the injection register
  output logic        packet_valid,
  input  logic        packet_ready,
  input  logic        packet_room,
  output flit_t       packet_flit,
  output logic        packet_post,
  input  logic        post_done,
  input  logic        post_busy,

  // write responses from the network
  input  logic        net_b_valid,
  output logic        net_b_ready,
  input  logic [3:0]  net_b_id,
  input  logic [1:0]  net_b_resp,

  // AXI B channel
  output logic        axi_b_valid,
  input  logic        axi_b_ready,
  output logic [3:0]  axi_b_id,
  output logic [1:0]  axi_b_resp,

  output logic        evt_aw,
  output logic        evt_err
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int OUTSTANDING_MAX = 7;
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEAD,
    PHASE_BODY,
    PHASE_DRAIN,
    PHASE_ERROR
  } phase_t;

  // decode of the AW at the buffer head
  logic [3:0] aw_op;
  logic aw_collective;
  logic aw_mcast;
  logic aw_posted;
  logic aw_reserved;
  logic [7:0] aw_mask;
  logic [7:0] aw_dst;
  logic [7:0] aw_src;
  logic [15:0] set_x;
  logic [15:0] set_y;
  logic [4:0] count_x;
  logic [4:0] count_y;
  logic aw_wrap;
  logic [3:0] aw_offset;
  logic [4:0] aw_packets;

  assign aw_op = aw_user[19:16];
  assign aw_collective = aw_op != OP_UNICAST;
  assign aw_mcast = aw_op == OP_MCAST;
  // A barrier contribution is one beat, so its release fits the park register
  // at every contributor. A longer one is answered like a reserved op.
  assign aw_posted = is_reduce_op(aw_op) && !((aw_op == OP_BARRIER) && (aw_len != 8'd0));
  assign aw_reserved = aw_collective && !aw_mcast && !aw_posted;
  assign aw_mask = aw_collective ? aw_user[15:8] : 8'h00;
  assign aw_dst = aw_collective ? aw_user[7:0] : aw_addr[47:40];
  assign aw_src = aw_posted ? {tile_y & ~aw_user[15:12], tile_x & ~aw_user[11:8]} : {tile_y, tile_x};
  assign set_x = match_set(aw_user[3:0], aw_user[11:8], bound_x);
  assign set_y = match_set(aw_user[7:4], aw_user[15:12], bound_y);

  // A 16-beat WRAP burst is cut at its wrap point into INCR packets, three of
  // them when it starts off an 8-beat boundary. Shorter WRAP bursts fit one packet.
  assign aw_wrap = (aw_burst == BURST_WRAP) && (aw_len == 8'd15);
  assign aw_offset = 4'(aw_addr[11:0] >> aw_size);
  // packets minus one, for the unicast B count
  assign aw_packets = aw_len[7:3] + 5'(aw_wrap && (aw_offset[2:0] != 3'd0));

  always_comb begin
    count_x = '0;
    count_y = '0;
    for (int i = 0; i < 16; i++) begin
      count_x = count_x + 5'(set_x[i]);
      count_y = count_y + 5'(set_y[i]);
    end
  end

  // per-ID write tracker
  // The count of each ID is a thermometer code (bit k set when more than k
  // writes are outstanding), so its empty and full flags and its oldest slot
  // come straight from flops.
  logic [OUTSTANDING_MAX-1:0] track_level [16];
  logic [7:0] track_key [16];
  logic [15:0] track_exclusive;
  logic [15:0] track_posted;
  logic [15:0] track_idle;
  logic [15:0] aw_select;
  logic [15:0] id_open;
  logic id_go;

  // The AW's own ID picks one flag at the end, so every ID compares its key
  // with the AW in parallel. Posted contributions may queue behind posted
  // ones of their ID, because their Bs are made here in injection order.
  for (genvar id = 0; id < 16; id++) begin : g_open
    logic id_room;
    logic id_same;
    logic id_posted;
    assign track_idle[id] = !track_level[id][0];
    assign aw_select[id] = aw_id == 4'(id);
    assign id_room = !track_level[id][OUTSTANDING_MAX-1];
    // a unicast's destination is its address tile
    assign id_same = !track_exclusive[id] && !aw_collective && (track_key[id] == aw_addr[47:40]) && id_room;
    assign id_posted = track_posted[id] && aw_posted && id_room;
    assign id_open[id] = track_idle[id] || id_same || id_posted;
  end
  assign id_go = (aw_select & id_open) != 16'd0;

  // command take, straight from the AW buffer
  logic take_ready;
  logic [15:0] take_select;
  logic cmd_take;
  logic cmd_empty;
  logic net_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_aw <= 1'b0;
      evt_err <= 1'b0;
    end else begin
      evt_aw <= cmd_take;
      evt_err <= (cmd_take && aw_reserved) || net_stray;
    end
  end

  // multicast B counters
  logic [1:0] mc_valid;
  logic [3:0] mc_id [2];
  logic [13:0] mc_left [2];
  logic [1:0] mc_worst [2];
  logic [1:0] mc_done;
  logic [1:0] mc_match;
  logic [1:0] mc_complete;
  logic mc_absorb;
  logic mc_free;
  logic mc_slot;

  assign mc_free = !(mc_valid[0] && mc_valid[1]);
  assign mc_slot = mc_valid[0];
  for (genvar e = 0; e < 2; e++) begin : g_match
    assign mc_match[e] = mc_valid[e] && (mc_id[e] == net_b_id);
    assign mc_complete[e] = mc_valid[e] && mc_done[e] && (mc_left[e] == 14'd0);
  end
  assign mc_absorb = net_b_valid && (mc_match != 2'b00);

  // write engine
  phase_t phase;
  logic [27:0] act_header;
  logic [47:0] act_addr;
  logic [2:0] act_size;
  logic [1:0] act_burst;
  logic [3:0] act_id;
  logic [8:0] act_left;
  logic [3:0] act_packet_left;
  logic act_mcast;
  logic act_posted;
  logic act_slot;
  logic act_wrap;
  logic [3:0] act_offset;
  logic [4:0] act_count_x;
  logic [4:0] act_count_y;
  logic [8:0] act_tiles;
  logic [1:0] act_resp;
  logic [3:0] head_beats;
  logic [1:0] head_burst;
  logic head_final;
  logic head_block;
  logic head_held;
  logic body_last;
  logic body_final;
  logic post_flit;
  logic post_pending;
  logic packet_fire;
  logic head_fire;
  logic body_fire;
  logic drain_fire;
  logic burst_end;
  logic [39:0] address_step;
  logic [39:0] align_mask;
  logic [11:0] window_mask;
  logic error_grant;

  // take the next command with the final beat, so its head can follow at once
  assign take_ready = aw_valid && ((phase == PHASE_IDLE) || burst_end) && (!aw_mcast || mc_free);
  assign cmd_take = take_ready && id_go;
  // take per ID, without the reduction over IDs
  assign take_select = take_ready ? (aw_select & id_open) : 16'd0;
  assign cmd_empty = aw_mcast && ((set_x == 16'd0) || (set_y == 16'd0));
  assign aw_ready = cmd_take;

  // packet length, cut at the limit, the burst end or the wrap point
  function automatic logic [3:0] packet_beats(input logic [8:0] left, input logic wrap, input logic [3:0] offset);
    logic [4:0] wrap_left;
    logic [3:0] limit;
    wrap_left = 5'd16 - 5'(offset);
    limit = (wrap && (wrap_left < 5'(WRITE_PACKET_BEATS))) ? 4'(wrap_left) : 4'(WRITE_PACKET_BEATS);
    return (left < 9'(limit)) ? 4'(left) : limit;
  endfunction

  assign head_final = 9'(head_beats) == act_left;
  assign head_burst = act_wrap ? BURST_INCR : act_burst;
  assign body_last = act_packet_left == 4'd1;
  assign body_final = act_left == 9'd1;
  assign post_flit = act_posted && body_final;

  // A head leaves only when its packet's beats are all in the W buffer, so a
  // packet never holds the local input or its output locks while it waits for
  // W. The final packet of a posted burst also waits here for the local B slot.
  assign head_held = w_count >= head_beats;
  assign head_block = act_posted && head_final && (post_pending || post_busy);

  // packet stream
  always_comb begin
    packet_valid = 1'b0;
    packet_flit.vc = 1'b0;
    packet_flit.last = 1'b0;
    packet_flit.side = {KIND_WRITE, act_header};
    packet_flit.data = {191'd0, act_id, head_burst, act_size, 8'(head_beats - 4'd1), act_addr};
    packet_post = 1'b0;
    if (phase == PHASE_HEAD) begin
      packet_valid = head_held && !head_block;
    end
    if (phase == PHASE_BODY) begin
      packet_valid = w_valid;
      packet_flit.last = body_last;
      packet_flit.side = act_posted ? 32'hFFFF_FFFF : w_strb;
      packet_flit.data = w_data;
      packet_post = post_flit;
    end
  end

  // A packet's body flits hold the injection lock, so they need only room in
  // the injection register and never wait for the grant.
  assign packet_fire = packet_valid && packet_ready;
  assign head_fire = packet_fire && (phase == PHASE_HEAD);
  assign body_fire = w_valid && packet_room && (phase == PHASE_BODY);
  assign burst_end = body_fire && body_last && body_final;
  assign drain_fire = w_valid && (phase == PHASE_DRAIN);
  assign w_ready = ((phase == PHASE_BODY) && packet_room) || (phase == PHASE_DRAIN);
  assign address_step = 40'(WRITE_PACKET_BEATS) << act_size;
  assign align_mask = 40'hFF_FFFF_FFFF << act_size;
  assign window_mask = (12'd16 << act_size) - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (cmd_take && (aw_reserved || cmd_empty)) phase <= PHASE_DRAIN;
          else if (cmd_take) phase <= PHASE_HEAD;
        end
        PHASE_HEAD: begin
          if (head_fire) phase <= PHASE_BODY;
        end
        PHASE_BODY: begin
          if (cmd_take && (aw_reserved || cmd_empty)) phase <= PHASE_DRAIN;
          else if (cmd_take) phase <= PHASE_HEAD;
          else if (burst_end) phase <= PHASE_IDLE;
          else if (body_fire && body_last) phase <= PHASE_HEAD;
        end
        PHASE_DRAIN: begin
          if (drain_fire && body_final) phase <= PHASE_ERROR;
        end
        default: begin
          if (error_grant) phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // engine descriptor, loaded from the command register
  // The header and address load from the AW buffer in every idle cycle with
  // an AW waiting and at every burst end, whether or not the command is
  // taken, because an idle engine never reads them. This keeps cmd_take off
  // their clock gate and their select.
  logic act_clk;
  logic act_load;
  logic act_fresh;
  logic act_advance;
  assign act_advance = body_fire && body_last && (act_burst != BURST_FIXED);
  assign act_fresh = (phase == PHASE_IDLE) || body_final;
  assign act_load = ((phase == PHASE_IDLE) && aw_valid) || act_advance || burst_end;

  clock_gate u_cg_act (
    .clk(clk),
    .en(act_load),
    .test_en(scan_en),
    .gclk(act_clk)
  );

  // The offset has already moved past the packet, so 0 means that the packet
  // ended at the wrap point and the next one starts at the window base. Only
  // the first beat of a burst may be unaligned, so the next packet starts from
  // the address aligned down to the size. The tile bits above bit 39 never change.
  always_ff @(posedge act_clk) begin
    if (act_fresh) begin
      act_header <= {aw_op, aw_mask, aw_src, aw_dst};
      act_addr <= aw_addr;
    end else if (act_wrap && (act_offset == 4'd0)) begin
      act_addr[11:0] <= act_addr[11:0] & ~window_mask;
    end else begin
      act_addr[39:0] <= (act_addr[39:0] & align_mask) + address_step;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      act_size <= aw_size;
      act_burst <= aw_burst;
      act_id <= aw_id;
      act_mcast <= aw_mcast && !cmd_empty;
      act_posted <= aw_posted;
      act_slot <= mc_slot;
      act_wrap <= aw_wrap;
      act_count_x <= count_x;
      act_count_y <= count_y;
      act_resp <= aw_reserved ? RESP_SLVERR : RESP_DECERR;
    end
    // The first head leaves a cycle after the take at the earliest, so the
    // product has a cycle of its own.
    act_tiles <= 9'(act_count_x * act_count_y);
    if (cmd_take) begin
      act_left <= 9'(aw_len) + 9'd1;
    end else if (body_fire || drain_fire) begin
      act_left <= act_left - 9'd1;
    end
    if (cmd_take) begin
      act_offset <= aw_offset;
    end else if (head_fire) begin
      act_offset <= act_offset + head_beats;
    end
    // Each body beat sizes the next packet ahead of its head, from the beats
    // left after it and the offset already moved past this packet.
    if (cmd_take) begin
      head_beats <= packet_beats(9'(aw_len) + 9'd1, aw_wrap, aw_offset);
    end else if (body_fire) begin
      head_beats <= packet_beats(act_left - 9'd1, act_wrap, act_offset);
    end
  end

  // Reset the packet counter, although every head loads it before its body reads it. Its synthesized
  // next-state gates can combine the old value with its inverse, which the four-state netlist run
  // keeps unknown through the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_packet_left <= 4'd0;
    end else if (head_fire) begin
      act_packet_left <= head_beats;
    end else if (body_fire) begin
      act_packet_left <= act_packet_left - 4'd1;
    end
  end

  // B channel sources, in priority order
  logic [15:0] owed_last;
  logic [15:0] net_select;
  logic [15:0] post_select;
  logic [15:0] act_select;
  logic [15:0] mc_select [2];
  logic [15:0] b_clear;
  logic [1:0] net_worst [16];
  logic net_final;
  logic net_absorb;
  logic b_load;
  logic post_grant;
  logic [1:0] mc_grant;
  logic net_grant;
  logic [3:0] post_id;
  logic b_any;
  logic [3:0] b_next_id;
  logic [1:0] b_next_resp;
  logic skid_valid;
  logic [3:0] skid_id;
  logic [1:0] skid_resp;
  logic pin_free;

  // A skid register keeps bready off the arbitration, which sees only skid_valid
  assign pin_free = !axi_b_valid || axi_b_ready;
  assign b_load = !skid_valid;
  assign post_grant = b_load && post_pending;
  assign mc_grant[0] = b_load && !post_pending && mc_complete[0];
  assign mc_grant[1] = b_load && !post_pending && !mc_complete[0] && mc_complete[1];
  assign error_grant = b_load && !post_pending && (mc_complete == 2'b00) && (phase == PHASE_ERROR);
  // decode the ID of every B source
  for (genvar id = 0; id < 16; id++) begin : g_select
    assign net_select[id] = net_b_id == 4'(id);
    assign post_select[id] = post_id == 4'(id);
    assign act_select[id] = act_id == 4'(id);
    assign mc_select[0][id] = mc_id[0] == 4'(id);
    assign mc_select[1][id] = mc_id[1] == 4'(id);
  end

  // a B for an ID with no write outstanding is dropped
  assign net_stray = net_b_valid && !mc_absorb && ((net_select & track_idle) != 16'd0);
  // only the B of a burst's last packet goes on to the cluster
  assign net_final = (net_select & owed_last) != 16'd0;
  assign net_absorb = net_b_valid && !mc_absorb && !net_stray && !net_final;
  assign net_grant = b_load && !post_pending && (mc_complete == 2'b00) && (phase != PHASE_ERROR) && net_b_valid && !mc_absorb && !net_stray && net_final;
  assign net_b_ready = mc_absorb || net_grant || net_stray || net_absorb;
  assign b_any = post_grant || (mc_grant != 2'b00) || error_grant || net_grant;

  // The grants are exclusive, so each ID's B is found without the ID select below.
  assign b_clear = (post_grant ? post_select : 16'd0)
                 | (mc_grant[0] ? mc_select[0] : 16'd0)
                 | (mc_grant[1] ? mc_select[1] : 16'd0)
                 | (error_grant ? act_select : 16'd0)
                 | (net_grant ? net_select : 16'd0);

  always_comb begin
    b_next_id = net_b_id;
    b_next_resp = (net_b_resp > net_worst[net_b_id]) ? net_b_resp : net_worst[net_b_id];
    if (error_grant) begin
      b_next_id = act_id;
      b_next_resp = act_resp;
    end
    if (mc_grant[1]) begin
      b_next_id = mc_id[1];
      b_next_resp = mc_worst[1];
    end
    if (mc_grant[0]) begin
      b_next_id = mc_id[0];
      b_next_resp = mc_worst[0];
    end
    if (post_grant) begin
      b_next_id = post_id;
      b_next_resp = RESP_OKAY;
    end
  end

  // B register at the pins and its skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_b_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (pin_free) axi_b_valid <= skid_valid || b_any;
      if (skid_valid && pin_free) skid_valid <= 1'b0;
      else if (b_any && !pin_free) skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_free && skid_valid) begin
      axi_b_id <= skid_id;
      axi_b_resp <= skid_resp;
    end else if (pin_free && b_any) begin
      axi_b_id <= b_next_id;
      axi_b_resp <= b_next_resp;
    end
    if (b_any && !pin_free) begin
      skid_id <= b_next_id;
      skid_resp <= b_next_resp;
    end
  end

  // posted B of reduction and barrier contributions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_pending <= 1'b0;
    end else begin
      post_pending <= (post_pending && !post_grant) || post_done;
    end
  end

  always_ff @(posedge clk) begin
    if (body_fire && post_flit) post_id <= act_id;
  end

  // Each packet head adds its tile count a cycle after it leaves, together with
  // the done flag, to keep the 14-bit adders off the injection handshake.
  logic count_add;
  logic count_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_add <= 1'b0;
    end else begin
      count_add <= head_fire && act_mcast;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fire) count_final <= head_final;
  end

  // multicast counter update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_valid <= 2'b00;
      mc_done <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (cmd_take && aw_mcast && !cmd_empty && (mc_slot == 1'(e))) begin
          mc_valid[e] <= 1'b1;
          mc_done[e] <= 1'b0;
        end else begin
          if (mc_grant[e]) mc_valid[e] <= 1'b0;
          if (count_add && count_final && (act_slot == 1'(e))) mc_done[e] <= 1'b1;
        end
      end
    end
  end

  // Both counts are summed from flops, and the B only selects one.
  logic [13:0] mc_total [2];
  logic [13:0] mc_total_less [2];
  for (genvar e = 0; e < 2; e++) begin : g_total
    assign mc_total[e] = mc_left[e] + ((count_add && (act_slot == 1'(e))) ? 14'(act_tiles) : 14'd0);
    assign mc_total_less[e] = mc_total[e] - 14'd1;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (cmd_take && aw_mcast && (mc_slot == 1'(e))) begin
        mc_id[e] <= aw_id;
        mc_left[e] <= 14'd0;
        mc_worst[e] <= RESP_OKAY;
      end else begin
        mc_left[e] <= (mc_absorb && mc_match[e]) ? mc_total_less[e] : mc_total[e];
        if (mc_absorb && mc_match[e] && (net_b_resp > mc_worst[e])) mc_worst[e] <= net_b_resp;
      end
    end
  end

  // Every packet of a unicast burst is answered by a B of its own. One ID's Bs
  // all come from one tile and return in order, so each ID shifts in the
  // packet count of every burst it takes and counts the Bs received for its
  // oldest burst, which sits in the slot of its highest level bit. Other
  // bursts store a count of one packet, which their single B completes.
  logic [4:0] owed_received [16];
  logic [4:0] owed_entry;

  assign owed_entry = aw_collective ? 5'd0 : aw_packets;

  for (genvar id = 0; id < 16; id++) begin : g_owed
    logic owed_clk;
    logic [4:0] owed_packets [OUTSTANDING_MAX];
    logic [OUTSTANDING_MAX-1:0] owed_oldest;
    logic [4:0] oldest_packets;
    logic [4:0] second_packets;
    logic clear_final;
    logic oldest_final;

    // shift in the count of each burst taken for this ID
    clock_gate u_cg_owed (
      .clk(clk),
      .en(take_select[id]),
      .test_en(scan_en),
      .gclk(owed_clk)
    );

    always_ff @(posedge owed_clk) begin
      owed_packets[0] <= owed_entry;
      for (int slot = 1; slot < OUTSTANDING_MAX; slot++) begin
        owed_packets[slot] <= owed_packets[slot - 1];
      end
    end

    // find the oldest slot at the top of the thermometer
    assign owed_oldest = track_level[id] & ~(track_level[id] >> 1);

    always_comb begin
      oldest_packets = 5'd0;
      second_packets = 5'd0;
      for (int slot = 0; slot < OUTSTANDING_MAX; slot++) begin
        if (owed_oldest[slot]) oldest_packets = oldest_packets | owed_packets[slot];
      end
      for (int slot = 0; slot < OUTSTANDING_MAX - 1; slot++) begin
        if (owed_oldest[slot + 1]) second_packets = second_packets | owed_packets[slot];
      end
    end

    // The flag tells that the oldest burst's count equals its received Bs. It
    // is kept in a flop, every case compared from flops ahead of the late B
    // and take selects: a B that ends the burst moves the count to the next
    // burst (or to the one taken now, behind an only burst), a B that does not
    // adds one, and a take into an idle ID brings its own count.
    assign clear_final = (take_select[id] && !track_level[id][1]) ? (owed_entry == 5'd0) : (second_packets == 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        oldest_final <= 1'b1;
      end else if (b_clear[id]) begin
        oldest_final <= clear_final;
      end else if (net_absorb && net_select[id]) begin
        oldest_final <= oldest_packets == (owed_received[id] + 5'd1);
      end else if (take_select[id] && track_idle[id]) begin
        oldest_final <= owed_entry == owed_received[id];
      end
    end

    assign owed_last[id] = oldest_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        owed_received[id] <= 5'd0;
      end
    end else begin
      for (int id = 0; id < 16; id++) begin
        if (b_clear[id]) begin
          owed_received[id] <= 5'd0;
        end else if (net_absorb && net_select[id]) begin
          owed_received[id] <= owed_received[id] + 5'd1;
        end
      end
    end
  end

  // worst response of each ID's oldest unicast burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        net_worst[id] <= RESP_OKAY;
      end
    end else begin
      for (int id = 0; id < 16; id++) begin
        if (net_grant && net_select[id]) net_worst[id] <= RESP_OKAY;
        else if (net_absorb && net_select[id] && (net_b_resp > net_worst[id])) net_worst[id] <= net_b_resp;
      end
    end
  end

  // shift each level up on a take and down on a B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        track_level[id] <= '0;
      end
    end else begin
      for (int id = 0; id < 16; id++) begin
        if (take_select[id] && !b_clear[id]) begin
          track_level[id] <= {track_level[id][OUTSTANDING_MAX-2:0], 1'b1};
        end else if (b_clear[id] && !take_select[id]) begin
          track_level[id] <= {1'b0, track_level[id][OUTSTANDING_MAX-1:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < 16; id++) begin
      if (take_select[id]) begin
        track_key[id] <= aw_dst;
        track_exclusive[id] <= aw_collective;
        track_posted[id] <= aw_posted;
      end
    end
  end

endmodule
