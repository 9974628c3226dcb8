Pass on the reset fix, every sign-off check, and a balance step
===============================================================

The runs of this record go from a clean build of ``daf66ba`` (the RTL of
``4fd3dee``, the grid of ``ad2f687``) to a routed database and GDS with
``make`` alone: ``make place`` on 12 threads with the flow's repair cap,
``make cts`` and ``make grt`` on 8, ``make route`` on 13 and ``make
finish`` on 8, with ``ARLES_GRT_ALLOW_CONGESTION=1`` and
``ARLES_DR_ITERATIONS=0``. Every check of ``signoff/arles_rtr.toml`` then
ran on the final database in six runs side by side (signoff-3). The probes
bal-2 to bal-4 and grt-p1 ran beside the pass on copies of its databases.

Placement (place-20)
--------------------

Synthesis gave 119,329 cells. The placement took 95 minutes::

    worst slack max -58.11
    tns max -38820.70

    -58.11  u_red.u_table.track_valid[0]_reg -> track_ready[3]_reg/D
    -53.08  u_red.u_table.track_valid[0]_reg -> track_ready[4]_reg/D
    -50.63  u_ni.u_aw_buffer.g_slot[0].slot_data[5]_reg -> u_ni.u_write.act_count_y[4]_reg/D

The repair resized 3,792 instances (3,050 by threshold voltage) and added
145 buffers. The design area is 37,346 um2 (48%), and the placer's route
estimate has 15 congested edges. The worst slack is 16 ps worse than
place-19's on the RTL of ``3ea10c8``, on other endpoints, and outside the
placement goal of about -47 ps. The two runs differ in the NI counter's
reset, the grid and the thread count.

Clock tree, global route, detailed route (cts-10, grt-11, route-9)
------------------------------------------------------------------

::

    cts-10  ss: setup WNS -178.0 ps, TNS -347.7 ns, hold WNS -25.7 ps
            ff: setup WNS  131.2 ps,                  hold WNS -34.7 ps
            hold repair: 9829 cells added, 18 minutes

    grt-11  ss: setup WNS -335.4 ps, TNS -626.3 ns, hold WNS  13.4 ps
            ff: setup WNS  135.6 ps,                  hold WNS  -2.4 ps
            hold repair: 988 cells added, zero overflow, 30 minutes

    route-9 first pass in 40 minutes, 60,253 violations, peak 47.7 GB
    final   ss: setup WNS -456.1 ps, TNS -826.7 ns, hold WNS -11.1 ps
            ff: setup WNS   74.5 ps,                  hold WNS -15.9 ps

The worst path after the tree is a clock gate's enable
(``u_ni.u_respond.u_cg_flit.u_icg/ENA``, -178.0 ps). The gate's clock pin
is reached at 247 ps, the register that launches its enable at 435 ps, and
the enable passes 15 cells. From the global route on, the worst paths run
from the east and south data macros to the offload operand register::

    -456.12  u_in_e.u_data_bank1.u_ram -> u_red.u_fpu.fpu_req_a[51]_reg/D
    -409.80  u_in_s.u_data_bank1.u_ram -> u_red.u_fpu.fpu_req_a[189]_reg/D

At global route that path has an AND3x1 driving 27.9 fF at 444 ps of slew
(200 ps of delay) and an INVx1 after it (204 ps). The net came out longer
than the placement estimate, and the stage repairs hold only, so the cell
keeps its placement size. The detailed router's first pass left its usual
spread of markers, 30,000 of them on M2, as route-8's 57,631::

    Viol/Layer          M2     M3     M4     M5     M6     M7
    EOL               2465    607    499    102    136     16
    Metal Spacing     1113   1684    550    575   2909     95
    Recheck           9174   5938   1736    423    238      4
    Short             3687   2394    988    453    862    138
    eolKeepOut       14583   1793   2482    729    773    378

The finish stage took 9 minutes and wrote a GDS of 322 MB. The design area
is 39,612 um2 (51%). The flow's extracted report lists 4,519 pins over the
slew limit (worst 814 ps at ``_140876_/A2``) and 6 over the capacitance
limit. Against route-8, setup is 99 ps better and hold at FF 3.6 ps better.

Project checks on route-9
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_four_state.tcl``
     - passes on the placed (place-20) and the routed netlist: no unknown
       control output in 895 cycles, flits out N 1, E 3, S 1, W 3
   * - ``scripts/check_targets.tcl``
     - SLVT 18,949 of 147,073 cells (12.9%), utilization and M7 stripes
       pass; one signal net (``u_out_l.in_flit[35]``, 5 shapes) in a
       reserved stripe and 98.4 ps of clk_core skew (insertion 221.3 to
       319.7 ps, mean 283.2 ps) fail; clk_cfg 0.6 ps
   * - ``scripts/check_scan_shift.tcl``
     - passes: all 16 chains (26,681 scan flops) shift their patterns
       through

A balance step for the tree (probes bal-2 to bal-4)
---------------------------------------------------

``balance_clock`` in ``flow/tree.tcl`` times every clk_core register at SS
once after the tree and the SRAM clock buffers are built. Each clock gate
whose registers arrive early on average by most of a stage gets a chain of
BUFx4 stages ahead of its clock pin, counted from that one timing. The tree
is then timed again, and each leaf whose registers are still early gets a
chain ahead of its leaf buffer. The probes ran the tree stage of
``daf66ba`` with the step on a copy of place-20's database, up to the step
and without the clk_cfg delay, the scan order and the repairs, and read
setup at SS with the SDC sourced again after the tree. Bal-2 read setup
without sourcing the SDC again, so its port paths are not comparable and it
is left out.

.. list-table::
   :header-rows: 1

   * - Probe
     - Stage assumed
     - Buffers (gates, leaves)
     - clk_core arrival, 1st to 99th percentile (ps)
     - Worst register path (ps)
     - WNS (ps)
     - TNS (ns)
   * - tree alone
     - none
     - 0
     - 341.2 to 411.2 (median 385.1)
     - -164.2
     - -177.0
     - -160.1
   * - bal-3
     - 14 ps
     - 55 at 37 gates, 22 at 22 leaves
     - 376.0 to 421.2
     - -140.1
     - -177.0
     - -144.3
   * - bal-4
     - 23 ps
     - 25 at 21 gates, 136 at 134 leaves
     - 373.3 to 421.4
     - -140.3
     - -177.0
     - -146.6

One stage moved a gate's registers by 23.6 ps (bal-3) and 24.3 ps (bal-4),
not the 14 ps that probe tree-3 had estimated, so bal-3 moved its gates
about 1.7 times too far and left less for the leaves. The setting is 23 ps.
The spread of arrivals falls by a third and the worst register path gains
24 ps, but the worst path of the stage, the clock gate's enable above, is
the same, since the step only delays clock pins and the gate's registers
are not early. The u_cfg paths of the probes (-152 ps) come from leaving
out the clk_cfg delay, which the flow keeps after the step. The step is in
the flow from ``9e7a8d9``, after this pass, and has not run through
hold repair or routing.

Repair at global route (probes grt-p1 and grt-p2)
-------------------------------------------------

The global route stage repaired hold only, so nets that the route made
longer than placement had estimated kept their placement-sized drivers, as
the AND3x1 of the worst path above. Probe grt-p1 ran the stage of
``9e7a8d9`` with ``repair_design`` and a setup repair capped at 100
iterations on a copy of cts-10's database. The design repair found 528
slew and 1 capacitance violations and added 1,015 buffers in 529 nets. The
setup repair found 6,925 failing endpoints and had not printed its first
progress line after 22 minutes, so the probe was stopped. Probe grt-p2 read
the first route of grt-p1 and ran ``repair_design`` alone, without an
incremental route, so the new nets have placement estimates::

    Global-route parasitics   SS setup WNS   TNS         slew/cap violators
    after the first route     -335.4 ps      -626.2 ns   2,285
    after repair_design       -257.3 ps      -603.5 ns       9

The worst endpoints after the repair are ``u_in_w.off_reduce_reg``
(-257.3 ps), the offload operands and ``u_local.xbar_offer[0]_reg``.
``9e1007e`` puts the design repair into the stage, ahead of the hold
repair, and leaves setup repair out. It has not run in a full pass.

Every sign-off check on route-9 (signoff-3)
-------------------------------------------

``signoff run signoff/arles_rtr.toml`` ran on route-9's final database
in six runs side by side, started together at the end of the finish stage, each with its own ``--only`` list and output
folder, from the checkout of the pass: the timing checks (4 jobs), power
and IR (1), routing and antenna (2), DRC and LVS (2), the logic, layout and
project checks (2), and the function checks (3). The DRC run was stopped
after 100 of its 161 windows, when the others had ended and left cores
free, and was started again alone with 9 jobs (31 minutes). Every check but
clocks, sdc, constrained and exceptions reported. The run times were 19
minutes for the function checks, 24 for the logic checks, 49 for power and
IR (the drop on each net took 5 to 8 minutes), 83 for routing, 13 for LVS
and 54 for the timing run's slack and electrical items.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route-9
   * - lock, design, size, structure, equiv, rtl, crossings, placement,
       macros, grid
     - pass (119,329 cells at synthesis; the final netlist proved equal to the
       synthesized one; rtl 7 of 7 items)
   * - bench, coverage, mutants, gatesim
     - pass: port throughput 99.4%, head latency 5 cycles, reduction
       throughput 100%; 100% of both mutant draws caught; the bench passes
       on the synthesized and the final netlist (24 of 24 items)
   * - power
     - pass: 173.2 mW on the bench's workload (97.4 mW internal, 39.6 mW
       switching, 2.2 mW leakage, 87.5 mW in the macros with the
       specification's figures added)
   * - ir
     - VDD 4.33% at (242.4, 39.2), VSS 3.41% at the north header macro,
       against 3%
   * - corners, parasitics
     - pass
   * - slack
     - setup at SS -456.1 ps (7,745 of 56,365 endpoints, TNS -824.9 ns),
       at TT -87.5 ps (32 endpoints); output setup at SS -113.8 ps (48);
       hold -16.1 ps at FF (104 endpoints), -8.9 ps at SS (1), the same in
       shift mode
   * - electrical
     - slew over 320 ps at 4,448 pins at SS, 1,247 at TT and 738 at FF;
       capacitance at 5 to 6 pins, in both modes
   * - routing
     - 43 of 47 items fail: 41,866 router markers in 41 rules and 6,332
       shorts in the trace of wires and pins
   * - antenna
     - not applicable: the kit has no antenna rules
   * - lvs
     - 2,909 shorts, VDD to VSS among them; opens, ports and wells pass
   * - drc
     - 26 of 29 judged rules fail on the 161 sampled windows of 805: M4,
       M5 and M6 bends and spacing (M6.S.1 578, M4.AUX.3 428, M4.S.2 402,
       M6.AUX.3 356, M4.S.1 248, M5.AUX.3 236), clustered near (212, 92)
       as on route-7, and M2 and M3 corner spacing; 92,994 further
       markers lie in rules that stock blocks break
   * - clocks, sdc, constrained, exceptions
     - not reported: the timing run's audit of the func mode at SS, which
       these four read, had traced 4,066 ports in 57 minutes when the run
       was stopped at the end of the working window, and the shift mode's
       audit had not begun. ``signoff run --early`` on place-20's placed
       database passes sdc (21 items), constrained (19) and exceptions (3)
       with ideal clocks
   * - goals
     - error in the split run: goals read the bench's figures from the same
       run, and the bench ran in another; the figures themselves meet the
       goals (above)
   * - record
     - open: ``runs/signoff.csv`` needs one whole run with ``--record``
   * - frozen, rebuilt, levels, faults
     - not applicable: nothing is frozen, rebuilt, hardened or planted in
       this configuration

The split is the reason for the goals error and for the missing record.
The figures of signoff-2 on route-7 and of signoff-3 differ in two classes.
The drop on VDD fell from 5.68% to 4.33% with the grid of ``ad2f687``, and
its worst point is at the same channel: the grid gives the macro's right
side a VDD strap on M9 at x = 241.45, but the M8 straps over the channel
stop at x = 238.25 and resume at 265.45, so the strap has no stack down to
the rails between y = 25 and 60, which are fed only from the channel's
straps at 253.8 to 261.8. Setup at SS is about the same (-450.7 to
-456.1 ps) and hold at FF went from -99.4 to -16.1 ps, since the global
route stage now repairs hold.

Not run or not checked
----------------------

- The timing audit that clocks, sdc, constrained and exceptions read did
  not finish, so ``runs/signoff.csv`` got no row.
- The detailed router's optimization iterations, ``make views`` and
  ``make signoff`` from a clean checkout were not run.
- The balance step (``9e7a8d9``) and the design repair at global route
  (``9e1007e``) were measured at their own stage only. Neither has run
  through hold repair, detailed routing or sign-off.
- The clock gate's enable path and the data-macro-to-offload paths were
  read, not changed.
