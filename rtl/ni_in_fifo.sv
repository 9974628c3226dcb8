// NI pin input buffer
module ni_in_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int KEY_WIDTH = 1,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  // scan_en is left unread when the storage is not gated
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Two slots take one transfer per cycle behind the registered ready. One
  // slot takes one transfer every second cycle, which is enough for AW, AR and B.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0] count;
  logic write_slot;
  logic read_slot;
  logic ready_q;
  logic push;
  logic pop;
  logic [1:0] count_next;

  assign push = in_valid && ready_q;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= count_next != 2'(DEPTH);
      if (push && (DEPTH == 2)) write_slot <= !write_slot;
      if (pop && (DEPTH == 2)) read_slot <= !read_slot;
    end
  end

  // storage, written straight from the pins
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_write;
    logic [WIDTH-1:0] slot_data;
    assign slot_write = push && (write_slot == 1'(slot));
    if (GATED) begin : g_gated
      logic slot_clk;
      clock_gate u_cg_slot (
        .clk(clk),
        .en(slot_write),
        .test_en(scan_en),
        .gclk(slot_clk)
      );
      always_ff @(posedge slot_clk) begin
        slot_data <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (slot_write) slot_data <= in_data;
      end
    end
    assign entry[slot] = slot_data;
  end

  if (DEPTH == 2) begin : g_two
    // The top KEY_WIDTH bits, a lookup key, are read through their own copy of
    // the read slot, clear of the wide select's fanout. The copy is kept
    // inverted so that synthesis does not merge it with read_slot.
    logic key_slot_n;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_slot_n <= 1'b1;
      end else if (pop) begin
        key_slot_n <= !key_slot_n;
      end
    end
    assign out_data = {entry[!key_slot_n][WIDTH-1 -: KEY_WIDTH], entry[read_slot][WIDTH-KEY_WIDTH-1:0]};
  end else begin : g_one
    assign out_data = entry[0];
  end

  assign in_ready = ready_q;
  assign out_valid = count != 2'd0;

endmodule
