// Route compute
module route_compute #(
  parameter int PORT = 0
) (
  input  logic [31:0] side,
  input  logic        from_result,
  input  logic [3:0]  tile_x,
  input  logic [3:0]  tile_y,
  input  logic [3:0]  bound_x,
  input  logic [3:0]  bound_y,
  output logic [4:0]  route,
  output logic        reduce,
  output logic [4:0]  expected
);

  import arles_pkg::*;

  head_side_t header;
  logic [15:0] above_x;
  logic [15:0] below_x;
  logic [15:0] above_y;
  logic [15:0] below_y;
  logic [15:0] dst_set_x;
  logic [15:0] dst_set_y;
  logic [15:0] src_set_x;
  logic [15:0] src_set_y;
  logic [4:0] unicast;
  logic [4:0] multicast;
  logic is_write;
  logic in_dst_x;
  logic [2:0] expected_count;

  assign header = side;
  assign is_write = header.kind == KIND_WRITE;

  // coordinates strictly above and below this tile
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      above_x[i] = 4'(i) > tile_x;
      below_x[i] = 4'(i) < tile_x;
      above_y[i] = 4'(i) > tile_y;
      below_y[i] = 4'(i) < tile_y;
    end
  end

  // match sets
  assign dst_set_x = match_set(header.dst_x, header.mask_x, bound_x);
  assign dst_set_y = match_set(header.dst_y, header.mask_y, bound_y);
  assign src_set_x = match_set(header.src_x, header.mask_x, bound_x);
  assign src_set_y = match_set(header.src_y, header.mask_y, bound_y);

  // unicast, X first
  always_comb begin
    unicast = '0;
    if (header.dst_x > tile_x) begin
      unicast[PORT_E] = 1'b1;
    end else if (header.dst_x < tile_x) begin
      unicast[PORT_W] = 1'b1;
    end else if (header.dst_y > tile_y) begin
      unicast[PORT_N] = 1'b1;
    end else if (header.dst_y < tile_y) begin
      unicast[PORT_S] = 1'b1;
    end else begin
      unicast[PORT_L] = 1'b1;
    end
  end

  // multicast fork
  assign in_dst_x = dst_set_x[tile_x];

  always_comb begin
    multicast = '0;
    if (PORT == PORT_S) begin
      multicast[PORT_N] = |(dst_set_y & above_y);
    end else if (PORT == PORT_N) begin
      multicast[PORT_S] = |(dst_set_y & below_y);
    end else begin
      multicast[PORT_E] = (PORT != PORT_E) && |(dst_set_x & above_x);
      multicast[PORT_W] = (PORT != PORT_W) && |(dst_set_x & below_x);
      multicast[PORT_N] = in_dst_x && |(dst_set_y & above_y);
      multicast[PORT_S] = in_dst_x && |(dst_set_y & below_y);
    end
    multicast[PORT_L] = dst_set_y[tile_y] && (in_dst_x || PORT == PORT_N || PORT == PORT_S);
  end

  // reduction inputs expected here
  always_comb begin
    expected = '0;
    expected[PORT_L] = src_set_x[tile_x] && src_set_y[tile_y];
    expected[PORT_W] = src_set_y[tile_y] && tile_x <= header.dst_x && |(src_set_x & below_x);
    expected[PORT_E] = src_set_y[tile_y] && tile_x >= header.dst_x && |(src_set_x & above_x);
    expected[PORT_S] = tile_x == header.dst_x && tile_y <= header.dst_y && |(src_set_y & below_y);
    expected[PORT_N] = tile_x == header.dst_x && tile_y >= header.dst_y && |(src_set_y & above_y);
  end

  assign expected_count = 3'(expected[0]) + 3'(expected[1]) + 3'(expected[2]) + 3'(expected[3]) + 3'(expected[4]);

  // decision
  assign reduce = is_write && is_reduce_op(header.op) && !from_result && expected_count >= 3'd2;
  assign route = (is_write && is_mcast_op(header.op)) ? multicast : unicast;

endmodule
