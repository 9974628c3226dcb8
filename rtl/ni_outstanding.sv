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
  input  logic [3:0] alloc_id,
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
  logic [3:0] free_index;
  logic [ENTRIES-1:0] b_match;
  logic [ENTRIES-1:0] r_match;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] chain_tail;
  logic [3:0] tail_index;
  logic [3:0] b_index;
  logic wake_valid;
  logic [3:0] wake_index;

  // lowest free entry
  always_comb begin
    free_index = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) free_index = 4'(e);
    end
  end
  assign has_free = valid != '1;
  assign has_spare = (~valid & (~valid - ENTRIES'(1))) != '0;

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

  // current chain tail of the new entry, unless it leaves this cycle
  always_comb begin
    tail_index = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      chain_tail[e] = valid[e] && tail[e] && !release_mask[e] && (is_read[e] == alloc_read) && (id[e] == alloc_id);
      if (chain_tail[e]) tail_index = tail_index | 4'(e);
    end
  end

  // The successor of a freed write entry wakes a cycle later, off the lookup
  // path, and b_busy holds the next write response lookup for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      wake_valid <= 1'b0;
    end else begin
      valid <= (valid & ~release_mask) | (alloc ? (ENTRIES'(1) << free_index) : '0);
      wake_valid <= b_free && b_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (b_free) wake_index <= b_index;
  end

  assign b_busy = wake_valid;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc && (free_index == 4'(e))) begin
        is_read[e] <= alloc_read;
        posted[e] <= alloc_posted;
        id[e] <= alloc_id;
        source[e] <= alloc_source;
        predecessor[e] <= tail_index;
        waiting[e] <= chain_tail != '0;
        tail[e] <= 1'b1;
      end else begin
        if (alloc && chain_tail[e]) tail[e] <= 1'b0;
        if (wake_valid && (wake_index == predecessor[e])) waiting[e] <= 1'b0;
        if (r_free && (r_free_index == predecessor[e])) waiting[e] <= 1'b0;
      end
    end
  end

endmodule
