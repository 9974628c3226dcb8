// Crossbar
module crossbar
  import arles_pkg::*;
(
  input  flit_t [NUM_PORTS-1:0]                in_flit,
  input  logic  [NUM_PORTS-1:0][NUM_PORTS-1:0] sel,
  output flit_t [NUM_PORTS-1:0]                out_flit
);

  // one-hot AND-OR select per output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [FLIT_W-1:0] merged;

    always_comb begin
      merged = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        merged = merged | ({FLIT_W{sel[o][i]}} & in_flit[i]);
      end
    end

    assign out_flit[o] = merged;
  end

endmodule
