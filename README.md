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

![A0 after detailed routing (run a2)](runs/a2.png)

**Status: not signed off.** The RTL is frozen at commit 7039fd9, and the
outline of 364 x 300 um gives 47.8% utilization with its measured area. The
first pass of the frozen RTL (run a2) reached a routed database and GDS, and
the whole sign-off run on it in both modes ended with SIGNOFF FAIL
(`runs/a2.rst`, figures in `runs/signoff.csv`): the routing check, which had
not reported before, failed unlisted, and it is now listed. The pass went to
routing with the stock clock tree unrepaired and stopped detailed routing
after its first iteration, so skew, insertion, setup, hold, routing, LVS
shorts and DRC are open, and IR drop misses its limit at the buffer SRAMs.
The testbench, coverage, mutants, gate-level simulation, equivalence,
crossings, structure, placement, grid, macros and power pass. Every open item
is listed in `signoff/pending`. The next pass (run a3, `runs/a3.rst`) builds
the project's own clock tree and repairs setup and hold on it before routing.
Its first detailed-route iteration left 55,152 violations in 34 minutes (a2:
89,440 in 81), and sign-off's slack check on it gave -156 ps of setup at SS
and -50 ps of hold at FF in functional mode. Its netlist gave 1,752 clock nets
the names of instances. The flow no longer does that, and the next pass
rebuilds the tree before a whole sign-off run.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ring clock, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns, slack >= 0 at sign-off | -250 ps, 9,543 endpoints (sign-off of a2: unrepaired stock tree, route stopped after its first iteration); +1.0 ps after repair on the scripted tree of a3 (placement parasitics, SS and FF) | `runs/a2.rst`, run signoff-a2; `runs/a3.rst` |
| Hold at FF | >= 0 | -112 ps, 9,073 endpoints (-134 ps at SS), unrepaired (sign-off of a2); -14.3 ps, 44 endpoints after repair in a3 (placement parasitics) | `runs/a2.rst`, run signoff-a2; `runs/a3.rst` |
| Clock skew, insertion at every corner | <= 80 ps, <= 350 ps | 239 / 173 / 138 ps and 605 / 448 / 363 ps at SS / TT / FF (stock tree of a2, routed, sign-off parasitics); 78 / 67 / 62 ps and 388 / 325 / 293 ps with the scripted tree of a3 after repair (placement parasitics) | `make check-clock-tree`, `runs/a2.rst`, `runs/a3.rst` |
| Global port paths (A0 budget 500 ps) | design target 400 ps | input to flop 316 ps, flop to output 402 ps (ideal clocks) | `runs/place-a0.rst`, commit d753acd |
| SLVT share | <= 35% of cells | 6.7% (routed, run a2) | `make check-cells`, `runs/a2.rst` |
| Utilization of the L-shaped core | 48% starting | 47.8% at global placement of the frozen RTL, 364 x 300 um | run freeze, `doc/spec.rst` (RTL freeze) |
| Routing layers | M1 to M7 | M2 to M7 signal, M7 top supply | `scripts/check_floorplan.py` |
| Request latency, cluster RD to global RD | <= 8 cycles | 5 cycles | bench `test=latency`, commit 7039fd9 |
| Filter lookups per 1,000 cycles | >= 990 | 964 (310 from full caches) | bench `test=workload` (`test=full_caches`), commit 7039fd9 |
| Inbound flits per 1,000 cycles | >= 990 | 964 (603 from full caches) | bench, commit 7039fd9 |
| Outbound flits per 1,000 cycles | >= 990 | 963 (610 from full caches) | bench, commit 7039fd9 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 26 of 30, 18 of 20 | `signoff --only mutants`, commit 7039fd9 |
| Line and branch coverage | >= 90% | 99.8% of lines, 99.7% of branches | `signoff --only coverage`, commit 5b4e143 |
| Cells | about 50,000 (estimate), planned ceiling 100,000 | 132,673 after synthesis (40,742 um2 with the macros); 131,007 with state encodings kept | run freeze, commit 7039fd9; commit 6b3a5b7 |
| IR drop | <= 3% per rail | 3.66% on VDD, 4.00% on VSS, worst at the buffer SRAMs (sign-off, feed points at the M8 crossings) | `runs/a2.rst`, run signoff-a2 |

## Using the repository

The project needs these tools, as installed on the ASAP7 machine: the
`signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (with `openroad` and
`yosys`, which has `read_slang` built in), Verilator 5, Icarus Verilog 13,
KLayout, and `rumur` (Debian package) for the protocol models. `build/` holds
every result and is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, testbench, mutants and coverage through `signoff`, the four-state reset simulation, the flow through global placement with its floorplan and scan check, the scan shift through every chain of that netlist, `signoff --early`, and the failing inputs of the project's own checks |
| `make bench` | The testbench alone (eleven runs, about 2 minutes with the build) |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan with macros, pins and grid, placement with scan stitching; each stage reruns only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make final` | Clock tree (`flow/cts_tree.tcl`) and timing repair on it, global route, detailed route with filler, final database and GDS |
| `make signoff` | The flow to GDS, the whole sign-off run on the final database, and the own checks on it: floorplan and scan, clock tree with sign-off's parasitics, SLVT share, scan shift of the final netlist and the reset simulation (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make sim-reset`, `make sim-scan NETLIST=...` | Four-state reset simulation of the RTL, scan shift through every chain of a netlist |
| `make check-clock-tree DB=...`, `make check-cells DB=...` | Skew, insertion, port registers and gated leaves of the clock tree at each corner; SLVT share |
| `make model` | The Murphi protocol models (outside CI, about 4 minutes) |

The test command is `make ci`. On a clean clone with an empty HOME it took 29
minutes on this machine (commit 75738ef): the function checks 11, the flow
through global placement 11, the scan shift 2 and `signoff --early` 5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bluebell_rb` is the top |
| `models/` | Simulation model of the buffer SRAM with the 1R1W ports of its LEF |
| `tb/`, `tests/cases/` | Self-checking testbench, reference model and race scenarios |
| `model/` | Murphi models of the messages and of the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, and the scan-port constraints that only the flow reads |
| `flow/` | ORFS settings, the Tcl stages from floorplan to placement with scan stitching, and the clock-tree hooks |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `scripts/` | CI steps, the floorplan, clock-tree and cell checks, the reset and scan simulations, and the IR feed points |
| `doc/` | Specification, interface, design review, verification guide and model notes |
| `runs/` | Run table, run records and the layout picture |
