// Arles-RTR testbench runs

    // ------------------------------------------------------------------
    // workload: permutation traffic on all five inputs
    // ------------------------------------------------------------------

    static function int local_flits();
      return mst_aw_count + mst_w_count + mst_ar_count + slv_b_count + slv_r_count + slv_r_bursts;
    endfunction

    // keep every input of one permutation busy
    static function void feed_permutation(input int phase);
      int outputs[4];
      if (phase == 0) begin
        outputs[PORT_N] = PORT_S;
        outputs[PORT_S] = PORT_N;
        outputs[PORT_E] = PORT_W;
        outputs[PORT_W] = PORT_E;
      end else begin
        outputs[PORT_N] = PORT_L;
        outputs[PORT_S] = PORT_N;
        outputs[PORT_E] = PORT_W;
        outputs[PORT_W] = PORT_E;
      end
      for (int d = 0; d < 4; d++) begin
        while (queued_flits(d) < 48) begin
          if (outputs[d] == PORT_L) begin
            reduction_job job;

            // Mix one-beat releases, one at a time, into reduction results for this root
            // that have a single flow from the north. Neither answers over the mesh, so
            // no response competes with the contributions on the local input. A release
            // goes out after 16 results or more, once the previous one is written.
            if (release_free() && packets_since_release >= 16) begin
              void'(link_multicast(d, OP_RELEASE, tx, ty + 2, tx, ty, 0, 2, BARRIER_BEATS, 4'(d), 1));
              packets_since_release = 0;
            end else begin
              job = make_reduction(OP_INT_ADD, tx, ty, tx, ty + 2, 0, 1, 4 * WRITE_PACKET_BEATS, 4'($urandom_range(15)));
              inject_reduction(job, 5'b00001);
              packets_since_release++;
            end
          end else begin
            int vc;

            // requests are write packets of at most 9 flits, responses may be longer
            vc = $urandom_range(4) == 0 ? 1 : 0;
            void'(transit(d, outputs[d], vc, vc == 0 ? $urandom_range(WRITE_PACKET_BEATS + 1, 2) : $urandom_range(17, 2), 1));
          end
        end
      end
      while (aw_queue.size() < 3) begin
        if (phase == 0) begin
          void'(master_write(tx, ty, 15, 4'($urandom_range(15)), OP_UNICAST, 0, 0));
        end else begin
          reduction_job job;
          job = make_reduction(OP_INT_ADD, tx, ty - 1, tx, ty, 0, 1, 4 * WRITE_PACKET_BEATS, 4'($urandom_range(15)));
          inject_reduction(job, 5'b10000);
        end
      end
    endfunction

    static task workload_phase(input int phase, input int cycles, input int warmup, inout real worst, inout real total, inout int measured);
      int start_count[5];
      int end_count[5];
      int window;
      window = cycles - warmup;
      for (int c = 0; c < cycles; c++) begin
        @(negedge clk_core);
        feed_permutation(phase);
        if (c == warmup) begin
          for (int d = 0; d < 4; d++) start_count[d] = link_flits_out[d];
          start_count[PORT_L] = local_flits();
        end
      end
      for (int d = 0; d < 4; d++) end_count[d] = link_flits_out[d];
      end_count[PORT_L] = local_flits();
      for (int p = 0; p < 5; p++) begin
        real percent;
        percent = 100.0 * real'(end_count[p] - start_count[p]) / real'(window);
        progress($sformatf("workload phase %0d: output %s carried %0d flits in %0d cycles (%0.1f%%)", phase, port_name(p),
                 end_count[p] - start_count[p], window, percent));
        if (percent < worst) worst = percent;
        total += percent;
        measured++;
      end
    endtask

    static task test_workload();
      real worst;
      real total;
      int measured;
      worst = 1000.0;
      total = 0.0;
      measured = 0;
      progress("workload: phase 0, N->S S->N E->W W->E and local writes into this tile");
      workload_phase(0, 1700, 300, worst, total, measured);
      wait_quiet(4000, "workload phase 0");
      progress("workload: phase 1, N->L (reduction results and one-beat releases) L->S (reduction contributions) S->N E->W W->E");
      workload_phase(1, 1700, 300, worst, total, measured);
      wait_quiet(4000, "workload phase 1");
      $display("FIGURE port_throughput_pct %0.1f", worst);
      $display("FIGURE port_throughput_mean_pct %0.1f", total / real'(measured));
      if (worst < 99.0) fail($sformatf("port throughput %0.1f%% is below one flit per port per cycle (Arles-RTR requirements, Function)", worst));
    endtask

    // ------------------------------------------------------------------
    // latency: uncontended head flits
    // ------------------------------------------------------------------

    // one uncontended packet, head latency pin to pin
    static task latency_probe(input int in_port, input int out_port, input int vc, input int flits, inout int worst);
      link_packet packet;
      int latency;
      packet = transit(in_port, out_port, vc, flits, 0);
      packet = pool[out_port][vc][pool[out_port][vc].size() - 1];
      send_packet(in_port, packet);
      wait_quiet(200, "latency packet");
      latency = packet.first_cycle - packet.send_cycle - 1;
      progress($sformatf("latency %s -> %s VC%0d %0d-flit packet: head in %0d cycles", port_name(in_port), port_name(out_port), vc, flits, latency));
      if (latency > worst) worst = latency;
      if (packet.flit_cycles.size() == flits && packet.flit_cycles[flits-1] - packet.flit_cycles[0] != flits - 1) begin
        fail($sformatf("latency packet %s -> %s: %0d flits took %0d cycles at the output", port_name(in_port), port_name(out_port), flits, packet.flit_cycles[flits-1] - packet.flit_cycles[0] + 1));
      end
    endtask

    static task test_latency();
      int pairs_in[$];
      int pairs_out[$];
      int worst;
      link_packet packet;
      master_txn txn;
      worst = 0;
      pairs_in = '{PORT_N, PORT_S, PORT_E, PORT_W, PORT_E, PORT_E, PORT_W, PORT_W};
      pairs_out = '{PORT_S, PORT_N, PORT_W, PORT_E, PORT_N, PORT_S, PORT_N, PORT_S};
      for (int probe = 0; probe < 32; probe++) begin
        latency_probe(pairs_in[(probe / 2) % 8], pairs_out[(probe / 2) % 8], probe / 16, probe % 2 == 0 ? 1 : 4, worst);
      end
      $display("FIGURE head_latency_cycles %0d", worst);
      if (worst > 6) fail($sformatf("head latency %0d cycles exceeds the 6-cycle limit (Arles-RTR requirements, Fixed latencies)", worst));
      txn = master_write(tx + 3, ty, 0, 4'd1, OP_UNICAST, 0, 0);
      wait_quiet(300, "local injection latency");
      if (txn.finished && pool[PORT_E][0].size() == 0) progress("local injection: write delivered on E");
      packet = link_write_to_local(PORT_W, tx - 2, ty, 0, 4'd2, 1);
      wait_quiet(300, "local ejection latency");
      test_arbitration();
    endtask

    // ------------------------------------------------------------------
    // arbitration: round robin per output and output-VC locks
    // ------------------------------------------------------------------

    // Link inputs from which X-first routing reaches an output. The unicast rule is stated
    // for every input, so with turns every link may send to every link output, including
    // the turns from Y to X and back out of the input's own link that a mesh never makes.
    static function logic [4:0] route_sources(input int out_port, input bit turns);
      if (turns) return 5'b01111;
      case (out_port)
        PORT_N: return 5'b01110;
        PORT_S: return 5'b01011;
        PORT_E: return 5'b01000;
        PORT_W: return 5'b00010;
        default: return 5'b01111;
      endcase
    endfunction

    // a tile two steps away through an output, or this tile for the local output
    static function void tile_beyond(input int out_port, input int steps, output int dx, output int dy);
      dx = tx;
      dy = ty;
      case (out_port)
        PORT_N: dy = ty + steps;
        PORT_S: dy = ty - steps;
        PORT_E: dx = tx + steps;
        PORT_W: dx = tx - steps;
        default: ;
      endcase
    endfunction

    // Every source of one output starts its packets in the same cycle. Round robin among the
    // heads means that no source gets its last packet through while another backlogged source
    // is more than one packet behind. The NI may leave a bubble between its packets, so the
    // local input gets one packet more of slack.
    static function void check_round_robin(input string label, input int out_port, input int packets,
                                            input link_packet contenders[$], input int sources[$]);
      int finish;
      int finisher;
      int total[5];
      int started[5];
      string summary;
      finish = -1;
      finisher = -1;
      for (int s = 0; s < 5; s++) begin
        total[s] = 0;
        started[s] = 0;
      end
      for (int k = 0; k < contenders.size(); k++) begin
        total[sources[k]]++;
        if (total[sources[k]] == packets && contenders[k].done && (finish < 0 || contenders[k].first_cycle < finish)) begin
          finish = contenders[k].first_cycle;
          finisher = sources[k];
        end
      end
      if (finish < 0) return;
      for (int k = 0; k < contenders.size(); k++) begin
        if (contenders[k].done && contenders[k].first_cycle <= finish) started[sources[k]]++;
      end
      summary = "";
      for (int s = 0; s < 5; s++) begin
        if (total[s] > 0) begin
          summary = {summary, $sformatf(" %s:%0d", port_name(s), started[s])};
          if (started[s] < packets - (s == PORT_L ? 2 : 1)) begin
            fail($sformatf("%s: %s sent all %0d packets to %s while %s had sent %0d (round robin per output among the heads)",
                 label, port_name(finisher), packets, port_name(out_port), port_name(s), started[s]));
          end
        end
      end
      progress($sformatf("%s: packets through when the first source finished:%s", label, summary));
    endfunction

    // all sources of one output and VC backlogged at once, multi-flit packets
    static task contention(input int out_port, input int vc, input int packets, input int flits, input bit turns);
      logic [4:0] sources;
      link_packet contenders[$];
      int contender_source[$];
      string label;
      int dx;
      int dy;
      contenders.delete();
      contender_source.delete();
      sources = route_sources(out_port, turns);
      label = $sformatf("contention for %s VC%0d", port_name(out_port), vc);
      if (turns) label = {label, " with turns"};

      // read responses from this cluster join the contention on VC1
      if (vc == 1 && out_port != PORT_L) begin
        slave_r_delay = 30;
        for (int k = 0; k < 2; k++) begin
          tile_beyond(out_port, k + 1, dx, dy);
          void'(link_read_to_local(out_port, dx, dy, flits - 2, 4'(k)));
        end
        wait_cycles(12);
      end

      for (int d = 0; d < 4; d++) link_hold[d] = 1;
      for (int k = 0; k < packets; k++) begin
        for (int d = 0; d < 4; d++) begin
          if (sources[d]) begin
            if (out_port == PORT_L) begin
              int sx;
              int sy;
              pick_route(d, PORT_L, sx, sy, dx, dy);
              void'(link_write_to_local(d, sx, sy, flits - 2, 4'(k), 1));
            end else begin
              link_packet packet;
              void'(transit(d, out_port, vc, flits, 0));
              packet = pool[out_port][vc][pool[out_port][vc].size() - 1];
              send_packet(d, packet);
              contenders.push_back(packet);
              contender_source.push_back(d);
            end
          end
        end
      end
      @(negedge clk_core);
      for (int d = 0; d < 4; d++) link_hold[d] = 0;
      if (vc == 0) begin
        tile_beyond(out_port, 2, dx, dy);
        for (int k = 0; k < packets; k++) begin
          void'(master_write(dx, dy, flits - 2, 4'd9, OP_UNICAST, 0, 0));
          if (out_port != PORT_L) begin
            contenders.push_back(pool[out_port][0][pool[out_port][0].size() - 1]);
            contender_source.push_back(PORT_L);
          end
        end
      end
      wait_quiet(3000, label);
      slave_r_delay = 2;
      if (out_port != PORT_L && vc == 0) check_round_robin(label, out_port, packets, contenders, contender_source);
    endtask

    // read responses from four links and from this tile itself into the local output
    static task responses_into_tile(input int flits);
      int dx;
      int dy;
      int waited;
      for (int d = 0; d < 4; d++) link_hold[d] = 1;
      for (int k = 0; k < 2; k++) begin
        for (int o = 0; o < 5; o++) begin
          tile_beyond(o, 2, dx, dy);
          void'(master_read(dx, dy, flits - 2, 4'(o * 2 + k)));
        end
      end
      waited = 0;
      while ((ar_queue.size() > 0 || ar_current != null || scheduled_due.size() > 0 || waited < 40) && waited < 600) begin
        @(negedge clk_core);
        waited++;
      end
      for (int d = 0; d < 4; d++) link_hold[d] = 0;
      wait_quiet(3000, "read responses into this tile");
    endtask

    static task test_arbitration();
      int outputs[5];
      outputs = '{PORT_N, PORT_S, PORT_E, PORT_W, PORT_L};
      foreach (outputs[i]) begin
        for (int vc = 0; vc < 2; vc++) begin
          if (!(outputs[i] == PORT_L && vc == 1)) begin
            progress($sformatf("arbitration: every source of %s backlogged on VC%0d, 6-flit packets", port_name(outputs[i]), vc));
            contention(outputs[i], vc, 4, 6, 0);
          end
        end
      end
      for (int o = 0; o < 4; o++) begin
        for (int vc = 0; vc < 2; vc++) begin
          progress($sformatf("arbitration: all four links to %s on VC%0d, turns included", port_name(o), vc));
          contention(o, vc, 3, 5, 1);
        end
      end
      progress("arbitration: read responses from every link and from this tile into the local output");
      responses_into_tile(6);
      for (int o = 0; o < 4; o++) begin
        for (int vc = 0; vc < 2; vc++) grant_order(o, vc, 10, 1);
        grant_order(o, 0, 6, 3);
      end
      progress("arbitration: every ordered pair of links at every link output, the last winner goes last");
      for (int o = 0; o < 4; o++) begin
        for (int last = 0; last < 4; last++) begin
          for (int other = 0; other < 4; other++) begin
            if (other != last) last_winner_last(o, last, other);
          end
        end
      end
    endtask

    // One packet from link last alone, then two each from last and other in the same cycle.
    // Round robin ranks the last winner lowest, so other goes first and the two alternate.
    static task last_winner_last(input int out_port, input int last, input int other);
      link_packet first;
      link_packet pair[$];
      string label;
      string text;
      label = $sformatf("%s after %s at %s", port_name(other), port_name(last), port_name(out_port));
      void'(transit(last, out_port, 0, 1, 0));
      first = pool[out_port][0][pool[out_port][0].size() - 1];
      send_packet(last, first);
      wait_quiet(200, {label, ", first packet"});
      link_hold[last] = 1;
      link_hold[other] = 1;
      for (int k = 0; k < 4; k++) begin
        link_packet packet;
        void'(transit(k % 2 == 0 ? other : last, out_port, 0, 1, 0));
        packet = pool[out_port][0][pool[out_port][0].size() - 1];
        send_packet(k % 2 == 0 ? other : last, packet);
        pair.push_back(packet);
      end
      @(negedge clk_core);
      link_hold[last] = 0;
      link_hold[other] = 0;
      wait_quiet(200, label);
      foreach (pair[k]) begin
        if (!pair[k].done) return;
      end
      text = $sformatf("%0d %0d %0d %0d", pair[0].first_cycle, pair[1].first_cycle, pair[2].first_cycle, pair[3].first_cycle);
      if (!(pair[0].first_cycle < pair[1].first_cycle && pair[1].first_cycle < pair[2].first_cycle && pair[2].first_cycle < pair[3].first_cycle)) begin
        fail($sformatf("%s: heads of %s, %s, %s, %s left at cycles %s, expected %s first and the two alternating (round robin per output among the heads)",
             label, port_name(other), port_name(last), port_name(other), port_name(last), text, port_name(other)));
      end
    endtask

    // Every link backlogged with packets for one output. Round robin among the heads grants
    // the sources in a fixed rotation, so every window of four consecutive packets at the
    // output holds each source exactly once.
    static task grant_order(input int out_port, input int vc, input int packets, input int flits);
      link_packet contenders[$];
      int sources[$];
      link_packet ordered[$];
      int order[$];
      string label;
      string text;
      int broken;
      label = $sformatf("grant order at %s VC%0d, %0d-flit packets", port_name(out_port), vc, flits);
      progress($sformatf("arbitration: %s from all four links, every window of 4 packets holds each link once", label));
      for (int d = 0; d < 4; d++) link_hold[d] = 1;
      for (int k = 0; k < packets; k++) begin
        for (int d = 0; d < 4; d++) begin
          link_packet packet;
          void'(transit(d, out_port, vc, flits, 0));
          packet = pool[out_port][vc][pool[out_port][vc].size() - 1];
          send_packet(d, packet);
          contenders.push_back(packet);
          sources.push_back(d);
        end
      end
      @(negedge clk_core);
      for (int d = 0; d < 4; d++) link_hold[d] = 0;
      wait_quiet(2000, label);

      // sort by the cycle in which each head left
      foreach (contenders[k]) begin
        int place;
        if (!contenders[k].done) begin
          fail($sformatf("%s: packet %0d from %s never left", label, k / 4, port_name(sources[k])));
          return;
        end
        place = 0;
        while (place < ordered.size() && ordered[place].first_cycle < contenders[k].first_cycle) place++;
        ordered.insert(place, contenders[k]);
        order.insert(place, sources[k]);
      end
      text = "";
      foreach (order[k]) text = {text, port_name(order[k])};
      broken = 0;
      for (int k = 0; k + 4 <= order.size(); k++) begin
        bit [3:0] seen;
        seen = '0;
        for (int w = k; w < k + 4; w++) seen[order[w]] = 1;
        if (seen != 4'b1111) begin
          if (broken == 0) fail($sformatf("%s: packets %0d to %0d left as %s, not one from each link (round robin per output among the heads); order %s",
                                          label, k, k + 3, text.substr(k, k + 3), text));
          broken++;
        end
      end
      if (broken == 0) progress($sformatf("%s: order %s", label, text));
    endtask

    // ------------------------------------------------------------------
    // reductions
    // ------------------------------------------------------------------

    // cycles per merged flit: n - 1 operations, each 8 / INT_LANES cycles in the integer unit
    static function int reduce_period(input logic [3:0] op, input int flows);
      if (is_fpu_op(op)) return flows - 1;
      return (flows - 1) * (8 / INT_LANES);
    endfunction

    // judge one stream against the rate of its kind
    static function void reduce_goal(input string label, input logic [3:0] op, input int flows, input real percent);
      if (percent < 99.0) begin
        fail($sformatf("%s reduction at %0.1f%% of one flit per %0d cycles (Arles-RTR requirements, Function: n flows yield one flit every n-1 operations, %0d integer lanes)",
             label, percent, reduce_period(op, flows), INT_LANES));
      end
    endfunction

    // Keep reductions back to back, as many open at this router as the table bound allows
    // (open reductions times their flits at most 64). A reduction counts as closed once its
    // result has left the router. A burst of 16 beats travels as two packets of one header.
    static task reduction_stream(input string label, input logic [3:0] op_a, input logic [3:0] op_b, input int root_x,
                                    input int root_y, input int mask_x_a, input int mask_y_a, input int mask_x_b,
                                    input int mask_y_b, input int base_x, input int base_y, input int count,
                                    input int beats, output real percent);
      reduction_job jobs[$];
      int flows;
      int waited;
      int period;
      int open;
      percent = 0.0;
      open = 64 / burst_flits(beats);
      for (int k = 0; k < count; k++) begin
        reduction_job job;
        if (k >= open) begin
          waited = 0;
          while (!reduction_done(jobs[k-open]) && waited < 4000) begin
            @(negedge clk_core);
            waited++;
          end
          if (!reduction_done(jobs[k-open])) begin
            fail($sformatf("%s: reduction %0d gave no result in 4000 cycles", label, k - open));
            break;
          end
        end
        if (k % 2 == 0) job = make_reduction(op_a, root_x, root_y, base_x, base_y, mask_x_a, mask_y_a, beats, 4'(k));
        else job = make_reduction(op_b, root_x, root_y, base_x, base_y, mask_x_b, mask_y_b, beats, 4'(k));
        inject_reduction(job, 5'b11111);
        jobs.push_back(job);
      end
      wait_quiet(6000, label);
      flows = count_bits(256'(jobs[0].expect_set));
      period = reduce_period(op_a, flows);
      if (reduce_period(op_b, flows) > period) period = reduce_period(op_b, flows);
      if (jobs.size() == count && reduction_done(jobs[0]) && reduction_done(jobs[count-1])) begin
        int span;
        span = reduction_done_cycle(jobs[count-1]) - reduction_done_cycle(jobs[0]);
        if (verbose) begin
          foreach (jobs[k]) progress($sformatf("%s: reduction %0d result done at cycle %0d", label, k, reduction_done_cycle(jobs[k])));
        end
        percent = 100.0 * real'((count - 1) * burst_flits(beats)) * real'(period) / real'(span);
        progress($sformatf("%s: %0d flows, %0d result flits in %0d cycles, %0.1f%% of one flit per %0d cycles",
                 label, flows, (count - 1) * burst_flits(beats), span, percent, period));
      end
    endtask

    // Every pair of inputs as the only two flows, so that each pair must be taken as the
    // first two contributions of an entry in one operation (n flows cost n-1 operations).
    static task reduce_pairs(output real worst);
      int root_x[10];
      int root_y[10];
      int mask_x[10];
      int base_x[10];
      int mask_y[10];
      int base_y[10];
      logic [4:0] inputs[10];
      real percent;
      worst = 1000.0;
      inputs = '{5'b01010, 5'b11000, 5'b10010, 5'b00101, 5'b10001, 5'b10100, 5'b00011, 5'b01001, 5'b00110, 5'b01100};
      root_x = '{tx, tx + 4, tx - 4, tx, tx, tx, tx, tx, tx, tx};
      root_y = '{ty, ty, ty, ty, ty - 4, ty + 4, ty - 2, ty - 2, ty + 2, ty + 2};
      mask_x = '{2, 1, 3, 0, 0, 0, 0, 0, 0, 0};
      base_x = '{4, 4, 4, tx, tx, tx, tx + 1, tx - 1, tx + 1, tx - 1};
      mask_y = '{0, 0, 0, 2, 3, 3, 15, 15, 15, 15};
      base_y = '{ty, ty, ty, 4, 4, 4, 0, 0, 0, 0};
      for (int k = 0; k < 10; k++) begin
        logic [31:0] side;
        logic [3:0] op;
        string label;
        side = head_side(KIND_WRITE, OP_INT_ADD, 4'(mask_y[k]), 4'(mask_x[k]), 4'(base_y[k] & ~mask_y[k]), 4'(base_x[k] & ~mask_x[k]), 4'(root_y[k]), 4'(root_x[k]));
        if (reduce_expect(tx, ty, side, bound_x, bound_y) != inputs[k]) begin
          fail($sformatf("bench: pair case %0d expects inputs %05b, not %05b", k, reduce_expect(tx, ty, side, bound_x, bound_y), inputs[k]));
          continue;
        end
        op = k % 2 == 0 ? OP_FP32_ADD : OP_INT_ADD;
        label = $sformatf("two flows on inputs %05b op %0d", inputs[k], op);
        progress($sformatf("reduce: %s, root (%0d,%0d)", label, root_x[k], root_y[k]));
        reduction_stream(label, op, op == OP_FP32_ADD ? OP_FP32_MAX : OP_INT_MAX, root_x[k], root_y[k], mask_x[k], mask_y[k], mask_x[k], mask_y[k], base_x[k], base_y[k], 5, 2 * WRITE_PACKET_BEATS, percent);
        reduce_goal(label, op, 2, percent);
        if (percent < worst) worst = percent;
      end
    endtask

    static task test_reduce();
      real five_fp32;
      real five_int32;
      real two_fp32;
      real two_int32;
      real four_bf16;
      real pairs;
      progress("reduce: five FP32 flows, this tile as root");
      fpu_allowed_ops = 4'b0001;
      reduction_stream("five-flow FP32 add", OP_FP32_ADD, OP_FP32_ADD, tx, ty, 15, 15, 7, 7, 0, 0, 8, 2 * WRITE_PACKET_BEATS, five_fp32);
      progress("reduce: five INT32 flows, this tile as root");
      fpu_allowed_ops = 4'b0000;
      reduction_stream("five-flow INT32 add", OP_INT_ADD, OP_INT_ADD, tx, ty, 15, 15, 7, 7, 0, 0, 6, 2 * WRITE_PACKET_BEATS, five_int32);
      progress("reduce: two FP32 flows (W and E), this tile as root");
      fpu_allowed_ops = 4'b0001;
      reduction_stream("two-flow FP32 add", OP_FP32_ADD, OP_FP32_ADD, tx, ty, 2, 0, 10, 0, tx - 1, ty, 8, 2 * WRITE_PACKET_BEATS, two_fp32);
      progress("reduce: two INT32 flows (L and W), this tile as a middle router");
      fpu_allowed_ops = 4'b0000;
      reduction_stream("two-flow INT32 add", OP_INT_ADD, OP_INT_ADD, tx + 4, ty, 1, 0, 3, 0, tx - 1, ty, 8, 2 * WRITE_PACKET_BEATS, two_int32);
      progress("reduce: four BF16 flows (L W E S), this tile as a middle router");
      fpu_allowed_ops = 4'b0100;
      reduction_stream("four-flow BF16 add", OP_BF16_ADD, OP_BF16_ADD, tx, ty + 3, 15, 7, 7, 7, 0, 0, 5, 2 * WRITE_PACKET_BEATS, four_bf16);
      progress("reduce: every pair of inputs as the only two flows");
      fpu_allowed_ops = 4'b0011;
      reduce_pairs(pairs);
      $display("FIGURE reduce_throughput_pct %0.1f", five_fp32);
      $display("FIGURE reduce_five_int32_pct %0.1f", five_int32);
      $display("FIGURE reduce_two_fp32_pct %0.1f", two_fp32);
      $display("FIGURE reduce_two_int32_pct %0.1f", two_int32);
      $display("FIGURE reduce_four_bf16_pct %0.1f", four_bf16);
      $display("FIGURE reduce_pairs_worst_pct %0.1f", pairs);
      reduce_goal("five-flow FP32", OP_FP32_ADD, 5, five_fp32);
      reduce_goal("five-flow INT32", OP_INT_ADD, 5, five_int32);
      reduce_goal("two-flow FP32", OP_FP32_ADD, 2, two_fp32);
      reduce_goal("two-flow INT32", OP_INT_ADD, 2, two_int32);
      reduce_goal("four-flow BF16", OP_BF16_ADD, 4, four_bf16);
      results_whole();
      results_kept();
    endtask

    // Check that every packet on one output VC runs from its head to its last flit with no
    // head of another packet between them.
    static function void check_whole(input int port, input int vc, input string label);
      int start;
      int packets;
      int broken;
      start = -1;
      packets = 0;
      broken = 0;
      foreach (record_flits[port][i]) begin
        flit_t flit;
        bit head;
        flit = record_flits[port][i];
        if (int'(flit.vc) == vc) begin
          head = side_kind(flit.side) == KIND_WRITE;
          if (head && start >= 0) begin
            fail($sformatf("%s: head %08h left %s VC%0d at cycle %0d inside the packet whose head left at cycle %0d (a result packet leaves whole)",
                 label, flit.side, port_name(port), vc, record_cycles[port][i], start));
            broken++;
          end
          if (head) begin
            start = record_cycles[port][i];
            packets++;
          end
          if (flit.last) start = -1;
        end
      end
      if (broken == 0) progress($sformatf("%s: %0d packets on %s VC%0d, each one whole", label, packets, port_name(port), vc));
    endfunction

    // Two reductions whose entries complete alternately must still leave one packet at a time.
    static task results_whole();
      fpu_allowed_ops = 4'b0000;
      for (int skew = 0; skew < 4; skew++) begin
        reduction_job first;
        reduction_job second;
        string label;
        label = $sformatf("results R and S, N %0d cycles after W", skew);
        progress($sformatf("reduce: %s; W sends R then S, N sends S then R (2 flits each, root (%0d,%0d)), each result packet leaves S whole", label, tx, ty - 2));
        first = make_reduction(OP_INT_ADD, tx, ty - 2, tx - 1, ty, 0, 2, 1, 4'd1);
        second = make_reduction(OP_INT_MAX, tx, ty - 2, tx - 1, ty, 0, 2, 1, 4'd2);
        if (first.expect_set != 5'b01001 || second.expect_set != 5'b01001) fail($sformatf("bench: %s expects inputs %05b", label, first.expect_set));
        link_hold[PORT_W] = 1;
        link_hold[PORT_N] = 1;
        send_contribution(first, PORT_W);
        send_contribution(second, PORT_W);
        send_contribution(second, PORT_N);
        send_contribution(first, PORT_N);
        record_flits[PORT_S].delete();
        record_cycles[PORT_S].delete();
        record_on[PORT_S] = 1;
        @(negedge clk_core);
        link_hold[PORT_W] = 0;
        repeat (skew) @(negedge clk_core);
        link_hold[PORT_N] = 0;
        wait_or_recover(600, label);
        record_on[PORT_S] = 0;
        check_whole(PORT_S, 0, label);
      end
    endtask

    // Merged results that cannot leave are kept until the crossbar takes them. Six 8-beat
    // reductions of one header, W and L, one flit per cycle, while the way out is held.
    static task results_kept_phase(input int root_x, input string label);
      reduction_job jobs[$];
      bit all_done;
      bit any_left;
      for (int k = 0; k < 6; k++) begin
        reduction_job job;
        job = make_reduction(OP_FP32_ADD, root_x, ty, tx - 1, ty, 1, 0, WRITE_PACKET_BEATS, 4'(k));
        if (job.expect_set != 5'b11000) fail($sformatf("bench: %s expects inputs %05b", label, job.expect_set));
        inject_reduction(job, 5'b11111);
        jobs.push_back(job);
      end
      wait_cycles(300);
      any_left = 0;
      foreach (jobs[k]) begin
        if (!reduction_done(jobs[k])) any_left = 1;
      end
      if (!any_left) fail($sformatf("bench: %s: every result left while the way out was held, so nothing was kept", label));
      drain_hold[PORT_E] = 0;
      slave_aw_ready_pct = 100;
      slave_w_ready_pct = 100;
      await_results(jobs, 1000, label, all_done);
      wait_or_recover(1000, label);
    endtask

    static task results_kept();
      fpu_allowed_ops = 4'b0001;
      progress($sformatf("reduce: six 9-flit FP32 reductions of one header (W and L) toward (%0d,%0d) with E down to 8 credits for 300 cycles; all results in order", tx + 2, ty));
      drain_hold[PORT_E] = 1;
      for (int k = 0; k < 7; k++) void'(transit(PORT_W, PORT_E, 0, WRITE_PACKET_BEATS, 1));
      wait_quiet(500, "E down to 8 credits");
      results_kept_phase(tx + 2, "results kept for E");

      progress("reduce: the same with this tile as root and the cluster slave holding AW and W for 300 cycles");
      slave_aw_ready_pct = 0;
      slave_w_ready_pct = 0;
      results_kept_phase(tx, "results kept for this tile");
    endtask

    // Hold the contributing links, inject the contributions, then release each link at its
    // offset. The local contribution enters the NI at its own offset. Other traffic may stay
    // open when quiet is 0, so only this reduction's result is awaited.
    static task staggered_reduction(input reduction_job job, input int offsets[5], input string label, input bit quiet);
      int last;
      int waited;
      for (int d = 0; d < 4; d++) begin
        if (job.expect_set[d]) link_hold[d] = 1;
      end
      inject_reduction(job, 5'b01111);
      last = 0;
      for (int p = 0; p < 5; p++) begin
        if (offsets[p] > last) last = offsets[p];
      end
      for (int c = 0; c <= last; c++) begin
        @(negedge clk_core);
        for (int d = 0; d < 4; d++) begin
          if (offsets[d] == c && job.expect_set[d]) link_hold[d] = 0;
        end
        if (offsets[PORT_L] == c) inject_reduction(job, 5'b10000);
      end
      for (int d = 0; d < 4; d++) begin
        if (job.expect_set[d]) link_hold[d] = 0;
      end
      if (quiet) begin
        wait_quiet(3000, label);
      end else begin
        waited = 0;
        while (!reduction_done(job) && waited < 3000) begin
          @(negedge clk_core);
          waited++;
        end
        if (!reduction_done(job)) fail($sformatf("%s: no result in 3000 cycles", label));
        else progress($sformatf("%s: result delivered and checked", label));
      end
    endtask

    // The expected-input set of each input follows from the header alone, so the first
    // contribution to open an entry must not decide what the entry still waits for.
    static task test_reduction_arrival();
      int offsets[5];
      int masks_x[5];
      int bases_x[5];
      logic [3:0] ops[5];
      reduction_job job;
      string order;
      masks_x = '{3, 3, 7, 4, 0};
      bases_x = '{4, 8, 0, 1, 13};
      ops = '{OP_INT_ADD, OP_INT_MAX, OP_INT_OR, OP_INT_MIN, OP_INT_AND};
      foreach (masks_x[k]) begin
        for (int first = 0; first < 2; first++) begin
          job = make_reduction(ops[k], tx, ty - 2, bases_x[k], 0, masks_x[k], 15, 3, 4'(k));
          order = first == 0 ? "N" : "every other input";
          progress($sformatf("mixed: root (%0d,%0d), columns %0d under mask %0d, inputs %05b, %s first", tx, ty - 2, bases_x[k] & ~masks_x[k],
                   masks_x[k], job.expect_set, order));
          offsets = first == 0 ? '{0, 40, 40, 40, 40} : '{40, 0, 0, 0, 0};
          staggered_reduction(job, offsets, $sformatf("column set %0d reduction", k), 1);
        end
      end

      progress("mixed: five flows as root, each input in turn first by 40 cycles");
      for (int p = 0; p < 5; p++) begin
        for (int q = 0; q < 5; q++) offsets[q] = q == p ? 0 : 40;
        job = make_reduction(ops[p], tx, ty, 0, 0, 15, 15, 4, 4'(p));
        staggered_reduction(job, offsets, $sformatf("reduction with %s first", port_name(p)), 1);
      end

      // Skewed streams put different flit indices of one reduction on different inputs in
      // the same cycle, and each pair of inputs sees several skews.
      progress("mixed: five skewed 28-beat streams (four packets of one header), flits at different indices on each input");
      for (int k = 0; k < 4; k++) begin
        case (k)
          0: offsets = '{5, 2, 9, 0, 14};
          1: offsets = '{9, 14, 2, 5, 0};
          2: offsets = '{0, 9, 14, 2, 5};
          default: offsets = '{14, 5, 0, 9, 2};
        endcase
        job = make_reduction(k == 3 ? OP_FP32_ADD : ops[k], tx, ty, 0, 0, 15, 15, 28, 4'(k));
        staggered_reduction(job, offsets, $sformatf("skewed streams %0d", k), 1);
      end

      // One input runs 8 to 16 flits ahead, so it opens new entries while the offload
      // operations of older entries are still in flight and more contributions follow.
      progress("mixed: FP32 streams with one input 8 to 16 flits ahead of the other four");
      for (int k = 0; k < 5; k++) begin
        int lead;
        lead = 8 + 2 * k;
        for (int q = 0; q < 5; q++) offsets[q] = q == k ? 0 : lead + q;
        job = make_reduction(k % 2 == 0 ? OP_FP32_ADD : OP_FP32_MAX, tx, ty, 0, 0, 15, 15, 28, 4'(k));
        staggered_reduction(job, offsets, $sformatf("%s ahead by %0d", port_name(k), lead), 1);
      end

      // With W 17 to 20 flits ahead, W stores a new entry while the offload operation of
      // the entry 16 positions back is in flight. The second round keeps 32 other entries
      // open on N meanwhile, so the same happens in the upper half of the table.
      progress("mixed: two FP32 flows (W and E) with W 17 to 20 flits ahead, then three (L W E) with W 2 to 14 ahead");
      for (int round = 0; round < 2; round++) begin
        reduction_job held;
        if (round == 1) begin
          link_hold[PORT_S] = 1;
          held = make_reduction(OP_INT_ADD, tx, ty, tx, 4, 0, 2, 28, 4'd15);
          inject_reduction(held, 5'b00101);
          wait_cycles(60);
        end
        for (int lead = 17; lead <= 20; lead++) begin
          offsets = '{0, lead, 0, 0, 0};
          job = make_reduction(lead % 2 == 0 ? OP_FP32_ADD : OP_FP32_MAX, tx, ty, 4, ty, 2, 0, 28, 4'(lead - 16));
          staggered_reduction(job, offsets, $sformatf("W ahead of E by %0d", lead), round == 0);
        end
        for (int lead = 2; lead <= 16; lead += 3) begin
          offsets = '{0, lead, 0, 0, lead};
          job = make_reduction(lead % 2 == 0 ? OP_FP32_ADD : OP_FP32_MAX, tx, ty, 4, ty, 3, 0, 28, 4'(lead - 1));
          staggered_reduction(job, offsets, $sformatf("W ahead of L and E by %0d", lead), round == 0);
        end
        if (round == 1) begin
          link_hold[PORT_S] = 0;
          wait_quiet(1000, "reduction held open on N and S");
        end
      end
    endtask

    // INT32 min and max where every lane sees its contributions in both orders, as root with
    // two and five flows and as a middle router, against the reference model's signed compare
    static task int_min_max();
      logic [3:0] ops[2];
      ops = '{OP_INT_MIN, OP_INT_MAX};
      fpu_allowed_ops = 4'b0000;
      ordered_lanes = 1;
      foreach (ops[i]) begin
        reduction_job job;
        progress($sformatf("mixed: op %0d, two flows (W and E) as root, lanes ordered both ways and across the sign", ops[i]));
        job = make_reduction(ops[i], tx, ty, 4, ty, 2, 0, 4, 4'(i));
        if (job.expect_set != 5'b01010) fail($sformatf("bench: INT32 two-flow case expects inputs %05b", job.expect_set));
        inject_reduction(job, 5'b11111);
        wait_quiet(1000, $sformatf("op %0d two-flow reduction", ops[i]));
        progress($sformatf("mixed: op %0d, two flows (L and W) through this tile", ops[i]));
        job = make_reduction(ops[i], tx + 4, ty, tx - 1, ty, 1, 0, 3, 4'(i + 2));
        if (job.expect_set != 5'b11000) fail($sformatf("bench: INT32 middle-router case expects inputs %05b", job.expect_set));
        inject_reduction(job, 5'b11111);
        wait_quiet(1000, $sformatf("op %0d middle-router reduction", ops[i]));
        progress($sformatf("mixed: op %0d, five flows as root", ops[i]));
        job = make_reduction(ops[i], tx, ty, 0, 0, 15, 15, 10, 4'(i + 4));
        inject_reduction(job, 5'b11111);
        wait_quiet(1500, $sformatf("op %0d five-flow reduction", ops[i]));
      end
      ordered_lanes = 0;
    endtask

    // every operation, and INT32 mixed with FP32 in flight together
    static task test_mixed();
      real percent;
      logic [3:0] ops[$];
      progress("mixed: INT32 add and FP32 add reductions open together, five flows");
      fpu_allowed_ops = 4'b0001;
      reduction_stream("mixed INT32/FP32", OP_INT_ADD, OP_FP32_ADD, tx, ty, 15, 15, 7, 7, 0, 0, 12, WRITE_PACKET_BEATS, percent);
      progress("mixed: FP32 max and INT32 min");
      fpu_allowed_ops = 4'b0010;
      reduction_stream("mixed FP32 max/INT32 min", OP_FP32_MAX, OP_INT_MIN, tx, ty, 15, 15, 7, 7, 0, 0, 4, 16, percent);
      progress("mixed: BF16 max and INT32 max, middle router");
      fpu_allowed_ops = 4'b1000;
      reduction_stream("mixed BF16 max/INT32 max", OP_BF16_MAX, OP_INT_MAX, tx, ty + 3, 15, 7, 7, 7, 0, 0, 4, 16, percent);
      ops = '{OP_INT_ADD, OP_INT_MIN, OP_INT_MAX, OP_INT_AND, OP_INT_OR, OP_FP32_ADD, OP_FP32_MAX, OP_BF16_ADD, OP_BF16_MAX, OP_BARRIER};
      fpu_allowed_ops = 4'b1111;
      foreach (ops[i]) begin
        reduction_job job;
        progress($sformatf("mixed: op %0d, three flows (L W S) as root, short packets", ops[i]));
        job = make_reduction(ops[i], tx, ty, 0, 0, 7, 7, ops[i] == OP_BARRIER ? BARRIER_BEATS : 3 + i % 5, 4'(i));
        inject_reduction(job, 5'b11111);
        wait_quiet(1500, $sformatf("op %0d reduction", ops[i]));
      end
      int_min_max();
      fpu_allowed_ops = 4'b0011;
      test_reduction_arrival();
      fpu_allowed_ops = 4'b1111;
      progress("mixed: single contribution forwarded unmerged");
      begin
        reduction_job job;
        job = make_reduction(OP_INT_ADD, tx + 2, ty, tx - 1, ty, 0, 0, 5, 4'd9);
        inject_reduction(job, 5'b11111);
        wait_quiet(800, "single-flow reduction");
      end
      fpu_allowed_ops = 4'b0000;
      progress("mixed: INT32 only phase, the offload port must stay idle");
      begin
        int count_before;
        count_before = fpu_requests;
        reduction_stream("INT32 AND/OR", OP_INT_AND, OP_INT_OR, tx, ty, 15, 15, 7, 7, 0, 0, 4, 8, percent);
        if (fpu_requests != count_before) fail("integer reductions used the offload port");
      end
    endtask

    // ------------------------------------------------------------------
    // multicast and barrier
    // ------------------------------------------------------------------

    static task test_mcast();
      master_txn txn;
      master_txn second;
      link_packet packet;
      reduction_job job;
      fpu_allowed_ops = 4'b0000;

      progress("mcast: link multicast from W forks to E N S and L in one cycle");
      packet = link_multicast(PORT_W, OP_MCAST, tx - 3, ty, tx - 1, ty - 1, 3, 3, WRITE_PACKET_BEATS, 4'd1, 1);
      wait_quiet(600, "link multicast");

      progress("mcast: local 64-beat multicast over the whole mesh, cut into packets, one B");
      set_bounds(7, 7);
      txn = master_write(0, 0, 63, 4'd2, OP_MCAST, 7, 7);
      wait_quiet(3000, "local multicast");
      if (!txn.finished) fail("local multicast got no B");

      progress("mcast: two crossing full-mesh multicast bursts and a local one (design review finding 1)");
      txn = master_write(0, 0, 63, 4'd3, OP_MCAST, 7, 7);
      for (int k = 0; k < 3; k++) begin
        void'(link_multicast(PORT_S, OP_MCAST, 0, 0, 0, 0, 7, 7, k == 2 ? 2 : WRITE_PACKET_BEATS, 4'd4, 1));
        void'(link_multicast(PORT_N, OP_MCAST, 7, 7, 0, 0, 7, 7, k == 2 ? 2 : WRITE_PACKET_BEATS, 4'd5, 1));
        void'(link_multicast(PORT_E, OP_MCAST, 7, ty, 0, 0, 7, 7, k == 2 ? 2 : WRITE_PACKET_BEATS, 4'd6, 1));
      end
      wait_quiet(5000, "crossing multicasts");
      if (!txn.finished) fail("crossing multicasts: the local burst got no B");

      progress("mcast: same-cycle multicasts with overlapping targets (design review finding 5)");
      for (int variant = 0; variant < 4; variant++) begin
        link_packet first;
        link_packet second;
        int release_cycle;
        for (int k = 0; k <= variant; k++) begin
          void'(transit(PORT_W, k % 2 != 0 ? PORT_S : PORT_N, 0, 2 + k, 1));
          void'(transit(PORT_E, k % 2 != 0 ? PORT_N : PORT_S, 0, 3, 1));
          if (variant % 2 != 0) void'(transit(PORT_S, PORT_N, 0, 2, 1));
        end
        wait_quiet(400, "pointer preamble");
        link_hold[PORT_W] = 1;
        link_hold[PORT_E] = 1;
        link_hold[PORT_N] = 1;
        link_hold[PORT_S] = 1;
        first = link_multicast(PORT_W, OP_MCAST, 0, ty, 0, 0, 7, 7, WRITE_PACKET_BEATS, 4'd7, 1);
        second = link_multicast(PORT_E, OP_MCAST, 7, ty, 0, 0, 7, 7, WRITE_PACKET_BEATS, 4'd8, 1);
        if (variant >= 2) begin
          void'(link_multicast(PORT_N, OP_MCAST, tx, 7, 0, 0, 7, 7, 6, 4'd9, 1));
          void'(link_multicast(PORT_S, OP_MCAST, tx, 0, 0, 0, 7, 7, 6, 4'd10, 1));
        end
        @(negedge clk_core);
        release_cycle = cycle;
        link_hold[PORT_W] = 0;
        link_hold[PORT_E] = 0;
        link_hold[PORT_N] = 0;
        link_hold[PORT_S] = 0;
        wait_quiet(1500, $sformatf("overlapping multicasts variant %0d", variant));
        if (pool[PORT_N][0].size() == 0 && pool[PORT_S][0].size() == 0) begin
          int finish;
          finish = cycle;
          progress($sformatf("overlapping multicasts variant %0d: both delivered", variant));
        end
      end

      progress("mcast: multicast whose match set holds no tile inside MESH_BOUNDS, answered DECERR");
      set_bounds(5, 5);
      txn = master_write(8, 2, 40, 4'd14, OP_MCAST, 1, 0);
      second = master_write(3, 6, 3, 4'd14, OP_MCAST, 0, 1);
      wait_quiet(800, "empty multicast");
      if (!txn.finished || !second.finished) fail("multicast with an empty match set got no B");
      set_bounds(7, 7);

      progress("mcast: barrier with this tile as root, release multicast from its NI");
      job = make_reduction(OP_BARRIER, tx, ty, 0, 0, 7, 7, 1, 4'd11);
      inject_reduction(job, 5'b11111);
      wait_quiet(1500, "barrier at root");

      progress("mcast: barrier through this tile, release arriving from the root");
      job = make_reduction(OP_BARRIER, tx, 7, 0, 0, 7, 7, 1, 4'd12);
      inject_reduction(job, 5'b11111);
      wait_quiet(1500, "barrier arrival forwarded");
      void'(link_multicast(PORT_N, OP_RELEASE, tx, 7, 0, 0, 7, 7, 1, 4'd12, 1));
      wait_quiet(1500, "barrier release at this tile");

      progress("mcast: release multicast through this tile in both dimensions");
      void'(link_multicast(PORT_W, OP_RELEASE, 1, ty, 0, 0, 7, 7, BARRIER_BEATS, 4'd13, 1));
      wait_quiet(1500, "release from W");

      // Hold the cluster's AW channel so that the first release fills the AW register and
      // the second the park register. The third is past the bound and must wait, not
      // replace the parked one.
      progress("mcast: three releases into this tile past the one-barrier bound, cluster AW held");
      release_bound = 0;
      slave_aw_ready_pct = 0;
      for (int k = 0; k < 3; k++) void'(link_multicast(PORT_N, OP_RELEASE, tx, 7, 0, 0, 7, 7, BARRIER_BEATS, 4'(k), 1));
      wait_cycles(100);
      slave_aw_ready_pct = 100;
      wait_quiet(1500, "releases past the bound");
      two_beat_release();
      release_bound = 1;
      set_bounds(15, 15);
      mcast_head_rule();
      mcast_starvation();
    endtask

    // A release from the mesh is written into the cluster as one AW with AWLEN 0 and one W
    // beat, and a longer one must still give one beat here and be forwarded whole. Which beat
    // is written and whether STATUS.NI_ERR is set are not specified, and are only reported.
    static task two_beat_release();
      link_packet packet;
      logic [4:0] route;
      logic [31:0] value;
      flit_t extra;
      progress("mcast: a two-beat release from N into this tile, forwarded whole to S and written here as one beat with every strobe");
      reg_write(REG_STATUS, 32'h0000_0004);
      packet = link_multicast(PORT_N, OP_RELEASE, tx, 7, 0, 0, 7, 7, BARRIER_BEATS, 4'd3, 0);
      route = mcast_fork(PORT_N, tx, ty, packet.flits[0].side, bound_x, bound_y);
      if (route != 5'b10100) fail($sformatf("bench: two-beat release forks to %05b", route));
      extra = make_flit(1'b1, 1'b1, 32'hFFFF_FFFF, random_data());
      packet.flits[1].last = 0;
      packet.flits.push_back(extra);
      pool[PORT_S][1][pool[PORT_S][1].size() - 1].flits[1].last = 0;
      pool[PORT_S][1][pool[PORT_S][1].size() - 1].flits.push_back(extra);
      write_pool[write_pool.size() - 1].payload_note = 1;
      send_packet(PORT_N, packet);
      wait_quiet(1000, "two-beat release");
      wait_cycles(4);
      reg_read(REG_STATUS, value);
      progress($sformatf("mcast: STATUS.NI_ERR is %0d after the two-beat release (not fixed by the specification)", value[2]));
      reg_write(REG_STATUS, 32'h0000_0004);
      progress("mcast: a one-beat release after it is written in full");
      void'(link_multicast(PORT_N, OP_RELEASE, tx, 7, 0, 0, 7, 7, BARRIER_BEATS, 4'd4, 1));
      wait_quiet(1000, "one-beat release after the two-beat one");
    endtask

    // A multicast head takes its outputs only with MCAST_HEAD_CREDITS on each mesh target.
    static task mcast_head_rule();
      master_txn txn;
      link_packet east;
      link_packet west;
      logic [4:0] route;
      int before_east;
      int before_west;
      int before_aw;
      int waited;
      int returned;

      progress($sformatf("mcast: E down to %0d VC0 credits, local 8-beat multicast to W, L and E held until E has %0d", MCAST_HEAD_CREDITS - 1, MCAST_HEAD_CREDITS));
      drain_hold[PORT_E] = 1;
      for (int k = 0; k < 6; k++) void'(transit(PORT_W, PORT_E, 0, WRITE_PACKET_BEATS + 1, 1));
      void'(transit(PORT_W, PORT_E, 0, 1, 1));
      wait_quiet(500, "E down to 9 credits");
      if (occupancy[PORT_E][0] != LINK_CREDITS - MCAST_HEAD_CREDITS + 1) fail($sformatf("bench: E holds %0d VC0 flits unreturned", occupancy[PORT_E][0]));
      before_east = link_flits_out[PORT_E];
      before_west = link_flits_out[PORT_W];
      before_aw = mst_aw_count;
      route = mcast_fork(PORT_L, tx, ty, head_side(KIND_WRITE, OP_MCAST, 4'h0, 4'h3, 4'(ty), 4'(tx), 4'(ty), 4'(tx - 1)), bound_x, bound_y);
      if (route != 5'b11010) fail($sformatf("bench: head rule multicast forks to %05b", route));
      txn = master_write(tx - 1, ty, WRITE_PACKET_BEATS - 1, 4'd1, OP_MCAST, 3, 0);
      east = pool[PORT_E][0][pool[PORT_E][0].size() - 1];
      west = pool[PORT_W][0][pool[PORT_W][0].size() - 1];
      waited = 0;
      while (txn.beats_accepted < WRITE_PACKET_BEATS && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end

      // The waiting multicast head lacks credits, so it must not keep a unicast head off W.
      wait_cycles(30);
      progress("mcast: a unicast from E to W passes the waiting multicast");
      void'(transit(PORT_E, PORT_W, 0, 3, 1));
      wait_cycles(120);
      if (link_flits_out[PORT_E] != before_east) fail($sformatf("multicast head rule: %0d flits left E with %0d VC0 credits there (a multicast head needs %0d)",
                                                                link_flits_out[PORT_E] - before_east, MCAST_HEAD_CREDITS - 1, MCAST_HEAD_CREDITS));
      if (link_flits_out[PORT_W] - before_west != 3) fail($sformatf("multicast head rule: %0d flits left W while the multicast waited, expected only the 3-flit unicast",
                                                                    link_flits_out[PORT_W] - before_west));
      if (mst_aw_count != before_aw) fail("multicast head rule: the local copy was written while E lacked credits (a fork takes all its outputs at once)");

      progress($sformatf("mcast: one credit back on E, %0d in all, the multicast must go", MCAST_HEAD_CREDITS));
      returned = cycle;
      drain_grant[PORT_E][0] = 1;
      waited = 0;
      while (!(east.done && west.done) && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
      if (!east.done || !west.done) fail($sformatf("multicast head rule: not granted in 200 cycles with %0d credits on E", MCAST_HEAD_CREDITS));
      else if (east.first_cycle <= returned) fail($sformatf("multicast head rule: the multicast left E at cycle %0d, before E got its tenth credit at cycle %0d", east.first_cycle, returned));
      else progress($sformatf("mcast: multicast left E and W %0d cycles after the tenth credit", east.first_cycle - returned));
      drain_hold[PORT_E] = 0;
      wait_or_recover(1000, "multicast head rule");
      if (!txn.finished) fail("multicast head rule: the multicast got no B");
    endtask

    // Two streams keep E and N busy in turn, so a multicast that needs both at once gets
    // them only through its reservation.
    static task mcast_starvation();
      master_txn txn;
      link_packet east;
      link_packet north;
      link_packet west_last;
      link_packet south_last;
      logic [4:0] route;
      int delay;

      progress("mcast: W streams 8-flit packets to E and S to N, 4 cycles apart; a local multicast to E and N is granted within 64 cycles of its last W beat");
      route = mcast_fork(PORT_L, tx, ty, head_side(KIND_WRITE, OP_MCAST, 4'h1, 4'h2, 4'(ty), 4'(tx), 4'(ty + 1), 4'(tx)), bound_x, bound_y);
      if (route != 5'b00011) fail($sformatf("bench: starvation multicast forks to %05b", route));
      link_hold[PORT_W] = 1;
      link_hold[PORT_S] = 1;
      for (int k = 0; k < 40; k++) begin
        void'(transit(PORT_W, PORT_E, 0, 8, 1));
        west_last = pool[PORT_E][0][pool[PORT_E][0].size() - 1];
        void'(transit(PORT_S, PORT_N, 0, 8, 1));
        south_last = pool[PORT_N][0][pool[PORT_N][0].size() - 1];
      end
      @(negedge clk_core);
      link_hold[PORT_W] = 0;
      repeat (4) @(negedge clk_core);
      link_hold[PORT_S] = 0;
      wait_cycles(30);
      txn = master_write(tx, ty + 1, WRITE_PACKET_BEATS - 1, 4'd2, OP_MCAST, 2, 1);
      east = pool[PORT_E][0][pool[PORT_E][0].size() - 1];
      north = pool[PORT_N][0][pool[PORT_N][0].size() - 1];
      wait_or_recover(3000, "multicast against two streams");
      if (!east.done || !north.done || !txn.finished) begin
        fail("multicast against two streams: the multicast or its B did not arrive");
      end else begin
        delay = east.first_cycle - txn.last_beat_cycle;
        progress($sformatf("mcast: multicast head left E and N %0d cycles after its last W beat", delay));
        if (delay > 64) fail($sformatf("multicast against two streams: head left %0d cycles after its last W beat, beyond the 64-cycle bound (the oldest multicast reserves its outputs)", delay));
        if (west_last.first_cycle < east.first_cycle || south_last.first_cycle < north.first_cycle) fail("bench: the streams ended before the multicast left, so the case proves nothing");
      end
    endtask

    // ------------------------------------------------------------------
    // AXI ordering, bursts and responses
    // ------------------------------------------------------------------

    static task test_axi();
      master_txn first;
      master_txn second;
      local_write writes[$];
      fpu_allowed_ops = 4'b0000;

      progress("axi: same write ID to two destinations, the first one slow");
      response_delay[PORT_E] = 160;
      response_delay[PORT_W] = 4;
      first = master_write(tx + 4, ty, 3, 4'd3, OP_UNICAST, 0, 0);
      second = master_write(tx - 4, ty, 3, 4'd3, OP_UNICAST, 0, 0);
      void'(master_write(tx, ty, 2, 4'd3, OP_UNICAST, 0, 0));
      void'(master_write(tx, ty + 2, 1, 4'd4, OP_UNICAST, 0, 0));
      wait_quiet(2000, "same-ID writes");
      if (first.finished && second.finished && second.finish_cycle < first.finish_cycle) fail("same-ID B responses out of order");

      progress("axi: same read ID to two destinations, the first one slow");
      response_delay[PORT_N] = 160;
      response_delay[PORT_S] = 4;
      first = master_read(tx, ty + 3, 3, 4'd5);
      second = master_read(tx, ty - 3, 3, 4'd5);
      void'(master_read(tx, ty, 1, 4'd5));
      void'(master_read(tx + 1, ty, 0, 4'd6));
      wait_quiet(2000, "same-ID reads");
      for (int d = 0; d < 4; d++) response_delay[d] = 8;

      progress("axi: mixed reads and writes through every link, and into this tile from every link, slave answers across IDs in any order");
      response_jitter = 30;
      slave_reorder = 1;
      slave_b_delay = 6;
      slave_r_delay = 6;
      for (int i = 0; i < 40; i++) begin
        int dx;
        int dy;
        int len;
        dx = $urandom_range(15);
        dy = $urandom_range(15);
        len = $urandom_range(7) == 0 ? $urandom_range(63, 16) : $urandom_range(15);
        if ($urandom_range(1) != 0) void'(master_write(dx, dy, len, 4'($urandom_range(15)), OP_UNICAST, 0, 0));
        else void'(master_read(dx, dy, len, 4'($urandom_range(15))));
      end

      // An AXI4 burst stays within 4 KB, so 128 beats of 32 bytes is the longest.
      void'(master_write(tx + 3, ty, 127, 4'd1, OP_UNICAST, 0, 0));
      void'(master_read(tx, ty - 2, 127, 4'd2));
      for (int k = 0; k < 4; k++) begin
        void'(link_write_to_local(PORT_W, tx - 1 - k, ty, $urandom_range(15), 4'(k), 1));
        void'(link_write_to_local(PORT_E, tx + 1 + k, ty, $urandom_range(15), 4'(k), 1));
        void'(link_read_to_local(PORT_N, k, ty + 1 + k, $urandom_range(15), 4'(k)));
        void'(link_read_to_local(PORT_S, k, ty - 1 - (k % 4), $urandom_range(15), 4'(k)));
      end
      void'(link_write_to_local(PORT_N, 3, ty + 2, 127, 4'd9, 1));
      wait_quiet(8000, "mixed AXI traffic");
      response_jitter = 4;
      slave_b_delay = 2;
      slave_r_delay = 2;

      progress("axi: 20 reads into this tile with a slow cluster slave (outstanding table)");
      slave_r_delay = 60;
      for (int k = 0; k < 20; k++) begin
        int port;
        port = k % 4;
        if (port == PORT_N) void'(link_read_to_local(PORT_N, k % 16, ty + 1, 3, 4'(k)));
        else if (port == PORT_S) void'(link_read_to_local(PORT_S, k % 16, ty - 1, 3, 4'(k)));
        else if (port == PORT_E) void'(link_read_to_local(PORT_E, tx + 1, ty, 3, 4'(k)));
        else void'(link_read_to_local(PORT_W, tx - 1, ty, 3, 4'(k)));
      end
      wait_quiet(6000, "outstanding reads");
      slave_r_delay = 2;
      slave_reorder = 0;

      progress("axi: 64-beat multicast cut into 8-beat packets, one B with the worst response");
      error_tiles[4*16+7] = 1;
      first = master_write(4, 4, 63, 4'd7, OP_MCAST, 3, 3);
      wait_quiet(3000, "multicast burst");
      if (!first.finished) fail("multicast burst got no B");
      error_tiles = '0;

      // The local output carries a head per 8 beats, so from the first W beat to the last
      // it moves 64 beats and 7 heads at one flit per cycle.
      progress("axi: 64-beat write into this tile in eight packets, W beats back to back on axi_mst_ (design review finding 7)");
      void'(link_write_to_local(PORT_W, tx - 2, ty, 63, 4'd3, 0));
      writes = sent_writes;
      foreach (sent_packets[i]) send_packet(PORT_W, sent_packets[i]);
      wait_quiet(1000, "64-beat write into this tile");
      if (writes[0].done && writes[writes.size() - 1].done) begin
        real percent;
        int gaps;
        gaps = 0;
        foreach (writes[i]) gaps += writes[i].gaps;
        percent = 100.0 * 71.0 / real'(writes[writes.size() - 1].done_cycle - writes[0].first_cycle + 1);
        $display("FIGURE local_output_pct %0.1f", percent);
        if (gaps != 0) fail($sformatf("64-beat write into this tile: W beats on axi_mst_ had %0d gaps inside its bursts with the slave always ready", gaps));
        if (percent < 99.0) fail($sformatf("64-beat write into this tile: the local output carried %0.1f%% of one flit per cycle", percent));
      end
      first = master_write(tx, ty, 63, 4'd4, OP_UNICAST, 0, 0);
      writes.delete();
      foreach (write_pool[i]) begin
        if (write_pool[i].txn == first) writes.push_back(write_pool[i]);
      end
      wait_quiet(1000, "64-beat local write from the cluster");
      foreach (writes[i]) begin
        if (writes[i].done && writes[i].gaps != 0) note($sformatf("64-beat write from this cluster into itself: %0d gaps on axi_mst_ in '%s'", writes[i].gaps, writes[i].tag));
      end

      write_packets();
      write_waits_for_read();
      wrap_bursts();
      worst_response();
      collective_waits();
      stray_responses();

      progress("axi: reserved AWUSER op answered SLVERR, nothing injected");
      first = master_write(tx + 1, ty, 1, 4'd5, 4'd7, 0, 0);
      second = master_write(tx + 1, ty, 1, 4'd6, 4'd14, 0, 0);
      wait_quiet(500, "reserved op");

      unaligned_write();
    endtask

    // Every beat of an INCR burst after the first lies at the start aligned down to the
    // size, plus its beats, so each packet cut from the burst starts at its first beat.
    static task unaligned_write();
      master_txn txn;
      link_packet packets[$];
      logic [47:0] starts[4];
      int lengths[4];
      int heads;
      int position;

      progress("axi: tile (5,10), a 27-beat INCR write of 4-byte beats from 7A0D_3FF1_D68A to (10,7), each W beat on its own byte lanes");
      retile(5, 10);
      starts = '{48'h7A0D_3FF1_D68A, 48'h7A0D_3FF1_D6A8, 48'h7A0D_3FF1_D6C8, 48'h7A0D_3FF1_D6E8};
      lengths = '{7, 7, 7, 2};
      txn = new_write(48'h7A0D_3FF1_D68A, 26, 4'd14, 20'h0);
      txn.size = 3'd2;
      for (int beat = 0; beat <= txn.len; beat++) txn.strb[beat] = incr_beat_lanes(txn.addr, txn.size, beat);
      if (txn.strb[0] != 32'h0000_0C00 || txn.strb[8] != 32'h0000_0F00) fail($sformatf("bench: beat lanes %08h and %08h", txn.strb[0], txn.strb[8]));
      txn.tag = "unaligned 4-byte INCR write id 14 to (10,7)";
      plan_unicast_write(txn, 10, 7);
      packets = made_packets;
      if (packets.size() != 4) fail($sformatf("bench: the unaligned write makes %0d packets", packets.size()));
      foreach (packets[k]) begin
        if (k < 4 && (packets[k].flits[0].data[47:0] != starts[k] || int'(packets[k].flits[0].data[55:48]) != lengths[k])) begin
          fail($sformatf("bench: packet %0d planned at %012h len %0d", k, packets[k].flits[0].data[47:0], packets[k].flits[0].data[55:48]));
        end
      end
      aw_queue.push_back(txn);
      record_flits[PORT_E].delete();
      record_on[PORT_E] = 1;
      wait_quiet(1000, "unaligned INCR write");
      record_on[PORT_E] = 0;

      // compare each head on E with the AXI4 address of its packet's first beat
      heads = 0;
      position = 0;
      foreach (record_flits[PORT_E][i]) begin
        flit_t flit;
        flit = record_flits[PORT_E][i];
        if (flit.vc != 0) continue;
        if (position == 0 && side_kind(flit.side) == KIND_WRITE) begin
          if (heads < 4 && flit.data[47:0] != starts[heads]) begin
            fail($sformatf("unaligned INCR write: packet %0d left E at %012h len %0d, the AXI4 address of its first beat (beat %0d) is %012h",
                 heads, flit.data[47:0], flit.data[55:48], heads * WRITE_PACKET_BEATS, starts[heads]));
          end else if (heads < 4) begin
            progress($sformatf("axi: packet %0d left E at %012h len %0d size %0d", heads, flit.data[47:0], flit.data[55:48], flit.data[58:56]));
          end
          heads++;
        end
        position = flit.last ? 0 : position + 1;
      end
      if (heads != 4) fail($sformatf("unaligned INCR write: %0d packet heads left E, expected 4", heads));
      if (!txn.finished) fail("unaligned INCR write got no B");
    endtask

    // Every write burst leaves as packets of at most 8 beats, each answered with a B, and
    // a packet's head enters only once all its beats are in the NI.
    static task write_packets();
      int lengths[$];
      master_txn txns[$];
      link_packet packets[$];
      master_txn txn;
      progress("axi: unicast bursts of 1, 8, 9, 16, 64 and 128 beats and multicasts of 8 and 9 beats, packets of at most 8 beats, one B each");
      lengths = '{1, 8, 9, 16, 64, 128};
      foreach (lengths[i]) txns.push_back(master_write(tx + 2, ty + 1, lengths[i] - 1, 4'(i), OP_UNICAST, 0, 0));
      txns.push_back(master_write(tx, ty, 8, 4'd6, OP_UNICAST, 0, 0));
      txns.push_back(master_write(tx - 1, ty, 7, 4'd7, OP_MCAST, 3, 0));
      txns.push_back(master_write(tx - 1, ty, 8, 4'd8, OP_MCAST, 3, 0));
      wait_quiet(3000, "write bursts cut into packets");
      foreach (txns[i]) begin
        if (!txns[i].finished) fail($sformatf("'%s' got no B", txns[i].tag));
        else if (txns[i].remote_delivered != txns[i].remote_expected) fail($sformatf("'%s': %0d B from the mesh, expected %0d", txns[i].tag, txns[i].remote_delivered, txns[i].remote_expected));
      end

      progress("axi: a 40-beat write with W beats trickling in, each packet's flits leave E in consecutive cycles");
      master_gap_pct = 70;
      txn = master_write(tx + 3, ty, 39, 4'd9, OP_UNICAST, 0, 0);
      packets = made_packets;
      wait_quiet(2000, "write with W gaps");
      master_gap_pct = 0;
      foreach (packets[i]) begin
        int size;
        size = packets[i].flit_cycles.size();
        if (packets[i].done && packets[i].flit_cycles[size-1] - packets[i].flit_cycles[0] != size - 1) begin
          fail($sformatf("'%s': %0d flits took %0d cycles on an idle output, so its head left before all its W beats were in the NI",
               packets[i].tag, size, packets[i].flit_cycles[size-1] - packets[i].flit_cycles[0] + 1));
        end
      end
    endtask

    // a WRAP write packet from a link into this tile
    static function void link_wrap_write(input int port, input int sx, input int sy, input int beats, input int start_beat, input logic [3:0] id);
      link_packet packet;
      local_write write;
      logic [47:0] address;
      logic [255:0] data[$];
      logic [31:0] strb[$];
      address = tile_address(tx, ty, next_offset(0) + 40'(start_beat * 32));
      for (int beat = 0; beat < beats; beat++) begin
        data.push_back(random_data());
        strb.push_back(32'hFFFF_FFFF);
      end
      packet = ni_packet(head_side(KIND_WRITE, OP_UNICAST, 4'h0, 4'h0, 4'(sy), 4'(sx), 4'(ty), 4'(tx)), address, beats - 1, id, data, strb, 0, 0);
      packet.flits[0].data[60:59] = BURST_WRAP;
      packet.source = port;
      packet.strict = 1;
      packet.tag = $sformatf("WRAP write from (%0d,%0d) into this tile, %0d beats from beat %0d", sx, sy, beats, start_beat);
      write = expect_local_write(address, beats - 1, data, strb, null, packet.tag);
      write.burst = BURST_WRAP;
      expect_b_to(sx, sy, id, RESP_OKAY, packet.tag);
      send_packet(port, packet);
    endfunction

    // WRAP bursts of every length from the first beat of the window and from a later one
    static task wrap_bursts();
      int lengths[4];
      int starts[4][2];
      master_txn txns[$];
      lengths = '{2, 4, 8, 16};
      starts = '{'{0, 1}, '{0, 3}, '{0, 5}, '{3, 11}};
      progress("axi: WRAP writes of 2, 4, 8 and 16 beats to another tile and into this one; up to 8 beats stay one WRAP packet, 16 beats are cut at the wrap point into INCR packets");
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 2; k++) begin
          txns.push_back(master_wrap_write(tx + 2, ty + 1, lengths[i], starts[i][k], 4'(2 * i + k)));
          txns.push_back(master_wrap_write(tx, ty, lengths[i], starts[i][k], 4'(8 + 2 * i + k)));
        end
      end
      txns.push_back(master_wrap_write(tx - 3, ty, 16, 0, 4'd1));
      txns.push_back(master_wrap_write(tx - 3, ty, 16, 8, 4'd1));
      txns.push_back(master_wrap_write(tx - 3, ty, 16, 15, 4'd1));
      wait_quiet(3000, "WRAP writes");
      progress("axi: WRAP reads of 2, 4, 8 and 16 beats from another tile, from this tile and from a link into this tile, data in wrap order");
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 2; k++) begin
          txns.push_back(master_read_burst(tx, ty - 2, lengths[i] - 1, 4'(2 * i + k), BURST_WRAP, starts[i][k]));
          txns.push_back(master_read_burst(tx, ty, lengths[i] - 1, 4'(8 + 2 * i + k), BURST_WRAP, starts[i][k]));
          void'(link_read_burst(PORT_W, tx - 1 - k, ty, lengths[i] - 1, 4'(2 * i + k), BURST_WRAP, starts[i][k]));
        end
      end
      for (int i = 0; i < 3; i++) link_wrap_write(PORT_E, tx + 1, ty, lengths[i], lengths[i] - 1, 4'(i));
      wait_quiet(3000, "WRAP reads");
      foreach (txns[i]) begin
        if (!txns[i].finished) fail($sformatf("'%s' did not finish", txns[i].tag));
      end
    endtask

    // A burst whose packets are answered OKAY and SLVERR gets one B with the worst response.
    static task worst_response();
      master_txn txns[$];
      logic [1:0] expected[$];
      progress("axi: bursts whose packets are answered OKAY and SLVERR in either order, one B with SLVERR, then a clean burst of the same ID with OKAY");
      error_packet_mask = 'b10;
      txns.push_back(master_write(tx + 3, ty, 15, 4'd1, OP_UNICAST, 0, 0));
      error_packet_mask = 'b001;
      txns.push_back(master_write(tx + 3, ty, 23, 4'd1, OP_UNICAST, 0, 0));
      error_packet_mask = 'b010;
      txns.push_back(master_wrap_write(tx + 3, ty, 16, 5, 4'd1));
      error_packet_mask = 0;
      txns.push_back(master_write(tx + 3, ty, 15, 4'd1, OP_UNICAST, 0, 0));
      expected = '{RESP_SLVERR, RESP_SLVERR, RESP_SLVERR, RESP_OKAY};

      // answer each ID's first packet SLVERR
      progress("axi: on every ID, a 9-beat burst whose first packet is answered SLVERR and its last OKAY gets SLVERR, then a clean 9-beat burst gets OKAY");
      for (int id = 0; id < 16; id++) begin
        error_packet_mask = 'b01;
        txns.push_back(master_write(tx + 3, ty, 8, 4'(id), OP_UNICAST, 0, 0));
        expected.push_back(RESP_SLVERR);
        error_packet_mask = 0;
        txns.push_back(master_write(tx + 3, ty, 8, 4'(id), OP_UNICAST, 0, 0));
        expected.push_back(RESP_OKAY);
      end
      foreach (txns[i]) begin
        if (txns[i].resp_expected != expected[i]) fail($sformatf("bench: '%s' expects BRESP %0d", txns[i].tag, txns[i].resp_expected));
      end
      wait_quiet(3000, "bursts with mixed packet responses");
      foreach (txns[i]) begin
        if (!txns[i].finished) fail($sformatf("'%s' got no B", txns[i].tag));
      end
    endtask

    // A posted contribution waits until its ID has no unicast write outstanding.
    static task collective_waits();
      master_txn unicasts[16];
      reduction_job jobs[16];
      bit early[16];
      int waited;
      progress("axi: on every ID, a unicast write to a slow tile, then a lone INT32 contribution of the same ID that leaves only after the unicast's B");
      response_delay[PORT_E] = 30;
      for (int id = 0; id < 16; id++) begin
        unicasts[id] = master_write(tx + 3, ty, 0, 4'(id), OP_UNICAST, 0, 0);
        jobs[id] = make_reduction(OP_INT_ADD, tx + 2, ty, tx, ty, 0, 0, 1, 4'(id));
        inject_reduction(jobs[id], 5'b10000);
        early[id] = 0;
      end

      // compare each departure with the B
      waited = 0;
      while (pending_count() > 0 && waited < 3000) begin
        @(negedge clk_core);
        waited++;
        for (int id = 0; id < 16; id++) begin
          if (!early[id] && jobs[id].result_packets[0].done && unicasts[id].remote_delivered < unicasts[id].remote_expected) begin
            fail($sformatf("ID %0d: the lone contribution left %s at cycle %0d before the B of '%s' reached this tile (a collective waits until its ID has nothing outstanding)",
                 id, port_name(PORT_E), jobs[id].result_packets[0].first_cycle, unicasts[id].tag));
            early[id] = 1;
          end
        end
      end
      wait_quiet(500, "contributions behind unicast writes of their ID");
      response_delay[PORT_E] = 8;
    endtask

    // Responses that no request explains are dropped and set STATUS.NI_ERR.
    static task stray_responses();
      slave_burst burst;
      link_packet packet;
      logic [31:0] value;
      reg_write(REG_STATUS, 32'h0000_0005);
      reg_expect(REG_STATUS, 32'h0, "STATUS before the stray responses");

      progress("axi: a 3-beat and a 1-beat R burst on axi_mst_ with no read outstanding are dropped and set STATUS.NI_ERR");
      for (int k = 0; k < 2; k++) begin
        burst = new();
        burst.addr = tile_address(tx, ty, next_offset(1));
        burst.len = k == 0 ? 2 : 0;
        burst.size = 3'd5;
        burst.burst = BURST_INCR;
        burst.id = 4'(12 + k);
        burst.beat = 0;
        burst.due = cycle;
        slave_ar.push_back(burst);
      end
      wait_quiet(500, "R bursts with no read outstanding");
      wait_cycles(4);
      reg_expect(REG_STATUS, 32'h0000_0004, "STATUS after stray R bursts");
      reg_write(REG_STATUS, 32'h0000_0004);
      reg_expect(REG_STATUS, 32'h0, "STATUS after clearing NI_ERR");
      progress("axi: a read from W into this tile after the dropped bursts gets its own data");
      void'(link_read_to_local(PORT_W, tx - 1, ty, 3, 4'd12));
      wait_quiet(500, "read after the dropped R bursts");

      progress("axi: a B on axi_mst_ with no write outstanding is dropped and sets STATUS.NI_ERR");
      burst = new();
      burst.id = 4'd14;
      burst.resp = RESP_OKAY;
      burst.due = cycle;
      slave_b.push_back(burst);
      wait_quiet(500, "B with no write outstanding");
      wait_cycles(4);
      reg_expect(REG_STATUS, 32'h0000_0004, "STATUS after a stray B");
      reg_write(REG_STATUS, 32'h0000_0004);

      progress("axi: a 4-beat READ_RESP packet from E with no read of its ID outstanding is dropped whole and sets STATUS.NI_ERR");
      packet = new();
      packet.flits.push_back(make_flit(1'b1, 1'b0, head_side(KIND_READ_RESP, OP_UNICAST, 4'h0, 4'h0, 4'(ty), 4'(tx + 1), 4'(ty), 4'(tx)), 256'(4'd9)));
      for (int beat = 0; beat < 4; beat++) packet.flits.push_back(make_flit(1'b1, beat == 3, 32'(RESP_OKAY), random_data()));
      packet.tag = "READ_RESP with no read outstanding";
      send_packet(PORT_E, packet);
      wait_quiet(500, "READ_RESP with no read outstanding");
      wait_cycles(4);
      reg_expect(REG_STATUS, 32'h0000_0004, "STATUS after a stray READ_RESP packet");
      reg_write(REG_STATUS, 32'h0000_0004);
      progress("axi: a read of ID 9 from this cluster after the dropped packet gets its own data");
      void'(master_read(tx + 1, ty, 2, 4'd9));
      wait_quiet(500, "read after the dropped READ_RESP packet");
      reg_read(REG_STATUS, value);
      if (value[2]) fail("STATUS.NI_ERR set again by a read that has its request");
    endtask

    // A DMA-style master gives half a burst, then waits for read data before giving the rest.
    // AXI4 lets the read overtake the write, so both must complete.
    static task write_waits_for_read();
      master_txn write;
      master_txn read;
      link_packet packets[$];
      int waited;
      progress($sformatf("axi: 16-beat write to (%0d,%0d), 8 W beats, then an AR to (%0d,%0d); the last 8 W beats wait for its R data", tx + 2, ty, tx, ty + 2));
      write = master_write(tx + 2, ty, 15, 4'd10, OP_UNICAST, 0, 0);
      packets = made_packets;
      write.hold_after = 8;
      waited = 0;
      while (write.beats_accepted < 8 && waited < 300) begin
        @(negedge clk_core);
        waited++;
      end
      if (write.beats_accepted < 8) fail($sformatf("write waiting for a read: %0d of the first 8 W beats accepted in 300 cycles", write.beats_accepted));

      // Issue the AR only once the first packet has left, so a head of the second packet
      // that entered without its data would already hold the local input.
      waited = 0;
      while (!(packets.size() > 0 && packets[0].done) && waited < 300) begin
        @(negedge clk_core);
        waited++;
      end
      wait_cycles(10);
      read = master_read(tx, ty + 2, 3, 4'd11);
      write.hold_for = read;
      waited = 0;
      while (!read.finished && waited < 1000) begin
        @(negedge clk_core);
        waited++;
      end
      if (!read.finished) begin
        fail("write waiting for a read: no R data in 1000 cycles while the write's last 8 W beats wait for it (the open write packet blocks the read)");
        write.hold_after = -1;
      end else begin
        progress($sformatf("write waiting for a read: R data complete %0d cycles after the AR was queued", waited));
      end
      wait_quiet(2000, "write waiting for a read");
      if (!write.finished) fail("write waiting for a read: the write got no B");
      else if (packets.size() != 2 || !packets[0].done || !packets[1].done) fail("write waiting for a read: the two 8-beat packets did not both arrive");
    endtask

    // ------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------

    static task background_links(input int packets);
      for (int k = 0; k < packets; k++) begin
        void'(transit(PORT_N, PORT_S, k % 2, 6, 1));
        void'(transit(PORT_S, PORT_N, k % 2, 6, 1));
        void'(transit(PORT_E, PORT_W, 0, 6, 1));
        void'(transit(PORT_W, PORT_E, 1, 6, 1));
      end
    endtask

    static task test_reset_core();
      master_txn txn;
      reduction_job job;
      logic [31:0] value;
      logic [1:0] resp;
      bit ok;
      bit write_ok;
      bit read_ok;
      logic [1:0] write_resp;
      logic [31:0] read_value;

      progress("reset_core: traffic, a half-sent burst, outstanding reads and an open reduction");
      reg_write(REG_BOUNDS, 32'h0000_0E0E);
      background_links(8);
      slave_r_delay = 80;
      response_delay[PORT_N] = 400;
      void'(link_read_to_local(PORT_W, tx - 1, ty, 7, 4'd1));
      void'(link_write_to_local(PORT_E, tx + 1, ty, 20, 4'd2, 1));
      txn = master_write(tx + 2, ty, 15, 4'd3, OP_UNICAST, 0, 0);
      txn.hold_after = 5;
      void'(master_read(tx, ty + 3, 3, 4'd4));
      fpu_allowed_ops = 4'b0001;
      job = make_reduction(OP_FP32_ADD, tx, ty, 0, 0, 15, 15, 16, 4'd5);
      inject_reduction(job, 5'b01010);
      wait_cycles(60);
      if (txn.beats_accepted != 5) note($sformatf("half-sent burst had %0d W beats accepted before the reset", txn.beats_accepted));

      progress("reset_core: cfg write accepted just before the core reset must finish after it");
      fork
        cfg_write(REG_CTRL, 32'h1, write_resp, write_ok);
        begin
          wait_cycles(6);
          core_reset(12);
          slave_r_delay = 2;
          response_delay[PORT_N] = 8;
          progress("reset_core: released, AW in the first cycle after");
          txn = master_write(tx + 1, ty, 3, 4'd1, OP_UNICAST, 0, 0);
          void'(master_read(tx - 2, ty, 1, 4'd2));
          repeat (link_reset_gap) @(negedge clk_core);
          progress($sformatf("reset_core: a flit on every link %0d cycle(s) after the first cycle", link_reset_gap));
          void'(transit(PORT_N, PORT_S, 0, 2, 1));
          void'(transit(PORT_S, PORT_N, 1, 1, 1));
          void'(transit(PORT_E, PORT_N, 0, 3, 1));
          void'(transit(PORT_W, PORT_E, 0, 2, 1));
        end
      join
      if (!write_ok) fail("cfg write accepted before the core reset never finished");
      wait_quiet(2000, "after core reset");
      if (!txn.finished) fail("AW issued in the first cycle after the core reset got no B");

      progress("reset_core: cfg read issued during a core reset waits for its end");
      fork
        core_reset(30);
        begin
          wait_cycles(4);
          cfg_read(REG_TILE, read_value, resp, read_ok);
        end
      join
      if (!read_ok) fail("cfg read during the core reset never finished");
      else if (read_value != {24'h0, 4'(ty), 4'(tx)}) fail($sformatf("cfg read during the core reset returned %08h", read_value));

      reg_read(REG_BOUNDS, value);
      if (value != 32'h0000_0F0F) note($sformatf("MESH_BOUNDS after a core reset reads %08h (reset value 00000F0F)", value));

      progress("reset_core: a flit presented in the first cycle after a core reset is ignored");
      core_reset(8);
      for (int d = 0; d < 4; d++) begin
        link_packet ignored;
        ignored = new();
        ignored.flits.push_back(make_flit(1'(d % 2), 1'b1, head_side(KIND_READ, OP_UNICAST, 4'h0, 4'h0, 4'(ty), 4'(tx), 4'(ty), 4'(tx)), random_data()));
        ignored.tag = $sformatf("flit in the first cycle on %s", port_name(d));
        send_packet(d, ignored);
      end
      @(posedge clk_core);
      @(negedge clk_core);

      // give back the credits of the ignored flits, so a credit pulse for one counts as an error
      for (int d = 0; d < 4; d++) credits[d][d % 2]++;
      background_links(2);
      wait_quiet(600, "flits after the ignored ones");

      full_inputs_reset();

      progress("reset_core: the router works after the resets");
      set_bounds(15, 15);
      job = make_reduction(OP_FP32_ADD, tx, ty, 0, 0, 15, 15, 8, 4'd6);
      inject_reduction(job, 5'b11111);
      void'(master_write(0, 0, 40, 4'd7, OP_MCAST, 3, 3));
      background_links(3);
      wait_quiet(3000, "traffic after core reset");
    endtask

    // A core reset empties every input queue, so each link moves one flit per cycle afterwards.
    static task full_inputs_reset();
      int outputs[4];
      link_packet stream[$];
      int stream_port[$];
      int waited;
      bit sending;
      outputs = '{PORT_S, PORT_W, PORT_N, PORT_E};
      progress("reset_core: every link input full on both VCs at a core reset");
      for (int d = 0; d < 4; d++) drain_hold[d] = 1;
      for (int k = 0; k < 36; k++) begin
        for (int d = 0; d < 4; d++) void'(transit(d, outputs[d], k % 2, 8, 1));
      end

      // wait for every sender's credits
      waited = 0;
      sending = 1;
      while (sending && waited < 1000) begin
        @(negedge clk_core);
        waited++;
        sending = 0;
        for (int d = 0; d < 4; d++) begin
          if (credits[d][0] > 0 || credits[d][1] > 0) sending = 1;
        end
      end
      if (sending) fail("link senders still hold credits with every output blocked");
      wait_cycles(8);
      core_reset(8);
      defaults();
      wait_cycles(4);

      // time one stream per input
      progress("reset_core: after the reset, 64 flits on both VCs through every link input at one flit per cycle");
      for (int k = 0; k < 8; k++) begin
        for (int d = 0; d < 4; d++) begin
          link_packet expected;
          void'(transit(d, outputs[d], k % 2, 8, 1));
          expected = pool[outputs[d]][k % 2][pool[outputs[d]][k % 2].size() - 1];
          stream.push_back(expected);
          stream_port.push_back(d);
        end
      end
      wait_quiet(600, "streams after the full-queue reset");
      for (int d = 0; d < 4; d++) begin
        int first;
        int last;
        real percent;
        first = -1;
        last = -1;
        foreach (stream[i]) begin
          if (stream_port[i] == d && stream[i].done && (first < 0 || stream[i].first_cycle < first)) first = stream[i].first_cycle;
          if (stream_port[i] == d && stream[i].done && stream[i].done_cycle > last) last = stream[i].done_cycle;
        end
        percent = first < 0 ? 0.0 : 100.0 * 64.0 / real'(last - first + 1);
        progress($sformatf("reset_core: %s to %s carried 64 flits at %0.1f%% of one flit per cycle", port_name(d), port_name(outputs[d]), percent));
        if (percent < 99.0) fail($sformatf("%s to %s after a core reset with a full input queue: %0.1f%% of one flit per cycle (every port moves one flit per cycle when its output has credits)",
                                           port_name(d), port_name(outputs[d]), percent));
      end
    endtask

    static task test_reset_cfg();
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] value;
      logic [1:0] resp;
      bit ok;
      master_txn txn;

      progress("reset_cfg: program bounds, start traffic that uses them");
      set_bounds(6, 7);
      reg_write(REG_CTRL, 32'h1);
      reg_read(REG_FLITS_E, count_before);
      background_links(30);
      txn = master_write(0, 0, 40, 4'd1, OP_MCAST, 15, 15);

      progress("reset_cfg: cfg reset in the middle of a register write");
      fork
        cfg_write(REG_FLITS_N, 32'h1234_5678, resp, ok);
        begin
          @(posedge clk_cfg);
          @(posedge clk_cfg);
          cfg_reset(6);
          progress("reset_cfg: released, AXI4-Lite read in the first cycle after");
        end
      join
      cfg_read(REG_BOUNDS, value, resp, ok);
      if (!ok) fail("cfg read in the first cycle after the cfg reset got no response");
      else if (value != 32'h0000_0706 || resp != RESP_OKAY) fail($sformatf("MESH_BOUNDS after a cfg reset reads %08h resp %0d, expected 00000706 (a cfg reset leaves configuration untouched)", value, resp));
      reg_expect(REG_CTRL, 32'h1, "CTRL after cfg reset");
      reg_read(REG_FLITS_E, count_after);
      if (count_after <= count_before) fail($sformatf("FLITS_E went from %0d to %0d across a cfg reset with traffic on E (counters must be untouched)", count_before, count_after));
      wait_quiet(3000, "traffic across the cfg reset");
      if (!txn.finished) fail("multicast across the cfg reset got no B");

      progress("reset_cfg: register accesses stay paired with their responses");
      reg_write(REG_BOUNDS, 32'h0000_0505);
      reg_expect(REG_BOUNDS, 32'h0000_0505, "MESH_BOUNDS");
      reg_expect(REG_TILE, {24'h0, 4'(ty), 4'(tx)}, "TILE");
      reg_expect(REG_VERSION, 32'h0001_0000, "VERSION");
      set_bounds(15, 15);

      progress("reset_cfg: cfg reset while idle, write in the first cycle after");
      cfg_reset(3);
      cfg_write(REG_BOUNDS, 32'h0000_0C0B, resp, ok);
      if (!ok || resp != RESP_OKAY) fail("cfg write in the first cycle after a cfg reset failed");
      reg_expect(REG_BOUNDS, 32'h0000_0C0B, "MESH_BOUNDS");
      set_bounds(15, 15);
    endtask

    // ------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------

    static task test_regs();
      logic [31:0] value;
      logic [1:0] resp;
      bit ok;
      logic [11:0] counters[$];
      int start_out[4];
      int start_local;
      int start_aw;
      int start_ar;
      int expected;
      reduction_job job;
      master_txn txn;

      counters = '{REG_FLITS_N, REG_FLITS_E, REG_FLITS_S, REG_FLITS_W, REG_FLITS_L, REG_MCAST_GRANTS, REG_RED_OPS,
                   REG_RED_RESULTS, REG_TABLE_FULL_CYCLES, REG_AXI_AW, REG_AXI_AR};
      fpu_allowed_ops = 4'b0000;

      progress("regs: reset values");
      reg_expect(REG_VERSION, 32'h0001_0000, "VERSION");
      reg_expect(REG_TILE, {24'h0, 4'(ty), 4'(tx)}, "TILE");
      reg_expect(REG_CTRL, 32'h1, "CTRL");
      reg_expect(REG_STATUS, 32'h0, "STATUS");
      reg_expect(REG_BOUNDS, 32'h0000_0F0F, "MESH_BOUNDS");
      foreach (counters[i]) reg_expect(counters[i], 32'h0, $sformatf("counter %03h", counters[i]));

      progress("regs: read-only registers ignore writes, read-write registers hold their bits");
      cfg_write(REG_VERSION, 32'hFFFF_FFFF, resp, ok);
      reg_expect(REG_VERSION, 32'h0001_0000, "VERSION after a write");
      cfg_write(REG_TILE, 32'hFFFF_FFFF, resp, ok);
      reg_expect(REG_TILE, {24'h0, 4'(ty), 4'(tx)}, "TILE after a write");
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h0, "CTRL");
      reg_write(REG_BOUNDS, 32'hFFFF_FFFF);
      reg_expect(REG_BOUNDS, 32'h0000_0F0F, "MESH_BOUNDS all ones");
      reg_write(REG_BOUNDS, 32'h0000_0A05);
      reg_expect(REG_BOUNDS, 32'h0000_0A05, "MESH_BOUNDS");
      reg_write(REG_BOUNDS, 32'h0000_0F0F);
      foreach (counters[i]) begin
        reg_write(counters[i], 32'hA500_0000 + i * 32'h0101_0101);
        reg_expect(counters[i], 32'hA500_0000 + i * 32'h0101_0101, $sformatf("counter %03h", counters[i]));
        reg_write(counters[i], 32'h0);
      end

      progress("regs: unmapped addresses answer SLVERR");
      cfg_read(12'h014, value, resp, ok);
      if (!ok || resp != RESP_SLVERR || value != 0) fail($sformatf("read of unmapped 014: data %08h resp %0d, expected 0 and SLVERR", value, resp));
      cfg_read(12'h12C, value, resp, ok);
      if (!ok || resp != RESP_SLVERR || value != 0) fail($sformatf("read of unmapped 12C: data %08h resp %0d, expected 0 and SLVERR", value, resp));
      cfg_write(12'h800, 32'h1, resp, ok);
      if (!ok || resp != RESP_SLVERR) fail($sformatf("write of unmapped 800: resp %0d, expected SLVERR", resp));

      progress("regs: counters against known traffic");
      foreach (counters[i]) reg_expect(counters[i], 32'h0, $sformatf("counter %03h while counting is off", counters[i]));
      reg_write(REG_CTRL, 32'h1);
      for (int d = 0; d < 4; d++) start_out[d] = link_flits_out[d];
      start_local = local_flits();
      start_aw = slv_aw_count;
      start_ar = slv_ar_count;
      void'(transit(PORT_W, PORT_E, 0, 5, 1));
      void'(transit(PORT_W, PORT_E, 1, 5, 1));
      void'(transit(PORT_E, PORT_W, 0, 4, 1));
      void'(transit(PORT_S, PORT_N, 0, 7, 1));
      void'(transit(PORT_N, PORT_S, 1, 6, 1));
      void'(link_write_to_local(PORT_W, tx - 1, ty, 3, 4'd1, 1));
      void'(master_read(tx, ty + 4, 1, 4'd2));
      void'(master_write(tx, ty, 1, 4'd3, OP_UNICAST, 0, 0));
      void'(link_multicast(PORT_W, OP_MCAST, tx - 2, ty, tx - 1, ty - 1, 3, 3, 3, 4'd4, 1));
      wait_quiet(1000, "counter traffic");
      job = make_reduction(OP_INT_ADD, tx, ty, tx - 1, ty, 2, 0, 3, 4'd5);
      inject_reduction(job, 5'b11111);
      wait_quiet(1000, "counter reduction");
      wait_cycles(10);
      reg_write(REG_CTRL, 32'h0);
      for (int d = 0; d < 4; d++) begin
        reg_read(REG_FLITS_N + 12'(4 * d), value);
        if (value != 32'(link_flits_out[d] - start_out[d])) fail($sformatf("FLITS_%s reads %0d, the bench saw %0d flits leave", port_name(d), value, link_flits_out[d] - start_out[d]));
      end
      reg_read(REG_FLITS_L, value);
      expected = local_flits() - start_local;
      if (value != 32'(expected)) fail($sformatf("FLITS_L reads %0d, the bench counted %0d flits into the NI", value, expected));
      reg_expect(REG_MCAST_GRANTS, 32'd4, "MCAST_GRANTS after one 4-flit multicast fork (one per granted flit)");
      reg_expect(REG_RED_OPS, 32'd4, "RED_OPS after one two-flow 4-flit reduction");
      reg_expect(REG_RED_RESULTS, 32'd4, "RED_RESULTS after one 4-flit reduction");
      reg_expect(REG_TABLE_FULL_CYCLES, 32'd0, "TABLE_FULL_CYCLES");
      reg_expect(REG_AXI_AW, 32'(slv_aw_count - start_aw), "AXI_AW");
      reg_expect(REG_AXI_AR, 32'(slv_ar_count - start_ar), "AXI_AR");

      progress("regs: counters hold while COUNT_EN is 0");
      void'(transit(PORT_W, PORT_E, 0, 5, 1));
      wait_quiet(500, "traffic while counting is off");
      reg_read(REG_FLITS_E, value);
      if (value != 32'(link_flits_out[PORT_E] - start_out[PORT_E] - 5)) fail($sformatf("FLITS_E counted while COUNT_EN was 0 (%0d)", value));

      progress("regs: counter write colliding with increments");
      begin
        int history[$];
        int accept_cycle;
        int done_cycle;
        int base_cycle;
        int low;
        int high;
        reg_write(REG_FLITS_E, 32'h0);
        reg_write(REG_CTRL, 32'h1);
        for (int k = 0; k < 44; k++) void'(transit(PORT_W, PORT_E, 0, WRITE_PACKET_BEATS + 1, 1));
        wait_cycles(40);
        base_cycle = cycle;
        fork
          begin
            for (int c = 0; c < 500; c++) begin
              history.push_back(link_flits_out[PORT_E]);
              @(posedge clk_core);
            end
          end
          begin
            wait_cycles(60);
            accept_cycle = cycle;
            reg_write(REG_FLITS_E, 32'h4000_0000);
            done_cycle = cycle;
          end
        join
        wait_quiet(1000, "collision traffic");
        reg_write(REG_CTRL, 32'h0);
        reg_read(REG_FLITS_E, value);
        low = 32'h4000_0000 + link_flits_out[PORT_E] - history[done_cycle - base_cycle];
        high = 32'h4000_0000 + link_flits_out[PORT_E] - history[accept_cycle - base_cycle];
        if (int'(value) < low || int'(value) > high) fail($sformatf("FLITS_E after a colliding write reads %08h, expected between %08h and %08h", value, low, high));
        else progress($sformatf("regs: FLITS_E after the colliding write %08h within [%08h, %08h]", value, low, high));
      end

      progress("regs: MESH_BOUNDS clips multicast forks and the B count");
      reg_write(REG_CTRL, 32'h1);
      set_bounds(6, 6);
      txn = master_write(0, 0, 20, 4'd6, OP_MCAST, 15, 15);
      void'(link_multicast(PORT_W, OP_MCAST, 1, ty, 0, 0, 15, 15, 6, 4'd7, 1));
      wait_quiet(2000, "clipped multicast");
      reg_read(REG_STATUS, value);
      if (value[1] != 0) fail("STATUS bit 1 set in the base revision after a mask beyond MESH_BOUNDS");

      progress("regs: MESH_BOUNDS clips the expected inputs of a reduction");
      set_bounds(5, 5);
      job = make_reduction(OP_INT_MAX, tx, ty, 0, 0, 15, 15, 4, 4'd8);
      if (job.expect_set != 5'b11100) note($sformatf("clipped reduction expects %05b", job.expect_set));
      inject_reduction(job, 5'b11111);
      void'(link_multicast(PORT_W, OP_MCAST, 1, ty, 0, 0, 15, 15, 2, 4'd9, 1));
      wait_quiet(2000, "clipped reduction");
      set_bounds(15, 15);

      progress("regs: NI_ERR from a reserved op, write 1 to clear");
      txn = master_write(tx + 1, ty, 0, 4'd1, 4'd15, 0, 0);
      wait_quiet(500, "reserved op");
      reg_read(REG_STATUS, value);
      if (value[2] != 1) fail($sformatf("STATUS %08h: NI_ERR not set after a reserved AWUSER op", value));
      reg_write(REG_STATUS, 32'h0);
      reg_read(REG_STATUS, value);
      if (value[2] != 1) fail("STATUS NI_ERR cleared by writing 0");
      reg_write(REG_STATUS, 32'h4);
      reg_read(REG_STATUS, value);
      if (value[2] != 0) fail("STATUS NI_ERR not cleared by writing 1");

      progress("regs: two-beat barrier contribution answered SLVERR, nothing injected, NI_ERR set");
      txn = master_write(tx - 2, ty, 1, 4'd2, OP_BARRIER, 0, 0);
      wait_quiet(500, "two-beat barrier");
      if (!txn.finished) fail("two-beat barrier contribution got no B");
      reg_read(REG_STATUS, value);
      if (value[2] != 1) fail($sformatf("STATUS %08h: NI_ERR not set after a two-beat barrier contribution", value));
      reg_write(REG_STATUS, 32'h4);
      reg_read(REG_STATUS, value);
      if (value[2] != 0) fail("STATUS NI_ERR not cleared by writing 1");

      progress("regs: TABLE_FULL from reductions past the table bound, one input held");
      table_past_bound_held();

      mcast_grants_together();
    endtask

    // Two multicasts with disjoint outputs are granted in the same cycles, head and body
    // flits alike, and MCAST_GRANTS counts every flit of both.
    static task mcast_grants_together();
      link_packet west;
      link_packet east;
      link_packet west_out;
      link_packet north_out;
      logic [31:0] value;

      progress("regs: tile (13,13), 5-flit multicasts from W (to E and L) and E (to N and S) in the same cycle, MCAST_GRANTS rises by 10");
      retile(13, 13);
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_MCAST_GRANTS, 32'h0);
      reg_expect(REG_MCAST_GRANTS, 32'h0, "MCAST_GRANTS before the two multicasts");
      link_hold[PORT_W] = 1;
      link_hold[PORT_E] = 1;
      west = link_multicast(PORT_W, OP_MCAST, 0, 13, 13, 13, 2, 0, 4, 4'd1, 1);
      west_out = pool[PORT_E][0][pool[PORT_E][0].size() - 1];
      east = link_multicast(PORT_E, OP_MCAST, 14, 13, 13, 14, 0, 2, 4, 4'd2, 1);
      north_out = pool[PORT_N][0][pool[PORT_N][0].size() - 1];
      if (west.flits[0].side != 32'h0102_D0DD || east.flits[0].side != 32'h0120_DEED) fail($sformatf("bench: multicast heads %08h and %08h", west.flits[0].side, east.flits[0].side));
      if (mcast_fork(PORT_W, tx, ty, west.flits[0].side, bound_x, bound_y) != 5'b10010) fail("bench: the W multicast does not fork to E and L");
      if (mcast_fork(PORT_E, tx, ty, east.flits[0].side, bound_x, bound_y) != 5'b00101) fail("bench: the E multicast does not fork to N and S");
      @(negedge clk_core);
      link_hold[PORT_W] = 0;
      link_hold[PORT_E] = 0;
      wait_quiet(500, "two multicasts in the same cycle");
      if (west_out.done && north_out.done) begin
        if (west_out.first_cycle != north_out.first_cycle) note($sformatf("the two multicast heads left at cycles %0d and %0d, not together", west_out.first_cycle, north_out.first_cycle));
        else progress($sformatf("regs: both multicast heads left at cycle %0d", west_out.first_cycle));
      end
      wait_cycles(10);
      reg_read(REG_MCAST_GRANTS, value);
      if (value != 32'd10) fail($sformatf("MCAST_GRANTS reads %0d after two 5-flit multicasts granted in the same cycles, expected 10 (every multicast flit granted)", value));
      else progress("regs: MCAST_GRANTS counted 10 flits of the two multicasts");
    endtask

    // A two-input reduction on W and E with this tile as root, or on W and L through a
    // middle router, with a header of its own for each k below 20: the op and the column
    // set change from one to the next.
    static function reduction_job pair_job(input int k, input int root_x, input int root_y, input int beats);
      logic [3:0] ops[5];
      int masks_x[4];
      int bases_x[4];
      ops = '{OP_INT_ADD, OP_INT_MAX, OP_INT_MIN, OP_INT_OR, OP_INT_AND};
      if (root_x == tx) begin
        masks_x = '{2, 4, 8, 12};
        bases_x = '{4, 3, 1, 2};
      end else begin
        masks_x = '{3, 1, 4, 5};
        bases_x = '{4, 4, 1, 0};
      end
      return make_reduction(ops[k % 5], root_x, root_y, bases_x[(k / 5) % 4], ty, masks_x[(k / 5) % 4], 0, beats, 4'(k));
    endfunction

    // eleven 9-flit reductions on W while E is held: 99 open flit positions
    static task table_past_bound_held();
      reduction_job jobs[$];
      logic [31:0] value;
      link_hold[PORT_E] = 1;
      for (int k = 0; k < 11; k++) begin
        reduction_job job;
        job = pair_job(k, tx, ty, WRITE_PACKET_BEATS);
        inject_reduction(job, 5'b11111);
        jobs.push_back(job);
      end
      wait_cycles(400);
      reg_read(REG_STATUS, value);
      if (value[0] != 1) fail($sformatf("STATUS %08h: TABLE_FULL not set with 99 flit positions open", value));
      reg_read(REG_TABLE_FULL_CYCLES, value);
      if (value == 0) fail("TABLE_FULL_CYCLES is 0 while a contribution waited for the table");
      link_hold[PORT_E] = 0;
      wait_quiet(3000, "reductions past the bound, same order");
      reg_read(REG_STATUS, value);
      if (value[0] != 1) fail("STATUS TABLE_FULL not sticky");
      reg_write(REG_STATUS, 32'h1);
      reg_read(REG_STATUS, value);
      if (value[0] != 0) fail("STATUS TABLE_FULL not cleared by writing 1");
    endtask

    // ------------------------------------------------------------------
    // reductions in opposite orders (design review finding 2)
    // ------------------------------------------------------------------

    // Reductions in opposite orders on two inputs, count times their flits open at once.
    // A burst longer than 8 beats arrives as packets of one header, so each input then has
    // several entries of one header open.
    static task opposite_orders(input int root_x, input int root_y, input int port_a, input int port_b, input int count,
                                   input int beats, input string label);
      reduction_job jobs[$];
      jobs.delete();
      for (int k = 0; k < count; k++) begin
        reduction_job job;
        job = pair_job(k, root_x, root_y, beats);
        if (job.expect_set != ((5'b1 << port_a) | (5'b1 << port_b))) fail($sformatf("bench: %s expects inputs %05b", label, job.expect_set));
        jobs.push_back(job);
      end
      for (int k = 0; k < count; k++) begin
        send_contribution(jobs[k], port_a);
        if (port_b == PORT_L) inject_reduction(jobs[count-1-k], 5'b10000);
        else send_contribution(jobs[count-1-k], port_b);
      end
      wait_or_recover(3000, label);
    endtask

    // Wait for a set of reductions, and check that results of one header left in the order
    // in which their entries were opened.
    static task await_results(input reduction_job jobs[$], input int limit, input string label, output bit all_done);
      int waited;
      waited = 0;
      all_done = 0;
      while (!all_done && waited < limit) begin
        @(negedge clk_core);
        waited++;
        all_done = 1;
        foreach (jobs[k]) begin
          if (!reduction_done(jobs[k])) all_done = 0;
        end
      end
      if (!all_done) begin
        foreach (jobs[k]) begin
          if (!reduction_done(jobs[k])) fail($sformatf("%s: '%s' has no complete result %0d cycles after its contributions were queued", label, jobs[k].tag, limit));
        end
        return;
      end
      for (int j = 0; j < jobs.size(); j++) begin
        for (int k = j + 1; k < jobs.size(); k++) begin
          if (jobs[j].side == jobs[k].side && reduction_done_cycle(jobs[k]) < reduction_done_cycle(jobs[j])) begin
            fail($sformatf("%s: result of instance %0d of header %07h left at cycle %0d, before instance %0d at cycle %0d (results of one header leave in the order their entries were opened)",
                 label, k, jobs[k].side[27:0], reduction_done_cycle(jobs[k]), j, reduction_done_cycle(jobs[j])));
            all_done = 0;
          end
        end
      end
      if (all_done) progress($sformatf("%s: %0d results complete and in order after %0d cycles", label, jobs.size(), waited));
    endtask

    // Two reductions with one header open at once on W and N, root two rows south.
    static task same_header();
      reduction_job jobs[$];
      reduction_job first;
      reduction_job second;
      bit all_done;
      int waited;

      progress("table: one header twice, P#1 and P#2 from W, then Q#1 and Q#2 from N, results P1+Q1 then P2+Q2");
      first = make_reduction(OP_INT_ADD, tx, ty - 2, tx - 1, ty, 0, 2, 3, 4'd1);
      second = make_reduction(OP_INT_ADD, tx, ty - 2, tx - 1, ty, 0, 2, 3, 4'd2);
      if (first.expect_set != 5'b01001 || first.side != second.side) fail($sformatf("bench: same-header case expects inputs %05b", first.expect_set));
      send_contribution(first, PORT_W);
      send_contribution(second, PORT_W);
      waited = 0;
      while (queued_flits(PORT_W) > 0 && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
      wait_cycles(30);
      send_contribution(first, PORT_N);
      send_contribution(second, PORT_N);
      jobs = '{first, second};
      await_results(jobs, 800, "one header twice", all_done);
      wait_or_recover(1000, "one header twice");

      // West's K#2 waits for north's K#1 behind north's L#2, which waits for west's L#1
      // behind west's K#2, unless a head joins the oldest entry that lacks its input.
      progress("table: headers K and L twice each, W sends K1 K2 L1 L2 and N sends L1 L2 K1 K2, all four results within 800 cycles");
      jobs.delete();
      for (int k = 0; k < 4; k++) jobs.push_back(make_reduction(k < 2 ? OP_INT_ADD : OP_INT_MAX, tx, ty - 2, tx - 1, ty, 0, 2, 3, 4'(k)));
      for (int k = 0; k < 4; k++) send_contribution(jobs[k], PORT_W);
      for (int k = 0; k < 4; k++) send_contribution(jobs[(k + 2) % 4], PORT_N);
      await_results(jobs, 800, "headers K and L in opposite orders", all_done);
      wait_or_recover(1000, "headers K and L in opposite orders");
    endtask

    // Two heads of a five-flow reduction arrive ahead and are looked up, and two more arrive
    // together around the cycle in which the first two are paired. Bursts of one beat and of
    // nine beats (two packets of one header) alternate. A hang stops the case, because the
    // stuck entry would hold back every later result.
    static task heads_around_pair();
      int late_first[6];
      int late_second[6];
      int offsets[5];
      int count;
      late_first = '{PORT_N, PORT_N, PORT_N, PORT_E, PORT_E, PORT_S};
      late_second = '{PORT_E, PORT_S, PORT_W, PORT_S, PORT_W, PORT_W};
      count = 0;
      for (int pair = 0; pair < 6; pair++) begin
        for (int order = 0; order < 2; order++) begin
          int early[$];
          string label;

          // place the early inputs at 0 and 2 cycles, in both orders
          early.delete();
          for (int p = 0; p < 4; p++) begin
            if (p != late_first[pair] && p != late_second[pair]) early.push_back(p);
          end
          if (order == 1) early.reverse();
          label = $sformatf("heads %s then %s, %s and %s together", port_name(early[0]), port_name(early[1]),
                            port_name(late_first[pair]), port_name(late_second[pair]));
          progress($sformatf("table: %s, 0 to 4 cycles after the second head", label));

          for (int gap = 0; gap <= 4; gap++) begin
            reduction_job job;
            logic [3:0] ops[5];
            ops = '{OP_INT_ADD, OP_INT_MAX, OP_INT_MIN, OP_INT_OR, OP_INT_AND};
            job = make_reduction(ops[count % 5], tx, ty, 0, 0, 15, 15, order == 0 ? 1 : WRITE_PACKET_BEATS + 1, 4'(count));
            count++;
            if (job.expect_set != 5'b11111) fail($sformatf("bench: staggered heads expect inputs %05b", job.expect_set));
            offsets[early[0]] = 0;
            offsets[early[1]] = 2;
            offsets[late_first[pair]] = 2 + gap;
            offsets[late_second[pair]] = 2 + gap;
            offsets[PORT_L] = 12;
            staggered_reduction(job, offsets, $sformatf("%s, gap %0d", label, gap), 0);

            // reset a stuck table before the rest of the run
            if (!reduction_done(job)) begin
              wait_or_recover(100, label);
              return;
            end
          end
          wait_or_recover(500, label);
          if (quiet_failed) return;
        end
      end
    endtask

    // A reduction of S and L meets a stream of sixty short FP32 reductions from W and E,
    // merged here on their way to the root. The S head must get its lookup while the
    // stream's heads pair without one, so its result leaves long before the stream ends.
    // Streams of 2-flit and 5-flit packets are the ones in which a head can lose every
    // lookup to those pairs.
    static task head_beside_stream();
      int lengths[4];
      int delays[3];
      lengths = '{1, 2, 3, 4};
      delays = '{20, 30, 45};
      foreach (lengths[l]) begin
        foreach (delays[d]) begin
          reduction_job stream[$];
          reduction_job held;
          string label;
          int start;
          int waited;
          label = $sformatf("S and L beside a W and E stream of %0d-flit packets, S %0d cycles in", lengths[l] + 1, delays[d]);
          progress($sformatf("table: %s", label));

          // Allow the offload ops inside the loop. Written once before the loop, the value
          // did not reach the FPU model under Verilator 5.046.
          fpu_allowed_ops = 4'b0011;

          // queue the whole stream at once
          for (int k = 0; k < 60; k++) begin
            reduction_job job;
            job = make_reduction(OP_FP32_ADD, tx, ty + 4, tx - 1, ty, 2, 0, lengths[l], 4'(k));
            if (job.expect_set != 5'b01010) fail($sformatf("bench: stream expects inputs %05b", job.expect_set));
            inject_reduction(job, 5'b11111);
            stream.push_back(job);
          end

          // send S, then the local contribution 20 cycles later
          wait_cycles(delays[d]);
          held = make_reduction(OP_FP32_MAX, tx, ty + 4, tx, ty - 1, 0, 1, lengths[l], 4'd0);
          if (held.expect_set != 5'b10100) fail($sformatf("bench: held reduction expects inputs %05b", held.expect_set));
          inject_reduction(held, 5'b00100);
          wait_cycles(20);
          inject_reduction(held, 5'b10000);
          start = cycle;

          // wait for the held result
          waited = 0;
          while (!reduction_done(held) && waited < LOOKUP_WAIT_CYCLES) begin
            @(negedge clk_core);
            waited++;
          end
          if (!reduction_done(held)) begin
            fail($sformatf("%s: no result within %0d cycles of the local contribution, while the stream still ran", label, LOOKUP_WAIT_CYCLES));
          end else if (reduction_done(stream[59])) begin
            fail($sformatf("bench: %s: the stream ended first, so the case proves nothing", label));
          end else begin
            progress($sformatf("%s: result %0d cycles after the local contribution, stream still running", label,
                     reduction_done_cycle(held) - start));
          end
          wait_or_recover(2000, label);
        end
      end
    endtask

    static task test_table();
      reduction_job jobs[$];
      logic [31:0] value;
      int waited;
      bit all_done;
      fpu_allowed_ops = 4'b0000;

      progress("table: seven 9-flit reductions in opposite orders on W and E, at the bound (63 flit positions)");
      opposite_orders(tx, ty, PORT_W, PORT_E, 7, WRITE_PACKET_BEATS, "opposite orders within the bound");
      reg_read(REG_STATUS, value);
      if (value[0] != 0) fail($sformatf("STATUS %08h: TABLE_FULL set with 63 flit positions open (within the bound)", value));

      // Every entry held a flit position above, so each one is opened a second time here.
      progress("table: the same again without a reset, every entry reused");
      opposite_orders(tx, ty, PORT_W, PORT_E, 7, WRITE_PACKET_BEATS, "opposite orders, entries reused");

      // Short packets put a head and a last flit among every few picks, and the opposite
      // orders keep 64 flit positions of 16 reductions open at once.
      progress("table: sixteen 4-flit reductions in opposite orders on W and E, at the bound");
      opposite_orders(tx, ty, PORT_W, PORT_E, 16, 3, "short reductions in opposite orders");

      progress("table: two 28-beat bursts (four packets of one header each) in opposite orders on W and E, 64 flit positions");
      opposite_orders(tx, ty, PORT_W, PORT_E, 2, 28, "cut bursts in opposite orders");

      // The results leave on E with their headers, which differ in op, so each entry must
      // keep its own header while other heads open entries.
      progress("table: reductions with different headers in opposite orders on W and L, this tile a middle router");
      opposite_orders(tx + 4, ty, PORT_W, PORT_L, 2, 28, "cut bursts in opposite orders through a middle router");
      opposite_orders(tx + 4, ty, PORT_W, PORT_L, 8, 7, "8-flit reductions in opposite orders through a middle router");
      opposite_orders(tx + 4, ty, PORT_W, PORT_L, 16, 3, "4-flit reductions in opposite orders through a middle router");
      reg_read(REG_STATUS, value);
      if (value[0] != 0) fail($sformatf("STATUS %08h: TABLE_FULL set with at most 64 flit positions open (within the bound)", value));

      same_header();

      heads_around_pair();

      head_beside_stream();

      progress("table: eleven 9-flit reductions in opposite orders, 99 flit positions, past the bound");
      jobs.delete();
      for (int k = 0; k < 11; k++) jobs.push_back(pair_job(k, tx, ty, WRITE_PACKET_BEATS));
      for (int k = 0; k < 11; k++) begin
        send_contribution(jobs[k], PORT_W);
        send_contribution(jobs[10-k], PORT_E);
      end
      waited = 0;
      all_done = 0;
      while (!all_done && waited < 1500) begin
        @(negedge clk_core);
        waited++;
        all_done = 1;
        foreach (jobs[k]) begin
          if (!reduction_done(jobs[k])) all_done = 0;
        end
      end
      reg_read(REG_STATUS, value);
      if (value[0] != 1) fail($sformatf("STATUS %08h: TABLE_FULL not set with 99 flit positions open", value));
      reg_read(REG_TABLE_FULL_CYCLES, value);
      if (value == 0) fail("TABLE_FULL_CYCLES is 0 past the table bound");
      if (all_done) begin
        progress("table: past the bound the reductions still completed");
        wait_quiet(1000, "past the bound");
      end else begin
        progress("table: past the bound the reductions stalled (the deadlock the bound exists for); core reset to recover");
        core_reset(10);
        wait_cycles(20);
        drop_expectations();
        reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
      end

      progress("table: the table works again, opposite orders within the bound");
      opposite_orders(tx, ty, PORT_W, PORT_E, 7, WRITE_PACKET_BEATS, "opposite orders after recovery");
      reg_write(REG_STATUS, 32'h1);

      progress("table: TABLE_FULL with one input held, same order");
      table_past_bound_held();

      retile(7, 7);
      progress($sformatf("table: tile (7,7), W and E stream 2- and 5-flit FP32 reductions toward (7,12) while N and S carry 9-flit READ_RESP packets on VC1; every 400 cycles a 2-beat INT32 reduction of N and S must be written within %0d cycles", LOOKUP_WAIT_CYCLES));
      starved_lookup();
    endtask

    // At tile (7,7), W and E stream FP32 reductions of one header (src (3,7), mask_x 8, root
    // (7,12)) whose heads pair without a lookup, while N and S carry 9-flit READ_RESP packets
    // on VC1 in both directions, so each offers VC0 only every other cycle. Five 2-beat INT32
    // reductions of N and S (src (7,3), mask_y 8, root here) follow 400 cycles apart, with
    // the S contribution sent 1 to 30 cycles after the N one, and each must be written within
    // LOOKUP_WAIT_CYCLES of its last contribution.
    static task starved_lookup();
      reduction_job live[$];
      link_packet live_west[$];
      link_packet live_east[$];
      reduction_job pending;
      bit active;
      link_packet parts[2];
      int gaps[5];
      int stream_flits;
      int streamed;
      int injected;
      int merged;
      int due;
      int south_due;
      int entered;
      int waited;
      int watchdog;
      int start;
      int stop_cycle;
      bit late;
      bit stop;
      logic [31:0] value;

      // Software may keep 64 flits open here, so the stream gets 61 beside the 3 of a
      // north-south reduction. A stream reduction counts from its first head at the pins
      // to its whole result on N.
      stream_flits = 61;
      gaps = '{1, 20, 3, 10, 30};
      watchdog = 3000;
      fpu_allowed_ops = 4'b0001;
      streamed = 0;
      injected = 0;
      merged = 0;
      active = 0;
      south_due = -1;
      late = 0;
      stop = 0;
      stop_cycle = 0;
      start = cycle;
      due = cycle + 50;
      while (!stop || (live.size() > 0 && cycle - stop_cycle < watchdog)) begin
        int open_flits;
        int unsent;
        @(negedge clk_core);

        // retire finished stream reductions in order
        while (live.size() > 0 && reduction_done(live[0])) begin
          streamed++;
          void'(live.pop_front());
          void'(live_west.pop_front());
          void'(live_east.pop_front());
        end

        // count the open stream flits and keep four reductions queued
        open_flits = 0;
        unsent = 0;
        foreach (live[k]) begin
          if (live_west[k].send_cycle >= 0 || live_east[k].send_cycle >= 0) open_flits += live[k].beats + 1;
          else unsent++;
        end
        while (!stop && unsent < 4) begin
          reduction_job job;
          link_packet west;
          link_packet east;
          job = make_reduction(OP_FP32_ADD, tx, ty + 5, tx - 4, ty, 8, 0, $urandom_range(1) == 0 ? 1 : 4, 4'($urandom_range(15)));
          if (job.expect_set != 5'b01010) fail($sformatf("bench: stream expects inputs %05b", job.expect_set));
          west = contribution_packet(job, 0, job.contribution[PORT_W]);
          east = contribution_packet(job, 0, job.contribution[PORT_E]);
          west.tag = $sformatf("%s contribution on W", job.tag);
          east.tag = $sformatf("%s contribution on E", job.tag);
          send_packet(PORT_W, west);
          send_packet(PORT_E, east);
          live.push_back(job);
          live_west.push_back(west);
          live_east.push_back(east);
          unsent++;
        end

        // hold W and E at a packet boundary while the next reduction would pass 61 open flits
        link_hold[PORT_W] = 0;
        link_hold[PORT_E] = 0;
        foreach (live[k]) begin
          if (live_west[k].send_cycle < 0 && live_east[k].send_cycle < 0) begin
            link_hold[PORT_W] = send_index[PORT_W][0] == 0 && open_flits + live[k].beats + 1 > stream_flits;
            link_hold[PORT_E] = send_index[PORT_E][0] == 0 && open_flits + live[k].beats + 1 > stream_flits;
            break;
          end
        end
        if (!stop) begin
          // keep 9-flit read responses crossing N and S on VC1
          if (send_queue[PORT_N][1].size() < 2) void'(transit(PORT_N, PORT_S, 1, WRITE_PACKET_BEATS + 1, 1));
          if (send_queue[PORT_S][1].size() < 2) void'(transit(PORT_S, PORT_N, 1, WRITE_PACKET_BEATS + 1, 1));

          // send the next north-south reduction 400 cycles after the previous one, once it is written
          if (!active && injected < 5 && cycle >= due) begin
            pending = make_reduction(OP_INT_ADD, tx, ty, tx, ty - 4, 0, 8, 2, 4'(injected));
            active = 1;
            if (pending.expect_set != 5'b00101) fail($sformatf("bench: north-south reduction expects inputs %05b", pending.expect_set));
            parts[0] = contribution_packet(pending, 0, pending.contribution[PORT_N]);
            parts[1] = contribution_packet(pending, 0, pending.contribution[PORT_S]);
            parts[0].tag = $sformatf("%s contribution on N", pending.tag);
            parts[1].tag = $sformatf("%s contribution on S", pending.tag);
            send_packet(PORT_N, parts[0]);
            south_due = cycle + gaps[injected];
            injected++;
            due = cycle + 400;
            late = 0;
          end
          if (south_due >= 0 && cycle >= south_due) begin
            send_packet(PORT_S, parts[1]);
            south_due = -1;
          end

          // time the result from the later contribution's last flit at the pins
          entered = -1;
          if (active) begin
            if (parts[0].end_cycle >= 0 && parts[1].end_cycle >= 0) entered = parts[0].end_cycle > parts[1].end_cycle ? parts[0].end_cycle : parts[1].end_cycle;
          end
          if (entered >= 0) begin
            if (reduction_done(pending)) begin
              waited = reduction_done_cycle(pending) - entered;
              merged++;
              progress($sformatf("table: north-south reduction %0d (S lagging N by %0d) written %0d cycles after its last contribution",
                       injected - 1, gaps[injected - 1], waited));
              if (late) stop = 1;
              active = 0;
            end else if (!late && cycle - entered > LOOKUP_WAIT_CYCLES) begin
              fail($sformatf("starved lookup: north-south reduction %0d (S lagging N by %0d) not written within %0d cycles of its last contribution, while W and E streamed %0d reductions",
                   injected - 1, gaps[injected - 1], LOOKUP_WAIT_CYCLES, streamed));
              late = 1;
            end else if (cycle - entered > watchdog) begin
              fail($sformatf("starved lookup: north-south reduction %0d still not written %0d cycles after its last contribution", injected - 1, watchdog));
              stop = 1;
            end
          end
          if (!active && injected == 5) stop = 1;
          if (stop) stop_cycle = cycle;
        end
      end
      link_hold[PORT_W] = 0;
      link_hold[PORT_E] = 0;
      if (merged == 5) progress($sformatf("table: all 5 north-south reductions merged in %0d cycles beside %0d stream reductions", cycle - start, streamed));
      else fail($sformatf("starved lookup: %0d of 5 north-south reductions merged in %0d cycles (the case stops at the first late one)", merged, cycle - start));
      wait_or_recover(3000, "starved lookup");
      reg_read(REG_STATUS, value);
      if (value[0] != 0) fail($sformatf("STATUS %08h: TABLE_FULL set while at most 64 flits were open", value));
    endtask

    // ------------------------------------------------------------------
    // random traffic with back-pressure
    // ------------------------------------------------------------------

    static task random_link_multicast();
      int in_port;
      int tries;
      in_port = $urandom_range(3);
      for (tries = 0; tries < 20; tries++) begin
        int dst_x;
        int dst_y;
        int mask_x;
        int mask_y;
        logic [15:0] xs;
        logic [15:0] ys;
        bit legal;
        dst_x = $urandom_range(15);
        dst_y = $urandom_range(15);
        mask_x = $urandom_range(15);
        mask_y = $urandom_range(15);
        xs = match_set(4'(dst_x), 4'(mask_x), bound_x);
        ys = match_set(4'(dst_y), 4'(mask_y), bound_y);
        case (in_port)
          PORT_W: legal = xs[tx] || any_above(xs, tx);
          PORT_E: legal = xs[tx] || any_below(xs, tx);
          PORT_N: legal = xs[tx] && (ys[ty] || any_below(ys, ty));
          default: legal = xs[tx] && (ys[ty] || any_above(ys, ty));
        endcase
        if (legal && ys != 0) begin
          int sx;
          int sy;
          int dx;
          int dy;
          logic [3:0] op;
          logic [4:0] route;
          pick_route(in_port, PORT_L, sx, sy, dx, dy);

          // a release into this cluster waits until the previous one is written
          op = $urandom_range(3) == 0 ? OP_RELEASE : OP_MCAST;
          route = mcast_fork(in_port, tx, ty, head_side(KIND_WRITE, op, 4'(mask_y), 4'(mask_x), 4'(sy), 4'(sx), 4'(dst_y), 4'(dst_x)), bound_x, bound_y);
          if (op == OP_RELEASE && route[PORT_L] && !release_free()) op = OP_MCAST;
          void'(link_multicast(in_port, op, sx, sy, dst_x, dst_y, mask_x, mask_y,
                               op == OP_RELEASE ? BARRIER_BEATS : $urandom_range(WRITE_PACKET_BEATS, 1), 4'($urandom_range(15)), 1));
          break;
        end
      end
    endtask

    static task random_reduction(inout reduction_job current);
      logic [3:0] ops[$];
      ops = '{OP_INT_ADD, OP_INT_MIN, OP_INT_MAX, OP_INT_AND, OP_INT_OR, OP_FP32_ADD, OP_FP32_MAX, OP_BF16_ADD, OP_BF16_MAX, OP_BARRIER};
      for (int tries = 0; tries < 20; tries++) begin
        int root_x;
        int root_y;
        int mask_x;
        int mask_y;
        reduction_job job;
        logic [31:0] side;
        logic [3:0] op;
        root_x = $urandom_range(int'(bound_x));
        root_y = $urandom_range(int'(bound_y));
        mask_x = $urandom_range(15);
        mask_y = $urandom_range(15);
        op = ops[$urandom_range(ops.size() - 1)];
        side = head_side(KIND_WRITE, op, 4'(mask_y), 4'(mask_x), 4'($urandom_range(15) & ~mask_y), 4'($urandom_range(15) & ~mask_x), 4'(root_y), 4'(root_x));
        if (reduce_expect(tx, ty, side, bound_x, bound_y) != 0) begin
          job = make_reduction(op, root_x, root_y, int'(side_src_x(side)), int'(side_src_y(side)), mask_x, mask_y,
                               op == OP_BARRIER ? BARRIER_BEATS : $urandom_range(31, 1), 4'($urandom_range(15)));
          inject_reduction(job, 5'b11111);
          current = job;
          break;
        end
      end
    endtask

    static task test_random();
      reduction_job current;
      int ports[$];
      progress($sformatf("random: seed %0d, mixed traffic with back-pressure on every port", seed));
      for (int d = 0; d < 4; d++) begin
        drain_pct[d] = $urandom_range(100, 55);
        link_gap_pct[d] = $urandom_range(30);
        if ($value$plusargs("drain_pct=%d", drain_pct[d])) link_gap_pct[d] = 0;
      end
      response_jitter = 40;
      master_gap_pct = $urandom_range(25);
      master_bready_pct = $urandom_range(100, 60);
      master_rready_pct = $urandom_range(100, 60);
      slave_aw_ready_pct = $urandom_range(100, 50);
      slave_w_ready_pct = $urandom_range(100, 50);
      slave_ar_ready_pct = $urandom_range(100, 50);
      slave_b_delay = $urandom_range(20);
      slave_r_delay = $urandom_range(20);
      slave_r_gap_pct = $urandom_range(30);
      slave_reorder = $urandom_range(1);
      fpu_allowed_ops = 4'hF;
      if ($urandom_range(1) != 0) set_bounds($urandom_range(15, 9), $urandom_range(15, 9));
      progress($sformatf("random: bounds %0d,%0d, slave reorders across IDs %0d, drain %0d/%0d/%0d/%0d%%", bound_x, bound_y,
               slave_reorder, drain_pct[0], drain_pct[1], drain_pct[2], drain_pct[3]));
      current = null;
      for (int c = 0; c < random_cycles; c++) begin
        int choice;
        @(negedge clk_core);
        choice = $urandom_range(99);
        if (choice < 12) begin
          int in_port;
          int out_port;
          int vc;
          in_port = $urandom_range(3);
          if (queued_flits(in_port) < 60) begin
            case (in_port)
              PORT_N: out_port = PORT_S;
              PORT_S: out_port = PORT_N;
              PORT_E: out_port = $urandom_range(2) == 0 ? PORT_W : ($urandom_range(1) != 0 ? PORT_N : PORT_S);
              default: out_port = $urandom_range(2) == 0 ? PORT_E : ($urandom_range(1) != 0 ? PORT_N : PORT_S);
            endcase
            vc = $urandom_range(1);
            void'(transit(in_port, out_port, vc, $urandom_range(vc == 0 ? WRITE_PACKET_BEATS + 1 : 20, 1), 1));
          end
        end else if (choice < 14) begin
          int in_port;
          int sx;
          int sy;
          int dx;
          int dy;
          in_port = $urandom_range(3);
          pick_route(in_port, PORT_L, sx, sy, dx, dy);
          if ($urandom_range(1) != 0) void'(link_write_to_local(in_port, sx, sy, $urandom_range(20), 4'($urandom_range(15)), 1));
          else void'(link_read_to_local(in_port, sx, sy, $urandom_range(20), 4'($urandom_range(15))));
        end else if (choice < 17) begin
          if (aw_queue.size() < 4) begin
            if ($urandom_range(1) != 0) void'(master_write($urandom_range(15), $urandom_range(15), $urandom_range(20), 4'($urandom_range(15)), OP_UNICAST, 0, 0));
            else void'(master_read($urandom_range(15), $urandom_range(15), $urandom_range(20), 4'($urandom_range(15))));
          end
        end else if (choice < 18) begin
          random_link_multicast();
        end else if (choice == 18) begin
          if (aw_queue.size() < 2) begin
            int dst_x;
            int dst_y;
            int mask_x;
            int mask_y;
            dst_x = $urandom_range(15);
            dst_y = $urandom_range(15);
            mask_x = $urandom_range(15);
            mask_y = $urandom_range(15);
            void'(master_write(dst_x, dst_y, $urandom_range(70), 4'($urandom_range(15)), OP_MCAST, mask_x, mask_y));
          end
        end else if (choice < 21) begin
          if (current == null || reduction_done(current)) random_reduction(current);
        end
      end
      wait_quiet(12000, "random traffic");
      defaults();
      full_input_churn();
    endtask

    // Hold the north input near its 64 credits on both VCs while the south output drains
    // at half and full rate in turns. Both VCs then often hold 32 flits in one bank while
    // the other bank is read in consecutive cycles, and every flit must still arrive whole.
    static task full_input_churn();
      int rounds;
      rounds = 100;
      void'($value$plusargs("churn_rounds=%d", rounds));
      progress($sformatf("random: N input kept full on both VCs, S output draining at 50%% and 100%% in turns (%0d rounds)", rounds));
      drain_hold[PORT_S] = 1;
      for (int k = 0; k < 40; k++) void'(transit(PORT_N, PORT_S, k % 2, WRITE_PACKET_BEATS, 1));
      wait_cycles(300);
      drain_hold[PORT_S] = 0;
      for (int round = 0; round < rounds; round++) begin
        drain_pct[PORT_S] = 50;
        for (int c = 0; c < 50; c++) begin
          if (c == 20) drain_pct[PORT_S] = 100;
          while (queued_flits(PORT_N) < 150) void'(transit(PORT_N, PORT_S, $urandom_range(1), $urandom_range(WRITE_PACKET_BEATS + 1, 1), 1));
          @(negedge clk_core);
        end
      end
      drain_pct[PORT_S] = 100;
      wait_quiet(3000, "full north input under changing drain");
    endtask

    // ------------------------------------------------------------------
    // dispatch
    // ------------------------------------------------------------------

    static task run_test(input string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "reduce": test_reduce();
        "mixed": test_mixed();
        "mcast": test_mcast();
        "axi": test_axi();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "regs": test_regs();
        "table": test_table();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
