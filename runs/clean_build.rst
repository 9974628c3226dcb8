Build from a clean checkout
===========================

``make signoff`` was run from a clean checkout with no variables set, so
every stage ran on the Makefile's 8 threads with the caps of
``flow/settings.tcl``, on the RTL of ``4b19a24``. It was started on
``167544c`` and stopped at 15:31 in the global route stage, when
``ee673db`` changed how that stage reads its overflow (``flow/grt.tcl``
only). Started again on ``ee673db``, its content stamps kept synthesis,
floorplan, grid, placement and tree, and it rebuilt the global route.
It gave place-29, cts-17, grt-18 and route-14, and reached GDS at 19:17,
6 hours after the checkout.

``make signoff`` then ran its steps on the final database:

- ``check-global-route`` failed with the overflow of grt-18::

      FAIL global_route_overflow: incremental route: 233 units of overflow

- The whole ``signoff run`` was stopped 65 s after its start, because its
  timing audit takes about seven hours (``signoff/pending``, clocks). Six
  split runs with ``--record`` read the same database instead (signoff-9,
  below).
- ``check-scan-shift-final`` passed: all 16 chains shift their patterns
  through (26,757 scan flops) in Icarus on the final netlist.
- ``check-four-state-final`` failed. After both resets are released at
  31.5 ns, ``link_s_out_credit`` is unknown from cycle 4, every link
  output's valid and last from cycle 6 and the AXI4 valids from cycles 7
  to 9, and no flit, read or response comes out of the traffic phase::

      FAIL axi_mst_awvalid: unknown in 4402 cycles, first in cycle 7
      FAIL link_s_out_credit: unknown in 4409 cycles, first in cycle 4
      FAIL link_s_out_valid: unknown in 4404 cycles, first in cycle 6
      RESULT FAIL: 85434 unknown values, 8 traffic errors, timed out 1

  The check passed on the placed and routed netlists of ``4fd3dee`` and had
  not run on a layout since. signoff's gatesim check passes on the same
  netlist from three random starts and all ones (signoff-9). The cause is
  not traced.
- ``check-targets``: SLVT 13.0% (20,324 of 155,745 cells) passes;
  clk_core skew 91.5 ps (limit 47.2 ps) fails; two signal nets have wires
  in reserved M7 stripes (``_80679_`` with 38 shapes, ``net34716`` with
  17).
- ``test-checks`` failed. The broken scan chain and the forced unknown are
  rejected, and so is every item that
  ``tests/cases/targets_bad_settings.tcl`` must fail but one: the case
  allows 1.0 ps of clock skew, and clk_cfg's 0.5 ps passes it::

      PASS skew_clk_cfg: 0.5 ps between the earliest and the latest clock pin, limit 1.0 ps
      FAIL: skew_clk_cfg not reported

  The checkout of this build predates the global-route case of
  ``test-checks``. Run by hand on this build, ``check-global-route``
  rejects ``tests/cases/global_route_overflow.txt`` with its 240 units.

``make signoff`` ended after 4 h 28 min from its second start, with::

    make signoff: failed: check-global-route signoff-run check-four-state-final check-targets test-checks

Global route overflow
---------------------

The global route stage goes on when the router leaves overflow. It reads
the total from the router's own congestion table after the first route and
after the incremental route of its repairs, and writes both to
``reports/5_grt_overflow.txt``, which ``check-global-route`` reads. The
first route of grt-18 printed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1024671        481387           46.98%             1 /  0 / 13
    M3             1805057        805409           44.62%             0 /  0 /  0
    M4             1665897        787555           47.28%             4 /  0 / 34
    M5             2075857        652350           31.43%             0 /  2 /  4
    M6             1881143        676151           35.94%             2 /  0 / 71
    M7             1204046        169994           14.12%             1 /  0 /  1
    Total          9656671       3572846           37.00%             8 /  2 / 123
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and the incremental route, after 1,437 design-repair buffers and 2,480
hold cells, 233 (``Total 9656671 3644615 37.74% 8 / 4 / 233``). The
congestion report file of the first route sums to 93 units over 78
entries. It holds the overflow of each tile edge over all layers together,
where one layer's spare tracks hide another's overflow, so the stage reads
the table and not the file.

Placement on 8 threads
----------------------

place-28 ran the same placement script and settings in another build, on
7 threads. Both synthesized netlists have 121,147 cells, but the placements
differ, and so does every stage after them.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-13 line (7 threads, then 14)
     - route-14 line (8 threads, this build)
   * - placement
     - -46.5 ps, TNS -27.9 ns; estimate 223; 37,729 um2 (place-28)
     - -92.6 ps, TNS -87.9 ns; estimate 241; 37,719 um2 (place-29)
   * - after the tree
     - -233.0 ps, TNS -440.5 ns; hold 8.1 ps SS, -42.9 ps FF; 11,306 hold
       cells (cts-16)
     - -241.6 ps, TNS -379.3 ns; hold -26.2 ps SS, -54.3 ps FF; 10,813 hold
       cells (cts-17, 1,153 s)
   * - global route, repaired
     - -444.0 ps, TNS -1,296.6 ns; hold -1.3 ps SS, -35.1 ps FF; 232
       overflow; 7,375 s (grt-17)
     - -479.1 ps, TNS -848.5 ns; hold -31.7 ps SS, -57.9 ps FF; 233
       overflow; 10,378 s (grt-18)
   * - first routing pass, flow's report
     - -517.1 ps, TNS -1,647.2 ns; hold -27.3 ps SS, -45.1 ps FF; 48,200
       markers (route-13)
     - -535.9 ps, TNS -1,182.5 ns; hold -38.4 ps SS, -65.7 ps FF; 47,023
       markers (route-14)

The figures of ``runs/`` therefore hold for the thread count that each row
names, and a ``make signoff`` on the Makefile's defaults builds the
route-14 line.

Global route stage time
-----------------------

grt-18 took 10,378 s: 882 s to route, about an hour of design repair, and
about 95 minutes of hold repair from 2,545 failing endpoints::

    [INFO RSZ-0046] Found 2545 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -118.488 | -35701.250 | u_red.u_result.g_slot[1].held_data[248]_reg/SI
           30 |      10 |      64 |            0 |    +0.0% | -68.372 | -33426.906 | u_red.u_result.g_slot[1].held_data[248]_reg/SI
         2440 |      16 |     186 |            0 |    +0.6% | -68.372 | -476.548 | u_red.u_result.g_slot[1].held_data[248]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

OpenROAD's ``repair_timing -hold`` checks ``-max_iterations`` only
between passes and counts each endpoint that a pass visits as one row, so
its first pass visits every failing endpoint. Sampled every 5 minutes, it
visited about 10 endpoints a minute among the worst and about 50 among the
last. The worst endpoint stayed at -68.4 ps from row 30 on. The stage's
cap is now 360 minutes, about twice this run.

The detailed router's first pass took 2,543 s on 8 threads and reached
46.5 GB at 70% of it, so the stage needs the swap that the README asks
for on a 48 GB machine.

Sign-off of route-14 (signoff-9)
--------------------------------

Six runs with ``--record`` read the final database side by side, each with
its own ``--only`` list and output folder: function (lock, design, bench,
coverage, mutants, gatesim, goals), logic (size, structure, equiv, rtl,
crossings), layout (placement, macros, grid, routing, antenna), power and
IR, timing (corners, parasitics, slack, electrical), and DRC and LVS. They
wrote ``runs/signoff.csv``, all 19 figures. In the DRC and LVS run the
record check errs, because neither check gives a recorded figure, as in
signoff-5.

.. list-table::
   :header-rows: 1

   * - Check
     - route-14 (signoff-9)
     - route-13 (signoff-8)
   * - function, logic, placement, macros, grid, corners, parasitics
     - pass
     - pass
   * - power, IR
     - pass: 176.3 mW; VDD 2.18% at a clock buffer (176.6, 106.1 um), VSS
       2.50% at ``sram_clock_buffer_17`` (80.0, 83.7 um)
     - pass: 176.9 mW; VDD 2.22%, VSS 2.49%
   * - setup at SS
     - -536.0 ps, 9,147 endpoints, TNS -1,183 ns (``u_in_w.link_side[28]``
       to ``u_in_w.off_route[3]``)
     - -517.1 ps, 9,443 endpoints, TNS -1,646.9 ns
   * - setup at TT and FF
     - -215.5 ps; -49.6 ps at FF
     - -181.5 ps; -9.0 ps at FF
   * - output ports at SS
     - 15 ``fpu_req_b`` outputs miss, worst -96.6 ps (``fpu_req_b[200]``)
     - every link output met
   * - hold
     - -65.7 ps at FF (176 endpoints), -38.4 ps at SS (4)
     - -45.1 ps at FF (275), -34.5 ps at SS (14)
   * - electrical
     - 3,242 slew violators at SS (worst 1,042 ps), 1 capacitance
     - 2,766 (worst 772 ps), 2 capacitance
   * - routing
     - 42 of 46 items fail, 52,841 lines in the violation list
     - 43 of 47 items fail
   * - DRC
     - 27 of 30 judged rules fail on 161 of 805 windows; 108,735 markers in
       22 rules that stock blocks break
     - 27 of 30 judged rules fail
   * - LVS
     - 3,388 shorts
     - 3,438 shorts

The link port budgets and the pick loop were not measured on route-14.

Not run
-------

The whole ``signoff run`` (stopped, see above), and with it clocks, sdc,
constrained and exceptions.
