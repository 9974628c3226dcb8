// Output register
module output_stage
  import arles_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  flit_t             in_flit,

  output logic              out_valid,
  output logic              out_vc,
  output logic              out_last,
  output logic [SIDE_W-1:0] out_side,
  output logic [DATA_W-1:0] out_data
);

  logic data_clk;

  // control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_vc <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_vc <= in_flit.vc;
        out_last <= in_flit.last;
      end
    end
  end

  // payload on a gated clock
  clock_gate u_cg_data (
    .clk    (clk),
    .en     (in_valid),
    .test_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_side <= in_flit.side;
    out_data <= in_flit.data;
  end

endmodule
