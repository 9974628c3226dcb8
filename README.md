# Arles-RTR

Arles-RTR is the collective-capable mesh router and network interface of one tile of an ML
training accelerator, built on ASAP7 for a 1.06 GHz core clock. It is one of 256 tiles in a
16x16 mesh. A five-port router moves 256-bit flits over credit-based links with two virtual
channels, forks multicast flits to all matching outputs at once and merges converging
reduction flits, with FP32 and BF16 operations offloaded to the cluster's FPUs and integer
operations in its own unit. The network interface maps the cluster's AXI4 master and slave
ports to flits. The block is one flat level, `arles_rtr`, with 14 SRAM macros.

![Routed layout](runs/layout_route.png)

The picture is the routed database of run route-7 (cells and M1 to M4), drawn by
`make picture-final`.

**Status: not signed off.** The RTL, the testbench, the protocol models, the
specification and the flow to GDS are in place, and RTL freeze is declared at `d2bf9c0`
with the core fixed at 340.146 x 226.80 um; one change after freeze (`3ea10c8`, the NI's
response flit) has a reason from the placement reports. Placed timing misses the 1.06 GHz
clock: the frozen RTL reaches -98.8 ps (TNS -10.7 ns) with CI's repair cap of 300
iterations on the power grid of `eb835f0` (run place-15); the target is better than -47 ps.
The grid of `eb835f0` drops its rail stacks from one M9 strap of each net per free band
(plus those that header macros and channels need) instead of all eight, which took the
global route from 43 overflowing edges to none and the detailed router's first pass from
101,361 to 56,711 violations (runs route-6 and route-7). Route-7 is the first routed
database, GDS and whole sign-off run on a routed design, but it is a hybrid: the placed
database of place-13 (RTL of `2361469`, one change before the freeze) with the new grid
built on it, the committed stage scripts run outside make, and the detailed router stopped
after its first pass. The whole sign-off run on it (signoff-1) passes lock, design, size, structure, bench, coverage, mutants, equivalence, gate-level simulation, crossings, grid, placement and macros, and fails timing, electrical, drc and lvs, most of that from the shorts and detours of a first routing pass and from a skipped hold repair; `signoff/pending` lists each miss with its figure. Its remaining checks (the SDC, constraint and exception checks, clocks, power, IR drop, routing and the record) had not finished when the working window ended, and the run was stopped, so static IR drop is still unmeasured. The bench figures, mutants and coverage
come from sign-off runs on the RTL of `3ea10c8`; the flow figures name their run and RTL.
The figures here are those of commit `28f464a`. `runs/` has the records and
`signoff/pending` every open item.

## Targets and results

| Target (Arles-RTR requirements) | Measured | Run |
|---|---|---|
| Core clock 1.06 GHz at SS, 0.63 V, 100 C, with OCV | after placement: -98.8 ps, TNS -10.7 ns on the frozen RTL with CI's repair cap (not met; better than -47 ps wanted at placement); -121 ps at the flow's cap on `3982626`; after the tree -227.3 ps on `2361469`; extracted after route-7's first routing pass -450.7 ps | place-15, place-12, cts-7, route-7 |
| Hold at FF | -23.1 ps (-16.4 ps at SS) after the tree's hold repair on the RTL of `2361469`; -120.7 ps (-132.2 ps at SS) extracted on route-7, whose global-route hold repair was skipped | cts-7, route-7 |
| AXI4-Lite at 530 MHz, synchronous with the core clock | clk_cfg paths met after placement (worst +165 ps) | place-6 |
| Scan shift at 100 MHz | shift-mode SDC passes `signoff --early`; all 16 chains (26,680 scan flops) shift their patterns through in simulation of the routed netlist (`scripts/check_scan_shift.tcl`) | early, route-7 |
| Modes func and shift; full scan and clock gating | 26,025 flops swapped to SDFH in 16 chains (one on clk_cfg); ICG clock gates behind `clock_gate` | place-6 |
| Uncertainty 30 ps setup, 8 ps hold | in the SDC; `signoff --early` sdc check passes | early on place-5 |
| Port budgets 470 / 380 / 755 ps | in the SDC from the mean clock arrival; `signoff --early` passes | early on place-5 |
| Outline 1.5:1 at 46% starting utilization | core 340.146 x 226.80 um (77,145 um2), die 342.306 x 228.96 um, fixed at RTL freeze from 18,795 um2 of cells and 16,685 um2 of macros | place-14 synthesis |
| South edge and link edges | pin-order file read by the floorplan script | place-6 |
| M1-M7 signal, M8/M9 power, a third of M7 reserved | 1,787 of 5,360 M7 tracks reserved in 15 stripes; zero global-route overflow on the new grid; 2 signal nets with wires in a stripe after the first routing pass (`scripts/check_targets.tcl`) | route-7 |
| SLVT at most 25% of cells | 13.4% of the routed cells (`scripts/check_targets.tcl`); 15.1% after placement of the frozen RTL | route-7, place-15 |
| Static IR drop within 3% | not measured: signoff-1 was stopped before its power and IR checks ran | signoff-1 |
| Head flit pin to pin at most 6 cycles | 5 cycles (`head_latency_cycles`) | bench `latency` |
| One flit per port per cycle | 99.4% (`port_throughput_pct`, goal 99) | bench `workload` |
| n flows merged give one flit every n-1 cycles | 100% of one flit per four cycles at five FP32 flows (`reduce_throughput_pct`, goal 99); two flows and every input pair 100% | bench `reduce` |
| About 50,000 cells | 119,155 cells at synthesis with `INT_LANES` = 4 (frozen RTL; see the specification, Size and RTL freeze) | place-14 synthesis |
| Testbench coverage, lines and branches at least 90% | 100% of 2,081 lines and 857 branches (`signoff run --only coverage` on the RTL of `3ea10c8`) | coverage |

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
| `make cts`, `make grt`, `make route`, `make finish` | clock tree with hold repair, global route with hold repair on its wires, detailed route, and filler with the final views and GDS (`build/arles_rtr/5_cts.odb`, `5_grt.odb`, `6_route.odb`, `6_final.odb`, `6_final.gds`), each with a time cap; detailed routing takes about 48 GB at its peak and 47 minutes for its first pass on 13 threads (run route-7), so it needs the machine to itself, jemalloc (Debian package `libjemalloc2`, preloaded by the Makefile) and some swap; `ARLES_DR_ITERATIONS` caps its optimization iterations (1 runs iterations 0 and 1); `ARLES_GRT_ALLOW_CONGESTION=1` lets a first pass go on from a global route with overflow |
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
