// Switch allocator
module switch_alloc
  import arles_pkg::*;
#(
  parameter int SELECT_COPIES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // offers from the five inputs
  input  logic [NUM_PORTS-1:0]           off_valid,
  input  logic [NUM_PORTS-1:0]           off_vc,
  input  logic [NUM_PORTS-1:0]           off_head,
  input  logic [NUM_PORTS-1:0]           off_last,
  input  logic [NUM_PORTS-1:0][4:0]      off_route,
  input  logic [NUM_PORTS-1:0]           off_reduce,
  input  logic [NUM_PORTS-1:0]           off_mcast,
  output logic [NUM_PORTS-1:0]           sa_gnt,

  // credit returns
  input  logic [3:0][1:0]                link_in_credit,
  input  logic [1:0]                     ej_credit,

  // crossbar selects, two cycles after the grant, one copy per slice of the crossbar
  output logic [SELECT_COPIES-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] xbar_sel_replica,
  output logic [NUM_PORTS-1:0]           xbar_valid,

  // events
  output logic [NUM_PORTS-1:0]           evt_out,
  output logic [1:0]                     evt_mcast
);

  localparam int SLOTS = 2 * NUM_PORTS;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // steps from first to index, counting up modulo five
  function automatic logic [2:0] distance(input logic [2:0] first, input logic [2:0] index);
    logic [2:0] forward;
    forward = index - first;
    // Add five modulo eight when the count wraps past port four.
    return (index >= first) ? forward : forward - 3'd3;
  endfunction

  function automatic logic ahead(input logic [2:0] first, input logic [2:0] one, input logic [2:0] other);
    return distance(first, one) < distance(first, other);
  endfunction

  function automatic logic [2:0] next_port(input int unsigned port);
    return (port == NUM_PORTS - 1) ? 3'd0 : 3'(port + 1);
  endfunction

  // credit state
  logic [1:0]                     credit_return [4];
  logic [6:0]                     credit_count [NUM_PORTS][2];
  logic [6:0]                     credit_count_next [NUM_PORTS][2];
  logic [1:0]                     credit_add [NUM_PORTS];
  logic [1:0]                     credit_spent [NUM_PORTS];
  logic [1:0]                     credit_ok [NUM_PORTS];
  logic [1:0]                     credit_ok_next [NUM_PORTS];
  logic [1:0]                     head_credit_ok [NUM_PORTS];
  logic [1:0]                     head_credit_ok_next [NUM_PORTS];

  // output VC locks, as the inputs each one admits
  logic [NUM_PORTS-1:0]           lock_free [NUM_PORTS][2];

  // multicast order
  logic [SLOTS-1:0]              waiting;
  logic [SLOTS-1:0]              head_offer;
  logic [SLOTS-1:0]              arrival;
  logic [SLOTS-1:0]              oldest;
  logic [SLOTS-1:0]              candidate;
  logic [PAIRS-1:0]              age_order;
  logic [PAIRS-1:0]              age_order_next;
  logic [SLOTS-1:0]              older [SLOTS];
  logic [SLOTS-1:0]              reserve_slot;
  logic                          reserve_live;
  logic                          reserve_armed_next;
  logic [1:0]                    reserve_block [NUM_PORTS];
  logic [1:0]                    reserve_block_next [NUM_PORTS];
  logic [1:0]                    reserve_active [NUM_PORTS];
  logic [NUM_PORTS-1:0]          designated;
  logic [2:0]                    mcast_pointer;
  logic [2:0]                    mcast_pointer_next;
  logic [1:0]                    load_block [NUM_PORTS];

  // arbitration
  logic [2:0]                           uni_pointer [NUM_PORTS];
  logic [2:0]                           uni_pointer_next [NUM_PORTS];
  logic [1:0]                           body_free [NUM_PORTS][NUM_PORTS];
  logic [1:0]                           head_free [NUM_PORTS][NUM_PORTS];
  logic [1:0]                           mc_head_free [NUM_PORTS][NUM_PORTS];
  logic [1:0]                           reserved_away [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0]                 usable [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 uni_request [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 uni_win [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 uni_grant [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 mc_ready;
  logic [NUM_PORTS-1:0]                 mc_grant;
  logic [1:0]                           mc_grant_count;
  logic [NUM_PORTS-1:0]                 mc_claim;
  logic [NUM_PORTS-1:0]                 mc_above [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 out_grant [NUM_PORTS];
  logic [1:0]                           out_spend [NUM_PORTS];
  logic [1:0]                           lock_set [NUM_PORTS];
  logic [1:0]                           lock_clear [NUM_PORTS];

  // offered routes as an unpacked array
  logic [4:0]                           route [NUM_PORTS];

  // select pipeline
  logic [NUM_PORTS-1:0]                 grant_sel [NUM_PORTS];
  logic [NUM_PORTS-1:0]                 grant_valid;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_route
    assign route[i] = off_route[i];
  end

  // register link credit returns
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (!rst_n) begin
        credit_return[o] <= '0;
      end else begin
        credit_return[o] <= link_in_credit[o];
      end
    end
  end

  // count credits per output and VC
  // A grant is subtracted from the count one cycle late. The credit flags are registered with
  // that grant already taken off, so the allocation reads them straight from flops.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < 2; v++) begin
        credit_add[o][v] = (o == PORT_L) ? ej_credit[v] : credit_return[o % 4][v];
        credit_count_next[o][v] = credit_count[o][v] + 7'(credit_add[o][v]) - 7'(credit_spent[o][v]);
        if (out_spend[o][v]) begin
          credit_ok_next[o][v] = credit_count_next[o][v] > 7'd1;
        end else begin
          credit_ok_next[o][v] = credit_count_next[o][v] != 7'd0;
        end
        // A multicast head needs room for a whole write packet and one spare credit on every mesh
        // output. It then never waits for credits inside a packet, so it never holds an output-VC lock
        // that a blocked packet ahead of its own flits needs. The ejection buffer drains to the cluster.
        if (o == PORT_L) begin
          head_credit_ok_next[o][v] = credit_ok_next[o][v];
        end else if (out_spend[o][v]) begin
          head_credit_ok_next[o][v] = credit_count_next[o][v] > 7'(MCAST_HEAD_CREDITS);
        end else begin
          head_credit_ok_next[o][v] = credit_count_next[o][v] >= 7'(MCAST_HEAD_CREDITS);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < 2; v++) begin
        if (!rst_n) begin
          credit_count[o][v] <= (o == PORT_L) ? 7'(EJECT_DEPTH) : 7'(LINK_CREDITS);
          credit_ok[o][v] <= 1'b1;
          head_credit_ok[o][v] <= 1'b1;
          credit_spent[o][v] <= 1'b0;
        end else begin
          credit_count[o][v] <= credit_count_next[o][v];
          credit_ok[o][v] <= credit_ok_next[o][v];
          head_credit_ok[o][v] <= head_credit_ok_next[o][v];
          credit_spent[o][v] <= out_spend[o][v];
        end
      end
    end
  end

  // Multicast order and bounded wait.
  // A multicast head that is offered and not granted waits in its slot (input and VC), and the
  // age matrix orders the waiting slots by arrival, ties broken by the multicast pointer. The
  // oldest waiting head is designated and, while it meets the head credit rule on each of its
  // outputs, reserves them on its VC: no other head may take them, so no new lock is taken there. Packets already
  // holding those locks are finite and their bodies are not held back, so the locks clear. The
  // designated head ranks first among multicasts, and ready multicasts beat unicasts at every
  // output, so it is granted the first time its input offers it with all outputs free. Each waiting
  // head becomes the oldest after the finitely many older ones, so every multicast waits a bounded
  // time. All outputs use one order, so two multicasts never each win part of what the other needs.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < 2; v++) begin
        head_offer[2 * i + v] = off_valid[i] && !off_reduce[i] && off_mcast[i] && off_head[i] && off_vc[i] == 1'(v);
      end
    end
  end

  assign arrival = head_offer & ~waiting;

  for (genvar a = 0; a < SLOTS; a++) begin : g_age_row
    for (genvar b = 0; b < SLOTS; b++) begin : g_age_column
      if (a < b) begin : g_pair
        localparam int PAIR = a * SLOTS - a * (a + 1) / 2 + b - a - 1;

        assign older[a][b] = age_order[PAIR];
        assign older[b][a] = !age_order[PAIR];

        always_comb begin
          if (arrival[a] && arrival[b]) begin
            age_order_next[PAIR] = ahead(mcast_pointer, 3'(a / 2), 3'(b / 2));
          end else if (arrival[a]) begin
            age_order_next[PAIR] = !waiting[b];
          end else if (arrival[b]) begin
            age_order_next[PAIR] = waiting[a];
          end else begin
            age_order_next[PAIR] = age_order[PAIR];
          end
        end
      end else if (a == b) begin : g_self
        assign older[a][a] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      oldest[s] = waiting[s] && &(older[s] | ~waiting);
    end
  end

  assign candidate = oldest & head_offer;

  // The reservation is not cleared by the grant, to keep the grant off its enable. It lapses
  // one cycle later, when its slot stops waiting, so the outputs stay blocked one extra cycle.
  assign reserve_live = |(reserve_slot & waiting);

  // designate the oldest head while it is offered
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      load_block[o] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        load_block[o][s % 2] = load_block[o][s % 2] || (candidate[s] && route[s / 2][o]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      designated[i] = off_valid[i] && reserve_slot[2 * i + int'(off_vc[i])];
    end
  end

  // The reservation holds only while the designated head meets the head credit rule on every
  // reserved output.
  // A head that also waits for credits must not keep other heads off, because those heads can
  // carry the flits that return its credits through a neighbor (two routers then wait on each other).
  // The check is made on the next state and registered per reserved output VC.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      reserve_block_next[o] = reserve_live ? reserve_block[o] : load_block[o];
    end
    reserve_armed_next = 1'b1;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < 2; v++) begin
        if (reserve_block_next[o][v] && !head_credit_ok_next[o][v]) begin
          reserve_armed_next = 1'b0;
        end
      end
    end
  end

  // Check credit, lock and reservation for both VCs from state alone, so the offer only
  // selects the result late in the cycle.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int v = 0; v < 2; v++) begin
          reserved_away[i][o][v] = reserve_active[o][v] && !reserve_slot[2 * i + v];
          body_free[i][o][v] = credit_ok[o][v] && lock_free[o][v][i];
          head_free[i][o][v] = body_free[i][o][v] && !reserved_away[i][o][v];
          mc_head_free[i][o][v] = head_credit_ok[o][v] && lock_free[o][v][i] && !reserved_away[i][o][v];
        end
        if (!off_head[i]) begin
          usable[i][o] = body_free[i][o][off_vc[i]];
        end else if (off_mcast[i]) begin
          usable[i][o] = mc_head_free[i][o][off_vc[i]];
        end else begin
          usable[i][o] = head_free[i][o][off_vc[i]];
        end
      end
    end
  end

  // unicast requests, round robin per output
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        uni_request[o][i] = off_valid[i] && !off_reduce[i] && !off_mcast[i] && route[i][o] && usable[i][o];
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        uni_win[o][i] = uni_request[o][i];
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (j != i && uni_request[o][j] && ahead(uni_pointer[o], 3'(j), 3'(i))) begin
            uni_win[o][i] = 1'b0;
          end
        end
      end
    end
  end

  // multicasts ready on every target output, ranked by one order
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      mc_ready[i] = off_valid[i] && !off_reduce[i] && off_mcast[i] && &(usable[i] | ~route[i]);
    end
    for (int j = 0; j < NUM_PORTS; j++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        mc_above[j][k] = designated[j] || (!designated[k] && ahead(mcast_pointer, 3'(j), 3'(k)));
      end
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      mc_grant[k] = mc_ready[k];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != k && mc_ready[j] && mc_above[j][k] && |(route[j] & route[k])) begin
          mc_grant[k] = 1'b0;
        end
      end
    end
  end

  // ready multicasts keep unicasts off their outputs
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      mc_claim[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        mc_claim[o] = mc_claim[o] || (mc_ready[i] && route[i][o]);
      end
    end
  end

  // combine grants
  always_comb begin
    sa_gnt = mc_grant;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        uni_grant[o][i] = uni_win[o][i] && !mc_claim[o];
        out_grant[o][i] = uni_grant[o][i] || (mc_grant[i] && route[i][o]);
        sa_gnt[i] = sa_gnt[i] || uni_grant[o][i];
      end
    end
  end

  // count multicast grants
  // Granted multicasts have disjoint outputs and each takes two or more of the five, so at most
  // two are granted in one cycle and two bits hold the count.
  always_comb begin
    mc_grant_count = 2'd0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      mc_grant_count = mc_grant_count + 2'(mc_grant[i]);
    end
  end

  // spend credits and move locks
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < 2; v++) begin
        out_spend[o][v] = 1'b0;
        lock_set[o][v] = 1'b0;
        lock_clear[o][v] = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          if (out_grant[o][i] && off_vc[i] == 1'(v)) begin
            out_spend[o][v] = 1'b1;
            lock_set[o][v] = lock_set[o][v] || (off_head[i] && !off_last[i]);
            lock_clear[o][v] = lock_clear[o][v] || off_last[i];
          end
        end
      end
    end
  end

  // A locked output VC admits only its owner, and a free one every input.
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < 2; v++) begin
        if (!rst_n) begin
          lock_free[o][v] <= '1;
        end else if (lock_set[o][v]) begin
          lock_free[o][v] <= out_grant[o];
        end else if (lock_clear[o][v]) begin
          lock_free[o][v] <= '1;
        end
      end
    end
  end

  // advance round-robin pointers
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      uni_pointer_next[o] = uni_pointer[o];
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (uni_grant[o][i]) begin
          uni_pointer_next[o] = next_port(i);
        end
      end
    end
    mcast_pointer_next = mcast_pointer;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (mc_grant[i]) begin
        mcast_pointer_next = next_port(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        uni_pointer[o] <= '0;
        reserve_block[o] <= '0;
        reserve_active[o] <= '0;
      end else begin
        uni_pointer[o] <= uni_pointer_next[o];
        reserve_block[o] <= reserve_block_next[o];
        reserve_active[o] <= reserve_block_next[o] & {2{reserve_armed_next}};
      end
    end
    if (!rst_n) begin
      mcast_pointer <= '0;
      waiting <= '0;
      age_order <= '0;
      reserve_slot <= '0;
      evt_mcast <= 2'd0;
    end else begin
      mcast_pointer <= mcast_pointer_next;
      for (int s = 0; s < SLOTS; s++) begin
        waiting[s] <= (waiting[s] || head_offer[s]) && !(head_offer[s] && mc_grant[s / 2]);
      end
      age_order <= age_order_next;
      if (!reserve_live) begin
        reserve_slot <= candidate;
      end
      evt_mcast <= mc_grant_count;
    end
  end

  // hold the selects until the flits reach the crossbar
  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (!rst_n) begin
        grant_sel[o] <= '0;
        grant_valid[o] <= 1'b0;
        xbar_valid[o] <= 1'b0;
      end else begin
        grant_sel[o] <= out_grant[o];
        grant_valid[o] <= |out_grant[o];
        xbar_valid[o] <= grant_valid[o];
      end
    end
  end

  // Give each slice of the crossbar its own copy of the selects, to split their fanout.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select_copy
    always_ff @(posedge clk) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (!rst_n) begin
          xbar_sel_replica[copy][o] <= '0;
        end else begin
          xbar_sel_replica[copy][o] <= grant_sel[o];
        end
      end
    end
  end

  assign evt_out = xbar_valid;

endmodule
