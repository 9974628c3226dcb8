Whole sign-off run, the record, and the supply feeds of the macros
==================================================================

The runs of this record read route-9, the routed database of
`signoff_pass.rst <signoff_pass.rst>`_ (``make`` from a clean build of
``daf66ba``: the RTL of ``4fd3dee``, the grid of ``ad2f687``, the detailed
router's first pass only). The sign-off runs started from ``0490d7e`` with
the pending list of this record. The grid and repair probes and the pass
of this record (place-21 to grt-12) ran side by side with them, on copies.

A whole run (signoff-4)
-----------------------

``signoff run signoff/arles_rtr.toml -j 9 --record`` ran for 175 minutes
and was stopped, because it could not end within the working window. Every
check that does not read the timing audit reported, with the figures of
signoff-3: function, logic, placement, macros and grid pass, and slack,
electrical, DRC and LVS fail as listed in ``signoff/pending``. The
command holds back each large step until its memory estimate fits beside
the others, and the run's own process had grown to 11.5 GB. From 89
minutes on, the only step running was the shift mode's timing audit, and
the func mode's audit, routing, power and IR waited for it::

    audit of shift at SS   4,674 ports traced before exceptions, 1,478 after,
                           in 84 minutes (about 73 ports a minute)
    audit of func at SS    not begun
    routing, power, ir     waiting

At that rate each mode's audit takes about two hours, and the two run one
after the other. The whole run would have ended after about seven hours,
which is more than a working window with the flow to GDS ahead of it.

The record from split runs (signoff-5)
--------------------------------------

``--record`` merges a run's figures into ``runs/signoff.csv`` and keeps the
rows of checks that the run left out, so the record was written by seven
runs side by side, each with its own ``--only`` list and output folder:
function and goals, logic, routing and antenna, DRC and LVS, power and IR,
the timing checks without the audit (corners, parasitics, slack,
electrical), and the project checks. Clocks, sdc, constrained and
exceptions are not in it: they read the audit above. The record holds 19
figures. In the DRC and LVS run the record check itself errs, because
neither check gives a recorded figure, so that run's verdict is a failure
of the split and not of the design.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route-9 (signoff-5)
   * - lock, design, size, structure, equiv, rtl, crossings, placement,
       macros, grid
     - pass (119,315 cells in the synthesized netlist; the final netlist proved
       equal to the synthesized one; rtl 7 of 7 items)
   * - bench, coverage, mutants, gatesim, goals
     - pass: port throughput 99.4%, head latency 5 cycles, reduction
       throughput 100%; both mutant draws and coverage pass; the bench passes
       on the synthesized and the final netlist; the three goals are met
   * - power, ir
     - power passes (173.2 mW); IR drop 4.33% on VDD and 3.41% on VSS, as in
       signoff-3 (the grid of ``ad2f687``)
   * - corners, parasitics, slack, electrical
     - corners and parasitics pass; slack and electrical fail as in
       signoff-3: setup at SS -456.1 ps (7,745 of 56,365 endpoints, TNS
       -824.9 ns), at TT -87.5 ps, output setup -113.8 ps, hold -16.1 ps at
       FF on 104 endpoints; slew over 320 ps at 4,448 pins at SS
   * - routing, drc, lvs
     - fail as in signoff-3: routing 43 of 47 items (41,866 router markers,
       6,332 shorts in the trace, no opens); DRC 26 of 29 judged rules on the
       161 sampled windows; LVS 2,909 shorts
   * - clocks, sdc, constrained, exceptions
     - not run: they read the timing audit
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable

The offload operand paths
-------------------------

Every data macro's worst read path ends at the offload operand register
``u_red.u_fpu.fpu_req_a``, the west and north macros' as much as the east
ones', so the distance is not the main cause. On route-9 at SS with the
extracted parasitics (``report_checks`` from the macro clock pin):

.. list-table::
   :header-rows: 1

   * - Macro
     - Worst read path (ps)
     - Worst input path (ps)
   * - ``u_in_e.u_data_bank1``
     - -456.1
     - 64.0
   * - ``u_in_w.u_data_bank0``
     - -414.5
     - -27.9
   * - ``u_in_s.u_data_bank0``
     - -389.7
     - -82.9
   * - ``u_red.u_psum_bank0``
     - 174.5
     - 132.6

The path from ``u_in_w.u_data_bank0`` spends 540 ps in two cells that the
router's longer wires left too small::

    _129828_/Y  OA21x2   43.1 fF   358 ps slew   129 ps
    _130709_/Y  AND3x1   38.1 fF   612 ps slew   254 ps
    _130710_/Y  INVx1     5.7 fF   213 ps slew   188 ps (from the slew at its input)

The macros are clocked about 68 ps after the operand register (458 ps
against 390 ps), because their clock buffers hang below the register
tree's leaves. Their input paths have 64 ps at most, so
an earlier macro clock does not help.

A repair on the routed database (probe rep-1)
---------------------------------------------

A stage between the detailed route and the finish was tried on a copy of
route-9: parasitics extracted from the routed wires and read at both
corners, ``global_route -start_incremental``, ``repair_design``, a setup
repair over the worst 1% of the failing endpoints, legalization of the new
and resized cells only (the others locked), the wires of every net on a
changed cell destroyed, ``global_route -end_incremental`` and the detailed
route. The resizer times the new nets without wires (EST-0027)::

    extracted route-9           SS -456.1 ps, TNS -826.7 ns
    repair_design               1,130 slew and 3 capacitance violations,
                                1,278 buffers, 293 cells resized
    setup repair (75 of 7,561)  -223.0 to -217.9 ps, TNS -547.7 ns,
                                1,935 threshold-voltage swaps
    legalization                3,328 cells, at most 33.1 um

The incremental global route of the 7,398 nets on those cells was still in
its maze routing after 70 minutes, on one thread, and the probe was
stopped. A first attempt had also repaired hold, and added 838 buffers in
920 iterations on one input register at -3.4 ps without gain. The stage is
not in the flow. The -223 ps is the resizer's own figure with unrouted
new nets, not a routed result.

The supply feeds of the macros (probes ir-2 and ir-3)
-----------------------------------------------------

Signoff-3 read 4.33% on VDD at the rail ends right of
``u_in_s.u_data_bank0``. The cause is in the choice of the rail-end
straps. The nearest VDD slot right of the macro, at x = 241.85, lies
0.28 um inside the macro's 2 um halo, so the step took the next one, at
253.85, which already carried a full strap, and gave the rail ends no feed
of their own. They were fed from 12 um away. The header macros had one
strap of each net, so all of a macro's current went through one stack of
each net, and the north header's ground read 3.41%.

``flow/pdn.tcl`` now takes a rail-end slot whose middle lies on the rows,
and gives every macro a minimum count of straps of each net (4, from
``macro_min_straps``), the slots nearest its middle first, with stacks only
on the macro. The probes rebuilt the grid alone on a copy of route-9, with
its cells and signal wires left as they were, and ran ``signoff run
--only power,ir`` on it. The signal wires that the new stacks cross are
not rerouted, so the copies are for the drop only:

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 straps
     - VDD
     - VSS
   * - ``ad2f687`` (signoff-3)
     - 67
     - 4.33% at (242.4, 39.2)
     - 3.41% at ``u_in_n.u_hdr``
   * - rail-end slot on the rows, every free slot across the header
       macros (ir-2)
     - 72
     - 3.17% at ``u_in_e.u_data_bank1``
     - 2.83% at ``u_in_e.u_data_bank1``
   * - and at least 4 of each net across every macro (ir-3)
     - 90
     - 3.004% at the port buffers of the south-east corner (321.6, 1.35)
     - 2.58% at ``sram_clock_buffer_17`` (80.0, 82.6)

In ir-2 the rail ends right of ``u_in_s.u_data_bank0`` read under 3%.
The drop at each data macro followed the count of straps across it: the
east macros, with two of each net, read 2.8 to 3.2%, and
``u_in_s.u_data_bank1``, with five, 0.9%. In ir-3 every macro reads under
2%. The last points over 3% on VDD are the output buffers of the south
link's east end, in the first rows under the M7 stripe at x = 316.8 to
324.8, where no stack can drop. The nearest straps stand about 12 um to
either side, as at the channel before. The miss is 0.004 points.

A pass with the balance step and the repair at global route (place-21 to grt-12)
--------------------------------------------------------------------------------

``make`` ran from the synthesized netlist of ``daf66ba`` with the flow of
``0490d7e`` and the grid of ir-2 (``ARLES_GRT_ALLOW_CONGESTION=1``, 6
threads a stage, beside the sign-off runs), and was stopped after the
global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
     - Cells added
   * - place-21 (place-20)
     - -55.6 (-58.1)
     - -45.5 (-38.8)
     - not timed
     - 37,348 um2, 48%
   * - cts-11 (cts-10)
     - -201.8 (-178.0)
     - -273.8 (-347.7)
     - 3.8 / -9.1 (-25.7 / -34.7)
     - 9,776 hold cells (9,829)
   * - grt-12 (grt-11)
     - -340.1 (-335.4)
     - -596.8 (-626.3)
     - 19.5 / 0.2 (13.4 / -2.4)
     - 929 buffers for 491 slew violations, 1,483 hold cells (988)

The balance step delayed 17 clock gates and 161 leaves, and left clk_core
arrivals at 359.8 to 405.8 ps from the 1st to the 99th percentile. The
worst path after the tree is again the clock gate's enable of
``u_ni.u_respond.u_cg_flit`` (-201.8 ps). The global route left 31 edges
of overflow on M6, where grt-11 had none, and met hold at both corners for
the first time. The design repair took the offload operand paths off the
top of the list. The worst path at global route now runs from
``u_in_s.link_vc_queue_replica_reg`` through 21 cells to the reduction
table's ``outcome_equal[20]`` (-340.1 ps), and its second cell is a hold
delay cell (``HB4xp67``, 133 ps) from the tree stage's or the global route
stage's hold repair.

Not run or not checked
----------------------

- Clocks, sdc, constrained and exceptions have no figure on route-9: their
  audit did not run for the func mode.
- The grid of ir-3 has not been through placement and routing. Its stacks
  take M5 to M7 tracks over the macros, where the crossbar buses and the
  east and west link wires cross.
- Grt-12 did not go on to the detailed route.
