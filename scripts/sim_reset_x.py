#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from sim_models import CELL_NAME, cell_models, macro_models

PROJECT = Path(__file__).resolve().parent.parent

RING_PERIOD_NS = 1.111
AHB_PERIOD_NS = 5.0
SCAN_PERIOD_NS = 10.0
STOP_ID = 6

# Both pins rise between clock edges, so that neither release meets an edge
RING_RELEASE_NS = 60.3
AHB_RELEASE_NS = 61.7

# The filter clear takes 256 cycles after the reset ends, and the run goes well past it
RING_CYCLES_AFTER = 600

PHASES = ["in reset", "after reset"]


def top_ports(rtl_file, top):
    """[(direction, width, name)] of the top module, in order."""
    text = rtl_file.read_text()
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, flags=re.S)[0]
    ports = []
    for direction, high, low, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, width, name))
    return ports


def idle_value(name, width):
    """The value an idle input holds, with 'x' for an input the interface leaves free."""
    fixed = {
        "ahb_hsel": "1'b0",
        "ahb_htrans": "2'b00",
        "ahb_hready": "1'b1",
        "test_mode": "1'b0",
        "scan_en": "1'b0",
        "strap_stop_id": f"5'd{STOP_ID}",
    }
    if name in fixed:
        return fixed[name]
    if name.endswith("_v"):
        return "1'b0"
    return f"{width}'bx"


def output_checks(outputs):
    """[(name, domain, rule)] for every output. A rule names when the output may be unknown."""
    checks = []
    names = {name for _, name in outputs}
    for width, name in outputs:
        domain = "ahb" if name.startswith("ahb_") else "ring"
        if re.fullmatch(r"(gr|cr)_\w+_out_(req|snp|ack|dat)", name) and f"{name}_v" in names:
            checks.append((name, domain, f"payload while {name}_v is 0"))
        elif name == "ahb_hrdata":
            checks.append((name, domain, "payload outside a read data phase"))
        else:
            checks.append((name, domain, "never"))
    return checks


def bench(top, ports, checks):
    """Text of the bench that resets the design and counts unknown outputs."""
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module reset_x_bench;",
        "",
        "  // clocks",
        "  logic clk = 1'b0;",
        "  logic hclk = 1'b0;",
        "  logic scan_clk = 1'b0;",
        "",
        f"  always #({RING_PERIOD_NS / 2}) clk = !clk;",
        f"  always #({AHB_PERIOD_NS / 2}) hclk = !hclk;",
        f"  always #({SCAN_PERIOD_NS / 2}) scan_clk = !scan_clk;",
        "",
        "  // idle inputs",
        "  logic rst_n = 1'b0;",
        "  logic hresetn = 1'b0;",
    ]
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "hclk", "scan_clk", "rst_n", "hresetn"):
            lines.append(f"  logic [{width - 1}:0] {name} = {idle_value(name, width)};")
    lines += ["", "  // outputs"]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  logic [{width - 1}:0] {name};")
    lines += [
        "",
        f"  {top} dut (.*);",
        "",
        "  // Count the edges of each domain while its pin is low. A synchronous reset needs one edge to reach",
        "  // the flops, and the check starts after two.",
        "  int ring_reset_edges = 0;",
        "  int ahb_reset_edges = 0;",
        "  int ring_cycle = 0;",
        "  int ahb_cycle = 0;",
        "",
        "  always @(posedge clk) begin",
        "    ring_cycle <= ring_cycle + 1;",
        "    if (!rst_n) ring_reset_edges <= ring_reset_edges + 1;",
        "  end",
        "",
        "  always @(posedge hclk) begin",
        "    ahb_cycle <= ahb_cycle + 1;",
        "    if (!hresetn) ahb_reset_edges <= ahb_reset_edges + 1;",
        "  end",
        "",
        "  // Mark the data phase of an AHB read",
        "  logic read_data_phase = 1'b0;",
        "",
        "  always @(posedge hclk) begin",
        "    if (ahb_hreadyout) read_data_phase <= ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite;",
        "  end",
        "",
        "  // Record unknown outputs, by check and phase",
        f"  int unknown_count [{len(checks)}][2];",
        f"  int first_cycle [{len(checks)}][2];",
        "",
        "  task automatic note(int check, int phase, int cycle, bit unknown);",
        "    if (unknown) begin",
        "      if (unknown_count[check][phase] == 0) first_cycle[check][phase] = cycle;",
        "      unknown_count[check][phase]++;",
        "    end",
        "  endtask",
        "",
    ]
    for domain, clock, pin in (("ring", "clk", "rst_n"), ("ahb", "hclk", "hresetn")):
        lines += [
            f"  always @(negedge {clock}) begin",
            f"    if ({pin} || {domain}_reset_edges >= 2) begin",
        ]
        for index, (name, check_domain, rule) in enumerate(checks):
            if check_domain != domain:
                continue
            if rule == "never":
                unknown = f"$isunknown({name})"
            elif rule.startswith("payload while"):
                unknown = f"{name}_v === 1'b1 && $isunknown({name})"
            else:
                unknown = f"read_data_phase && ahb_hreadyout === 1'b1 && $isunknown({name})"
            lines.append(f"      note({index}, {pin} ? 1 : 0, {domain}_cycle, {unknown});")
        lines += ["    end", "  end", ""]
    lines += [
        "  // Reset both domains, release them apart and run idle",
        "  int ring_released_at;",
        "  int ahb_released_at;",
        "",
        "  initial begin",
        "    $display(\"Bench: rst_n and hresetn low from 0 ns\");",
        f"    #({RING_RELEASE_NS});",
        "    rst_n = 1'b1;",
        "    ring_released_at = ring_cycle;",
        "    $display(\"Bench: rst_n high at %0.1f ns, after %0d ring edges in reset\", $realtime, ring_reset_edges);",
        f"    #({AHB_RELEASE_NS - RING_RELEASE_NS});",
        "    hresetn = 1'b1;",
        "    ahb_released_at = ahb_cycle;",
        "    $display(\"Bench: hresetn high at %0.1f ns, after %0d AHB edges in reset\", $realtime, ahb_reset_edges);",
        f"    repeat ({RING_CYCLES_AFTER}) @(posedge clk);",
        "    $display(\"Bench: ran %0d ring cycles and %0d AHB cycles after release\", ring_cycle - ring_released_at,",
        "             ahb_cycle - ahb_released_at);",
        f"    for (int check = 0; check < {len(checks)}; check++) begin",
        "      for (int phase = 0; phase < 2; phase++) begin",
        "        $display(\"RESULT %0d %0d %0d %0d\", check, phase, unknown_count[check][phase], first_cycle[check][phase]);",
        "      end",
        "    end",
        "    $display(\"RELEASED %0d %0d\", ring_released_at, ahb_released_at);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset (Icarus, RTL).")
    parser.add_argument("--out", default=str(PROJECT / "build" / "sim" / "reset_x"), help="build folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a module file that stands in for the RTL file of the same module")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = []

    def judge(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        results.append(bool(ok))

    # Collect the RTL, with any stand-in files
    design = json.loads((PROJECT / "design.json").read_text())
    top = design["top"]
    rtl = [PROJECT / name for name in design["files"]]
    for replacement in map(Path, arguments.replace):
        module = re.search(r"^module\s+(\w+)", replacement.read_text(), flags=re.M)[1]
        matches = [index for index, path in enumerate(rtl) if re.search(rf"^module\s+{module}\b", path.read_text(), flags=re.M)]
        if not matches:
            sys.exit(f"Reset check: no RTL file holds module {module}")
        print(f"Reset check: {replacement} stands in for {rtl[matches[0]].relative_to(PROJECT)}")
        rtl[matches[0]] = replacement.resolve()

    # Gather the platform cells that the RTL instantiates, and the macro models
    used = set()
    for path in rtl:
        used |= {match[0] for match in CELL_NAME.finditer(path.read_text())}
    models, missing = cell_models(used)
    if missing:
        sys.exit(f"Reset check: no platform model for {', '.join(missing)}")
    (out / "cells.v").write_text(models)
    macros = macro_models(PROJECT, out)
    print(f"Reset check: {len(rtl)} RTL files, cell models for {', '.join(sorted(used))}, "
          f"macro models {', '.join(path.name for path in macros)}")

    # Write the bench
    ports = top_ports(next(path for path in rtl if path.stem == top), top)
    checks = output_checks([(width, name) for direction, width, name in ports if direction == "output"])
    (out / "reset_x_bench.sv").write_text(bench(top, ports, checks))

    # Build with Icarus
    print(f"Reset check: building {top} with Icarus in {out}")
    start = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-o", str(out / "reset_x.vvp"), "-s", "reset_x_bench",
                            *map(str, rtl), *map(str, macros), str(out / "cells.v"), str(out / "reset_x_bench.sv")],
                           capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    errors = [line for line in build.stderr.splitlines() if re.search(r"\berror\b|syntax error", line, flags=re.I)]
    judge(build.returncode == 0, f"Icarus builds the RTL in {time.time() - start:.0f} s"
          + (f": {len(errors)} errors, the first {errors[0]}" if errors else ""))

    # Catch ports that Icarus connects at a width other than their own
    # Icarus 13 reads a constant imported from a package by a wildcard import as one bit when it is a port
    # connection, so the port sees Z above bit 0.
    narrowed = [line for line in build.stderr.splitlines() if "expects" in line and "bit(s), given" in line]
    judge(not narrowed, "every port is connected at its own width" + (f": {narrowed[0]}" if narrowed else ""))
    warnings = [line for line in build.stderr.splitlines() if "warning" in line or "sorry" in line]
    print(f"Reset check: Icarus gave {len(warnings)} warnings, listed in {out / 'build.log'}")
    if build.returncode != 0:
        print(f"See {out / 'build.log'}")
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # Simulate
    print("Reset check: simulating")
    start = time.time()
    run = subprocess.run(["vvp", "-n", str(out / "reset_x.vvp")], capture_output=True, text=True, cwd=out)
    (out / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("Bench:"):
            print("Reset check: " + line.removeprefix("Bench: "))
    print(f"Reset check: simulation took {time.time() - start:.0f} s")
    released = re.search(r"^RELEASED (\d+) (\d+)$", run.stdout, flags=re.M)
    found = {(int(check), int(phase)): (int(count), int(cycle))
             for check, phase, count, cycle in re.findall(r"^RESULT (\d+) (\d+) (\d+) (-?\d+)$", run.stdout, flags=re.M)}
    judge(run.returncode == 0 and released and len(found) == 2 * len(checks), "the simulation runs to its end")
    if not released:
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # Judge every output in each phase
    release_cycle = {"ring": int(released[1]), "ahb": int(released[2])}
    for index, (name, domain, rule) in enumerate(checks):
        for phase, phase_name in enumerate(PHASES):
            count, cycle = found.get((index, phase), (0, 0))
            allowed = "" if rule == "never" else f" (unknown allowed as {rule})"
            text = f"{name} {phase_name}{allowed}"
            if count:
                text += f": unknown in {count} {domain} cycles, first in cycle {cycle - release_cycle[domain]} from release"
            judge(count == 0, text)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
