// Arles-RTR reference model
package arles_ref_pkg;

  // port indices
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_L = 4;

  // packet kinds
  localparam logic [3:0] KIND_WRITE = 4'd0;
  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE_RESP = 4'd2;
  localparam logic [3:0] KIND_READ_RESP = 4'd3;

  // header opcodes
  localparam logic [3:0] OP_UNICAST = 4'd0;
  localparam logic [3:0] OP_MCAST = 4'd1;
  localparam logic [3:0] OP_INT_ADD = 4'd2;
  localparam logic [3:0] OP_INT_MIN = 4'd3;
  localparam logic [3:0] OP_INT_MAX = 4'd4;
  localparam logic [3:0] OP_INT_AND = 4'd5;
  localparam logic [3:0] OP_INT_OR = 4'd6;
  localparam logic [3:0] OP_FP32_ADD = 4'd8;
  localparam logic [3:0] OP_FP32_MAX = 4'd9;
  localparam logic [3:0] OP_BF16_ADD = 4'd10;
  localparam logic [3:0] OP_BF16_MAX = 4'd11;
  localparam logic [3:0] OP_BARRIER = 4'd12;
  localparam logic [3:0] OP_RELEASE = 4'd13;

  // link sizes
  localparam int LINK_CREDITS = 64;
  localparam int FPU_LATENCY = 4;

  // write bursts travel as packets of at most 8 beats, and a multicast head needs room
  // for the longest write packet (9 flits) plus one credit on every mesh output
  localparam int WRITE_PACKET_BEATS = 8;
  localparam int MCAST_HEAD_CREDITS = WRITE_PACKET_BEATS + 2;

  // AXI burst types
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // barrier contributions and releases carry exactly one beat
  localparam int BARRIER_BEATS = 1;

  // integer lanes of the shipped block, so an integer operation takes 8 / INT_LANES cycles
  localparam int INT_LANES = 4;

  typedef struct packed {
    logic vc;
    logic last;
    logic [31:0] side;
    logic [255:0] data;
  } flit_t;

  function automatic string port_name(input int port);
    /* verilator no_inline_task */
    case (port)
      PORT_N: return "N";
      PORT_E: return "E";
      PORT_S: return "S";
      PORT_W: return "W";
      PORT_L: return "L";
      default: return "?";
    endcase
  endfunction

  function automatic bit is_reduce_op(input logic [3:0] op);
    /* verilator no_inline_task */
    return (op >= OP_INT_ADD && op <= OP_INT_OR) || (op >= OP_FP32_ADD && op <= OP_BARRIER);
  endfunction

  function automatic bit is_fpu_op(input logic [3:0] op);
    /* verilator no_inline_task */
    return op >= OP_FP32_ADD && op <= OP_BF16_MAX;
  endfunction

  function automatic bit is_mcast_op(input logic [3:0] op);
    /* verilator no_inline_task */
    return op == OP_MCAST || op == OP_RELEASE;
  endfunction

  function automatic bit is_reserved_op(input logic [3:0] op);
    /* verilator no_inline_task */
    return op == 4'd7 || op == 4'd14 || op == 4'd15;
  endfunction

  // AWUSER writes answered SLVERR with nothing injected
  function automatic bit is_rejected_write(input logic [3:0] op, input int len);
    /* verilator no_inline_task */
    return is_reserved_op(op) || op == OP_RELEASE || (op == OP_BARRIER && len != BARRIER_BEATS - 1);
  endfunction

  // head side field
  function automatic logic [31:0] head_side(input logic [3:0] kind, input logic [3:0] op,
                                            input logic [3:0] mask_y, input logic [3:0] mask_x,
                                            input logic [3:0] src_y, input logic [3:0] src_x,
                                            input logic [3:0] dst_y, input logic [3:0] dst_x);
    /* verilator no_inline_task */
    return {kind, op, mask_y, mask_x, src_y, src_x, dst_y, dst_x};
  endfunction

  function automatic logic [3:0] side_dst_x(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[3:0];
  endfunction

  function automatic logic [3:0] side_dst_y(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[7:4];
  endfunction

  function automatic logic [3:0] side_src_x(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[11:8];
  endfunction

  function automatic logic [3:0] side_src_y(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[15:12];
  endfunction

  function automatic logic [3:0] side_mask_x(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[19:16];
  endfunction

  function automatic logic [3:0] side_mask_y(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[23:20];
  endfunction

  function automatic logic [3:0] side_op(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[27:24];
  endfunction

  function automatic logic [3:0] side_kind(input logic [31:0] side);
    /* verilator no_inline_task */
    return side[31:28];
  endfunction

  // AW or AR descriptor in head data
  function automatic logic [255:0] descriptor(input logic [47:0] addr, input logic [7:0] len,
                                              input logic [2:0] size, input logic [1:0] burst,
                                              input logic [3:0] id);
    /* verilator no_inline_task */
    logic [255:0] data;
    data = '0;
    data[47:0] = addr;
    data[55:48] = len;
    data[58:56] = size;
    data[60:59] = burst;
    data[64:61] = id;
    return data;
  endfunction

  // tiles 0..bound whose unmasked bits equal the value's
  function automatic logic [15:0] match_set(input logic [3:0] value, input logic [3:0] mask,
                                            input logic [3:0] bound);
    /* verilator no_inline_task */
    logic [15:0] set;
    for (int x = 0; x < 16; x++) begin
      set[x] = ((4'(x) & ~mask) == (value & ~mask)) && (x <= int'(bound));
    end
    return set;
  endfunction

  function automatic bit any_above(input logic [15:0] set, input int position);
    /* verilator no_inline_task */
    for (int x = position + 1; x < 16; x++) begin
      if (set[x]) return 1;
    end
    return 0;
  endfunction

  function automatic bit any_below(input logic [15:0] set, input int position);
    /* verilator no_inline_task */
    for (int x = 0; x < position; x++) begin
      if (set[x]) return 1;
    end
    return 0;
  endfunction

  // packets of a write burst, and the beats of one of them
  function automatic int packet_count(input int beats);
    /* verilator no_inline_task */
    return (beats + WRITE_PACKET_BEATS - 1) / WRITE_PACKET_BEATS;
  endfunction

  function automatic int packet_beats(input int beats, input int index);
    /* verilator no_inline_task */
    int left;
    left = beats - index * WRITE_PACKET_BEATS;
    return left > WRITE_PACKET_BEATS ? WRITE_PACKET_BEATS : left;
  endfunction

  // address of one 32-byte beat of a FIXED, INCR or WRAP burst
  function automatic logic [39:0] beat_address(input logic [39:0] start, input int len, input logic [1:0] burst,
                                               input int beat);
    /* verilator no_inline_task */
    logic [39:0] window;
    if (burst == BURST_FIXED) return start;
    if (burst != BURST_WRAP) return start + 40'(beat * 32);
    window = 40'(len + 1) << 5;
    return (start & ~(window - 40'd1)) | ((start + 40'(beat * 32)) & (window - 40'd1));
  endfunction

  // AXI4 address of one beat of an INCR burst. Only the first beat keeps an unaligned start,
  // and every later beat lies at the start aligned down to the size plus its beats.
  function automatic logic [47:0] incr_beat_address(input logic [47:0] start, input logic [2:0] size, input int beat);
    /* verilator no_inline_task */
    logic [39:0] aligned;
    if (beat == 0) return start;
    aligned = start[39:0] & ~((40'd1 << size) - 40'd1);
    return {start[47:40], aligned + (40'(beat) << size)};
  endfunction

  // AXI4 byte lanes of one beat of an INCR burst on the 32-byte bus
  function automatic logic [31:0] incr_beat_lanes(input logic [47:0] start, input logic [2:0] size, input int beat);
    /* verilator no_inline_task */
    logic [47:0] address;
    int first;
    int last;
    logic [31:0] lanes;
    address = incr_beat_address(start, size, beat);
    first = int'(address[4:0]);
    last = int'(address[4:0] & ~((5'd1 << size) - 5'd1)) + (1 << size) - 1;
    lanes = '0;
    for (int lane = first; lane <= last; lane++) lanes[lane] = 1;
    return lanes;
  endfunction

  // Beats of the next packet of a write burst. A 16-beat WRAP burst is also cut at its wrap
  // point, position being the beat's place in the wrap window.
  function automatic int next_packet_beats(input int left, input bit cut_at_wrap, input int position);
    /* verilator no_inline_task */
    int limit;
    limit = WRITE_PACKET_BEATS;
    if (cut_at_wrap && 16 - position < limit) limit = 16 - position;
    return left < limit ? left : limit;
  endfunction

  // flits of a write burst on a link, a head per packet
  function automatic int burst_flits(input int beats);
    /* verilator no_inline_task */
    return beats + packet_count(beats);
  endfunction

  function automatic int count_bits(input logic [255:0] set);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      if (set[i]) count++;
    end
    return count;
  endfunction

  // X-first unicast route
  function automatic int unicast_port(input int tx, input int ty, input int dx, input int dy);
    /* verilator no_inline_task */
    if (dx > tx) return PORT_E;
    if (dx < tx) return PORT_W;
    if (dy > ty) return PORT_N;
    if (dy < ty) return PORT_S;
    return PORT_L;
  endfunction

  // input on which a unicast from (sx,sy) reaches (tx,ty)
  function automatic int arrival_port(input int tx, input int ty, input int sx, input int sy);
    /* verilator no_inline_task */
    if (sy > ty) return PORT_N;
    if (sy < ty) return PORT_S;
    if (sx > tx) return PORT_E;
    if (sx < tx) return PORT_W;
    return PORT_L;
  endfunction

  // multicast fork set of a flit that entered on input_port
  function automatic logic [4:0] mcast_fork(input int input_port, input int tx, input int ty,
                                            input logic [31:0] side, input logic [3:0] bound_x,
                                            input logic [3:0] bound_y);
    /* verilator no_inline_task */
    logic [15:0] xs;
    logic [15:0] ys;
    logic [4:0] route;
    xs = match_set(side_dst_x(side), side_mask_x(side), bound_x);
    ys = match_set(side_dst_y(side), side_mask_y(side), bound_y);
    route = '0;
    if (input_port == PORT_L || input_port == PORT_W || input_port == PORT_E) begin
      if (input_port != PORT_E && any_above(xs, tx)) route[PORT_E] = 1;
      if (input_port != PORT_W && any_below(xs, tx)) route[PORT_W] = 1;
      if (xs[tx]) begin
        if (any_above(ys, ty)) route[PORT_N] = 1;
        if (any_below(ys, ty)) route[PORT_S] = 1;
        if (ys[ty]) route[PORT_L] = 1;
      end
    end else if (input_port == PORT_S) begin
      if (any_above(ys, ty)) route[PORT_N] = 1;
      if (ys[ty]) route[PORT_L] = 1;
    end else begin
      if (any_below(ys, ty)) route[PORT_S] = 1;
      if (ys[ty]) route[PORT_L] = 1;
    end
    return route;
  endfunction

  // tiles that a multicast reaches through one output (bit y*16+x)
  function automatic logic [255:0] mcast_reach(input int output_port, input int tx, input int ty,
                                               input logic [31:0] side, input logic [3:0] bound_x,
                                               input logic [3:0] bound_y);
    /* verilator no_inline_task */
    logic [15:0] xs;
    logic [15:0] ys;
    logic [255:0] tiles;
    xs = match_set(side_dst_x(side), side_mask_x(side), bound_x);
    ys = match_set(side_dst_y(side), side_mask_y(side), bound_y);
    tiles = '0;
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        if (xs[x] && ys[y]) begin
          case (output_port)
            PORT_E: tiles[y*16+x] = x > tx;
            PORT_W: tiles[y*16+x] = x < tx;
            PORT_N: tiles[y*16+x] = x == tx && y > ty;
            PORT_S: tiles[y*16+x] = x == tx && y < ty;
            default: tiles[y*16+x] = x == tx && y == ty;
          endcase
        end
      end
    end
    return tiles;
  endfunction

  // inputs that carry contributions of a reduction
  function automatic logic [4:0] reduce_expect(input int tx, input int ty, input logic [31:0] side,
                                               input logic [3:0] bound_x, input logic [3:0] bound_y);
    /* verilator no_inline_task */
    logic [15:0] xs;
    logic [15:0] ys;
    int dx;
    int dy;
    logic [4:0] expect_set;
    xs = match_set(side_src_x(side), side_mask_x(side), bound_x);
    ys = match_set(side_src_y(side), side_mask_y(side), bound_y);
    dx = int'(side_dst_x(side));
    dy = int'(side_dst_y(side));
    expect_set = '0;
    expect_set[PORT_L] = xs[tx] && ys[ty];
    expect_set[PORT_W] = ys[ty] && tx <= dx && any_below(xs, tx);
    expect_set[PORT_E] = ys[ty] && tx >= dx && any_above(xs, tx);
    expect_set[PORT_S] = tx == dx && ty <= dy && any_below(ys, ty);
    expect_set[PORT_N] = tx == dx && ty >= dy && any_above(ys, ty);
    return expect_set;
  endfunction

  // FP32 to real
  function automatic real fp32_to_real(input logic [31:0] value);
    /* verilator no_inline_task */
    logic [63:0] bits;
    real magnitude;
    if (value[30:23] == 8'h00) begin
      magnitude = real'(value[22:0]) * (2.0 ** -149);
      return value[31] ? -magnitude : magnitude;
    end
    if (value[30:23] == 8'hFF) begin
      bits = {value[31], 11'h7FF, value[22:0], 29'b0};
      return $bitstoreal(bits);
    end
    bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'b0};
    return $bitstoreal(bits);
  endfunction

  // Round a real to FP32 or BF16, nearest even. Tiny results flush to zero, because the
  // offload model keeps no subnormal outputs.
  function automatic logic [31:0] real_to_float(input real value, input int mantissa_bits);
    /* verilator no_inline_task */
    logic [63:0] bits;
    logic sign;
    int exponent;
    logic [52:0] mantissa;
    logic [52:0] kept;
    logic guard;
    logic sticky;
    int drop;
    logic [31:0] result;
    bits = $realtobits(value);
    sign = bits[63];
    if (bits[62:52] == 11'h7FF) begin
      result = {sign, 8'hFF, 23'b0};
      if (bits[51:0] != 0) result[22] = 1;
      return result;
    end
    if (bits[62:52] == 11'h000) return {sign, 31'b0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    mantissa = {1'b1, bits[51:0]};
    drop = 52 - mantissa_bits;
    kept = mantissa >> drop;
    guard = mantissa[drop-1];
    sticky = 0;
    for (int i = 0; i < drop - 1; i++) begin
      if (mantissa[i]) sticky = 1;
    end
    if (guard && (sticky || kept[0])) kept = kept + 1;
    if (kept[mantissa_bits+1]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'b0};
    if (exponent <= 0) return {sign, 31'b0};
    result = '0;
    result[31] = sign;
    result[30:23] = 8'(exponent);
    for (int i = 0; i < mantissa_bits; i++) begin
      result[22-i] = kept[mantissa_bits-1-i];
    end
    return result;
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    return real_to_float(fp32_to_real(a) + fp32_to_real(b), 23);
  endfunction

  function automatic logic [31:0] fp32_max(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    return fp32_to_real(a) >= fp32_to_real(b) ? a : b;
  endfunction

  function automatic logic [15:0] bf16_add(input logic [15:0] a, input logic [15:0] b);
    /* verilator no_inline_task */
    logic [31:0] sum;
    sum = real_to_float(fp32_to_real({a, 16'h0}) + fp32_to_real({b, 16'h0}), 7);
    return sum[31:16];
  endfunction

  function automatic logic [15:0] bf16_max(input logic [15:0] a, input logic [15:0] b);
    /* verilator no_inline_task */
    return fp32_to_real({a, 16'h0}) >= fp32_to_real({b, 16'h0}) ? a : b;
  endfunction

  // offload port function, fpu_req_op encoding
  function automatic logic [255:0] fpu_compute(input logic [2:0] op, input logic [255:0] a,
                                               input logic [255:0] b);
    /* verilator no_inline_task */
    logic [255:0] result;
    result = '0;
    case (op)
      3'd0: for (int i = 0; i < 8; i++) result[i*32 +: 32] = fp32_add(a[i*32 +: 32], b[i*32 +: 32]);
      3'd1: for (int i = 0; i < 8; i++) result[i*32 +: 32] = fp32_max(a[i*32 +: 32], b[i*32 +: 32]);
      3'd2: for (int i = 0; i < 16; i++) result[i*16 +: 16] = bf16_add(a[i*16 +: 16], b[i*16 +: 16]);
      3'd3: for (int i = 0; i < 16; i++) result[i*16 +: 16] = bf16_max(a[i*16 +: 16], b[i*16 +: 16]);
      default: result = '0;
    endcase
    return result;
  endfunction

  // merge of two contributions
  function automatic logic [255:0] reduce_combine(input logic [3:0] op, input logic [255:0] a,
                                                  input logic [255:0] b);
    /* verilator no_inline_task */
    logic [255:0] result;
    logic signed [31:0] lane_a;
    logic signed [31:0] lane_b;
    result = '0;
    if (is_fpu_op(op)) return fpu_compute(3'(op - OP_FP32_ADD), a, b);
    for (int i = 0; i < 8; i++) begin
      lane_a = a[i*32 +: 32];
      lane_b = b[i*32 +: 32];
      case (op)
        OP_INT_ADD: result[i*32 +: 32] = lane_a + lane_b;
        OP_INT_MIN: result[i*32 +: 32] = lane_a < lane_b ? lane_a : lane_b;
        OP_INT_MAX: result[i*32 +: 32] = lane_a > lane_b ? lane_a : lane_b;
        OP_INT_OR: result[i*32 +: 32] = lane_a | lane_b;
        default: result[i*32 +: 32] = lane_a & lane_b;
      endcase
    end
    return result;
  endfunction

  // 32-bit mixing hash
  function automatic logic [31:0] mix32(input logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // memory contents that no write has touched
  function automatic logic [255:0] initial_data(input logic [39:0] address);
    /* verilator no_inline_task */
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[lane*32 +: 32] = mix32(address[36:5] ^ (32'(lane) << 28) ^ {address[39:32], 24'h5A5A5A});
    end
    return data;
  endfunction

  // cluster master transaction
  class master_txn;
    bit is_write;
    logic [3:0] id;
    logic [47:0] addr;
    int len;
    logic [1:0] burst;
    logic [2:0] size;
    logic [19:0] user;
    logic [255:0] data[$];
    logic [31:0] strb[$];
    int remote_expected;
    int remote_delivered;
    int local_expected;
    int local_delivered;
    logic [1:0] resp_expected;
    logic [255:0] read_expected[$];
    int beats_accepted;
    int beats_received;
    int hold_after;
    master_txn hold_for;
    int last_beat_cycle;
    int packets;
    bit finished;
    int issue_cycle;
    int finish_cycle;
    string tag;

    function new();
      hold_after = -1;
      resp_expected = 2'b00;
      burst = BURST_INCR;
      size = 3'd5;
    endfunction
  endclass

  // packet on a link, sent or expected
  class link_packet;
    flit_t flits[$];
    int source;
    bit strict;
    int group;
    logic [31:0] head_side_mask;
    logic [255:0] head_data_mask;
    logic [31:0] body_side_mask;
    logic [255:0] body_data_mask;
    bit payload_note;
    master_txn txn;
    bit notify;
    bit notify_head;
    bit done;
    int send_cycle;
    int end_cycle;
    int first_cycle;
    int done_cycle;
    int flit_cycles[$];
    string tag;

    function new();
      group = -1;
      strict = 1;
      head_side_mask = '1;
      head_data_mask = '1;
      body_side_mask = '1;
      body_data_mask = '1;
      send_cycle = -1;
      end_cycle = -1;
      first_cycle = -1;
      done_cycle = -1;
    endfunction

    function link_packet clone();
      link_packet copy;
      copy = new();
      copy.flits = flits;
      copy.source = source;
      copy.strict = strict;
      copy.group = group;
      copy.head_side_mask = head_side_mask;
      copy.head_data_mask = head_data_mask;
      copy.body_side_mask = body_side_mask;
      copy.body_data_mask = body_data_mask;
      copy.payload_note = payload_note;
      copy.tag = tag;
      return copy;
    endfunction
  endclass

  // write expected at the cluster slave
  class local_write;
    logic [39:0] offset;
    logic [7:0] tile;
    int len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [255:0] data[$];
    logic [31:0] strb[$];
    bit payload_note;
    master_txn txn;
    bit done;
    int first_cycle;
    int done_cycle;
    int gaps;
    string tag;
  endclass

  // read expected at the cluster slave
  class local_read;
    logic [39:0] offset;
    logic [7:0] tile;
    int len;
    logic [2:0] size;
    logic [1:0] burst;
    master_txn txn;
    bit done;
    string tag;
  endclass

  // one reduction as the reference model sees it
  class reduction_job;
    logic [31:0] side;
    logic [47:0] addr;
    logic [3:0] id;
    int beats;
    int packets;
    logic [4:0] expect_set;
    logic [255:0] contribution[5][$];
    logic [255:0] result[$];
    bit root_here;
    link_packet result_packets[$];
    local_write result_writes[$];
    link_packet release_packets[$];
    master_txn local_txn;
    string tag;
  endclass

  // burst seen by the cluster slave
  class slave_burst;
    logic [47:0] addr;
    int len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] id;
    logic [255:0] data[$];
    logic [31:0] strb[$];
    int cycles[$];
    local_write expected;
    local_read expected_read;
    int beat;
    bit started;
    int due;
    logic [1:0] resp;
  endclass

endpackage
