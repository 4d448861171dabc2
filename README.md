# Bluebell-RB

Bluebell-RB is the cluster-to-global ring bridge and snoop filter of a 64-core
server processor. It is one stop on the bidirectional cluster ring of a
four-core cluster and one stop on the 32-stop bidirectional global ring, and it
keeps an inclusive snoop filter of the cluster's four 256 KB L2 caches in eight
address-hashed banks (one `fakeram7_256x256` each). Inbound data waits in four
`fakeregfile_64x64` SRAMs, and a transaction tracker resolves races between
snoops, fills and back-invalidations. The block is implemented flat on ASAP7
at 900 MHz at the SS corner, in an L-shaped outline whose northeast notch holds
the cluster's power-management controller.

![Placed A0 layout on the first-cut outline](runs/place-a0.png)

**Status: not signed off.** The full-size trial netlist is placed at 900 MHz
with positive setup slack at SS. Clock tree, routing, GDS and the whole
sign-off run are the next stage, and the RTL is not frozen. Every open item is
listed in `signoff/pending`: the workload figures (988 against 990), one
mutant short of the bar (25 of 30), and the utilization of the first-cut
outline.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ring clock, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns, slack >= 0 at sign-off (placed: within 5%, -55 ps) | WNS +13.7 ps, TNS 0 after detailed placement (ideal clocks) | `runs/place-a0.rst`, commit d753acd |
| Hold at FF | >= 0 | not measured yet (after the clock tree) | open |
| Clock skew, insertion | <= 80 ps, <= 350 ps | not measured yet (clock tree is the next stage) | open |
| Global port paths (A0 budget 500 ps) | design target 400 ps | input to flop 316 ps, flop to output 402 ps | `runs/place-a0.rst`, commit d753acd |
| SLVT share | <= 35% of cells | 5.9% after placement | `runs/place-a0.rst`, commit d753acd |
| Utilization of the L-shaped core | 48% starting | 64.2% on the 320 x 255 um first cut (outline is resized at RTL freeze) | `runs/place-a0.rst`, commit d753acd |
| Routing layers | M1 to M7 | M2 to M7 signal, M7 top supply (floorplan check) | `scripts/check_floorplan.py` |
| Request latency, cluster RD to global RD | <= 8 cycles | 5 cycles | bench `test=latency`, commit b9c3f11 |
| Filter lookups per 1,000 cycles | >= 990 | 988 | bench `test=workload`, commit b9c3f11 |
| Inbound flits per 1,000 cycles | >= 990 | 988 | bench `test=workload`, commit b9c3f11 |
| Outbound flits per 1,000 cycles | >= 990 | 989 | bench `test=workload`, commit b9c3f11 |
| Cells | about 50,000 (estimate), planned ceiling 100,000 | 133,536 after synthesis (40,930 um2 with the macros) | `runs/place-a0.rst`, commit d753acd |
| IR drop | <= 3% per rail | not measured yet | open |

## Using the repository

The project needs these tools, as installed on the ASAP7 machine: the
`signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (with `openroad` and
`yosys`, which has `read_slang` built in), Verilator 5, Icarus Verilog,
KLayout, and `rumur` (Debian package) for the protocol models. `build/` holds
every result and is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, testbench and mutants through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | The testbench alone (twelve runs, about 90 s with the build) |
| `make synth`, `make floorplan`, `make place` | The flow stages; each stage reruns only when the content of its inputs changes |
| `make model` | The Murphi protocol models (outside CI, about 4 minutes) |

The test command is `make ci`. On a clean checkout with an empty HOME, the flow
through global placement took 20.5 minutes, `signoff --early` 6 minutes and the
floorplan test 10 seconds; the function step with mutants takes about 9
minutes, so CI takes about 36 minutes on this machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bluebell_rb` is the top |
| `models/` | Simulation model of the buffer SRAM with the 1R1W ports of its LEF |
| `tb/`, `tests/cases/` | Self-checking testbench, reference model and race scenarios |
| `model/` | Murphi models of the messages and of the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to placement |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `scripts/` | CI steps and the floorplan check |
| `doc/` | Specification, interface, design review, verification guide and model notes |
| `runs/` | Run table, run records and the layout picture |
