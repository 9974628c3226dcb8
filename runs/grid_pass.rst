Grid stacks and the third pass
==============================

Route-6 left 101,361 markers after the detailed router's first pass, with
7,378 spacing markers on M6, which carries only 16% of the wire, and cut
spacing markers on V3 to V6. The power grid used all eight M9 strap slots
of every free band, and each strap dropped a stacked via to every rail of
its net, so the stacks took M3 to M8 tracks every 2 um across two thirds of
the core.

Grid change
-----------

``eb835f0`` keeps the eight slots of each band as the places a strap may
take, and puts straps only where a rail needs one: the middle pair of each
band, one of each net across every header macro, and one of each net inside
every channel between macros. The stacks also have two via columns in place
of four. The grid script checks every rail segment with
``check_power_grid``, and a probe found a strap of each net across every
macro. The probe counted the shapes of both supply nets on the power-grid
databases of place-13 (old grid) and of the frozen RTL's floorplan (new
grid), whose cores differ by less than 1 um:

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 straps
     - Rail stacks (V2 arrays)
     - M5 and M6 pads, each
   * - all eight slots, four columns (route-6)
     - 112
     - 35,187
     - about 37,300
   * - ``eb835f0``
     - 44
     - 13,664
     - 14,560

Runs of this section
--------------------

Two placements of the frozen RTL were not at hand when the grid changed:
place-14's database had been removed, and the newest placed database was
place-13's (RTL of ``2361469``, one RTL change before the freeze). So two
runs went side by side:

* place-15 ran ``make place`` from a clean build of the frozen RTL on the
  flow of ``49ddb57`` with CI's repair cap of 300 iterations, 8 threads.
* cts-7 and route-7 took place-13's database, removed its grid with
  ``pdngen -ripup`` and built the grid of ``eb835f0`` on it with the grid
  script, reading the placed database in place of the floorplan. The later
  stages ran the committed stage scripts (``flow/cts.tcl``,
  ``flow/grt.tcl``, ``flow/route.tcl``, ``flow/finish.tcl``) with the
  Makefile's commands, but outside make, because the stamps of that build
  belong to place-13. These runs do not come from ``make`` on a committed
  state, and their RTL is ``2361469``, not the frozen RTL.

Placement (place-15)
--------------------

Synthesis of the frozen RTL gave 119,141 cells and 14 macros, as at the
freeze. The placement reached::

    worst slack max -98.75
    tns max -10714.71

    -98.75  u_in_w.off_reduce_reg/D
    -87.73  u_ni.u_respond.ni_rsp_flit[262]_reg/D
    -76.58  u_in_w.off_mcast_reg/D
    -73.32  u_red.u_table.link_offered[3]_reg/D

SLVT was 15.1% of the cells and the design area 37,410 um2 (48%). The
placer's congestion estimate had 6 overflowing edges, against 26 for
place-12 on the old grid::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1547404        618373           39.96%             1 /  0 /  1
    M3             2184221        937084           42.90%             0 /  0 /  0
    M4             1664516        655822           39.40%             1 /  0 /  2
    M5             1832978        462668           25.24%             0 /  0 /  0
    M6             1441217        452643           31.41%             1 /  0 /  3
    M7              933183         87678            9.40%             0 /  0 /  0

Clock tree (cts-7)
------------------

The first attempt's hold repair reached -0.29 ns of TNS after about 8,000
iterations and then ran for over 2,000 more at -23.7 ps on
``u_in_w.u_hdr.u_ram/wdata_in[26]``, adding buffers (area +2.0% to +2.7%)
with no change in TNS. It was stopped, and ``092ae39`` caps the repair at
8,000 iterations. The rerun on 6 threads took 43 minutes::

    Clocked 18 SRAM clock pins through 18 buffers
    Hold repaired by 2494 s with 10419 new cells
    ss: setup WNS -227.3 ps, TNS -221.6 ns, hold WNS -16.4 ps
    ff: setup WNS 129.2 ps, TNS 0.0 ns, hold WNS -23.1 ps

The clk_core tree has 3,999 buffers and reaches its sinks between 308 and
493 ps at SS (185 ps of skew, the latest being an SRAM clock pin) and
between 186 and 299 ps at FF.

Timing changes after freeze (place-16)
--------------------------------------

Three RTL changes were made for the worst paths of place-14 and placed
together, from a clean build on the flow of ``092ae39`` with CI's repair cap
and 8 threads:

* the NI's response flit selects its head fields by the turn and the offered
  B and R, without waiting for the R lookup (``3ea10c8`` on the main line);
* the input queue carries the arrival registers' route fields through its
  selects and takes the computed ones only at the last select;
* route compute applies the mesh bounds through the above and below
  vectors and forms "at least two expected inputs" from pairs. A Yosys
  equivalence check, run for the change and not kept, found it equal to
  the old module for all five ports, and found a deliberately broken copy
  different.

Synthesis gave 118,897 cells. Bench, mutants and coverage passed on each.
The placement reached::

    worst slack max -102.00
    tns max -20496.37

    -102.00  tile_x_q[1]_reg -> u_in_w.off_reduce_reg/D
    -101.18  u_in_w.off_mcast_reg/D
     -85.50  u_red.u_table.track_ready[4]_reg/D

The worst path now starts at the registered tile coordinate, whose fanout
tree to all five route computes takes 363 ps before the first compare.
Among the 50 worst endpoints no ``ni_rsp_flit`` bit is left (six in
place-15), but 14 are the west queue's packet header registers (none in
place-15), and the TNS doubled. Only the NI change was kept. It passed the
bench (99.4%, 5 cycles, 100%), the mutation check with no survivor and
coverage of 100% of 2,081 lines and 857 branches on its own, and has not
been placed alone. The input-queue and route-compute changes are not on the
main line. The tile-side vectors of route compute depend only on the strap
registers and ``MESH_BOUNDS``, so registering them is the next step for
that path.

Global route (route-7)
----------------------

The global route of the cts-7 database reached zero overflow in 15 minutes,
where route-5 on the old grid ended with 43 overflowing edges after 41
minutes. The capacity of the vertical layers that the stacks crossed grew
by 12 to 19%::

    Layer      route-5 resource   overflow    route-7 resource   overflow
    M2              1021975            3           1029379            0
    M3              1612288            0           1823194            0
    M4              1646030           10           1674632            0
    M5              1872336            5           2094581            0
    M6              1850628           22           1892939            0
    M7              1028817            3           1221279            0
    wire            2409203 um                     2290784 um
    vias            1711611                        1512615

With global-route parasitics the hold repair started at -111.2 ps (TNS
-50.8 ns, worst at ``u_in_e.link_side[11]_reg/D``). At about 8 s an
iteration the capped repair would have taken close to an hour, so it was
stopped and the detailed router started from the database written before
it, as in route-6. The routed database therefore carries the tree stage's
hold repair only.

Detailed route (route-7)
------------------------

A first attempt with three optimization iterations on 10 threads finished
its first pass in 53 minutes with 56,711 violations, and its first
iteration ran at about 4 minutes per tenth. Three iterations would have
ended past the working window, so it was stopped, and the route stage ran
again with ``ARLES_DR_ITERATIONS=0`` (the first pass only) on 13 threads.
The pass took 40 minutes, with pin access 7 minutes ahead of it, and peaked
at 47.7 GB::

    [INFO DRT-0199]   Number of violations = 56711.
    Total wire length = 1984306 um.

    Viol/Layer        M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl          0      0      0      0      0    473      0    359      0    235      0    128      0
    EOL                0      0   2365      0    540      0    438      0     96      0    129      0     11
    Metal Spacing    731      0   1123      0   1421      0    411      0    503      0   2485      0     96
    Recheck           24      0   9194      0   5774      0   1516      0    440      0    258      0     16
    Rect Only          0      0      0      0      0      0      0      0    345      0      5      0      0
    Short              0      1   3614    124   1930     28    806     36    383     43    797    106    138
    eolKeepOut         0      0  14223      0   1678      0   2081      0    659      0    581      0    366

Against route-6's first pass (101,361), shorts on M3 fell from 10,615 to
1,930, spacing on M6 from 7,378 to 2,485, and cut spacing on V3 to V6 from
3,808 to 1,195, so the stacks were the cause of most of those. M2 did not
change: 14,223 end-of-line keep-outs (14,319 before), 9,194 rechecks
(9,420) and 3,614 shorts (3,768). Binned in 20 um squares, the M2 markers
of the report spread over the whole logic area, densest in the center where
the crossbar and the reduction unit sit (up to 553 in one square) and
absent over the macros. They follow the cell and pin density, not the
grid, and are the first item for the next pass.

Finish (route-7)
----------------

Filler, GDS and extraction took 12 minutes. With extracted parasitics at
both corners, and with the hold repair of the global route stage skipped::

    ss: setup WNS -450.7 ps, TNS -707.3 ns, hold WNS -132.2 ps
    ff: setup WNS 100.2 ps, TNS 0.0 ns, hold WNS -120.7 ps

clk_core now reaches its registers between 344 and 606 ps at SS (262 ps of
skew), and 4,252 pins break the slew limit. Both follow from the detours
and shorts of a first routing pass: this database shows every class of
violation, and its timing is not a measure of the design.

Whole sign-off (signoff-1) and project checks
---------------------------------------------

``signoff run signoff/arles_rtr.toml -j 13 --record`` ran on route-7's
database from a checkout of ``2a67e78`` with the reduction table of
``2361469``, so that the RTL matches the netlist. The project's own checks
ran beside it on the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass
   * - equiv, gatesim, crossings
     - pass
   * - rtl
     - pass on the design; fails only because the open row from signoff-0
       no longer matches a failure (9 of 86,436 compare points rest on
       20,000 random cycles, not a proof)
   * - grid, placement, macros
     - pass
   * - parasitics, corners
     - pass on the design; fail only on stale open rows
   * - slack
     - setup at SS -450.7 ps (7,929 of 56,363 endpoints), output setup
       -143.9 ps, hold -104.4 ps at SS and -99.4 ps at FF (2,688 endpoints)
   * - electrical
     - slew over 320 ps at 4,145 pins at SS, capacitance at 8 pins
   * - drc
     - 25 of 28 judged rules fail on 161 of 805 windows (M4 to M6 bends
       and spacing, clustered near (212, 92), and M2 and M3 corner spacing)
   * - lvs
     - 2,922 shorts, VDD to VSS among them
   * - scan shift (``scripts/check_scan_shift.tcl``)
     - pass: 16 chains, 26,680 scan flops
   * - four-state run (``scripts/check_four_state.tcl``)
     - pass
   * - ``scripts/check_targets.tcl``
     - SLVT 13.4%, utilization and M7 stripes pass; 2 signal nets in a
       stripe and 142.5 ps of clk_core skew fail

The run was stopped at 1 h 50 min, while it was still auditing the timing
of the shift mode, because the working window ended. The SDC, constraint
and exception checks, clocks, power, IR drop, routing and the record had not
reported, so ``runs/signoff.csv`` got no row and static IR drop is still
unmeasured.
