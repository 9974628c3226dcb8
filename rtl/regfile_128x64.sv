// 128x64 two-port register file
module regfile_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // both ports on the core clock, full-word writes
  fakeregfile_128x64 u_ram (
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
