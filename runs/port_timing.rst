Timing lost to the port-fault mends
===================================

Two of the port-fault mends (`port_faults.rst <port_faults.rst>`_) cost
timing that the block had before them: the reduction pick loop after the
lookup mend, and the link outputs after the new east and west pin order.
This record keeps the traces, the two changes that followed and the runs
that compare them, each beside a run without it on the same flow and pins.

The pick loop
-------------

place-23 (RTL of ``f4e48af``) ended at -140.4 ps at SS, against -54.0 ps
for the frozen RTL in the probe place-22. Its five worst endpoints were the
trackers' ``track_ready`` flags. The path was traced cell by cell on the
placed database, with the registers that feed each cell listed, to find the
RTL terms::

    time   cell          registers that first enter the cone
     101   BUFx5         u_red.u_table.track_valid[1]
     248   OAI21         track_found, track_ready, link_offered, pick_mask,
                         op_hold, u_local.pick_off_valid     (partial grant)
     379   BUFx2 x2      fanout 100: the grant's broadcast
     476   AOI211        track_pointer              (one-hot select, 64 entries)
     593   BUFx3
     761   OR3           entry_link (64 x 6 bits)   (read of the link)
     855   AO32          entry_busy, write pipeline (idle flag)
    1005   NOR2          link_ready
    1031   OAI22         lookup_valid, lookup_input, entry_received,
                         entry_open_to, head_same   (last select)
           track_ready[2] slack -140.4

The path is the check of the partial operation's next entry. The pick grants
a tracker, the grant selects that tracker's pointer among 64 entries, the
entry's link is read out of the table, and the linked entry's idle flag goes
into ``track_ready``. ``track_found`` (-81.3 ps) and ``track_pointer`` read
the same link. The lookup mend reads ``track_valid`` only in registers'
next states and in the last select of ``track_ready``, which the trace
reaches at 1,005 ps; none of its terms lies on the path before that.

The three synthesized netlists were timed without wires, to separate
synthesis from placement:

.. list-table::
   :header-rows: 1

   * - Endpoints (no-wire slack at SS)
     - frozen RTL (``8980c11``)
     - lookup mend (``f4e48af``)
     - ``4b19a24``
   * - ``track_ready``
     - 185.7 ps
     - 129.6 ps
     - 196.0 ps
   * - ``track_found``
     - 190.3 ps
     - 140.0 ps
     - 193.3 ps
   * - ``entry_header``
     - 203.3 ps
     - 149.6 ps
     - 198.4 ps
   * - ``track_pointer``
     - 188.3 ps
     - 123.3 ps
     - 180.8 ps
   * - synthesized cells
     - 119,329
     - 119,796
     - 121,147

The loss is in the synthesized netlist already: synthesis maps the whole
flat design at once, and with the mend's added logic the pick loop came out
about 55 ps slower, on paths that the mend does not touch. So the change
removes work from the loop instead of moving a term. ``4b19a24`` reads the
link, link flag and bank of every tracker's entry, and the idle flag of the
linked entry, through each tracker's own pointer ahead of the pick, as the
table already did for the received inputs, and the grant only selects among
five results. It costs 1,351 cells.

The registers and their next-state functions are unchanged. The old and new
``red_table`` modules were read into Yosys and matched register for register
(``equiv_make``, ``equiv_simple``, ``equiv_induct``): all 6,839
equivalences were proven in 444 s. A variant that drops the case without a
partial operation (key link entry 0) fails on ``link_ready``, so the check
tells the two apart. ``make front`` on ``4b19a24`` passes with the same
figures as on ``f4e48af`` (port throughput 99.4%, head latency 5 cycles,
reduction throughput 100%) and the same single surviving mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup at SS
     - TNS
     - Worst endpoint
   * - place-22 (probe)
     - ``8980c11`` (frozen)
     - -54.0 ps
     - -30.4 ns
     - not kept (``track_ready[2]`` at -42.2 ps)
   * - place-23
     - ``f4e48af``
     - -140.4 ps
     - -120.5 ns
     - ``u_red.u_table.track_ready[2]``
   * - place-24
     - ``4b19a24``
     - -49.4 ps
     - -39.1 ns
     - ``u_red.u_table.track_ready[4]``

All three ran ``make place`` with 8 threads on the flow and pin order of
``b8f2f22``. On place-24 the pick loop is back at the frozen RTL's slack,
5 ps better in WNS and 8.7 ns worse in TNS. Its ``track_ready`` path now
runs from the partial grant through a five-way select.

The link registers
------------------

signoff-6 on route-11 read output setup at SS of -228.9 ps on
``link_w_out``, and the other links missed too, though less:

.. list-table::
   :header-rows: 1

   * - Link
     - Output setup at SS (signoff-6)
     - Output registers from their pins on place-23 (median, farthest)
   * - west
     - -228.9 ps
     - 156 um, 214 um
   * - north
     - -158.5 ps
     - 182 um, 215 um
   * - south
     - -119.2 ps
     - 138 um, 222 um
   * - east
     - -39.3 ps
     - 203 um, 299 um

Nothing held the output registers at their pins. The placer put them beside
the crossbar, where their data comes from, and each drove 140 to 300 um of
wire to its pin. After the pin order of ``b8f2f22`` the west outputs lie on
the south part of the west edge, below the stack, the farthest of all from
the crossbar, and they missed the most. The clock at the worst register was
35 ps later than the budget's reference register, so most of the 229 ps was
the wire. The link input ``link_w_in_valid`` also missed by 34.0 ps, into
the west queue's clock gate.

``7505c85`` places every link output register, and every input register
that is the only load of its pin, in the free row slot nearest its pin
before global placement, and holds it there until global placement ends.
The floorplan check has a new item that fails when a link register is more
than 30 um from its pin. It fails on place-23 (1,823 of 2,328 registers) and
on ``tests/cases/floorplan_register_away.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Setup at SS
     - TNS
     - Link outputs at SS (ideal clocks)
     - Farthest link output register
   * - place-24
     - ``b8f2f22`` (registers placed freely)
     - -49.4 ps
     - -39.1 ns
     - -3.7 ps (east) to 33.1 ps
     - 290.9 um
   * - place-25
     - ``7505c85`` (inputs and outputs held at their pins)
     - -92.4 ps
     - -64.3 ns
     - 207.6 ps (south) to 260.6 ps
     - 14.2 um (inputs included)
   * - place-26
     - ``e984ddc`` (outputs held at their pins)
     - -46.1 ps
     - -18.3 ns
     - 224.3 ps (south) to 265.3 ps
     - 10.7 um

All three have the RTL of ``4b19a24`` and ran ``make place`` with 8, 7 and 8
threads. Holding the outputs gains more than 200 ps on every link. Holding
the inputs too cost the west input's route compute: place-25's worst path
starts at ``u_in_w.link_side``, then on the west edge above the stack,
passes about 200 ps of wire to the route compute and the offer logic beside
the stack, and ends at ``u_in_w.off_reduce`` and
``u_red.u_table.link_offered[3]`` (-92.4 ps)::

      92.2  wire36174     BUFx16f   u_in_w.link_side
     302.1  rebuffer37442 BUFx2
     553.4  _122785_      AND4x2    tile_x_q, u_regs.bound_x     (route compute)
     787.0  _151916_      OA21x2    u_in_w.u_hdr.u_ram, header pointers
     961.6  _188545_      AO22x2    u_red.u_table pick terms
     980.6  u_red.u_table.link_offered[3]_reg/D         slack -92.4

``e984ddc`` therefore holds the output registers only, and the check item is
``link_output_registers``. The input registers are placed with the logic
that they feed. The link inputs met setup on route-11 except
``link_w_in_valid`` into the west queue's clock gate (-34.0 ps).

The estimated congestion after placement grew with both changes: 74
overflowing entries in place-23's report, 216 in place-24 and 300 in
place-26, most of them horizontal and in the south band below the second
partial-sum macro (x 120 to 160 um, y 0 to 40 um: 19, 94 and 174 entries).
That band carries the crossbar's west outputs to the south part of the west
edge.

The clock tree
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Setup at SS
     - TNS
     - Hold SS / FF
     - Hold cells
   * - cts-13
     - place-23
     - -230.5 ps
     - -375.5 ns
     - -79.1 / -77.2 ps
     - 11,025
   * - cts-14
     - place-25
     - -170.6 ps
     - -280.4 ns
     - -49.9 / -39.1 ps
     - 10,814
   * - cts-15
     - place-26
     - -171.6 ps
     - -182.5 ns
     - -39.9 / -32.4 ps
     - 10,415

The layout
----------

The place-25 database went on through the flow, since the global route of
place-26's line could not finish its hold repair in the working window:
cts-14, grt-15 and route-12 (the detailed router's first pass,
``ARLES_DR_ITERATIONS=0``, 14 threads), all with
``ARLES_GRT_ALLOW_CONGESTION=1``. Its flow is that of ``7505c85``, which
holds the link input registers at their pins as well. cts-15 went on into
its global route (grt-16): 386 units of total overflow (M6 164, M4 120, M2
92) against 236 in grt-15. Its repair was then stopped, to free memory for
route-12's detailed router, and grt-16 wrote no repaired database.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11 line (``f4e48af``)
     - route-12 line (``4b19a24``, flow of ``7505c85``)
   * - after the tree
     - -230.5 ps, TNS -375.5 ns (cts-13)
     - -170.6 ps, TNS -280.4 ns (cts-14)
   * - global route, repaired
     - -470.7 ps, TNS -1,111.8 ns; hold 21.1 ps SS, -11.9 ps FF; 26
       overflow edges (grt-14)
     - -443.9 ps, TNS -885.9 ns; hold -19.5 ps SS, -49.7 ps FF; 236 total
       overflow, M6 110, M4 77 (grt-15)
   * - routed, flow's report
     - -561.3 ps, TNS -1,538.3 ns; hold 8.1 ps SS, -17.4 ps FF; 46,154
       markers (route-11)
     - -572.3 ps, TNS -1,186.4 ns; hold -27.2 ps SS, -48.2 ps FF; FF setup
       -33.7 ps; 47,810 markers (route-12)

grt-15's hold repair started from 2,850 failing endpoints and ran 2,850
iterations in about 90 minutes; from iteration 1,360 on it held TNS at
-104 ps and the worst endpoint, a scan input of
``u_in_w.arrival_index``, at -64.7 ps. The stage took 7,256 s.

The pick loop is no longer the worst path after the global route. Both
grt-15 and route-12 end their worst paths at the local input's offer
registers (``u_local.xbar_offer``, ``u_local.front``), from the result
queue's read pointer ``u_red.u_result.read_pointer_replica[7]``. In grt-15
the launching register's clock arrives at 541 ps and the capturing one's at
391 ps, and the path has slews of 190 to 270 ps behind single-strength
gates (NAND2x1 into 23.9 fF)::

    540.8  u_red.u_result.read_pointer_replica[7]_reg/CLK
    686.5  QN            slew 191.8
    868.3  NAND2x1       slew 269.7   23.9 fF
   1448.7  AND4x1        slew 242.6   21.4 fF
   1753.5  u_local.xbar_offer[1]_reg/D     slack -443.9

scripts/check_targets.tcl on route-12: SLVT 12.9% of 155,843 cells;
clk_core clock pins spread over 91.4 ps (112.2 ps on route-11); three signal
nets with wires in a reserved M7 stripe (five on route-11).

Sign-off of route-12 (signoff-7)
--------------------------------

Six split runs with ``--record`` read route-12's database, as signoff-6 read
route-11's. At the time of this record five had ended: function (bench,
coverage, mutants, gate-level bench, goals) and logic (size, structure,
equivalence, RTL match, crossings) pass, and so do placement, macros, grid
and power (176.7 mW). IR fails, and LVS reports 3,509 shorts. The timing
run had written its functional-mode reports for SS, TT and FF but had not
ended, and routing, antenna, electrical, DRC and the shift mode had not
reported; they are not counted here. The figures below are read from the
timing run's functional-mode tables (``sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Check
     - route-12 (signoff-7)
     - route-11 (signoff-6)
   * - setup at SS
     - -572.3 ps, 9,321 endpoints, TNS -1,187.6 ns
     - -561.3 ps, 8,206 endpoints, TNS -1,535 ns
   * - setup at TT and FF
     - -180.6 ps; -33.7 ps at FF
     - -192.4 ps; -1.2 ps at FF
   * - worst pick-loop endpoint at SS
     - -414.9 ps (``track_ready[2]``)
     - -561.3 ps (``track_ready[2]``)
   * - link output setup at SS
     - met on every link: north 249.7 ps, east 260.5 ps, south 137.7 ps,
       west 214.0 ps
     - west -228.9 ps, north -158.5 ps, south -119.2 ps, east -39.3 ps
   * - link input setup at SS
     - south -130.8 ps (``u_in_s.link_data[171]``), east -2.3 ps; 32
       endpoints
     - west -34.0 ps (``link_w_in_valid``)
   * - hold at SS and FF
     - -27.2 ps (6 endpoints); -48.2 ps at FF
     - -21.1 ps (23); -19.1 ps at FF (226)
   * - static IR drop
     - VDD 4.63% at ``clkbuf_leaf_19_u_out_s.data_clk`` (321.0, 4.6), VSS
       3.59% beside it
     - VDD 3.0%, VSS 4.02%
   * - LVS shorts
     - 3,509
     - 3,301

Holding the output registers at their pins closes every link output at
sign-off. Holding the south input registers at theirs (the flow of
``7505c85``, not the current one) puts them on early clock leaves at the
south edge, 131 ps short of their input budget. The south output registers
now clock their data from leaf buffers on the bottom rows of the south-east
corner, where the grid feeds least, and the worst drop moved there. The
pick loop is 146 ps better than on route-11 but still 415 ps short after
routing, where placement (place-24, place-26) had it at the frozen RTL's
figure. The routed loss comes with the global route and the tree, as on
route-11, and has not been traced on this database.
