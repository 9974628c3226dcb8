First placements of the full design
===================================

Runs place-1 and place-2 took the whole RTL through synthesis, the
floorplan, the power grid, the scan swap and chain stitching, timing-driven
global placement at SS and detailed placement (``make place``). Place-2 is
the reference for the figures below; place-1 differed only in the NI and in
offer rule 2 of the input queue.

Floorplan and size
------------------

The first synthesis gave about 112,000 cells with ``INT_LANES`` = 8, far
above the plan's 50,000. With ``INT_LANES`` = 4 (the accepted value nearest
the plan) place-2's netlist has 103,971 cells (22,275 flops). The largest
units are the reduction unit (34,988 cells, about a third of it the
five-port match of the 64-entry table), the NI (20,907, mostly the
ejection buffers and full-width port registers), the four input queues
(about 6,400 each) and the local input (8,978). The floorplan script sized
the core from the synthesized area::

    Cells 15989 um2, macros 16685 um2, core 326.43 x 217.62 um at 46.0% utilization
    Reduction region 78.5 x 78.0 um (6122 um2) holds 22741 cells of 3185 um2 (52%)
    Design area 34292 um^2 48% utilization.
    SLVT: 23597 of 112706 cells (20.9%) after moving 0 to LVT

Congestion
----------

Place-1 left 90 overflowing global-route edges, place-2 left 28, with M7
at 14.5% use because of the reserved stripes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1870631        786942           42.07%             0 /  1 /  2
    M6             1324080        378155           28.56%             2 /  0 /  9
    M7              788836        114151           14.47%             0 /  2 / 10
    Total          8457295       2834789           33.52%             3 /  4 / 28

Timing
------

The worst setup slack is -820 ps (TNS -1,672 ns) at SS. Place-1 read
-1,707 ps in the flow's own report because that report left ``scan_en``
free, so the 22,000-load scan-enable tree was timed as a one-cycle path;
the report now holds it at 0 as in functional mode, and place-1 reads
-773 ps that way. The worst paths all run from one input's offer register
through the reduction pick or the switch allocator into another input's
pop and next-offer logic::

    u_in_s._11095_/QN (SDFHx1)                  95   offer register, input S
    u_red.u_table._21901_/Y (NAND2x1) ...      349   reduction pick
    u_red.u_table._23144_/Y (BUFx2)            931   red_gnt
    _7_/Y (OR2x6)                              972   gnt to input W
    u_in_w._6749_/Y ... u_in_w._7342_/Y       1634   ten levels of pop logic
    u_in_w._10822_/D                          1675   slack -819.76

Two causes stand out. The grant reaches the input after about 970 ps,
against the plan's 550 ps for the whole allocation, and the input then
spends ten more gate levels and a long wire on its pop and next-offer
logic before the header registers. Place-2 has no timing repair after
placement yet, so slews up to 290 ps on weak drivers add to both.

What follows
------------

* The input queue computes its next state for both grant values from
  registered state and uses the grant only as a last select, as the local
  input already does.
* The reduction pick's grant path is shortened, or its grant leaves the
  one-cycle loop for the input's read-address register only.
* ``repair_timing`` runs after placement before the figures are judged.

Not run: clock tree, routing, hold, DRC, and the placed-timing target of
-47 ps, which is missed by 773 ps.
