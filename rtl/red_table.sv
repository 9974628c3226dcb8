// Reduction table and pick
module red_table
  import arles_pkg::*;
#(
  parameter int INT_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [4:0]            off_last,
  input  logic [3:0][1:0]       next_reduce,
  input  logic [3:0][1:0][HDR_W-1:0] next_header,
  input  logic [3:0][1:0][4:0]  next_index,
  input  logic [3:0][1:0][4:0]  next_expect,
  input  logic [3:0]            link_gnt,
  input  logic                  pick_valid,
  input  logic [HDR_W-1:0]      pick_header,
  input  logic [4:0]            pick_index,
  input  logic [4:0]            pick_expect,
  output logic [4:0]            red_gnt,
  input  logic                  result_space,
  input  logic                  write_valid,
  input  logic [5:0]            write_entry,
  input  logic                  write_bank,
  output logic                  issue_valid,
  output logic                  issue_fpu,
  output logic [2:0]            issue_function,
  output logic [4:0]            issue_first,
  output logic [4:0]            issue_second,
  output logic                  issue_partial,
  output logic [5:0]            issue_entry,
  output logic                  read_valid,
  output logic                  read_bank,
  output logic [5:0]            read_entry,
  output logic                  read_result,
  output logic                  issue_head,
  output logic                  read_head,
  output logic                  read_last,
  output logic                  evt_table_full,
  output logic                  evt_op
);

  localparam int ENTRIES = 64;
  localparam int READ_COPIES = 4;
  localparam int LOOKUP_COPIES = 8;
  localparam int LOOKUP_GROUP = ENTRIES / LOOKUP_COPIES;

  // integer unit functions
  localparam logic [2:0] FUNCTION_FIRST = 3'd0;
  localparam logic [2:0] FUNCTION_ADD = 3'd1;
  localparam logic [2:0] FUNCTION_MIN = 3'd2;
  localparam logic [2:0] FUNCTION_MAX = 3'd3;
  localparam logic [2:0] FUNCTION_AND = 3'd4;
  localparam logic [2:0] FUNCTION_OR = 3'd5;

  // lowest set bit of eight as one-hot, bit seven when none below it is set
  function automatic logic [7:0] first8(input logic [7:0] vector);
    logic [7:0] below;
    logic [7:0] first;
    below[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      below[k] = below[k-1] | vector[k-1];
    end
    first = vector & ~below;
    first[7] = ~below[7];
    return first;
  endfunction

  // lowest set bit of a five-bit request
  function automatic logic [4:0] lowest5(input logic [4:0] request);
    logic [4:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < 5; k++) begin
      below[k] = below[k-1] | request[k-1];
    end
    return request & ~below;
  endfunction

  // round robin from the position held in mask
  function automatic logic [4:0] rotate5(input logic [4:0] request, input logic [4:0] mask);
    logic [4:0] upper;
    upper = request & mask;
    return (|upper) ? lowest5(upper) : lowest5(request);
  endfunction

  // number of the lowest set bit of eight, seven when none below it is set
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] lowest8(input logic [7:0] vector);
    logic [2:0] number;
    logic [2:0] half;
    number[2] = ~|vector[3:0];
    half = number[2] ? vector[6:4] : vector[2:0];
    number[1] = ~|half[1:0];
    number[0] = number[1] ? ~half[2] : ~half[0];
    return number;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // number of the lowest set bit of an entry vector, in groups of eight
  function automatic logic [5:0] lowest64(input logic [ENTRIES-1:0] vector);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[g*8 +: 8];
      group_low[g] = lowest8(vector[g*8 +: 8]);
    end
    group = lowest8(group_any);
    return {group, group_low[group]};
  endfunction

  // lowest set bit of an entry vector as one-hot, the same entry as lowest64
  function automatic logic [ENTRIES-1:0] first64(input logic [ENTRIES-1:0] vector);
    logic [7:0]         group_any;
    logic [7:0]         group;
    logic [ENTRIES-1:0] onehot;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[g*8 +: 8];
    end
    group = first8(group_any);
    for (int g = 0; g < 8; g++) begin
      onehot[g*8 +: 8] = first8(vector[g*8 +: 8]) & {8{group[g]}};
    end
    return onehot;
  endfunction

  // number of the highest set bit, as the lowest of the reversed vector
  function automatic logic [5:0] highest64(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] reversed;
    for (int k = 0; k < ENTRIES; k++) begin
      reversed[k] = vector[ENTRIES-1-k];
    end
    return ~lowest64(reversed);
  endfunction

  // number of a one-hot entry
  function automatic logic [5:0] encode64(input logic [ENTRIES-1:0] onehot);
    logic [5:0] number;
    number = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (onehot[k]) begin
        number = number | 6'(k);
      end
    end
    return number;
  endfunction

  // table
  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0]            entry_head;
  logic [ENTRIES-1:0]            entry_last;
  logic [ENTRIES-1:0]            entry_busy;
  logic [ENTRIES-1:0]            entry_bank;
  logic [ENTRIES-1:0]            entry_complete;
  logic [ENTRIES-1:0]            entry_sent;
  logic [ENTRIES-1:0]            entry_link_valid;
  logic [ENTRIES-1:0][HDR_W-1:0] entry_header;
  logic [ENTRIES-1:0][4:0]       entry_received;
  logic [ENTRIES-1:0][5:0]       entry_link;

  // order of head entries that share a header
  logic [ENTRIES-1:0]            entry_oldest;
  logic [ENTRIES-1:0][4:0]       entry_open_to;
  logic [ENTRIES-1:0]            entry_successor_valid;
  logic [ENTRIES-1:0][5:0]       entry_successor;

  // link stage of a head entry paired without a lookup
  logic                          chain_valid;
  logic [5:0]                    chain_entry;
  logic [ENTRIES-1:0]            chain_onehot;
  logic [ENTRIES-1:0]            chain_link;
  logic                          chain_alone;

  // per-input packet trackers
  logic [4:0]      track_valid;
  logic [4:0]      track_found;
  logic [4:0]      track_ready;
  logic [4:0][4:0] track_index;
  logic [4:0][5:0] track_previous;
  logic [4:0][5:0] track_pointer;
  logic [4:0]      track_tail_valid;
  logic [4:0][4:0] track_tail_received;

  // free entry, result sender and round robin state
  logic       free_valid;
  logic [5:0] free_entry;
  logic       sender_active;
  logic [1:0][0:0] sender_active_replica;
  logic [5:0] sender_entry;
  logic [ENTRIES-1:0] sender_onehot;
  logic [4:0] pick_mask;
  logic [4:0] lookup_mask;
  logic       op_hold;

  // head lookup stage registers
  logic             lookup_valid;
  logic [4:0]       lookup_input;
  logic [2*LOOKUP_COPIES-1:0][4:0] lookup_input_replica;
  logic [HDR_W-1:0] lookup_header;
  logic [LOOKUP_COPIES-1:0][HDR_W-1:0] lookup_header_replica;
  logic [4:0]       lookup_waiting;
  logic [4:0][4:0]  head_same;

  // heads that lost a lookup
  logic [4:0]       lookup_tried;
  logic [4:0]       lookup_lost;
  logic [4:0]       turn;
  logic [4:0]       turn_header;
  logic [4:0]       turn_allowed;

  // offer registers of the link inputs
  // The pick reads the link inputs' offers from these registers beside it, not from the queues
  // across the core. Each input's grant loads them from its two next offers, exactly as it
  // loads the queue's own offer registers.
  logic [3:0]            link_offered;
  logic [3:0][HDR_W-1:0] link_header;
  logic [3:0][4:0]       link_index;
  logic [3:0][4:0]       link_expect;
  logic [3:0]            link_head;
  logic [4:0][HDR_W-1:0] off_header;
  logic [4:0][4:0]       off_index;
  logic [4:0][4:0]       off_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_offered <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        link_offered[i] <= link_gnt[i] ? next_reduce[i][1] : next_reduce[i][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      link_header[i] <= link_gnt[i] ? next_header[i][1] : next_header[i][0];
      link_index[i] <= link_gnt[i] ? next_index[i][1] : next_index[i][0];
      link_expect[i] <= link_gnt[i] ? next_expect[i][1] : next_expect[i][0];
      link_head[i] <= link_gnt[i] ? next_index[i][1] == 5'd0 : next_index[i][0] == 5'd0;
    end
  end

  assign off_header = {pick_header, link_header};
  assign off_index = {pick_index, link_index};
  assign off_expect = {pick_expect, link_expect};

  // offers against trackers
  // A valid tracker always matches the next reduction offer of its input, because it is
  // cleared on the last flit, so the offered index is not compared in the pick.
  logic [4:0]              offered;
  logic [4:0]              offer_head;
  logic [4:0]              tracked;
  logic [4:0]              partial_request;
  logic [4:0]              pending;
  logic [4:0]              lookup_request;
  logic [4:0]              pointer_idle;
  logic [4:0][ENTRIES-1:0] pointer_onehot;
  logic [4:0][ENTRIES-1:0] previous_onehot;
  logic [4:0][4:0]         same_pointer;
  logic [4:0][4:0]         same_previous;

  assign offered = {pick_valid, link_offered};
  assign offer_head = {pick_index == 5'd0, link_head};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      tracked[i] = offered[i] & track_valid[i];
      partial_request[i] = tracked[i] & track_found[i] & track_ready[i];
      pending[i] = tracked[i] & ~track_found[i];
      lookup_request[i] = offered[i] & ~track_valid[i] & offer_head[i];
      pointer_idle[i] = ~entry_busy[track_pointer[i]] | (write_valid & (write_entry == track_pointer[i]));
      for (int e = 0; e < ENTRIES; e++) begin
        pointer_onehot[i][e] = track_pointer[i] == 6'(e);
        previous_onehot[i][e] = track_previous[i] == 6'(e);
      end
      for (int j = 0; j < 5; j++) begin
        same_pointer[i][j] = track_pointer[i] == track_pointer[j];
        same_previous[i][j] = track_previous[i] == track_previous[j];
      end
    end
  end

  // compare the next headers of each link input pair for all four grant outcomes
  // All four results are registered, and the two grants, registered beside them, select one
  // in the pick cycle. A select ahead of the registers lets synthesis move the grants in
  // front of the compare. The local pick lane offers no next header, so its pairs are still
  // compared in the pick cycle.
  localparam int PAIRS = 6;
  localparam int PAIR_FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [PAIRS-1:0][1:0][1:0] next_equal;
  logic [PAIRS-1:0][1:0][1:0] outcome_equal;
  logic [3:0]                 link_granted;
  logic [PAIRS-1:0]           link_equal;
  logic [3:0]                 pick_equal;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          next_equal[p][a][b] = next_header[PAIR_FIRST[p]][a] == next_header[PAIR_SECOND[p]][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    outcome_equal <= next_equal;
    link_granted <= link_gnt;
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      link_equal[p] = outcome_equal[p][link_granted[PAIR_FIRST[p]]][link_granted[PAIR_SECOND[p]]];
    end
  end

  // check each selected compare against the headers registered with it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        assert (link_equal[p] === (link_header[PAIR_FIRST[p]] == link_header[PAIR_SECOND[p]]));
      end
    end
  end

  // offered headers compared in pairs
  logic [4:0][4:0] header_equal;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick_equal[i] = link_header[i] == pick_header;
    end
    for (int i = 0; i < 5; i++) begin
      header_equal[i][i] = 1'b1;
    end
    for (int p = 0; p < PAIRS; p++) begin
      header_equal[PAIR_FIRST[p]][PAIR_SECOND[p]] = link_equal[p];
      header_equal[PAIR_SECOND[p]][PAIR_FIRST[p]] = link_equal[p];
    end
    for (int i = 0; i < 4; i++) begin
      header_equal[i][4] = pick_equal[i];
      header_equal[4][i] = pick_equal[i];
    end
  end

  // pair two offered heads of one header without a lookup
  // Inputs send the packets of one header in the same order, and a head entry stays
  // incomplete until every expected input has joined it. So when no head entry is unsent
  // and incomplete, two inputs offering heads of one header offer the same packet (one a
  // packet ahead would have left the earlier head incomplete), and no entry of that packet
  // exists (it would lack an input that has not yet offered its head). A pending head could
  // still open a second entry for the packet, so none may be pending. Complete unsent head
  // entries of the header may remain, all older than the new entry, which is therefore
  // allocated as not oldest and chained behind them one cycle later (see the link stage
  // below). Later inputs find the new entry by lookup, and a lookup racing it is repeated.
  // The table part of the rule is registered, because it is an OR over every entry. A head
  // entry becomes unsent and incomplete only when it is allocated, so the register also
  // clears on the allocation of an incomplete head. An entry completed or sent in the
  // cycle before still holds the pair back for one cycle. The register also clears while
  // heads that lost a lookup hold the turn, or are about to take it, so that no pairing
  // cancels their lookups.
  logic            heads_table_clear;
  logic            heads_clear;
  logic            head_pair_found;
  logic [4:0]      head_pair_first;
  logic [4:0]      head_pair_second;
  logic [4:0][4:0] head_pair_match;
  logic            together_found;
  logic [HDR_W-1:0] together_header;

  always_comb begin
    heads_clear = heads_table_clear;
    for (int i = 0; i < 5; i++) begin
      heads_clear = heads_clear & ~(track_valid[i] & ~track_found[i] & (track_index[i] == 5'd0));
    end

    // Search the offered heads first and apply heads_clear last, because it is an
    // OR over the whole table.
    head_pair_found = 1'b0;
    head_pair_first = '0;
    head_pair_second = '0;
    head_pair_match = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        if (!head_pair_found && lookup_request[i] && lookup_request[j] && header_equal[i][j]) begin
          head_pair_found = 1'b1;
          head_pair_first[i] = 1'b1;
          head_pair_second[j] = 1'b1;
          head_pair_match[i][j] = 1'b1;
        end
      end
    end
    together_found = head_pair_found & heads_clear;

    // select the header of a pair, used only when the pair is taken
    together_header = '0;
    for (int i = 0; i < 5; i++) begin
      if (head_pair_first[i]) begin
        together_header = together_header | off_header[i];
      end
    end
  end

  // pair two pending inputs of one flit position
  // Heads compare the header equality registered at their lookups, and bodies compare
  // the entry of their previous flit. A pending head is not stored alone while another
  // input is still inside an earlier packet of its header or offers a head of it that is
  // not yet looked up. That input does not depend on the head, and it then offers the same
  // packet, so the two are paired again instead of costing two operations per flit for the
  // rest of the packet.
  logic [4:0][4:0] same_key;
  logic [4:0]      partner;
  logic [4:0]      head_partner;
  logic [4:0]      in_packet;
  logic [4:0]      head_behind;
  logic            pair_found;
  logic [4:0]      pair_first;
  logic [4:0]      pair_second;
  logic [4:0][4:0] pair_match;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (track_index[i] == 5'd0) begin
          same_key[i][j] = (track_index[j] == 5'd0) & head_same[i][j];
        end else begin
          same_key[i][j] = (track_index[i] == track_index[j]) & same_previous[i][j];
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      partner[i] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          partner[i] = partner[i] | (pending[j] & same_key[i][j]);
        end
      end
      head_partner[i] = lookup_waiting[i] & (track_index[i] == 5'd0);
      in_packet[i] = tracked[i] & (track_found[i] | (track_index[i] != 5'd0));
    end
    for (int i = 0; i < 5; i++) begin
      head_behind[i] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          head_behind[i] = head_behind[i] | ((in_packet[j] | lookup_request[j]) & header_equal[i][j]);
        end
      end
      head_behind[i] = head_behind[i] & (track_index[i] == 5'd0);
    end
    pair_found = 1'b0;
    pair_first = '0;
    pair_second = '0;
    pair_match = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        if (!pair_found && pending[i] && pending[j] && same_key[i][j]) begin
          pair_found = 1'b1;
          pair_first[i] = 1'b1;
          pair_second[j] = 1'b1;
          pair_match[i][j] = 1'b1;
        end
      end
    end
  end

  // pick one operation
  logic       allow_op;
  logic [4:0] partial_grant;
  logic       choose_partial;
  logic       allocate_ok;
  logic       pair_any;
  logic       choose_pair;
  logic       pair_taken;
  logic       together_taken;
  logic [4:0] lone_request;
  logic [4:0] lone_winner;
  logic [4:0] lone_grant;
  logic       choose_lone;
  logic       choose_allocate;
  logic       choose_valid;
  logic [4:0] choose_first;
  logic [4:0] choose_second;
  logic [4:0] key;

  // Each choice is taken from the requests, not from the grants, because a round robin
  // grants exactly when one of its inputs requests. The grants only select.
  assign allow_op = ~op_hold;
  assign partial_grant = rotate5(partial_request & {5{allow_op}}, pick_mask);
  assign choose_partial = allow_op & |partial_request;
  assign allocate_ok = allow_op & free_valid & ~|partial_request;
  assign pair_any = pair_found | together_found;
  assign choose_pair = allocate_ok & pair_any;
  assign pair_taken = allocate_ok & pair_found;
  assign together_taken = allocate_ok & ~pair_found & together_found;
  assign lone_request = pending & ~partner & ~head_partner & ~head_behind;
  assign lone_winner = rotate5(lone_request, pick_mask);
  assign lone_grant = lone_winner & {5{allocate_ok & ~pair_any}};
  assign choose_lone = allocate_ok & ~pair_any & |lone_request;
  assign choose_allocate = allocate_ok & (pair_any | |lone_request);
  assign choose_valid = choose_partial | choose_allocate;

  // combine the grants, at most one of them set
  assign choose_first = lone_grant | (pair_first & {5{pair_taken}}) | (head_pair_first & {5{together_taken}});
  assign choose_second = partial_grant | (pair_second & {5{pair_taken}}) | (head_pair_second & {5{together_taken}});
  assign key = partial_grant | choose_first;
  assign red_gnt = choose_first | choose_second;

  // result sender takes the psum read left by the pick
  logic sender_ready;
  logic result_read;
  logic sender_leave;
  logic [ENTRIES-1:0] head_ready;

  // entry fields at the sender, selected by its one-hot copy
  logic               sender_sent;
  logic               sender_complete;
  logic               sender_busy;
  logic               sender_last;
  logic               sender_link_valid;
  logic               sender_head;
  logic               sender_bank;
  logic [5:0]         sender_link;
  logic [ENTRIES-1:0] sender_link_onehot;

  always_comb begin
    sender_sent = |(entry_sent & sender_onehot);
    sender_complete = |(entry_complete & sender_onehot);
    sender_busy = |(entry_busy & sender_onehot);
    sender_last = |(entry_last & sender_onehot);
    sender_link_valid = |(entry_link_valid & sender_onehot);
    sender_head = |(entry_head & sender_onehot);
    sender_bank = |(entry_bank & sender_onehot);
    sender_link = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      sender_link = sender_link | (entry_link[e] & {6{sender_onehot[e]}});
    end
    for (int e = 0; e < ENTRIES; e++) begin
      sender_link_onehot[e] = sender_link == 6'(e);
    end
  end

  assign sender_ready = sender_active & ~sender_sent & sender_complete & ~sender_busy & result_space;
  assign result_read = sender_ready & ~choose_partial;
  assign sender_leave = sender_active & (result_read | sender_sent) & (sender_last | sender_link_valid);
  assign head_ready = entry_valid & entry_head & entry_complete & ~entry_sent & entry_oldest;

  // operation of each offer, decoded ahead of the pick
  logic [4:0]      offer_fpu;
  logic [4:0][2:0] offer_function;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      offer_fpu[i] = 1'b0;
      case (off_header[i][27:24])
        OP_RED_ADD: offer_function[i] = FUNCTION_ADD;
        OP_RED_MIN: offer_function[i] = FUNCTION_MIN;
        OP_RED_MAX: offer_function[i] = FUNCTION_MAX;
        OP_RED_OR: offer_function[i] = FUNCTION_OR;
        default: offer_function[i] = FUNCTION_AND;
      endcase
      if (is_fpu_op(off_header[i][27:24])) begin
        offer_fpu[i] = 1'b1;
        offer_function[i] = off_header[i][26:24];
      end
      if (offer_head[i]) begin
        offer_fpu[i] = 1'b0;
        offer_function[i] = FUNCTION_FIRST;
      end
    end
  end

  // link fields of each tracker's entry
  // The pick grants a partial operation late in the cycle, so the entry's link, link flag
  // and bank are read through every tracker's own pointer ahead of it, and the grant only
  // selects among five of them.
  logic [4:0][5:0] pointer_link;
  logic [4:0]      pointer_link_valid;
  logic [4:0]      pointer_bank;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pointer_link[i] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pointer_link[i] = pointer_link[i] | (entry_link[e] & {6{pointer_onehot[i][e]}});
      end
      pointer_link_valid[i] = |(entry_link_valid & pointer_onehot[i]);
      pointer_bank[i] = |(entry_bank & pointer_onehot[i]);
    end
  end

  // fields of the key input
  logic [HDR_W-1:0] key_header;
  logic             key_head;
  logic             key_last;
  logic             key_fpu;
  logic [2:0]       key_function;
  logic [5:0]       key_pointer;
  logic [5:0]       key_link;
  logic             key_link_valid;
  logic             key_bank;
  logic             key_tail_valid;
  logic [5:0]       key_tail;
  logic [4:0]       key_tail_received;
  logic [ENTRIES-1:0] partial_onehot;

  always_comb begin
    key_header = '0;
    key_head = 1'b0;
    key_last = 1'b0;
    key_fpu = 1'b0;
    key_function = '0;
    key_pointer = '0;
    key_link = '0;
    key_link_valid = 1'b0;
    key_bank = 1'b0;
    key_tail_valid = 1'b0;
    key_tail = '0;
    key_tail_received = '0;
    for (int i = 0; i < 5; i++) begin
      if (key[i]) begin
        key_header = key_header | off_header[i];
        key_head = key_head | offer_head[i];
        key_last = key_last | off_last[i];
        key_fpu = key_fpu | offer_fpu[i];
        key_function = key_function | offer_function[i];
        key_tail_valid = key_tail_valid | track_tail_valid[i];
        key_tail = key_tail | track_pointer[i];
        key_tail_received = key_tail_received | track_tail_received[i];
      end
      if (partial_grant[i]) begin
        key_pointer = key_pointer | track_pointer[i];
        key_link = key_link | pointer_link[i];
        key_link_valid = key_link_valid | pointer_link_valid[i];
        key_bank = key_bank | pointer_bank[i];
      end
    end
    // entry of the partial operation, chosen ahead of the rest of the pick
    for (int e = 0; e < ENTRIES; e++) begin
      partial_onehot[e] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        partial_onehot[e] = partial_onehot[e] | (partial_grant[i] & pointer_onehot[i][e]);
      end
    end
  end

  // precompute received inputs and completion for every way an input can be chosen
  // These read the table through each tracker's own pointer, so the pick only selects
  // among them and reaches the table registers through a short one-hot select.
  logic [4:0][4:0] pointer_received;
  logic [4:0]      joined_complete;
  logic [4:0]      alone_complete;
  logic [4:0][4:0] paired_complete;

  always_comb begin
    paired_complete = '0;
    for (int i = 0; i < 5; i++) begin
      pointer_received[i] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pointer_received[i] = pointer_received[i] | (entry_received[e] & {5{pointer_onehot[i][e]}});
      end
      joined_complete[i] = (pointer_received[i] | 5'(1 << i)) == off_expect[i];
      alone_complete[i] = 5'(1 << i) == off_expect[i];
      for (int j = i + 1; j < 5; j++) begin
        paired_complete[i][j] = 5'((1 << i) | (1 << j)) == off_expect[i];
      end
    end
  end

  // select the received inputs and completion of the chosen operation
  // The table takes them only when the pick writes an entry, so the allocation
  // conditions are left out of the selects.
  logic [4:0] joined_received;
  logic       joined_done;
  logic [4:0] allocated_received;
  logic       allocated_done;

  always_comb begin
    joined_received = partial_grant;
    for (int i = 0; i < 5; i++) begin
      joined_received = joined_received | (pointer_received[i] & {5{partial_grant[i]}});
    end
    joined_done = |(partial_grant & joined_complete);
    if (pair_found) begin
      allocated_received = pair_first | pair_second;
      allocated_done = |(pair_match & paired_complete);
    end else if (together_found) begin
      allocated_received = head_pair_first | head_pair_second;
      allocated_done = |(head_pair_match & paired_complete);
    end else begin
      allocated_received = lone_winner;
      allocated_done = |(lone_winner & alone_complete);
    end
  end

  // operation, entry and completion
  // A lone contribution is stored as it is.
  logic               op_fpu;
  logic [2:0]         op_function;
  logic [5:0]         target;
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] target_onehot;
  logic [ENTRIES-1:0] link_onehot;
  logic [ENTRIES-1:0] tail_onehot;
  logic [4:0]         received;
  logic               complete;
  logic [4:0]         follow;
  logic               head_allocate;
  logic               body_allocate;

  assign op_fpu = key_fpu & ~choose_lone;
  assign op_function = choose_lone ? FUNCTION_FIRST : key_function;
  assign target = choose_partial ? key_pointer : free_entry;
  assign received = choose_partial ? joined_received : allocated_received;
  assign complete = choose_partial ? joined_done : allocated_done;
  assign head_allocate = choose_allocate & key_head;
  assign body_allocate = choose_allocate & ~key_head;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_onehot[e] = free_entry == 6'(e);
      target_onehot[e] = (choose_allocate & free_onehot[e]) | partial_onehot[e];
      link_onehot[e] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        link_onehot[e] = link_onehot[e] | (choose_first[i] & previous_onehot[i][e]);
      end
      link_onehot[e] = link_onehot[e] & body_allocate;
      tail_onehot[e] = head_allocate & key_tail_valid & (key_tail == 6'(e));
    end
    // trackers waiting for the flit position just allocated
    for (int i = 0; i < 5; i++) begin
      follow[i] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        follow[i] = follow[i] | (choose_first[j] & same_previous[i][j]);
      end
      follow[i] = follow[i] & body_allocate & track_valid[i] & ~track_found[i] & (track_index[i] != 5'd0);
    end
  end

  // table control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_busy <= '0;
      entry_complete <= '0;
      entry_sent <= '0;
      entry_link_valid <= '0;
      entry_received <= '0;
      entry_successor_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_valid && write_entry == 6'(e)) begin
          entry_busy[e] <= 1'b0;
        end
        if (target_onehot[e]) begin
          entry_busy[e] <= 1'b1;
          entry_received[e] <= received;
          entry_complete[e] <= complete;
        end
        if (choose_allocate && free_onehot[e]) begin
          entry_valid[e] <= 1'b1;
          entry_sent[e] <= 1'b0;
          entry_link_valid[e] <= 1'b0;
        end
        if (link_onehot[e]) begin
          entry_link_valid[e] <= 1'b1;
        end
        if (!entry_valid[e]) begin
          entry_successor_valid[e] <= 1'b0;
        end
        if (tail_onehot[e] || chain_link[e]) begin
          entry_successor_valid[e] <= 1'b1;
        end
        if (result_read && sender_onehot[e]) begin
          entry_sent[e] <= 1'b1;
        end
        // a freed entry starts its next use with nothing received
        if (sender_leave && sender_onehot[e]) begin
          entry_valid[e] <= 1'b0;
          entry_received[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heads_table_clear <= 1'b1;
    end else begin
      heads_table_clear <= ~|(entry_valid & entry_head & ~entry_sent & ~entry_complete) & ~(head_allocate & ~complete) & ~|(turn | lookup_lost);
    end
  end

  // pass a send or a join on to the next entry of the header, one cycle late
  // These updates start from the registered read entry, which keeps them off the pick.
  // No lookup reads a late open_to bit, because an input that joins a head entry holds a
  // valid tracker in that cycle, so its next head reaches the second lookup stage two
  // cycles later at the earliest. A successor linked in the cycle of the join takes its
  // open_to from the tracker's copy of the tail, which that join has already updated. A
  // late oldest bit only holds a result back for one more cycle.
  logic               successor_found;
  logic               older_sent;
  logic               older_joined;
  logic [5:0]         successor_number;
  logic [ENTRIES-1:0] successor_onehot;
  logic [READ_COPIES-1:0][5:0] read_entry_replica;

  // Each copy of the read entry selects at most two fields of the successor.
  always_comb begin
    successor_found = entry_successor_valid[read_entry_replica[0]];
    for (int b = 0; b < 6; b++) begin
      successor_number[b] = entry_successor[read_entry_replica[(b + 1) / 2]][b];
    end
    older_sent = read_result & read_head & successor_found;
    older_joined = read_valid & ~read_result & issue_head & successor_found;
    for (int e = 0; e < ENTRIES; e++) begin
      successor_onehot[e] = successor_number == 6'(e);
    end
  end

  // table fields read only while valid
  // The free entry is not valid, so its fields are loaded in every cycle and only an
  // allocation keeps them. This takes the pick off the enable of these wide fields. The
  // successor field likewise follows the free entry until the entry is linked, so a tail
  // linked by the link stage already holds the entry allocated in the cycle before.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_valid && write_entry == 6'(e)) begin
        entry_bank[e] <= write_bank;
      end
      if (free_valid && free_onehot[e]) begin
        entry_head[e] <= key_head;
        entry_last[e] <= key_last;
        entry_header[e] <= key_header;
        entry_oldest[e] <= ~key_tail_valid & ~together_found;
        entry_open_to[e] <= key_tail_valid ? key_tail_received : '1;
      end
      if (link_onehot[e]) begin
        entry_link[e] <= free_entry;
      end
      if (!entry_successor_valid[e] && !chain_link[e]) begin
        entry_successor[e] <= free_entry;
      end
      if (older_sent && successor_onehot[e]) begin
        entry_oldest[e] <= 1'b1;
      end
      if (chain_alone && chain_onehot[e]) begin
        entry_oldest[e] <= 1'b1;
      end
      if (older_joined && successor_onehot[e]) begin
        entry_open_to[e] <= entry_open_to[e] | issue_second;
      end
    end
  end

  // heads that lost a lookup go first, as one group
  // A head that asked for a lookup and is not tracked, other than in the second stage of its
  // own lookup, lost it to another input, to a pairing without lookup or to a head allocation.
  // When no group holds the turn, all such heads form one. While it holds the turn, only its
  // heads and inputs offering the header of one of its pending heads are looked up, and the
  // latter join it. No heads are paired without a lookup, so the other inputs allocate at most
  // the heads that they already hold. A head leaves once its input offers a body flit, which
  // is taken from the offer registers and not from the pick's grant, to keep off the loop.
  logic [4:0] head_passed;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      turn_header[j] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        turn_header[j] = turn_header[j] | (turn[i] & pending[i] & header_equal[i][j]);
      end
    end
    turn_allowed = (|turn) ? turn | turn_header : '1;
    head_passed = offered & ~offer_head;
    lookup_lost = lookup_tried & ~track_valid & ~(lookup_input & {5{lookup_valid}});
  end

  // head lookup, first stage: choose one input and register its header
  logic [4:0]       lookup_grant;
  logic [HDR_W-1:0] lookup_select;
  logic [4:0]       waiting_next;

  always_comb begin
    lookup_grant = rotate5(lookup_request & ~(lookup_input & {5{lookup_valid}}) & turn_allowed, lookup_mask);
    lookup_select = '0;
    for (int i = 0; i < 5; i++) begin
      if (lookup_grant[i]) begin
        lookup_select = lookup_select | off_header[i];
      end
    end
    // pending heads wait for other inputs still to look up the same header
    for (int i = 0; i < 5; i++) begin
      waiting_next[i] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (j != i) begin
          waiting_next[i] = waiting_next[i] | (lookup_request[j] & header_equal[i][j]);
        end
      end
    end
  end

  // update the group of heads that lost a lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_tried <= '0;
      turn <= '0;
    end else begin
      lookup_tried <= (lookup_tried | lookup_request) & ~head_passed;
      turn <= ((|turn) ? turn | lookup_grant : lookup_lost) & ~head_passed;
    end
  end

  // A head paired without a lookup in this cycle is gone by the second stage, and the
  // input's next head must not take its result. Two heads that can be paired without a
  // lookup take the second stage for the link stage of their entry instead, and the
  // lookup of this cycle is repeated later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_mask <= '1;
      lookup_waiting <= '0;
      chain_valid <= 1'b0;
    end else begin
      lookup_valid <= |(lookup_grant & ~red_gnt) & ~together_found;
      if (|lookup_grant && !together_found) begin
        lookup_mask <= ~(lookup_grant | (lookup_grant - 5'd1));
      end
      lookup_waiting <= waiting_next;
      chain_valid <= choose_pair & ~pair_found;
    end
  end

  always_ff @(posedge clk) begin
    lookup_input <= lookup_grant;
    lookup_input_replica <= {2*LOOKUP_COPIES{lookup_grant}};
    lookup_header <= together_found ? together_header : lookup_select;
    lookup_header_replica <= {LOOKUP_COPIES{together_found ? together_header : lookup_select}};
    chain_entry <= free_entry;
  end

  // head lookup, second stage: compare the registered header with every head entry
  // The result is kept when the input offers its other VC in this cycle, because only the
  // pick takes a reduction head from its queue, and the head is not taken in the first stage.
  // An input already tracked, through a shared result, is skipped. Head entries of one
  // header are chained from the oldest, and each input joins them in that order, so the
  // inputs an entry has received are a subset of those of every older entry. An entry is
  // open to an input that every older unsent entry has received, and the head joins the one
  // entry that lacks its input and is open to it. With no such entry the head opens a new
  // entry behind the chain's tail, the unsent entry with no successor.
  logic               lookup_live;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] lookup_lacking;
  logic [ENTRIES-1:0] lookup_open;
  logic [ENTRIES-1:0] lookup_hit;
  logic [ENTRIES-1:0] lookup_tail;
  logic [4:0]         lookup_tail_received;
  logic [5:0]         lookup_tail_number;
  logic [5:0]         lookup_pointer;
  logic               lookup_apply;
  logic               tail_sending;
  logic               tail_joined;
  logic [4:0]         header_hit;
  logic [4:0]         lookup_share;
  logic [4:0]         lookup_load;

  always_comb begin
    lookup_live = lookup_valid & ~|(lookup_input & track_valid);
    lookup_tail_received = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = entry_valid[e] & entry_head[e] & (entry_header[e] == lookup_header_replica[e / LOOKUP_GROUP]);
      lookup_lacking[e] = ~|(entry_received[e] & lookup_input_replica[e / LOOKUP_GROUP]);
      lookup_open[e] = |(entry_open_to[e] & lookup_input_replica[LOOKUP_COPIES + e / LOOKUP_GROUP]);
      lookup_tail[e] = lookup_match[e] & ~entry_sent[e] & ~entry_successor_valid[e];
      if (lookup_tail[e]) begin
        lookup_tail_received = lookup_tail_received | entry_received[e];
      end
    end
    for (int i = 0; i < 5; i++) begin
      header_hit[i] = offered[i] & offer_head[i] & (off_header[i] == lookup_header);
    end
  end

  // A lookup racing a head allocation may miss the new entry, so it is dropped and repeated.
  assign lookup_hit = lookup_match & lookup_lacking & lookup_open;
  assign lookup_apply = lookup_live & ~head_allocate;

  // A pending head keeps the tail in its pointer. The tail may be sent and its entry reused
  // before the head is allocated, so a send of the tail in the lookup cycle or later
  // drops it, and the head then opens the oldest entry of its header.
  assign lookup_tail_number = encode64(lookup_tail);
  assign lookup_pointer = (|lookup_hit) ? encode64(lookup_hit) : lookup_tail_number;
  assign tail_sending = result_read & (sender_entry == lookup_tail_number);
  assign tail_joined = choose_partial & (key_pointer == lookup_tail_number);

  // link stage of a head entry paired without a lookup
  // The second stage compares the new entry's header with every head entry in the cycle
  // after its allocation. Every other unsent head entry of the header is complete, so no
  // input joins or links one in this cycle, and the unsent one without a successor, other
  // than the new entry, is the tail. The new entry is linked behind it and becomes oldest
  // when the tail is sent, through the successor as for any link. A tail sent in this cycle
  // passes the send on in the next cycle. With no tail the new entry is oldest at once.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      chain_onehot[e] = chain_entry == 6'(e);
      chain_link[e] = chain_valid & lookup_tail[e] & ~chain_onehot[e];
    end
    chain_alone = chain_valid & ~|chain_link;
  end

  // a header with no open head entry is new for every input offering it
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      lookup_share[i] = lookup_live & lookup_request[i] & header_hit[i] & ~lookup_input[i] & ~head_allocate & ~(|lookup_match);
      lookup_load[i] = (lookup_input[i] & lookup_apply) | lookup_share[i];
    end
  end

  // Inputs loaded in one cycle share one header, and the others are compared with it by
  // their offers. A pair is refreshed whenever either input is loaded, so two pending heads
  // always see a current value. A pending head that is not offered in that cycle reads as
  // different, which only costs it a lone store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_same <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          if (lookup_load[i]) begin
            head_same[i][j] <= lookup_load[j] | header_hit[j];
          end else if (lookup_load[j]) begin
            head_same[i][j] <= header_hit[i];
          end
        end
      end
    end
  end

  // entries idle in the next cycle, before this cycle's operation
  logic [ENTRIES-1:0] entry_idle;
  logic               link_ready;
  logic               lookup_ready;
  logic [4:0]         link_idle;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_idle[e] = ~entry_busy[e] | (write_valid & (write_entry == 6'(e)));
    end
    for (int i = 0; i < 5; i++) begin
      link_idle[i] = entry_idle[pointer_link[i]];
    end
  end

  // check a new pointer's entry as it is loaded
  // The entry after a merged one is never the target of that cycle's only operation.
  // Each tracker's next entry is checked ahead of the pick. Without a partial operation
  // the key link is entry 0, and its idle flag is taken.
  assign link_ready = choose_partial ? |(partial_grant & link_idle) : entry_idle[0];
  assign lookup_ready = |(lookup_hit & entry_idle & ~partial_onehot);

  // trackers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (red_gnt[i]) begin
        track_ready[i] <= link_ready;
      end else if (follow[i]) begin
        track_ready[i] <= 1'b0;
      end else if (lookup_load[i]) begin
        track_ready[i] <= lookup_ready;
      end else begin
        track_ready[i] <= pointer_idle[i] & ~(choose_partial & |(partial_grant & same_pointer[i]));
      end
    end
  end

  // A tail is kept only while the tracker holds a pending head, so a head paired without a
  // lookup always opens the oldest entry of its header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_found <= '0;
      track_tail_valid <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (red_gnt[i]) begin
          track_valid[i] <= ~off_last[i];
          track_found[i] <= choose_partial & key_link_valid;
          track_tail_valid[i] <= 1'b0;
        end else if (follow[i]) begin
          track_found[i] <= 1'b1;
        end else if (head_allocate && track_valid[i] && !track_found[i] && track_index[i] == 5'd0) begin
          track_valid[i] <= 1'b0;
          track_tail_valid[i] <= 1'b0;
        end else if (lookup_load[i]) begin
          track_valid[i] <= 1'b1;
          track_found[i] <= lookup_input[i] & (|lookup_hit);
          track_tail_valid[i] <= lookup_input[i] & ~(|lookup_hit) & (|lookup_tail) & ~tail_sending;
        end else if (result_read && sender_entry == track_pointer[i]) begin
          track_tail_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (red_gnt[i]) begin
        track_index[i] <= off_index[i] + 5'd1;
        track_previous[i] <= target;
        track_pointer[i] <= key_link;
      end else if (follow[i]) begin
        track_pointer[i] <= free_entry;
      end else if (lookup_load[i]) begin
        track_index[i] <= 5'd0;
        track_pointer[i] <= lookup_pointer;
      end
    end
  end

  // copy of the tail's received inputs, for the open_to mask of the entry behind it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (lookup_load[i]) begin
        track_tail_received[i] <= lookup_tail_received | (partial_grant & {5{tail_joined}});
      end else begin
        track_tail_received[i] <= track_tail_received[i] | (partial_grant & same_pointer[i]);
      end
    end
  end

  // free entry candidates from the registered table
  logic [5:0] free_lowest_number;
  logic [5:0] free_highest_number;
  logic       free_any;
  logic       free_two;

  assign free_lowest_number = lowest64(~entry_valid);
  assign free_highest_number = highest64(~entry_valid);
  assign free_any = ~&entry_valid;
  assign free_two = free_any & (free_lowest_number != free_highest_number);

  // Entries freed this cycle are seen one cycle later, which only delays their reuse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_entry <= '0;
    end else if (choose_allocate && free_entry == free_lowest_number) begin
      free_valid <= free_two;
      free_entry <= free_highest_number;
    end else begin
      free_valid <= free_any;
      free_entry <= free_lowest_number;
    end
  end

  // result sender, taking the next head as it leaves a last entry
  // The entry being left still reads as an unsent head when it is a one-flit packet, so it
  // is masked. Each half of the table masks it with its own copy of the active flag.
  logic [ENTRIES-1:0] head_waiting;
  logic [ENTRIES-1:0] sender_above;
  logic [ENTRIES-1:0] waiting_above;
  logic [ENTRIES-1:0] sender_next_onehot;
  logic [5:0]         sender_next_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_waiting[e] = head_ready[e] & ~(sender_active_replica[e / 32] & sender_onehot[e]);
    end
  end

  // take waiting heads in round robin from the last one taken
  // A fixed lowest-first order let a stream that keeps refilling low entries hold back a
  // complete result in a high entry for as long as the stream lasts.
  assign waiting_above = head_waiting & sender_above;
  assign sender_next_onehot = (|waiting_above) ? first64(waiting_above) : first64(head_waiting);
  assign sender_next_entry = (|waiting_above) ? lowest64(waiting_above) : lowest64(head_waiting);

  // The one-hot copy holds the sender entry in every cycle, so the selects and updates of
  // the sender's entry need neither a decoder nor a 64-way binary select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_active <= 1'b0;
      sender_active_replica <= '0;
      sender_entry <= '0;
      sender_onehot <= {{(ENTRIES - 1){1'b0}}, 1'b1};
      sender_above <= '1;
    end else if (!sender_active || (sender_leave && sender_last)) begin
      sender_active <= |head_waiting;
      sender_active_replica <= {2{|head_waiting}};
      sender_entry <= sender_next_entry;
      sender_onehot <= sender_next_onehot;
      if (|head_waiting) begin
        sender_above <= ~((sender_next_onehot << 1) - ENTRIES'(1));
      end
    end else if (sender_leave) begin
      sender_entry <= sender_link;
      sender_onehot <= sender_link_onehot;
    end
  end

  // round robin and integer pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_mask <= '1;
      op_hold <= 1'b0;
    end else begin
      if (choose_valid) begin
        pick_mask <= ~(key | (key - 5'd1));
      end
      // a copy needs no second integer pass
      op_hold <= (INT_LANES < 8) & choose_valid & ~op_fpu & (op_function != FUNCTION_FIRST);
    end
  end

  // issue and psum read registers
  logic [5:0] read_next;

  assign read_next = result_read ? sender_entry : key_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      read_result <= 1'b0;
      evt_table_full <= 1'b0;
      evt_op <= 1'b0;
    end else begin
      issue_valid <= choose_valid;
      read_valid <= choose_partial | result_read;
      read_result <= result_read;
      evt_table_full <= |pending & ~free_valid;
      evt_op <= choose_partial | choose_pair;
    end
  end

  always_ff @(posedge clk) begin
    issue_fpu <= op_fpu;
    issue_function <= op_function;
    issue_first <= choose_first;
    issue_second <= choose_second;
    issue_partial <= choose_partial;
    issue_head <= key_head;
    issue_entry <= target;
    read_entry <= read_next;
    read_entry_replica <= {READ_COPIES{read_next}};
    read_bank <= result_read ? sender_bank : key_bank;
    read_head <= sender_head;
    read_last <= sender_last;
  end

  // check every copy against its register, and the registered table rule against the table
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (sender_onehot == {{(ENTRIES - 1){1'b0}}, 1'b1} << sender_entry);
      for (int k = 0; k < READ_COPIES; k++) begin
        assert (read_entry_replica[k] == read_entry);
      end
      for (int k = 0; k < 2; k++) begin
        assert (sender_active_replica[k] == sender_active);
      end
      for (int k = 0; k < 2 * LOOKUP_COPIES; k++) begin
        assert (lookup_input_replica[k] == lookup_input);
      end
      for (int k = 0; k < LOOKUP_COPIES; k++) begin
        assert (lookup_header_replica[k] == lookup_header);
      end
      assert (!heads_table_clear || !(|(entry_valid & entry_head & ~entry_sent & ~entry_complete)));
    end
  end

endmodule
