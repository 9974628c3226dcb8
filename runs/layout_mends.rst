Layout of the two timing mends
==============================

The reduction table change (``4b19a24``) and the held link output registers
(``e984ddc``) cost the block routing room in the south band and IR drop in
the south-east corner (`port_timing.rst <port_timing.rst>`_). This record
keeps the traces of both losses, the flow changes that mend them, and the
new layout of the tree, route-13, with its sign-off signoff-8.

Overflow in the south band
--------------------------

The global route of grt-16 left 364 units of overflow in its congestion
report, 260 of them horizontal in x 120 to 160 um, y 0 to 40 um. Binned by
10 um, nearly all of it lies in the column x 130 to 140 um, from the south
edge up to y = 60 um, which is the east edge of ``u_red.u_psum_bank1``
(x 102.58 to 135.83 um, y 36.10 to 82.90 um). The macro stops M2 and M4
there, and its pins are on its west side, so no net of the macro crosses
that edge::

    overflow in grt-16 by 10 um column (x) and 5 um row (y), columns 120 and 130
     y    x=120  x=130
     40      2     20
     35      4     59
     30      6     11
     20      5     27
     10      8     29
      0      5     24

The routing guides of grt-14 (``f4e48af``, no held registers, 26 units of
overflow) and grt-15 (``4b19a24``, 236 units) were summed on the horizontal
layers inside x 130 to 140 um, y 0 to 60 um, by the registers at each net's
ends. The demand there is the same in both, 16.3k and 17.3k um of wire, and
is local: nets whose ends all lie within x 60 to 200 um and y 0 to 60 um
carry nearly all of it, led by the NI (7.2k um in grt-15) and unnamed logic
(10.8k um). Nets from the crossbar to the west outputs carry under 400 um.
The west outputs are therefore not the cause.

The cells around the column are the NI's ejection, read, write and
response buffers and the local input's source entries (``u_ni.u_eject_*``,
``u_ni.u_r_buffer``, ``u_ni.u_target``, ``u_local.g_source``), with 509 to
589 hold cells. In both runs they fill x 120 to 145 um, y 0 to 60 um at
790 um2, 72% of the area that the macro leaves, against 49% over the core.
The band was at the edge of its capacity in grt-14 already, and the 6% of
wire that the two mends added there took it over.

``flow/place.tcl`` now caps the cell density during global placement over
the band below and beside that macro (from its middle to 25 um past its east
edge, from the south edge to its top) with a partial placement blockage.
The global placer blocks the stated share of the sites there, and the
blockage is removed before legalization, which would treat it as a full
one. All three runs below have the RTL of ``4b19a24``, the flow of
``e984ddc`` and the grid of this record, and ran ``make place`` with 7
threads (place-26 with 8 and the older grid).

.. list-table::
   :header-rows: 1

   * - Run
     - Density cap
     - Setup at SS
     - TNS
     - Route estimate, total overflow
     - of which x 120 to 160, y 0 to 40 um
   * - place-26
     - none
     - -46.1 ps
     - -18.3 ns
     - 371
     - 220
   * - place-27
     - 80% of the sites
     - -61.0 ps
     - -48.7 ns
     - 270
     - 119
   * - place-28
     - 70% of the sites
     - -46.5 ps
     - -27.9 ns
     - 223
     - 88

place-28 went on. Its pick loop reads -3.4 ps at ``track_ready`` and its
link outputs 228.7 to 273.4 ps of slack with ideal clocks; the floorplan
check passes all 63 items, with the farthest link output register 10.4 um
from its pin. The rest of its estimate lies at the macro's south-east
corner (x 130 to 140 um, y 25 to 50 um) and at the west pins of both
partial-sum macros.

The global route of place-28's line (cts-16, grt-17, ``make grt`` with 14
threads and ``ARLES_GRT_ALLOW_CONGESTION=1``) left 232 units of overflow
(M6 130, M4 56, M2 37) against 386 in grt-16, and 49 of them in x 120 to
160 um, y 0 to 40 um against 260. The rest has moved with the cells that
left the capped box: 57 units lie in x 210 to 220 um, y 0 to 35 um, below
the west end of ``u_in_s.u_data_bank0``, and 30 at the south-east corner of
``u_red.u_psum_bank1``. The block still routes with more overflow than
before the mends (grt-13: 80, grt-14: 26), so the miss stands in
``signoff/pending`` (``global_route_overflow``). The next step is to lower
the density of the whole south band, where the NI sits between the south
pins and the macros, rather than of one box in it.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-12 line (flow of ``7505c85``)
     - route-13 line (this flow)
   * - placement
     - -92.4 ps, TNS -64.3 ns (place-25)
     - -46.5 ps, TNS -27.9 ns (place-28)
   * - after the tree
     - -170.6 ps, TNS -280.4 ns; hold -49.9 ps SS, -39.1 ps FF; 10,814
       hold cells (cts-14)
     - -233.0 ps, TNS -440.5 ns; hold 8.1 ps SS, -42.9 ps FF; 11,306 hold
       cells (cts-16)
   * - global route, repaired
     - -443.9 ps, TNS -885.9 ns; hold -19.5 ps SS, -49.7 ps FF; 236
       overflow (grt-15)
     - -444.0 ps, TNS -1,296.6 ns; hold -1.3 ps SS, -35.1 ps FF; 232
       overflow (grt-17)

grt-17's hold repair started from 2,119 failing endpoints and added 1,902
cells; the stage took 7,375 s. Its worst setup paths run from the west
queue's ``link_vc_queue_replica`` to its offer register ``off_last``
(-444.0 ps) and from the result queue's read pointer to the local input's
offer registers (-436.6 ps), as in grt-15.

IR drop in the south-east corner
--------------------------------

signoff-7 read 4.63% on VDD at ``clkbuf_leaf_19_u_out_s.data_clk`` (321.0,
4.6 um). In the bottom rows from x = 300 um to the east edge, route-12's
grid fed the VDD rails at x = 301.8, 309.8 and 333.8 um and the VSS rails
at 303.8, 307.8 and 331.8 um, the band middle pairs only. The reserved M7
stripe at x = 316.8 to 324.8 um takes no stack, so the leaf stood 12 um
from the nearest feed of each net, in the middle of a 24 um rail span.
The south output registers, held at their pins there, and their clock
leaves put the largest current of the core on those rails.

The M9 straps that feed the rail ends beside the east queue's macros cross
those rows too, but their stacks were kept only beside the macros.
``flow/pdn.tcl`` now keeps the stacks of every such strap on the rows of
the north and south link output registers, from the edge to
``port_register_rows_depth`` plus 3 um, over the span of the link's pins.
The bottom rows of the south-east corner now have VDD feeds at 305.8,
325.8 and 329.8 um as well, and VSS feeds at 315.8, 327.8 and 335.8 um, so
no point of the south output rows lies more than 8 um from a feed of each
net.

signoff-8 read route-13's drop at 176.9 mW:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - route-11 (signoff-6)
     - 3.0%
     - 4.02% above ``u_in_s.u_data_bank0``
   * - route-12 (signoff-7)
     - 4.63% at ``clkbuf_leaf_19_u_out_s.data_clk`` (321.0, 4.6)
     - 3.59% beside it
   * - route-13 (signoff-8)
     - 2.22% at ``sram_clock_buffer_7`` (156.2, 162.3)
     - 2.49% at ``sram_clock_buffer_17`` (80.0, 83.7)

The south-east corner now drops 1.8% on VDD at the same kind of leaf
(``clkbuf_1_0__f_u_out_s.data_clk``, 318.0, 4.6). The check passes on both
rails, and its open item is removed.

Sign-off of route-13 (signoff-8)
--------------------------------

route-13 is the detailed router's first pass (``ARLES_DR_ITERATIONS=0``,
14 threads, 1,412 s, 48,200 markers) on grt-17, with fillers and GDS. Six
split runs with ``--record`` read its database, as for signoff-7. Function
(bench, coverage, mutants, gate-level bench, goals), logic (size,
structure, equivalence, RTL match, crossings), placement, grid, macros,
corners, parasitics, power (176.9 mW) and IR pass. LVS reports 3,438 shorts, as the first
routing pass leaves them.

.. list-table::
   :header-rows: 1

   * - Check
     - route-13 (signoff-8)
     - route-12 (signoff-7)
     - route-11 (signoff-6)
   * - setup at SS
     - -517.1 ps, 9,443 endpoints, TNS -1,646.9 ns
     - -572.3 ps, 9,321 endpoints, TNS -1,187.6 ns
     - -561.3 ps, 8,206 endpoints, TNS -1,535 ns
   * - setup at TT and FF
     - -181.5 ps; -9.0 ps at FF
     - -180.6 ps; -33.7 ps at FF
     - -192.4 ps; -1.2 ps at FF
   * - pick loop at SS
     - -478.5 ps (``track_ready[4]``)
     - -414.9 ps
     - -561.3 ps
   * - link output setup at SS (N, E, S, W)
     - 235.8, 249.0, 151.4, 200.9 ps
     - 249.7, 260.5, 137.7, 214.0 ps
     - -158.5, -39.3, -119.2, -228.9 ps
   * - worst link input setup at SS
     - -52.4 ps (``link_n_in_data[44]``), ``link_w_in_valid`` -9.9 ps
     - -130.8 ps (south, held input registers)
     - -34.0 ps (``link_w_in_valid``)
   * - hold at FF and SS
     - -45.1 ps (275 endpoints); -34.5 ps (14)
     - -48.2 ps; -27.2 ps (6)
     - -19.1 ps (226); -21.1 ps (23)
   * - static IR drop (VDD, VSS)
     - 2.22%, 2.49%
     - 4.63%, 3.59%
     - 3.0%, 4.02%
   * - global-route overflow
     - 232 (grt-17)
     - 236 (grt-15)
     - 26 (grt-14)

Against the frozen RTL after routing (route-9: -456.1 ps), the pick loop
is 22 ps slower on route-13, where route-12 was 41 ps faster. Placement
had it at -3.4 ps (place-28) against -46.1 ps at ``track_ready`` on
place-26, so the loss comes after placement and was not traced on the
routed database.

The north link inputs miss by 52.4 ps. Their pins spread over the north
edge from x = 38 um, and the placer puts their registers at the north
queue's channel: ``u_in_n.link_data[44]_reg`` stands at (159.2, 226.0) um,
100 um from its pin at x = 58.6 um, beside the held north output
registers. ``link_w_in_valid`` misses by 9.9 ps into the west queue's clock
gate, against 34.0 ps on route-11. Holding the input registers at their
pins cost the west route compute 46 ps in place-25, so the north link's
registers would need a placement of their own.

The worst hold endpoints at FF are scan inputs behind clock-gated
branches. In cts-16, ``u_in_n.link_side[15]_reg/SI`` misses by 42.9 ps: the
launching register is clocked at 244 ps, the capturing one at 349 ps, and
the capturing branch spends 98 ps at FF from ``clkbuf_2_2_0_u_in_n.link_clk``
to the output of ``clkbuf_leaf_33_u_in_n.link_clk``, which drives only
6.8 fF. About 66 ps of it is the gated branch's second-level net, whose
far end sees 194 ps of slew, and 32 ps the leaf cell. The hold repair
then adds one delay cell and stops. On route-13 the worst hold endpoints
are a scan input of ``u_red.u_table.entry_successor`` at FF (-45.1 ps) and,
at SS and TT, ``u_in_w.link_side[8]`` from its pin (-34.5 ps), a register
behind the west input's clock gate. The tree builder's nets below the
clock gates need a slew limit of their own; that is not in this flow.

Electrical fails with slew over 320 ps at 2,766 pins at SS (worst 772 ps),
288 at TT and 213 at FF, and capacitance at two pins in both modes. DRC
fails 27 of its 30 judged rules on 161 sampled windows of 805 (M4 to M7
bends and spacing, V3 to V6 cuts, M2 and M3 corners, M3 width), as the
router's first pass leaves them, and 118,135 markers lie in rules that
stock blocks break. Routing fails 43 of 47 items, with 56,028 lines in the
check's violation list (49,810 on route-11). The timing audit that clocks, sdc,
constrained and exceptions read was not run on route-13 (about seven hours,
see ``signoff/pending``).

``scripts/check_targets.tcl`` on route-13: SLVT 12.9% of 155,968 cells;
clk_core clock pins spread over 98.7 ps (91.4 ps on route-12); three signal
nets with wires in a reserved M7 stripe.

What is still open
------------------

Of the issues traced here, the IR drop is mended. The overflow fell from
386 to 232 units but stays above the 26 to 80 units of the runs before the
mends. The pick loop is 22 ps slower than the frozen RTL's after routing,
the north link inputs miss by 52.4 ps, and hold at FF (-45.1 ps) is worse
than route-11's (-19.1 ps). The causes found are the NI's density in the
whole south band, the north input registers' placement, and the slew of
the tree's nets below the clock gates. No run has tried a mend of them yet.
