// NI request injection register
module ni_inject
  import arles_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,

  // sources: 0 write, 1 read
  input  logic  [1:0] source_valid,
  output logic  [1:0] source_ready,
  input  flit_t write_flit,
  input  logic  write_post,
  input  flit_t read_flit,

  // local input, VC0
  output logic  ni_req_valid,
  output flit_t ni_req_flit,
  input  logic  ni_req_ready,

  output logic  flit_room,
  output logic  read_room,
  output logic  post_done,
  output logic  post_busy
);

  logic load;
  logic locked;
  logic owner;
  logic last_grant;
  logic [1:0] grant;
  logic read_pick;
  logic post_q;

  assign load = !ni_req_valid || ni_req_ready;
  assign flit_room = load;

  // round robin at packet boundaries, held by the owner until its last flit
  always_comb begin
    grant = 2'b00;
    if (locked) begin
      grant[owner] = source_valid[owner];
    end else if (source_valid[!last_grant]) begin
      grant[!last_grant] = 1'b1;
    end else begin
      grant[last_grant] = source_valid[last_grant];
    end
  end

  assign source_ready = load ? grant : 2'b00;
  // room for a read flit, without the read's own valid
  assign read_room = load && (locked ? owner : (!last_grant || !source_valid[0]));

  // The flit select needs to be right only when a source is granted, so it
  // skips the grant's own terms.
  assign read_pick = locked ? owner : (last_grant ? !source_valid[0] : source_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ni_req_valid <= 1'b0;
      post_q <= 1'b0;
      locked <= 1'b0;
      owner <= 1'b0;
      last_grant <= 1'b1;
    end else if (load) begin
      ni_req_valid <= grant != 2'b00;
      post_q <= write_post && grant[0];
      if (grant != 2'b00) begin
        locked <= grant[1] ? !read_flit.last : !write_flit.last;
        owner <= grant[1];
        last_grant <= grant[1];
      end
    end
  end

  // flit register
  logic flit_clk;
  logic flit_load;
  assign flit_load = load && (grant != 2'b00);

  clock_gate u_cg_flit (
    .clk(clk),
    .en(flit_load),
    .test_en(scan_en),
    .gclk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    ni_req_flit <= read_pick ? read_flit : write_flit;
  end

  assign post_done = ni_req_valid && ni_req_ready && post_q;
  assign post_busy = ni_req_valid && post_q;

endmodule
