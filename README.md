# Arles-RTR

Arles-RTR is the collective-capable mesh router and network interface of one tile of an ML
training accelerator, built on ASAP7 for a 1.06 GHz core clock. It is one of 256 tiles in a
16x16 mesh. A five-port router moves 256-bit flits over credit-based links with two virtual
channels, forks multicast flits to all matching outputs at once and merges converging
reduction flits, with FP32 and BF16 operations offloaded to the cluster's FPUs and integer
operations in its own unit. The network interface maps the cluster's AXI4 master and slave
ports to flits. The block is one flat level, `arles_rtr`, with 14 SRAM macros.

![Routed layout](runs/layout_route.png)

The picture is the routed database of run route-12 (cells and M1 to M4), drawn by
`make picture-final`.

**Status: not signed off.** The RTL, the testbench, the protocol models, the
specification and the flow to GDS are in place, and RTL freeze is declared at `d2bf9c0`
with the core fixed at 340.146 x 226.80 um. Seven changes after freeze have a reason from a
report or a failing test, listed in the specification (RTL freeze). Four mend faults seen
at the ports (`runs/port_faults.rst`): `MCAST_GRANTS` counts both forks granted in one
cycle (`5169cd6`), the later packets of an unaligned INCR burst start at their first
beat's AXI4 address (`9652856`), a reduction head no longer starves for its table lookup
and complete results leave in round robin (`818cdb3`, `f4e48af`). The east and west link
pins face each other across abutted tiles (`b8f2f22`), which the floorplan check holds.
The last change (`4b19a24`) takes back the pick-loop timing that the lookup mend cost,
and the placement now holds every link output register at its pin (`e984ddc`), which
the floorplan check also holds (`runs/port_timing.rst`).

- The bench, coverage and mutants pass on the RTL of `4b19a24` (`make front`): port
  throughput 99.4%, head latency 5 cycles, reduction throughput 100%. One mutant
  survives and is listed in the specification's bench gaps. The reduction table of
  `4b19a24` is proven equivalent, register for register, to that of `f4e48af`.
- The current flow (`e984ddc`) on that RTL reads -46.1 ps at SS after placement (TNS
  -18.3 ns; place-26), against -54.0 ps for the frozen RTL (place-22) and -140.4 ps for
  `f4e48af` (place-23), with the link outputs 224 to 265 ps inside their budget with
  ideal clocks. After the tree it reads -171.6 ps (TNS -182.5 ns) and -39.9 ps of hold at
  SS (cts-15). Its global route (grt-16) left 386 units of overflow, mostly horizontal in
  the south band, and was stopped in its repair; this flow has no routed database yet.
- Route-12 is the current routed database: the RTL of `4b19a24` with the flow of
  `7505c85`, which holds the link input registers at their pins as well (place-25, cts-14,
  grt-15; the detailed router's first pass only). The flow's report reads -572.3 ps at SS
  (TNS -1,186.4 ns), -27.2 ps of hold at SS and -48.2 ps at FF, with 47,810 router
  markers. Its worst paths run from the result queue's read pointer to the local input's
  offer registers, behind 150 ps of clock skew, no longer through the pick loop.
- Split sign-off runs on route-12 (signoff-7, with `--record`): function (bench,
  coverage, mutants, the gate-level bench, goals), logic (size, structure, equivalence,
  RTL match, crossings), placement, macros, grid and power (176.7 mW) pass. Every link
  output meets its budget (west 214.0 ps, south 137.7 ps of slack), where route-11 missed
  by up to 228.9 ps. Slack fails in the functional mode: -572.3 ps at SS on 9,321
  endpoints, -180.6 ps at TT, -33.7 ps at FF, the pick loop at -414.9 ps (-561.3 ps on
  route-11), the south link inputs held at their pins at -130.8 ps, and hold at -48.2 ps
  at FF. IR fails (VDD 4.63% at a clock leaf of the south output registers in the
  south-east corner) and LVS reports 3,509 shorts. The timing run had not ended when
  these figures were taken from its tables, and routing, antenna, electrical, DRC and the
  shift mode are not reported for route-12.
- Route-11 (`f4e48af`) and route-9 (the frozen RTL) are the routed databases before it,
  with split sign-off runs signoff-6 and signoff-5 (`runs/port_faults.rst`,
  `runs/whole_run.rst`). On route-11 function, logic, placement, macros, grid, power
  (178.4 mW), corners and parasitics passed; slack (-561.3 ps at SS, output setup
  -228.9 ps on the west link outputs), electrical, IR (VSS 4.02%), routing, DRC and LVS
  (3,301 shorts) failed.
- Clocks, sdc, constrained and exceptions are not reported on any routed database. They
  read the command's timing audit, which traced about 73 of 4,674 ports a minute, one
  mode after the other, in the whole run signoff-4, stopped after 175 minutes.
  `signoff run --early` passes them on place-26's placed database.
- The four-state check passes on the placed and routed netlists of `4fd3dee`, and the
  scan shift check on the routed one; neither has run on a later layout.

The bench figures, mutants and coverage come from `make front` on `4b19a24`; the flow
figures name their run. place-24 to place-26, cts-14, cts-15 and grt-16 come from
builds of `4b19a24` with the flows of `b8f2f22`, `7505c85` and `e984ddc`; grt-15 and
route-12 from the build of `7505c85`. `runs/` has the records and `signoff/pending`
every open item.

## Targets and results

| Target (Arles-RTR requirements) | Measured | Run |
|---|---|---|
| Core clock 1.06 GHz at SS, 0.63 V, 100 C, with OCV | on the RTL of `4b19a24`, extracted on route-12 (flow of `7505c85`, first routing pass): -572.3 ps, TNS -1,187.6 ns, 9,321 endpoints, -180.6 ps at TT, -33.7 ps at FF, every link output met (signoff-7); -46.1 ps after placement with the current flow (place-26), -171.6 ps after the tree (cts-15); on the RTL of `f4e48af`, extracted on route-11 (first routing pass): -561.3 ps, TNS -1,535 ns, 8,206 of 56,517 endpoints, -192.4 ps at TT, output setup -228.9 ps (signoff-6); -140.4 ps after placement (place-23), -230.5 ps after the tree (cts-13), -470.7 ps with global-route parasitics (grt-14), on the reduction pick loop; on the frozen RTL, extracted on route-9 (detailed router's first pass): -456.1 ps, TNS -824.9 ns, 7,745 of 56,365 endpoints, -87.5 ps at TT, output setup -113.8 ps (signoff-3, signoff-5); with global-route parasitics -340.1 ps in the pass of grt-12; after placement -58.1 ps (place-20; -42.0 ps on the RTL of `3ea10c8`, place-19), after the tree -178.0 ps, with global-route parasitics -335.4 ps | signoff-7, place-26, cts-15, signoff-6, place-23, cts-13, grt-14, signoff-5, grt-12, place-20, place-19, cts-10, grt-11 |
| Hold at FF | on the RTL of `4b19a24`, extracted on route-12: -48.2 ps at FF, -27.2 ps at SS on 6 endpoints (signoff-7); on the RTL of `f4e48af`, extracted on route-11: -19.1 ps at FF on 226 endpoints, -21.1 ps at SS on 23 (signoff-6); at global route 21.1 ps at SS and -11.9 ps at FF (grt-14); on the frozen RTL -16.1 ps at FF on 104 endpoints, -8.9 ps at SS on 1 (signoff-3, signoff-5 on route-9); in the pass of cts-11 and grt-12, -9.1 ps at FF after the tree and 0.2 ps after the global route | signoff-7, signoff-6, grt-14, signoff-5, cts-11, grt-12 |
| AXI4-Lite at 530 MHz, synchronous with the core clock | clk_cfg paths met after placement (worst +165 ps) | place-6 |
| Scan shift at 100 MHz | shift-mode SDC passes `signoff --early`; all 16 chains (26,681 scan flops) shift their patterns through in simulation of the routed netlist of route-9 (`scripts/check_scan_shift.tcl`) | early, route-9 |
| Modes func and shift; full scan and clock gating | 26,025 flops swapped to SDFH in 16 chains (one on clk_cfg); ICG clock gates behind `clock_gate` | place-6 |
| Uncertainty 30 ps setup, 8 ps hold | in the SDC; `signoff --early` sdc check passes | early on place-5 |
| Port budgets 470 / 380 / 755 ps | in the SDC from the mean clock arrival; `signoff --early` passes | early on place-5 |
| Outline 1.5:1 at 46% starting utilization | core 340.146 x 226.80 um (77,145 um2), die 342.306 x 228.96 um, fixed at RTL freeze from 18,795 um2 of cells and 16,685 um2 of macros | place-14 synthesis |
| South edge and link edges | pin-order file read by the floorplan script; east and west link pins face the abutted neighbor's pins of the same name (`pins_face_across` in `scripts/check_floorplan.tcl`: 0 of 1,172 pins off); every link output register within 30 um of its pin (`link_output_registers`: farthest 10.7 um; 290.9 um with the registers placed freely on place-24) | place-6, place-26, place-24 |
| M1-M7 signal, M8/M9 power, a third of M7 reserved | 1,783 of 5,349 M7 tracks reserved in 15 stripes; 236 units of overflow in the global route of grt-15 (zero in grt-11); 3 signal nets with wires in a stripe after route-12's first routing pass, 5 after route-11's (`scripts/check_targets.tcl`) | grt-15, route-12, grt-11, route-11 |
| SLVT at most 25% of cells | 12.9% of the routed cells (20,123 of 155,843, `scripts/check_targets.tcl`) | route-12 |
| Static IR drop within 3% | on route-12 VDD 4.63% and VSS 3.59% at clock leaves of the south output registers in the south-east corner, at 176.7 mW (not met); on route-11 VDD 3.0% (21.0 mV) and VSS 4.02% at a clock buffer above the south queue's first data macro, at 178.4 mW (not met); on route-9 VDD 4.33% at the rail ends right of the south queue's data macro, VSS 3.41% at the north header macro, at 173.2 mW (not met); the grid of this revision on a copy of route-9: VDD 3.004%, VSS 2.58% (not met, not routed) | signoff-7, signoff-6, signoff-5, ir-3 |
| Head flit pin to pin at most 6 cycles | 5 cycles (`head_latency_cycles`) | bench `latency` |
| One flit per port per cycle | 99.4% (`port_throughput_pct`, goal 99) | bench `workload` |
| n flows merged give one flit every n-1 cycles | 100% of one flit per four cycles at five FP32 flows (`reduce_throughput_pct`, goal 99); two flows and every input pair 100% | bench `reduce` |
| About 50,000 cells | 121,147 cells at synthesis of `4b19a24` with `INT_LANES` = 4 (119,155 for the frozen RTL; see the specification, Size and RTL freeze) | place-24 synthesis |
| Testbench coverage, lines and branches at least 90% | passes on the RTL of `4b19a24` (`make front`) | front |

Bench runs, mutants, coverage and `signoff --early` are repeated by CI on every landing. CI caps
the placement's setup repair at 300 iterations to hold its run time, so its placed timing
is worse than that of the runs recorded in `runs/`.

## Building

The tools are those of the `chip` machine: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (Debian package), Python 3, GNU make, and the `signoff` command,
which is the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and can be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design and bench groups with mutants and coverage, the flow through placement, `signoff run --early` on the placed database, and the floorplan check (also its run on a bad input) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | one flow stage each, saving `build/arles_rtr/N_stage.*`; a stage reruns only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make finish` | clock tree with its balance step and hold repair, global route with slew, capacitance and hold repair on its wires, detailed route, and filler with the final views and GDS (`build/arles_rtr/5_cts.odb`, `5_grt.odb`, `6_route.odb`, `6_final.odb`, `6_final.gds`), each with a time cap; detailed routing took 47.7 GB at its peak and 40 minutes for pin access and its first pass on 13 threads (run route-9), so it needs the machine to itself, jemalloc (Debian package `libjemalloc2`, preloaded by the Makefile) and swap; `ARLES_DR_ITERATIONS` caps its optimization iterations (1 runs iterations 0 and 1); `ARLES_GRT_ALLOW_CONGESTION=1` lets a first pass go on from a global route with overflow |
| `make signoff` | rebuilds every stage to GDS, then runs the whole `signoff run` and the project's own checks on the final database (outside CI, several hours); not yet completed from a clean checkout |
| `make views` | hand-off views from the final database: a Liberty model for each corner, the abstract LEF (reserved M7 stripes open), netlist, SPEF, GDS and the mode SDCs in `build/arles_rtr/views/` |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make check-scan-shift`, `make check-four-state`, `make check-targets` | the project's own checks: a shift through every scan chain and a four-state run after reset (both in Icarus on the placed netlist), and SLVT share, utilization, M7 stripes, clock skew and insertion delay on the final database |
| `make test-checks` | runs each of those checks on its bad input from `tests/cases/` and requires it to fail |
| `make model` | the two Murphi protocol models (outside CI, about 5 minutes) |
| `make bench` | the sign-off bench runs on the RTL |

Test command: `make ci`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `arles_rtr.sv` is the top |
| `macros/` | behavioral models of the two SRAM macros |
| `tb/` | self-checking top-level testbench and its transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the input-queue and reduction pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: settings, setup, synthesis, floorplan, power grid, placement, pin order, clock tree, routing, finish |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design-review table |
| `runs/` | run table, run records and layout picture |
| `tests/cases/` | inputs that the project's own checks are tested with |
