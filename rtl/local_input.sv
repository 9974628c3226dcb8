// Local input port
module local_input
  import arles_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       tile_x,
  input  logic [3:0]       tile_y,
  input  logic [3:0]       bound_x,
  input  logic [3:0]       bound_y,

  // NI requests on VC0
  input  logic             ni_req_valid,
  input  flit_t            ni_req_flit,
  output logic             ni_req_ready,

  // NI responses on VC1
  input  logic             ni_rsp_valid,
  input  flit_t            ni_rsp_flit,
  output logic             ni_rsp_ready,

  // reduction results on VC0
  input  logic             res_valid,
  input  flit_t            res_flit,
  output logic             res_ready,

  // offer, registered
  output logic             off_valid,
  output logic             off_vc,
  output logic             off_head,
  output logic             off_last,
  output logic [4:0]       off_route,
  output logic             off_reduce,
  output logic [HDR_W-1:0] off_header,
  output logic [4:0]       off_index,
  output logic [4:0]       off_expect,
  output logic             off_mcast,
  input  logic             gnt,

  // read data, two cycles after the grant
  output logic             rd_valid,
  output flit_t            rd_flit
);

  localparam int SOURCES = 3;
  localparam int REQUEST = 0;
  localparam int RESULT = 1;
  localparam int RESPONSE = 2;

  typedef struct packed {
    logic       head;
    logic [4:0] route;
    logic       reduce;
    logic [4:0] expected;
    logic       mcast;
  } tag_t;

  typedef struct packed {
    logic             head;
    logic             last;
    logic [4:0]       route;
    logic             reduce;
    logic [4:0]       expected;
    logic             mcast;
    logic [HDR_W-1:0] header;
    logic [4:0]       index;
  } offer_t;

  // build the offer of a flit, bodies taking the packet state of the previous flit
  function automatic offer_t resolve(input logic last, input logic [HDR_W-1:0] header, input tag_t tag, input offer_t previous);
    offer_t result;
    result = previous;
    result.head = tag.head;
    result.last = last;
    if (tag.head) begin
      result.route = tag.route;
      result.reduce = tag.reduce;
      result.expected = tag.expected;
      result.mcast = tag.mcast;
      result.header = header;
      result.index = '0;
    end else begin
      result.index = previous.index + 5'd1;
    end
    return result;
  endfunction

  function automatic tag_t make_tag(input logic head, input logic [4:0] route, input logic reduce, input logic [4:0] expected);
    tag_t tag;
    tag.head = head;
    tag.route = route;
    tag.reduce = reduce;
    tag.expected = expected;
    tag.mcast = |(route & (route - 5'd1));
    return tag;
  endfunction

  // sources
  logic  [SIDE_W-1:0]      source_side [SOURCES];
  logic  [SOURCES-1:0]     source_ready;
  logic  [SOURCES-1:0]     source_ready_next;
  logic  [4:0]             source_route [SOURCES];
  logic  [SOURCES-1:0]     source_reduce;
  logic  [4:0]             source_expected [SOURCES];
  logic                    intake_source;
  logic                    intake_source_next;
  logic                    current_valid;
  logic                    other_valid;

  // two-entry buffer per VC, VC0 taking requests and results a packet at a time
  flit_t                   arriving [2];
  logic  [1:0]             arriving_last;
  tag_t                    arriving_tag [2];
  logic  [1:0]             in_packet;
  logic  [1:0]             in_packet_next;
  logic  [1:0]             push;
  logic  [1:0]             pop;
  flit_t                   entry_flit [2][2];
  tag_t                    entry_tag [2][2];
  logic                    entry_clk [2][2];
  logic  [1:0][1:0]        count;
  logic  [1:0][1:0]        count_stay;
  logic  [1:0][1:0]        count_pop;
  logic  [1:0]             space;
  logic  [1:0]             read_pointer;
  logic  [1:0]             write_pointer;

  // candidates for the offer registers
  logic  [1:0]             hold_valid;
  logic  [1:0]             hold_last;
  logic  [HDR_W-1:0]       hold_header [2];
  tag_t                    hold_tag [2];
  logic  [1:0]             next_valid;
  logic  [1:0]             next_last;
  logic  [HDR_W-1:0]       next_header [2];
  tag_t                    next_tag [2];

  // offer registers per VC
  offer_t [1:0]            front;
  logic   [1:0]            front_valid;
  offer_t [1:0]            stay_front;
  logic   [1:0]            stay_valid;
  logic                    stay_vc;
  offer_t [1:0]            pop_front;
  logic   [1:0]            pop_valid;
  logic   [1:0]            grant_valid_next;
  logic                    grant_vc;
  offer_t                  offer;
  offer_t                  grant_offer;
  logic                    grant_offer_valid;
  offer_t                  stay_offer;
  logic                    stay_offer_valid;
  logic                    offer_vc;

  // grant pipeline
  logic                    grant_buffer;
  logic                    grant_entry;
  logic                    grant_valid;
  logic                    read_clk;

  assign source_side[REQUEST] = ni_req_flit.side;
  assign source_side[RESULT] = res_flit.side;
  assign source_side[RESPONSE] = ni_rsp_flit.side;
  assign ni_req_ready = source_ready[REQUEST];
  assign res_ready = source_ready[RESULT];
  assign ni_rsp_ready = source_ready[RESPONSE];

  // route each source's head flits on arrival
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    localparam logic FROM_RESULT = source == RESULT;

    route_compute #(
      .PORT(PORT_L)
    ) u_route (
      .side       (source_side[source]),
      .from_result(FROM_RESULT),
      .tile_x     (tile_x),
      .tile_y     (tile_y),
      .bound_x    (bound_x),
      .bound_y    (bound_y),
      .route      (source_route[source]),
      .reduce     (source_reduce[source]),
      .expected   (source_expected[source])
    );
  end

  // VC0 intake switches source only at packet boundaries, preferring the other source
  assign push[0] = (ni_req_valid && source_ready[REQUEST]) || (res_valid && source_ready[RESULT]);
  assign push[1] = ni_rsp_valid && source_ready[RESPONSE];
  assign arriving[0] = intake_source ? res_flit : ni_req_flit;
  assign arriving[1] = ni_rsp_flit;
  assign arriving_last[0] = intake_source ? res_flit.last : ni_req_flit.last;
  assign arriving_last[1] = ni_rsp_flit.last;

  always_comb begin
    if (intake_source) begin
      arriving_tag[0] = make_tag(!in_packet[0], source_route[RESULT], source_reduce[RESULT], source_expected[RESULT]);
    end else begin
      arriving_tag[0] = make_tag(!in_packet[0], source_route[REQUEST], source_reduce[REQUEST], source_expected[REQUEST]);
    end
    arriving_tag[1] = make_tag(!in_packet[1], source_route[RESPONSE], source_reduce[RESPONSE], source_expected[RESPONSE]);
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    // Only the last bit and the header of these two feed the offer.
    // verilator lint_off UNUSEDSIGNAL
    flit_t hold;
    flit_t next;
    // verilator lint_on UNUSEDSIGNAL

    // buffer entries on gated clocks
    for (genvar k = 0; k < 2; k++) begin : g_entry
      flit_t stored_flit;
      tag_t  stored_tag;

      clock_gate u_cg_entry (
        .clk    (clk),
        .en     (push[buffer] && write_pointer[buffer] == 1'(k)),
        .test_en(scan_en),
        .gclk   (entry_clk[buffer][k])
      );

      always_ff @(posedge entry_clk[buffer][k]) begin
        stored_flit <= arriving[buffer];
        stored_tag <= arriving_tag[buffer];
      end

      assign entry_flit[buffer][k] = stored_flit;
      assign entry_tag[buffer][k] = stored_tag;
    end

    // buffer head and the entry behind it, or the arriving flit
    assign hold = (count[buffer] != 2'd0) ? entry_flit[buffer][read_pointer[buffer]] : arriving[buffer];
    assign next = (count[buffer] == 2'd2) ? entry_flit[buffer][!read_pointer[buffer]] : arriving[buffer];
    assign hold_valid[buffer] = count[buffer] != 2'd0 || push[buffer];
    assign hold_last[buffer] = hold.last;
    assign hold_header[buffer] = hold.side[HDR_W-1:0];
    assign hold_tag[buffer] = (count[buffer] != 2'd0) ? entry_tag[buffer][read_pointer[buffer]] : arriving_tag[buffer];
    assign next_valid[buffer] = count[buffer] == 2'd2 || push[buffer];
    assign next_last[buffer] = next.last;
    assign next_header[buffer] = next.side[HDR_W-1:0];
    assign next_tag[buffer] = (count[buffer] == 2'd2) ? entry_tag[buffer][!read_pointer[buffer]] : arriving_tag[buffer];
  end

  // The grant arrives late in the cycle, so every next state is prepared for both outcomes
  // and the grant only picks one of them.
  assign pop[0] = gnt && !offer_vc;
  assign pop[1] = gnt && offer_vc;

  // fill level, packet state and intake source
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      count_stay[b] = count[b] + 2'(push[b]);
      count_pop[b] = count_stay[b] - 2'd1;
      in_packet_next[b] = push[b] ? !arriving_last[b] : in_packet[b];
    end
    // hand over after a packet, or when the current source is idle at a boundary
    current_valid = intake_source ? res_valid : ni_req_valid;
    other_valid = intake_source ? ni_req_valid : res_valid;
    intake_source_next = intake_source;
    if (other_valid && push[0] && arriving_last[0]) begin
      intake_source_next = !intake_source;
    end else if (other_valid && !current_valid && !in_packet[0]) begin
      intake_source_next = !intake_source;
    end
  end

  // registered ready, open unless the buffer stays full
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      space[b] = pop[b] || count_stay[b] != 2'd2;
    end
    source_ready_next[REQUEST] = !intake_source_next && space[0];
    source_ready_next[RESULT] = intake_source_next && space[0];
    source_ready_next[RESPONSE] = space[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      in_packet <= '0;
      intake_source <= 1'b0;
      source_ready <= '0;
    end else begin
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      in_packet <= in_packet_next;
      intake_source <= intake_source_next;
      source_ready <= source_ready_next;
      for (int b = 0; b < 2; b++) begin
        count[b] <= pop[b] ? count_pop[b] : count_stay[b];
      end
    end
  end

  // offer candidates per VC for both outcomes
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      stay_valid[v] = front_valid[v];
      stay_front[v] = front[v];
      if (!front_valid[v] && hold_valid[v]) begin
        stay_valid[v] = 1'b1;
        stay_front[v] = resolve(hold_last[v], hold_header[v], hold_tag[v], front[v]);
      end

      pop_valid[v] = next_valid[v];
      pop_front[v] = front[v];
      if (next_valid[v]) begin
        pop_front[v] = resolve(next_last[v], next_header[v], next_tag[v], front[v]);
      end
    end
  end

  // alternate VCs when both have a flit
  always_comb begin
    grant_valid_next[0] = offer_vc ? stay_valid[0] : pop_valid[0];
    grant_valid_next[1] = offer_vc ? pop_valid[1] : stay_valid[1];
    stay_vc = (stay_valid[0] && stay_valid[1]) ? !offer_vc : stay_valid[1];
    grant_vc = (grant_valid_next[0] && grant_valid_next[1]) ? !offer_vc : grant_valid_next[1];
  end

  // Keep the packet state of a VC while it waits for its next flit, because bodies take it over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= '0;
      front_valid <= '0;
      offer_vc <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        front_valid[v] <= pop[v] ? pop_valid[v] : stay_valid[v];
        front[v] <= pop[v] ? pop_front[v] : stay_front[v];
      end
      offer_vc <= gnt ? grant_vc : stay_vc;
    end
  end

  // offer registers, loaded with the VC chosen for the next cycle
  always_comb begin
    if (grant_vc) begin
      grant_offer = offer_vc ? pop_front[1] : stay_front[1];
    end else begin
      grant_offer = offer_vc ? stay_front[0] : pop_front[0];
    end
    grant_offer_valid = grant_valid_next[grant_vc];
    stay_offer = stay_front[stay_vc];
    stay_offer_valid = stay_valid[stay_vc];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_valid <= 1'b0;
      offer <= '0;
    end else begin
      off_valid <= gnt ? grant_offer_valid : stay_offer_valid;
      offer <= gnt ? grant_offer : stay_offer;
    end
  end

  assign off_vc = offer_vc;
  assign off_head = offer.head;
  assign off_last = offer.last;
  assign off_route = offer.route;
  assign off_reduce = offer.reduce;
  assign off_header = offer.header;
  assign off_index = offer.index;
  assign off_expect = offer.expected;
  assign off_mcast = offer.mcast;

  // Remember where the granted flit sits. Its entry can be written again at the earliest on the
  // edge that reads it into rd_flit, so the flit needs no copy of its own in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      rd_valid <= 1'b0;
      grant_buffer <= 1'b0;
      grant_entry <= 1'b0;
    end else begin
      grant_valid <= gnt;
      rd_valid <= grant_valid;
      if (gnt) begin
        grant_buffer <= offer_vc;
        grant_entry <= read_pointer[offer_vc];
      end
    end
  end

  // read the buffer entry into the read register
  clock_gate u_cg_read (
    .clk    (clk),
    .en     (grant_valid),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_flit <= entry_flit[grant_buffer][grant_entry];
  end

endmodule
