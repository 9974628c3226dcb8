// Mesh input queue
module input_queue #(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            tile_x,
  input  logic [3:0]            tile_y,
  input  logic [3:0]            bound_x,
  input  logic [3:0]            bound_y,

  input  logic                  in_valid,
  input  logic                  in_vc,
  input  logic                  in_last,
  input  logic [31:0]           in_side,
  input  logic [255:0]          in_data,
  output logic [1:0]            out_credit,

  output logic                  off_valid,
  output logic                  off_vc,
  output logic                  off_head,
  output logic                  off_last,
  output logic [4:0]            off_route,
  output logic                  off_reduce,
  output logic [27:0]           off_header,
  output logic [4:0]            off_index,
  output logic [4:0]            off_expect,
  output logic                  off_mcast,
  input  logic                  gnt,

  output logic                  rd_valid,
  output arles_pkg::flit_t      rd_flit
);

  import arles_pkg::*;

  typedef struct packed {
    logic [4:0]  expected;
    logic        reduce;
    logic        mcast;
    logic [4:0]  route;
    logic [4:0]  index;
    logic        head;
    logic        last;
    logic        bank;
    logic [31:0] side;
  } descriptor_t;

  localparam int DESCRIPTOR_W = $bits(descriptor_t);

  // offered flit and its grant
  logic grant;
  logic offer_bank;

  // link input register
  logic         link_clk;
  logic         link_valid;
  logic         link_vc;
  logic         link_last;
  logic [31:0]  link_side;
  logic [255:0] link_data;

  clock_gate u_cg_link (
    .clk    (clk),
    .en     (in_valid),
    .test_en(scan_en),
    .gclk   (link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= in_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    link_vc <= in_vc;
    link_last <= in_last;
    link_side <= in_side;
    link_data <= in_data;
  end

  // route of an arriving head
  logic [4:0] head_route;
  logic       head_reduce;
  logic [4:0] head_expected;
  logic       head_mcast;

  route_compute #(
    .PORT(PORT)
  ) u_route (
    .side       (link_side),
    .from_result(1'b0),
    .tile_x     (tile_x),
    .tile_y     (tile_y),
    .bound_x    (bound_x),
    .bound_y    (bound_y),
    .route      (head_route),
    .reduce     (head_reduce),
    .expected   (head_expected)
  );

  assign head_mcast = |(head_route & (head_route - 5'd1));

  // arriving packet state per VC
  logic       arrival_active   [2];
  logic [4:0] arrival_route    [2];
  logic       arrival_reduce   [2];
  logic [4:0] arrival_expected [2];
  logic       arrival_mcast    [2];
  logic [4:0] arrival_index    [2];

  descriptor_t link_entry;
  logic        link_bank;

  always_comb begin
    link_entry.side = link_side;
    link_entry.bank = link_bank;
    link_entry.last = link_last;
    link_entry.head = !arrival_active[link_vc];
    if (link_entry.head) begin
      link_entry.index = '0;
      link_entry.route = head_route;
      link_entry.mcast = head_mcast;
      link_entry.reduce = head_reduce;
      link_entry.expected = head_expected;
    end else begin
      link_entry.index = arrival_index[link_vc] + 5'd1;
      link_entry.route = arrival_route[link_vc];
      link_entry.mcast = arrival_mcast[link_vc];
      link_entry.reduce = arrival_reduce[link_vc];
      link_entry.expected = arrival_expected[link_vc];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_active[0] <= 1'b0;
      arrival_active[1] <= 1'b0;
    end else if (link_valid) begin
      arrival_active[link_vc] <= !link_last;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      arrival_index[link_vc] <= link_entry.index;
      arrival_route[link_vc] <= link_entry.route;
      arrival_mcast[link_vc] <= link_entry.mcast;
      arrival_reduce[link_vc] <= link_entry.reduce;
      arrival_expected[link_vc] <= link_entry.expected;
    end
  end

  // data ring pointers per VC and bank
  logic [5:0] write_pointer [2][2];
  logic [5:0] read_pointer  [2][2];
  logic [5:0] occupancy     [2][2];
  logic       room          [2][2];
  logic       arriving      [2];
  logic [6:0] held          [2];
  logic       full_next     [2][2];
  logic       one_more      [2];
  logic       two_more      [2];
  logic       danger        [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int b = 0; b < 2; b++) begin
        occupancy[v][b] = write_pointer[v][b] - read_pointer[v][b];
        room[v][b] = !occupancy[v][b][5];
      end
    end
  end

  // count flits held and credits left per VC
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      arriving[v] = link_valid && link_vc == 1'(v);
      held[v] = 7'(occupancy[v][0]) + 7'(occupancy[v][1]) + 7'(arriving[v]);
      one_more[v] = held[v] <= 7'd63;
      two_more[v] = held[v] <= 7'd62;
      for (int b = 0; b < 2; b++) begin
        full_next[v][b] = occupancy[v][b][5] || (&occupancy[v][b][4:0] && arriving[v]);
      end
    end
  end

  // Two reads of bank b in a row overrun the staging register only when the
  // next two arrivals both find their VC at 32 flits in the other bank. A VC
  // can still receive at most 64 minus the flits it holds, because its credits
  // return only on a grant, so a full VC never counts here.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      danger[b] = (full_next[0][1-b] && two_more[0])
                  || (full_next[1][1-b] && two_more[1])
                  || (full_next[0][1-b] && full_next[1][1-b] && one_more[0] && one_more[1]);
    end
  end

  // read address stage and aligned side band
  logic         read1_valid;
  logic         read1_vc;
  logic         read1_last;
  logic         read1_bank;
  logic [5:0]   read1_row;
  logic [31:0]  read1_side;
  logic         read2_valid;
  logic         read2_vc;
  logic         read2_last;
  logic         read2_bank;
  logic [31:0]  read2_side;

  // staging register
  logic         stage_clk;
  logic         stage_valid;
  logic         stage_bank;
  logic [5:0]   stage_row;
  logic [255:0] stage_data;
  logic         stage_drain;
  logic         stage_load;
  logic         stage_target;
  logic         stage_prefer;
  logic         stage_next_valid;
  logic         stage_next_bank;

  // bank choice for the arriving flit
  logic       bank_free [2];
  logic       link_fits [2];
  logic       direct_write;
  logic       direct_bank;
  logic [5:0] link_row;

  assign stage_drain = stage_valid && !(read1_valid && read1_bank == stage_bank);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = !(read1_valid && read1_bank == 1'(b)) && !(stage_drain && stage_bank == 1'(b));
      link_fits[b] = bank_free[b] && room[link_vc][b];
    end
  end

  assign direct_write = link_valid && (link_fits[0] || link_fits[1]);
  assign stage_load = link_valid && !link_fits[0] && !link_fits[1];

  // prefer the emptier bank when both fit
  always_comb begin
    if (link_fits[0] && link_fits[1]) begin
      direct_bank = occupancy[link_vc][1] < occupancy[link_vc][0];
    end else begin
      direct_bank = link_fits[1];
    end
  end

  // Stage toward the bank not read now, so that the offer rule below keeps it
  // unread in the next two cycles.
  assign stage_prefer = read1_valid ? !read1_bank : stage_bank;
  assign stage_target = room[link_vc][stage_prefer] ? stage_prefer : !stage_prefer;

  assign link_bank = stage_load ? stage_target : direct_bank;
  assign link_row = {link_vc, write_pointer[link_vc][link_bank][4:0]};

  assign stage_next_valid = stage_load || (stage_valid && !stage_drain);
  assign stage_next_bank = stage_load ? stage_target : stage_bank;

  clock_gate u_cg_stage (
    .clk    (clk),
    .en     (stage_load),
    .test_en(scan_en),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= link_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_bank <= stage_target;
      stage_row <= link_row;
    end
  end

  // data banks
  logic         bank_read        [2];
  logic         bank_stage_write [2];
  logic         bank_link_write  [2];
  logic         bank_enable      [2];
  logic         bank_write       [2];
  logic [5:0]   bank_addr        [2];
  logic [255:0] bank_wdata       [2];
  logic [255:0] bank_rdata       [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read1_valid && read1_bank == 1'(b);
      bank_stage_write[b] = stage_drain && stage_bank == 1'(b);
      bank_link_write[b] = direct_write && direct_bank == 1'(b);
      bank_write[b] = bank_stage_write[b] || bank_link_write[b];
      bank_enable[b] = bank_read[b] || bank_write[b];
      if (bank_read[b]) begin
        bank_addr[b] = read1_row;
      end else if (bank_stage_write[b]) begin
        bank_addr[b] = stage_row;
      end else begin
        bank_addr[b] = link_row;
      end
      bank_wdata[b] = bank_stage_write[b] ? stage_data : link_data;
    end
  end

  sram_64x256 u_data_bank0 (
    .clk  (clk),
    .ce   (bank_enable[0]),
    .we   (bank_write[0]),
    .addr (bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_64x256 u_data_bank1 (
    .clk  (clk),
    .ce   (bank_enable[1]),
    .we   (bank_write[1]),
    .addr (bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  // grant of the offered flit
  assign grant = gnt && off_valid;

  // advance ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 2; v++) begin
        for (int b = 0; b < 2; b++) begin
          write_pointer[v][b] <= '0;
          read_pointer[v][b] <= '0;
        end
      end
    end else begin
      if (link_valid) begin
        write_pointer[link_vc][link_bank] <= write_pointer[link_vc][link_bank] + 6'd1;
      end
      if (grant) begin
        read_pointer[off_vc][offer_bank] <= read_pointer[off_vc][offer_bank] + 6'd1;
      end
    end
  end

  // header queue
  logic [6:0]  header_write_pointer [2];
  logic [6:0]  header_fetch_pointer [2];
  logic        fetch_valid;
  logic        fetch_vc;
  logic [6:0]  fetch_index;
  logic        fetch_turn;
  logic        fetch_read;
  logic        fetch_select;
  // upper columns of the header macro are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] header_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  fetch_next [2];
  descriptor_t fetched_entry;

  regfile_128x64 u_hdr (
    .clk  (clk),
    .wen  (link_valid),
    .waddr({link_vc, header_write_pointer[link_vc][5:0]}),
    .wdata({(64 - DESCRIPTOR_W)'(0), link_entry}),
    .ren  (fetch_read),
    .raddr({fetch_select, fetch_next[fetch_select][5:0]}),
    .rdata(header_rdata)
  );

  assign fetched_entry = header_rdata[DESCRIPTOR_W-1:0];

  // header registers per VC
  descriptor_t entry       [2][2];
  logic        entry_valid [2][2];
  descriptor_t next_entry  [2][2];
  logic        next_valid  [2][2];
  logic        pop         [2];
  logic        fetch_match [2];
  logic        capture     [2];
  logic        bypass      [2];
  logic        fetch_need  [2];
  logic [1:0]  fetch_level [2];

  // fetch the next descriptor, at most three held per VC
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      fetch_match[v] = fetch_valid && fetch_vc == 1'(v) && fetch_index == header_fetch_pointer[v]
                       && header_fetch_pointer[v] != header_write_pointer[v];
      fetch_next[v] = header_fetch_pointer[v] + 7'(fetch_match[v]);
      fetch_need[v] = fetch_next[v] != header_write_pointer[v] && !(entry_valid[v][1] && fetch_match[v]);
      fetch_level[v] = 2'(entry_valid[v][0]) + 2'(entry_valid[v][1]) + 2'(fetch_match[v]);
    end
  end

  always_comb begin
    if (fetch_need[0] && fetch_need[1]) begin
      if (fetch_level[0] != fetch_level[1]) begin
        fetch_select = fetch_level[1] < fetch_level[0];
      end else begin
        fetch_select = fetch_turn;
      end
    end else begin
      fetch_select = fetch_need[1];
    end
  end

  assign fetch_read = fetch_need[0] || fetch_need[1];

  // pop, capture and bypass
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      descriptor_t kept0;
      descriptor_t incoming;
      logic        kept0_valid;
      logic        kept1_valid;
      logic        room_after;
      logic        incoming_valid;

      pop[v] = grant && off_vc == 1'(v);
      room_after = pop[v] || !entry_valid[v][1];
      capture[v] = fetch_match[v] && room_after;
      bypass[v] = link_valid && link_vc == 1'(v) && header_fetch_pointer[v] == header_write_pointer[v] && room_after;
      incoming_valid = capture[v] || bypass[v];
      incoming = capture[v] ? fetched_entry : link_entry;

      kept0 = pop[v] ? entry[v][1] : entry[v][0];
      kept0_valid = pop[v] ? entry_valid[v][1] : entry_valid[v][0];
      kept1_valid = pop[v] ? 1'b0 : entry_valid[v][1];

      next_entry[v][0] = kept0_valid ? kept0 : incoming;
      next_valid[v][0] = kept0_valid || incoming_valid;
      next_entry[v][1] = kept1_valid ? entry[v][1] : incoming;
      next_valid[v][1] = kept1_valid || (kept0_valid && incoming_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 2; v++) begin
        entry_valid[v][0] <= 1'b0;
        entry_valid[v][1] <= 1'b0;
        header_write_pointer[v] <= '0;
        header_fetch_pointer[v] <= '0;
      end
      fetch_valid <= 1'b0;
      fetch_turn <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        entry_valid[v][0] <= next_valid[v][0];
        entry_valid[v][1] <= next_valid[v][1];
        if (link_valid && link_vc == 1'(v)) begin
          header_write_pointer[v] <= header_write_pointer[v] + 7'd1;
        end
        if (capture[v] || bypass[v]) begin
          header_fetch_pointer[v] <= header_fetch_pointer[v] + 7'd1;
        end
      end
      if (fetch_read) begin
        fetch_valid <= 1'b1;
        fetch_turn <= !fetch_select;
      end else if (capture[fetch_vc] || bypass[fetch_vc]) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      fetch_vc <= fetch_select;
      fetch_index <= fetch_next[fetch_select];
    end
    for (int v = 0; v < 2; v++) begin
      entry[v][0] <= next_entry[v][0];
      entry[v][1] <= next_entry[v][1];
    end
  end

  // offer choice
  logic        forbid [2];
  logic        eligible [2];
  logic        offer_select;
  logic        offer_any;
  descriptor_t offer_entry;
  logic [27:0] packet_header [2];
  logic [31:0] offer_side;

  // Keep a bank unread while a staged flit waits for it, and avoid a second
  // read in a row of a bank when two arrivals could both need it.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      forbid[b] = (stage_next_valid && stage_next_bank == 1'(b))
                  || (grant && offer_bank == 1'(b) && danger[b]);
    end
    for (int v = 0; v < 2; v++) begin
      eligible[v] = next_valid[v][0] && !forbid[next_entry[v][0].bank];
    end
  end

  // alternate VCs when both can be offered
  assign offer_select = (eligible[0] && eligible[1]) ? !off_vc : eligible[1];
  assign offer_any = eligible[0] || eligible[1];
  assign offer_entry = next_entry[offer_select][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_valid <= 1'b0;
      off_vc <= 1'b0;
    end else begin
      off_valid <= offer_any;
      off_vc <= offer_select;
    end
  end

  always_ff @(posedge clk) begin
    off_head <= offer_entry.head;
    off_last <= offer_entry.last;
    off_route <= offer_entry.route;
    off_reduce <= offer_entry.reduce;
    off_index <= offer_entry.index;
    off_expect <= offer_entry.expected;
    off_mcast <= offer_entry.mcast;
    offer_bank <= offer_entry.bank;
    offer_side <= offer_entry.side;
    off_header <= offer_entry.head ? offer_entry.side[27:0] : packet_header[offer_select];
  end

  // hold the header of the packet in flight per VC
  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (next_valid[v][0] && next_entry[v][0].head) begin
        packet_header[v] <= next_entry[v][0].side[27:0];
      end
    end
  end

  // read address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      out_credit <= '0;
    end else begin
      read1_valid <= grant;
      read2_valid <= read1_valid;
      out_credit[0] <= grant && !off_vc;
      out_credit[1] <= grant && off_vc;
    end
  end

  always_ff @(posedge clk) begin
    read1_vc <= off_vc;
    read1_last <= off_last;
    read1_bank <= offer_bank;
    read1_row <= {off_vc, read_pointer[off_vc][offer_bank][4:0]};
    read1_side <= offer_side;
    read2_vc <= read1_vc;
    read2_last <= read1_last;
    read2_bank <= read1_bank;
    read2_side <= read1_side;
  end

  // read data straight from the bank
  assign rd_valid = read2_valid;
  assign rd_flit.vc = read2_vc;
  assign rd_flit.last = read2_last;
  assign rd_flit.side = read2_side;
  assign rd_flit.data = read2_bank ? bank_rdata[1] : bank_rdata[0];

endmodule
