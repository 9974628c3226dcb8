// Offload port to the cluster FPUs
module fpu_port #(
  parameter int FPU_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture,
  input  logic         issue,
  input  logic [2:0]   issue_op,
  input  logic [255:0] select_a,
  input  logic [255:0] select_b,
  output logic         fpu_req_valid,
  output logic [2:0]   fpu_req_op,
  output logic [255:0] fpu_req_a,
  output logic [255:0] fpu_req_b,
  input  logic         fpu_rsp_valid,
  input  logic [255:0] fpu_rsp_data,
  input  logic         late_valid,
  input  logic [255:0] late_result,
  output logic [255:0] result_data
);

  logic                   request_clock;
  logic                   result_clock;
  logic [FPU_LATENCY-1:0] expected;
  logic                   take;

  // offload registers at the pins
  // They also hold the operands of integer operations, which the offload port ignores
  // because fpu_req_valid stays low.
  clock_gate u_cg_request (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    fpu_req_op <= issue_op;
    fpu_req_a <= select_a;
    fpu_req_b <= select_b;
  end

  // issue delay line, one bit per cycle in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fpu_req_valid <= 1'b0;
      expected <= '0;
    end else begin
      fpu_req_valid <= issue;
      expected[0] <= fpu_req_valid;
      for (int k = 1; k < FPU_LATENCY; k++) begin
        expected[k] <= expected[k-1];
      end
    end
  end

  // take a response only in its expected cycle
  assign take = fpu_rsp_valid & expected[FPU_LATENCY-1];

  // An integer result arrives here in the cycle that an offload response of the same
  // pick would, so one register feeds the write stage for both.
  clock_gate u_cg_result (
    .clk     (clk),
    .en      (take | late_valid),
    .test_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= late_valid ? late_result : fpu_rsp_data;
  end

endmodule
