// NI outstanding request table
module ni_outstanding (
  input  logic       clk,
  input  logic       rst_n,

  // allocation
  output logic       has_free,
  output logic       has_spare,
  input  logic       alloc,
  input  logic       alloc_read,
  input  logic       alloc_posted,
  input  logic       alloc_arrive,
  input  logic [3:0] arrive_id,
  input  logic [3:0] queue_id,
  input  logic       queue_read,
  input  logic [7:0] alloc_source,

  // write response lookup
  input  logic [3:0] b_id,
  output logic       b_hit,
  output logic [7:0] b_source,
  output logic       b_posted,
  input  logic       b_free,
  output logic       b_busy,

  // read response lookup
  input  logic [3:0] r_id,
  output logic       r_hit,
  output logic [3:0] r_index,
  output logic [7:0] r_source,
  input  logic       r_free,
  input  logic [3:0] r_free_index
);

  localparam int ENTRIES = 16;

  // Entries with one ID and direction form a chain in issue order. Only the
  // chain head answers a lookup, and freeing it wakes the entry that names it
  // as predecessor.
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] is_read;
  logic [ENTRIES-1:0] posted;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] tail;
  logic [3:0] id [ENTRIES];
  logic [3:0] predecessor [ENTRIES];
  logic [7:0] source [ENTRIES];
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] b_match;
  logic [ENTRIES-1:0] r_match;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] tail_open;
  logic [ENTRIES-1:0] arrive_tail;
  logic [ENTRIES-1:0] queue_tail;
  logic [ENTRIES-1:0] chain_tail;
  logic [3:0] arrive_tail_index;
  logic [3:0] queue_tail_index;
  logic [3:0] tail_index;
  logic chain_found;
  logic [3:0] b_index;
  logic wake_valid;
  logic [3:0] wake_index;

  // find the lowest free entry, one-hot
  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    localparam logic [ENTRIES-1:0] BELOW = ENTRIES'((1 << e) - 1);
    assign free_select[e] = !valid[e] && ((valid & BELOW) == BELOW);
  end
  assign has_free = valid != '1;

  // count the free entries up to two, in a tree
  always_comb begin
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    one = ~valid;
    two = '0;
    for (int width = ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2 * i] || two[2 * i + 1] || (one[2 * i] && one[2 * i + 1]);
        one[i] = one[2 * i] || one[2 * i + 1];
      end
    end
    has_spare = two[0];
  end

  // chain heads matching each response channel
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      b_match[e] = valid[e] && !waiting[e] && !is_read[e] && (id[e] == b_id);
      r_match[e] = valid[e] && !waiting[e] && is_read[e] && (id[e] == r_id);
    end
  end

  always_comb begin
    b_index = 4'd0;
    b_source = 8'd0;
    b_posted = 1'b0;
    r_index = 4'd0;
    r_source = 8'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (b_match[e]) begin
        b_index = b_index | 4'(e);
        b_source = b_source | source[e];
        b_posted = b_posted | posted[e];
      end
      if (r_match[e]) begin
        r_index = r_index | 4'(e);
        r_source = r_source | source[e];
      end
    end
  end
  assign b_hit = b_match != '0;
  assign r_hit = r_match != '0;

  // entries freed this cycle
  always_comb begin
    release_mask = '0;
    if (b_free) release_mask = release_mask | b_match;
    if (r_free) release_mask[r_free_index] = 1'b1;
  end

  // find the new entry's chain tail for both candidate sources
  // A read tail that leaves this cycle is skipped. A write tail freed by a B
  // this cycle is kept: the delayed wake below clears the new entry a cycle
  // later, while b_busy holds every write response lookup anyway.
  always_comb begin
    arrive_tail_index = 4'd0;
    queue_tail_index = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      tail_open[e] = valid[e] && tail[e] && !(r_free && (r_free_index == 4'(e)));
      arrive_tail[e] = tail_open[e] && !is_read[e] && (id[e] == arrive_id);
      queue_tail[e] = tail_open[e] && (is_read[e] == queue_read) && (id[e] == queue_id);
      if (arrive_tail[e]) arrive_tail_index = arrive_tail_index | 4'(e);
      if (queue_tail[e]) queue_tail_index = queue_tail_index | 4'(e);
    end
  end

  // pick the source last, because arrive_take settles late
  assign chain_tail = alloc_arrive ? arrive_tail : queue_tail;
  assign tail_index = alloc_arrive ? arrive_tail_index : queue_tail_index;
  assign chain_found = alloc_arrive ? (arrive_tail != '0) : (queue_tail != '0);

  // The successor of a freed write entry wakes a cycle later, off the lookup
  // path, and b_busy holds the next write response lookup for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      wake_valid <= 1'b0;
    end else begin
      valid <= (valid & ~release_mask) | (alloc ? free_select : '0);
      wake_valid <= b_free && b_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (b_free) wake_index <= b_index;
  end

  assign b_busy = wake_valid;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc && free_select[e]) begin
        is_read[e] <= alloc_read;
        posted[e] <= alloc_posted;
        id[e] <= alloc_arrive ? arrive_id : queue_id;
        source[e] <= alloc_source;
        predecessor[e] <= tail_index;
        waiting[e] <= chain_found;
        tail[e] <= 1'b1;
      end else begin
        if (alloc && chain_tail[e]) tail[e] <= 1'b0;
        if (wake_valid && (wake_index == predecessor[e])) waiting[e] <= 1'b0;
        if (r_free && (r_free_index == predecessor[e])) waiting[e] <= 1'b0;
      end
    end
  end

endmodule
