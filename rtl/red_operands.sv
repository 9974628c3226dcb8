// Reduction operand selects
module red_operands
  import arles_pkg::*;
(
  input  logic              partial,
  input  logic              head,
  input  logic [4:0]        first,
  input  logic [4:0]        second,
  // Only the data and the header of each read flit are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  flit_t [4:0]       rd_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0] psum_data,
  output logic [DATA_W-1:0] select_a,
  output logic [DATA_W-1:0] select_b
);

  logic [DATA_W-1:0] input_a;
  logic [HDR_W-1:0]  header_a;

  // five-way selects, one-hot
  always_comb begin
    input_a = '0;
    header_a = '0;
    select_b = '0;
    for (int i = 0; i < 5; i++) begin
      input_a = input_a | (rd_flit[i].data & {DATA_W{first[i]}});
      header_a = header_a | (rd_flit[i].side[HDR_W-1:0] & {HDR_W{first[i]}});
      select_b = select_b | (rd_flit[i].data & {DATA_W{second[i]}});
    end
  end

  // The header of a head flit is kept in the top bits of its partial sum, which are zero
  // in every AW descriptor, so the result sender needs no header store of its own.
  always_comb begin
    if (partial) begin
      select_a = psum_data;
    end else if (head) begin
      select_a = {header_a, input_a[DATA_W-HDR_W-1:0]};
    end else begin
      select_a = input_a;
    end
  end

endmodule
