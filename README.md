# Arles-RTR

Arles-RTR is the collective-capable mesh router and network interface of one tile of an ML
training accelerator, built on ASAP7 for a 1.06 GHz core clock. It is one of 256 tiles in a
16x16 mesh. A five-port router moves 256-bit flits over credit-based links with two virtual
channels, forks multicast flits to all matching outputs at once and merges converging
reduction flits, with FP32 and BF16 operations offloaded to the cluster's FPUs and integer
operations in its own unit. The network interface maps the cluster's AXI4 master and slave
ports to flits. The block is one flat level, `arles_rtr`, with 14 SRAM macros.

![Placed layout](runs/layout_place.png)

STATUS

## Targets and results

RESULTS

## Building

The tools are those of the `chip` machine: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (Debian package), Python 3, GNU make, and the `signoff` command,
which is the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and can be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design and bench groups with mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check (also its run on a bad input) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | one flow stage each, saving `build/arles_rtr/N_stage.*`; a stage reruns only when the content of its inputs changes |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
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
| `flow/` | the Tcl flow: settings, setup, synthesis, floorplan, power grid, placement, pin order |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design-review table |
| `runs/` | run table, run records and layout picture |
| `tests/cases/` | inputs that the project's own checks are tested with |
