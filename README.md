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

![The final database of the current RTL: the functional ECO on run a18's routed database after its route and swap round (run rtl-eco4-a18, RTL of 5f6ed17); signal wires only, without supply straps and filler](runs/final-rtl-eco4.png)

**Status: not signed off.** The RTL under sign-off is that of commit 5f6ed17
(`doc/spec.rst`, RTL freeze), which has the function of 8d86b2f. The bench meets the workload goals and the
full-cache flit goals; the full-cache lookup goal stays open (654 against 990)
with its cause.

Its layout is A0's routed database of run a18 (RTL of commit 5e2cb2a,
`runs/route-a15.rst`, `runs/final-a18.rst`) with the RTL's change to the
inbound buffer's read room made on it by a functional ECO of 14 cells and 5
repeaters, hold repair in shift mode (262 buffers), a route of every signal
net from its guides and 854 threshold-voltage swaps for setup (`make
rtl-eco`, `make swap`, `make final`; run rtl-eco4-a18,
`runs/rtl-eco-a18.rst`). The whole sign-off run of its final database with
`--record` (run final-rtl-eco4) had not ended when this was written; of the
checks it had ended, setup misses by 29.6 ps at SS on 30 endpoints, all
behind the ECO's read room in the inbound buffer, and 4 to 5 pins of one
base net exceed the slew limit by up to 3.1 ps; every other ended check
passes, hold included. The clock tree of run a18 misses its skew and
port-register limits (`make check-clock-tree`). The last whole sign-off run
with a verdict is that of run a18's final database (run final-a18, SIGNOFF
FAIL), whose figures the targets below give where no later one exists.
Hand-off views
and their check are in place (`doc/integration.rst`), and so are the B0
revision's ECO (`eco/b0.tcl`), its sign-off configuration and its own check;
both were tried on route-a6's database (`runs/views-a6.rst`,
`runs/b0-a6.rst`), and no view or B0 comes from a final database of A0 yet.
Every open item is listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ring clock, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns, slack >= 0 at sign-off | miss: -29.6 ps at SS on 30 endpoints (0.322 ns in all), +146.7 ps at TT, +170.4 ps at FF in func (both an output port path to scan_out[12]), on the functional ECO's final database (final-rtl-eco4): every failing endpoint lies behind the ECO's read room in the inbound buffer, launched by u_cr_cw.eject_dat[14] or u_cr_ccw.eject_dat[14]; the worst path crosses about 80 um twice and its launch clock arrives 83 ps after its capture clock (`runs/rtl-eco-a18.rst`); -115.2 ps on 229 endpoints before the swap round; run a18's final database of RTL 5e2cb2a read +11.8 ps at SS (final-a18) | `runs/rtl-eco-a18.rst`, run final-rtl-eco4, commit 312fb2e |
| Hold at SS, TT and FF in both modes | >= 0 | met on the functional ECO's final database: func +20.0 ps at SS, +16.7 at TT, +6.0 at FF; shift +0.7 ps at SS (input port ahb_hwdata[5]), +16.4 at TT, +6.0 at FF (final-rtl-eco4) | `runs/rtl-eco-a18.rst`, run final-rtl-eco4, commit 312fb2e |
| Clock skew, insertion at every corner | <= 80 ps, <= 350 ps | miss: skew 87 / 81 / 79 ps, insertion 339 / 288 / 264 ps at SS / TT / FF on the functional ECO's final database (`make check-clock-tree` with sign-off's parasitics of run final-rtl-eco4; the swap list names no clock-tree buffer or clock gate); run a18's routed database read 89 and 341 ps at SS, so the tree of a18 brings it; sign-off's clocks check had not ended in final-rtl-eco4 (final-a18: 10 clock pins over 60 ps of slew at TT, worst 71.6 ps) | `make check-clock-tree`, run rtl-eco4-a18, commit 312fb2e |
| Port registers within their mean arrival | <= 30 ps | miss: 42 / 36 / 34 ps at SS / TT / FF (3,616 port registers, worst u_gr_eb.out_dat[278]) on the functional ECO's final database, 42 ps at SS on run a18's routed database | `make check-clock-tree`, run rtl-eco4-a18, commit 312fb2e |
| Global port paths (500 ps external in A0, 610 ps in B0) | design target 360 ps before derate for both (specification, Port budgets) | no port-path figure of a database of the current RTL; miss: B0's only trial (b0-a6, ECO on route-a6) ended with one global port path 10.7 ps short at SS | `runs/b0-a6.rst` |
| SLVT share | <= 35% of cells | 5.8% (9,848 of 168,929 standard cells) on the functional ECO's final database | `make check-cells`, run rtl-eco4-a18, commit 312fb2e |
| Utilization of the L-shaped core | 48% starting, at global placement (specification, Floorplan) | 49.9% at global placement for RTL 5e2cb2a, whose layout the current one keeps (run a18); after the tree and repairs 51.4% routed and 51.7% on the final database of the previous RTL (route-a13, final-a13), which the floorplan check reports without judging | `scripts/check_floorplan.py`, commit afa3f3c |
| Routing layers | M1 to M7 | M2 to M7 signal, M7 top supply | `scripts/check_floorplan.py` |
| Detailed route | no violation | 0 router violations after 2 h 43 min 26 s, peak 42.4 GB at 8 threads, on the functional ECO's database with every signal net routed again from its guides (rtl-eco4-a18; 1.981 m of wire, 2,072,131 vias); sign-off's routing check had not ended on its final database in final-rtl-eco4; the previous layout of the same RTL passed every item (final-rtl-eco3, 0 of 173,137 signal nets open) | `runs/rtl-eco-a18.rst`, runs rtl-eco4-a18 and final-rtl-eco3, commit 312fb2e |
| Request latency, cluster RD to global RD | <= 8 cycles | 5 cycles | bench `test=latency`, bench run of commit 8d86b2f |
| Filter lookups per 1,000 cycles | >= 990 | 993 (654 from full caches, open) | bench `test=workload` (`test=full_caches`), bench run of commit 8d86b2f |
| Inbound flits per 1,000 cycles | >= 990 | 993 (1,242 from full caches) | bench, bench run of commit 8d86b2f |
| Outbound flits per 1,000 cycles | >= 990 | 992 (1,271 from full caches) | bench, bench run of commit 8d86b2f |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, CI of commit 2c8a646 (run ci40) |
| Line and branch coverage | >= 90% | 99.8% of lines (1,165 of 1,167), 99.8% of branches (420 of 421) | `signoff --only coverage`, CI of commit 2c8a646 (run ci40) |
| Cells | about 50,000 (estimate), planned ceiling 100,000 | 147,670 after synthesis (42,412 um2 with the macros) for the current RTL; 148,780 for 5e2cb2a, whose layout the ECO edits; 131,007 for the first frozen RTL | run rtl-eco-a18; run a18 (`runs/route-a15.rst`); commit 6b3a5b7 |
| IR drop | <= 3% per rail | sign-off's ir check had not ended on the final database of rtl-eco4-a18 (final-rtl-eco4); the previous layout of the same RTL read VDD 2.31% (16.2 mV at the buffer SRAM of slot 2), VSS 2.69% (18.9 mV at clkleaf_75), static (final-rtl-eco3) | `runs/rtl-eco-a18.rst`, run final-rtl-eco3, commit 79450d3 |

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

The test command is `make ci`. On a clean clone of commit 2c8a646 with an
empty HOME it passed its 12 steps in 31 minutes on this machine (run ci40,
beside a `make signoff` of a clean clone in A0's clock tree and global route);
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
shift-mode hold round 22 minutes. Run a18, on the RTL before the read room's
change with the same stages: the global route 1 h 31 min, the detailed route
with filler 2 h 52 min at 8 threads (peak 42.8 GB), finishing 15 minutes,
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
