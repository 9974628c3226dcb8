// Partial sum write stage
module red_write #(
  parameter int STAGES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         int_valid,
  input  logic [255:0] int_result,
  input  logic [255:0] result_data,
  input  logic         stage_valid,
  input  logic [5:0]   stage_entry,
  input  logic         read_valid,
  input  logic         read_bank,
  output logic         late_valid,
  output logic [255:0] late_result,
  output logic         write_valid,
  output logic         write_bank,
  output logic [5:0]   write_entry,
  output logic [255:0] write_data
);

  logic [STAGES:0]        delay_valid;
  logic [STAGES:0][255:0] delay_data;

  assign delay_valid[0] = int_valid;
  assign delay_data[0] = int_result;

  // delay integer results to the cycle of the offload return
  for (genvar s = 1; s <= STAGES; s++) begin : g_delay

    logic stage_clock;

    clock_gate u_cg_delay (
      .clk     (clk),
      .en      (delay_valid[s-1]),
      .test_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      delay_data[s] <= delay_data[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid[s] <= 1'b0;
      end else begin
        delay_valid[s] <= delay_valid[s-1];
      end
    end

  end

  // the offload result register takes the delayed integer result
  assign late_valid = delay_valid[STAGES];
  assign late_result = delay_data[STAGES];

  // write the bank that is not read in this cycle
  assign write_valid = stage_valid;
  assign write_entry = stage_entry;
  assign write_bank = read_valid & ~read_bank;
  assign write_data = result_data;

endmodule
