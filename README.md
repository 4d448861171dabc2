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

![The routed database of run a19, the current RTL laid out from synthesis with the balanced clock tree, before finishing and the swap round; signal wires only, without supply straps and filler](runs/route-a19.png)

**Status: not signed off.** The RTL under sign-off is that of commit 5f6ed17
(`doc/spec.rst`, RTL freeze), which has the function of 8d86b2f. The bench meets the workload goals and the
full-cache flit goals; the full-cache lookup goal stays open (654 against 990)
with its cause.

Its layout is run a19 (`runs/a19.rst`), the flow from synthesis of that RTL
(`make signoff`), whose clock tree gives the early taps and units pad buffers
up to a common arrival. The run is routed to no router violation (2 h 48 min at 8 threads, peak 43.1 GB); it has not been finished, extracted
by sign-off, swapped or signed off. At global route the flow's own timing
missed setup at SS by 70.0 ps on 1,822 endpoints spread over the block. On
the routed database with OpenRCX's parasitics (the flow's extractor, not
sign-off's), `make check-clock-tree` reads skew 48 / 41 / 40 ps, insertion 344 / 285 / 259 ps and 3,616 port registers within 24 / 20 / 18 ps of their mean at SS / TT / FF, each within its limit. The layout of the same RTL
before it, the functional ECO on run a18's routed database (run
rtl-eco4-a18, whole sign-off run final-rtl-eco4 with no verdict), kept run
a18's tree and missed skew, the port registers and setup; it is no stage of
the build now. The last whole sign-off run with a verdict is that of run
a18's final database (run final-a18, SIGNOFF FAIL). The targets below name
the run of each figure.
Hand-off views
and their check are in place (`doc/integration.rst`), and so are the B0
revision's ECO (`eco/b0.tcl`), its sign-off configuration and its own check;
both were tried on route-a6's database (`runs/views-a6.rst`,
`runs/b0-a6.rst`), and no view or B0 comes from a final database of A0 yet.
Every open item is listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ring clock, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns, slack >= 0 at sign-off | miss: run a19 -70.0 ps at SS on 1,822 endpoints (-34.7 ns in all) after the global route's repair, the flow's OpenSTA on global-route parasitics; its routed database has not been extracted by sign-off or swapped. The functional ECO before it read -29.6 ps at SS on 30 endpoints in sign-off (final-rtl-eco4) | `runs/a19.rst`, run a19, commit 81028f3; run final-rtl-eco4, commit 312fb2e |
| Hold at SS, TT and FF in both modes | >= 0 | run a19: +8.6 ps in func after the global route's repair (flow, both corners), shift mode +10.0 ps on the tree's placement parasitics; not signed off. The functional ECO before it met every hold item in sign-off (final-rtl-eco4: func +20.0 ps at SS, +6.0 at FF; shift +0.7 at SS) | `runs/a19.rst`, run a19; run final-rtl-eco4, commit 312fb2e |
| Clock skew, insertion at every corner | <= 80 ps, <= 350 ps | run a19: skew 48 / 41 / 40 ps, insertion 344 / 285 / 259 ps at SS / TT / FF on its routed database with OpenRCX's parasitics (one extraction, each corner's libraries; the flow's extractor, not sign-off's); on placement parasitics 31 ps and 339 ps at SS, at global route the clk register clock pins spread over 39.8 ps (305.0 to 344.9 ps); no sign-off parasitics yet. The functional ECO before it kept run a18's tree: skew 87 / 81 / 79 ps at SS / TT / FF (final-rtl-eco4); sign-off's clock slew at TT: 10 pins over 60 ps in final-a18 (worst 71.6 ps), not measured since | `make check-clock-tree`, `runs/a19.rst`, run a19, commit 1620e6e |
| Port registers within their mean arrival | <= 30 ps | run a19: 24 / 20 / 18 ps at SS / TT / FF (3,616 port registers, worst u_gr_eb.out_dat[229]) on its routed database with OpenRCX's parasitics; 11 ps at SS on placement parasitics. The functional ECO before it: 42 / 36 / 34 ps at SS / TT / FF (final-rtl-eco4, run a18's tree) | `make check-clock-tree`, `runs/a19.rst`, run a19, commit 1620e6e |
| Global port paths (500 ps external in A0, 610 ps in B0) | design target 360 ps before derate for both (specification, Port budgets) | no port-path figure of a database of the current RTL; miss: B0's only trial (b0-a6, ECO on route-a6) ended with one global port path 10.7 ps short at SS | `runs/b0-a6.rst` |
| SLVT share | <= 35% of cells | not measured on run a19; 5.8% (9,848 of 168,929 standard cells) on the functional ECO's final database (rtl-eco4-a18), 2.9% (4,561 of 156,541) on run a19's placement; the swap round stops its bulk swaps at 30% | `make check-cells`, run rtl-eco4-a18; `runs/a19.rst` |
| Utilization of the L-shaped core | 48% starting, at global placement (specification, Floorplan) | 49.7% at global placement (46,135 of 92,734 um2, run a19 and the CI run ci42 of commit 81028f3); after the tree and repairs 51.4% routed and 51.7% on the final database of an earlier RTL (route-a13, final-a13), which the floorplan check reports without judging | `scripts/check_floorplan.py`, run a19 |
| Routing layers | M1 to M7 | M2 to M7 signal, M7 top supply | `scripts/check_floorplan.py` |
| Detailed route | no violation | run a19: 0 router violations after 2 h 47 min 57 s at 8 threads (peak 43.1 GB), 1.970 m of signal wire, 2,076,902 vias; sign-off's routing check has not run on it. The functional ECO before it passed every routing item (final-rtl-eco3) | `runs/a19.rst`, run a19 |
| Request latency, cluster RD to global RD | <= 8 cycles | 5 cycles | bench `test=latency`, bench run of commit 8d86b2f |
| Filter lookups per 1,000 cycles | >= 990 | 993 (654 from full caches, open) | bench `test=workload` (`test=full_caches`), bench run of commit 8d86b2f |
| Inbound flits per 1,000 cycles | >= 990 | 993 (1,242 from full caches) | bench, bench run of commit 8d86b2f |
| Outbound flits per 1,000 cycles | >= 990 | 992 (1,271 from full caches) | bench, bench run of commit 8d86b2f |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, CI of commit 2c8a646 (run ci40) |
| Line and branch coverage | >= 90% | 99.8% of lines (1,165 of 1,167), 99.8% of branches (420 of 421) | `signoff --only coverage`, CI of commit 2c8a646 (run ci40) |
| Cells | about 50,000 (estimate), planned ceiling 100,000 | 148,741 after synthesis (42,489 um2 with the macros) for the current RTL (run a19); 131,007 for the first frozen RTL | run a19; commit 6b3a5b7 |
| IR drop | <= 3% per rail | not measured on run a19; the functional ECO's routed database of the same RTL read VDD 2.31% (16.2 mV at the buffer SRAM of slot 2), VSS 2.69% (18.9 mV at clkleaf_75), static (final-rtl-eco3), on the same grid | `runs/rtl-eco-a18.rst`, run final-rtl-eco3, commit 79450d3 |

## Using the repository

The project needs these tools, as installed on the ASAP7 machine: the
`signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (with `openroad` and
`yosys`, which has `read_slang` built in), Verilator 5, Icarus Verilog 13,
KLayout, and `rumur` (Debian package) for the protocol models. `build/` holds
every result and is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, testbench, mutants and coverage through `signoff`, the four-state reset simulation, the reset crossing check, the make target check, the flow through global placement with its floorplan and scan check, the scan shift through every chain of that netlist, `signoff --early`, and the failing inputs of the project's own checks |
| `make bench` | The testbench alone (twelve runs, about 3 minutes with the build) |
| `make synth`, `make floorplan`, `make place` | Synthesis, floorplan with macros, pins and grid, placement with scan stitching; each stage reruns only when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make final` | Clock tree (`flow/cts_tree.tcl`: an H-tree with pad buffers in front of the early taps and units) and timing repair on it, global route, detailed route with filler, then the swap round and the final database and GDS |
| `make pre-eco`, `make eco` | The routed database finished as the router left it (`build/flow/pre_eco/`) and extracted by sign-off, and the closing ECO on it: `flow/eco.tcl` repairs slew, setup and hold with those parasitics in a functional and a shift round, and `flow/eco_route.tcl` routes every signal net again from its guides (`ECO_ROUTE=changed` keeps the wires that the ECO left alone); `make eco-finish` finishes that database and extracts it by sign-off; `make swap` (`flow/eco_swap.tcl`) picks cells on failing setup paths, the launch and capture registers of the paths still failing, and the drivers of nets over the slew limit for SLVT with sign-off's parasitics, and drops any that a failing hold path goes through in functional mode, `flow/eco_swap_shift.tcl` drops those that a failing hold path goes through in shift mode, and `flow/eco_swap_apply.py` swaps them on the routed database with every wire kept, on the routed database as the router left it (`SWAP_FROM=pre_eco`, the default) or the closing ECO's (`SWAP_FROM=eco`); `make final` finishes the result |
| `make b0`, `make signoff-b0` | B0 by ECO on a copy of A0's final database (`eco/b0.tcl`: the `gr_eb_out_*` pins onto the edge below the notch, repair of the global port paths at 610 ps, route, final files), and its sign-off run with the own checks (`make check-b0` for the ECO's limits) |
| `make signoff` | The flow to GDS (`make route`, `make pre-eco`, `make swap`, `make final`, and global placement for the floorplan check), the whole sign-off run on the final database, and the own checks on it: floorplan and scan, clock tree with sign-off's parasitics, SLVT share, scan shift of the final netlist and the reset simulation (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-targets`, `make check-targets-test` | A dry run (`make -n`) of every target that `make help` or this README names, in a copy of the tracked files with no `build/` folder, and a check that each commit that the flow exports is in the clone; targets that need `DB=` or other variables are listed as not run. The test names the final folder by a relative path, for which no rule exists, and passes only when the check fails on `make signoff` |
| `make sim-reset`, `make sim-scan NETLIST=...` | Four-state reset simulation of the RTL, scan shift through every chain of a netlist |
| `make check-reset-crossings` | No asynchronously asserted reset in the load of a register that crosses between the clocks as qualified data |
| `make check-clock-tree DB=...`, `make check-cells DB=...` | Skew, insertion, port registers and gated leaves of the clock tree at each corner; SLVT share |
| `make views DB=... SPEF_DIR=... VIEWS=...` | Hand-off views of a routed database: GDS, abstract, timing models at SS, TT and FF, netlists, parasitics and SDC by mode (`doc/integration.rst`) |
| `make views-check VIEWS=...`, `make views-check-test VIEWS=...` | Timing models against the flat timing of the routed block at each corner; the same check on a model written from the functional SDC as it stands, which must fail |
| `make model` | The Murphi protocol models (outside CI, about 4 minutes) |

The test command is `make ci`. On a clean clone of commit 81028f3 with an
empty HOME it passed its 12 steps in 28 minutes on this machine (run ci42,
beside run a19's global route); on 2c8a646 in 31 minutes (run ci40);
on 79450d3 it passed 10 steps in 24 minutes (run ci36); on b89e85d it took 34
minutes (run ci34) and on 0405aa8 35 minutes (run ci33);
earlier it took 31 minutes (commit 70e661a, while the closing ECO's route ran at
8 threads beside it); on commit 8a9499d it took 34 minutes: the function
checks with mutants and coverage 13, the flow through global placement 13, the
scan shift 2 and `signoff --early` 6. The flow put the cells and taps at 49.5% of
the L-shaped core at global placement.

`make signoff` from an empty `build/` runs the whole flow from synthesis
(about 8 hours of this machine before the sign-off run), so it resumes from
the last stage whose inputs are unchanged. Run a19, on the current RTL from
an empty `build/` at 4 threads to the tree and 8 from the global route:
synthesis to placement 14 minutes, the tree 4 minutes, its repair with the
shift-mode hold round 22 minutes, the global route 1 h 10 min and the
detailed route with filler 2 h 58 min (peak 44.2 GB). Run a18, on the RTL
before the read room's change with the same later stages: finishing 15 minutes,
sign-off's extraction 18 minutes, the swap round 14 minutes, the final stage
11 minutes and the whole sign-off run 2 h 27 min at `-j 8` (final-a18). The
detailed route needs the machine's memory to itself. The functional ECO that
laid out the current RTL on run a18's routed database before run a19
(`flow/rtl_eco.tcl`, `scripts/eco_find_nets.py`) is no stage of the build;
its make targets, eco-base and rtl-eco, are those of commit d2846ae. B0's stages
(`make b0`, `make signoff-b0`) have not run on a final database of A0 yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bluebell_rb` is the top |
| `models/` | Simulation model of the buffer SRAM with the 1R1W ports of its LEF |
| `tb/`, `tests/cases/` | Self-checking testbench, reference model and race scenarios |
| `model/` | Murphi models of the messages and of the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, B0's `func` mode with the 610 ps global budgets, the scan-port constraints that only the flow reads, and the modes without input drivers for the hand-off views |
| `flow/` | ORFS settings, the Tcl stages from floorplan to placement with scan stitching, and the clock-tree hooks |
| `eco/` | The B0 ECO on A0's final database and its make rules |
| `signoff/` | Sign-off configurations of A0 and B0, locked limits and the open items |
| `scripts/` | CI steps, the floorplan, clock-tree and cell checks, the reset and scan simulations, the IR feed points, and the net finder of the functional ECO of commit d2846ae (outside the build) |
| `doc/` | Specification, interface, design review, verification guide, model notes and integration notes |
| `runs/` | Run table, run records and the layout picture |
