#!/usr/bin/env python3
# Reset reach into qualified crossings

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from collections import deque
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Wrappers read as black boxes, so the platform cells and macros behind them are never needed
BLACK_BOXES = ["clock_gate", "reset_synchronizer", "filter_sram", "buffer_sram"]

SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}

COMBINATIONAL = {
    "$buf", "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$concat", "$slice",
}


def stubs(files):
    """Text of an empty module for each black box, cut from the header of its RTL file."""
    parts = []
    for name in BLACK_BOXES:
        for path in files:
            header = re.search(rf"^module\s+{name}\b.*?\)\s*;", path.read_text(), flags=re.S | re.M)
            if header:
                parts.append(header[0] + "\nendmodule\n")
                break
        else:
            sys.exit(f"Reset crossing check: no RTL file holds module {name}")
    return "\n".join(parts)


def qualified_registers(config):
    """Register names of the configuration's qualified crossings."""
    crossings = tomllib.loads(config.read_text()).get("crossing", [])
    names = [name for crossing in crossings if crossing.get("scheme") == "qualified" for name in crossing.get("from", [])]
    if not names:
        sys.exit(f"Reset crossing check: {config} has no qualified crossing")
    return names


class Netlist:
    """Flat netlist of the top module, indexed by bit."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.inputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "input"
                       for bit in port["bits"]}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"Reset crossing check: cell {name} of type {cell['type']} has no port directions")
            for pin, direction in directions.items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = (name, pin)
        self.names = {}
        self.bits = {}
        for name, net in module["netnames"].items():
            self.bits[name] = net["bits"]
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or len(label) < len(self.names[bit]):
                        self.names[bit] = label

    def name(self, bit):
        return self.names.get(bit, str(bit))

    def fan_in(self, cell_name):
        """Input bits that a cell passes on through logic alone, [] for one that holds state, None if unknown."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind in SEQUENTIAL or kind in BLACK_BOXES:
            return []
        if kind in COMBINATIONAL:
            return [bit for pin, direction in cell["port_directions"].items() if direction == "input"
                    for bit in cell["connections"][pin]]
        if kind == "$memrd_v2":
            if int(cell["parameters"]["CLK_ENABLE"], 2):
                return []
            return cell["connections"]["ADDR"] + cell["connections"]["EN"]
        return None

    def trace(self, start, resets):
        """Walk the combinational fan-in of the start bits back to flops, ports and black boxes.

        Returns the number of cells passed, the path from each reset reached and the problems found.
        """
        parent = {bit: None for bit in start if isinstance(bit, int)}
        queue = deque(parent)
        cells = set()
        reached = {}
        problems = []
        while queue:
            bit = queue.popleft()
            if bit in resets:
                path = [bit]
                while parent[path[-1]] is not None:
                    path.append(parent[path[-1]])
                reached.setdefault(resets[bit], path)
                continue
            if bit in self.inputs:
                continue
            if bit not in self.driver:
                problems.append(f"undriven net {self.name(bit)}")
                continue
            cell_name = self.driver[bit][0]
            sources = self.fan_in(cell_name)
            if sources is None:
                problems.append(f"cell {cell_name} of unknown type {self.cells[cell_name]['type']}")
                continue
            if sources:
                cells.add(cell_name)
            for source in sources:
                if isinstance(source, int) and source not in parent:
                    parent[source] = bit
                    queue.append(source)
        return len(cells), reached, problems

    def clock(self, bit, gates, roots, problems):
        """Follow a clock pin back to the ports, collecting the clock gates on the way."""
        while True:
            if bit in self.inputs:
                roots.add(self.inputs[bit])
                return
            if bit not in self.driver:
                problems.append(f"undriven clock net {self.name(bit)}")
                return
            cell_name = self.driver[bit][0]
            cell = self.cells[cell_name]
            if cell["type"] == "clock_gate":
                if cell_name not in gates:
                    gates.append(cell_name)
                bit = cell["connections"]["clk"][0]
            elif cell["type"] == "$buf":
                bit = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
            elif cell["type"] == "$mux":
                # The clock root mux picks the shift clock in test mode, and its select is no load enable
                index = cell["connections"]["Y"].index(bit)
                self.clock(cell["connections"]["A"][index], gates, roots, problems)
                bit = cell["connections"]["B"][index]
            else:
                problems.append(f"clock net {self.name(bit)} driven by {cell_name} of type {cell['type']}")
                return


def main():
    parser = argparse.ArgumentParser(description="Check that no asynchronously asserted reset (the rst output of a "
                                                 "reset synchronizer) reaches, through logic alone, the clock gate "
                                                 "enable or the D input of a qualified crossing register.")
    parser.add_argument("--config", default=str(PROJECT / "signoff" / "bluebell_rb.toml"),
                        help="sign-off configuration that lists the crossings")
    parser.add_argument("--out", default=str(PROJECT / "build" / "checks" / "reset-crossings"), help="build folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a module file that stands in for the RTL file of the same module")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = []

    def judge(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        results.append(bool(ok))

    def finish():
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 0 if results and all(results) else 1

    # Collect the RTL, with any stand-in files
    design = json.loads((PROJECT / "design.json").read_text())
    top = design["top"]
    rtl = [PROJECT / name for name in design["files"]]
    for replacement in map(Path, arguments.replace):
        module = re.search(r"^module\s+(\w+)", replacement.read_text(), flags=re.M)[1]
        matches = [index for index, path in enumerate(rtl) if re.search(rf"^module\s+{module}\b", path.read_text(), flags=re.M)]
        if not matches:
            sys.exit(f"Reset crossing check: no RTL file holds module {module}")
        print(f"Reset crossing check: {replacement} stands in for {rtl[matches[0]].relative_to(PROJECT)}")
        rtl[matches[0]] = replacement.resolve()

    # Read the crossings
    config = Path(arguments.config)
    registers = qualified_registers(config)
    print(f"Reset crossing check: {len(registers)} qualified crossing registers in {config.name}: {', '.join(registers)}")

    # Elaborate with the wrappers as black boxes
    (out / "black_boxes.sv").write_text(stubs(rtl))
    boxed = [path for path in rtl if not any(re.search(rf"^module\s+{name}\b", path.read_text(), flags=re.M)
                                             for name in BLACK_BOXES)]
    options = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    script = "\n".join([
        f"read_slang {options} --top {top} {out / 'black_boxes.sv'} {' '.join(map(str, boxed))}",
        f"hierarchy -check -top {top}",
        "proc",
        f"write_json {out / 'netlist.json'}",
        "",
    ])
    (out / "read.ys").write_text(script)
    print(f"Reset crossing check: elaborating {top} from {len(boxed)} RTL files with Yosys, "
          f"black boxes {', '.join(BLACK_BOXES)}")
    start = time.time()
    for name in ("netlist.json", "read.log"):
        (out / name).unlink(missing_ok=True)
    try:
        read = subprocess.run(["yosys", "-q", "-l", str(out / "read.log"), str(out / "read.ys")],
                              capture_output=True, text=True, cwd=PROJECT)
    except FileNotFoundError:
        judge(False, "Yosys is not installed")
        return finish()
    log = (out / "read.log").read_text(errors="replace").splitlines() if (out / "read.log").exists() else []
    errors = [line for line in log if re.search(r"\berror\b:|^ERROR", line)]
    warnings = [line for line in log if re.search(r"\bwarning\b:|^Warning", line)]
    judge(read.returncode == 0 and (out / "netlist.json").exists(),
          f"Yosys elaborates {top} in {time.time() - start:.0f} s with {len(warnings)} warnings"
          + (f": {errors[0]}" if errors else ""))
    if not results[-1]:
        print(f"See {out / 'read.log'}")
        return finish()
    netlist = Netlist(json.loads((out / "netlist.json").read_text())["modules"][top])

    # Find the reset sources
    resets = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "reset_synchronizer":
            bit = cell["connections"]["rst"][0]
            resets[bit] = f"{netlist.name(bit)} ({name}.rst)"
    judge(resets, f"asynchronously asserted resets found: {', '.join(sorted(resets.values())) or 'none'}")

    # Check each register
    for register in registers:
        if register not in netlist.bits:
            judge(False, f"{register} is not a net of the elaborated design")
            continue
        bits = set(netlist.bits[register])
        flops = {}
        for bit in bits:
            cell_name, pin = netlist.driver.get(bit, (None, None))
            if cell_name is None or netlist.cells[cell_name]["type"] not in SEQUENTIAL:
                flops = None
                break
            flops.setdefault(cell_name, []).append(netlist.cells[cell_name]["connections"][pin].index(bit))
        if not flops:
            judge(False, f"{register} is not held in flops")
            continue

        # Gather the load controls: the clock gates on the clock path, then every other flop pin
        gates = []
        roots = set()
        problems = []
        pins = []
        data = []
        for cell_name, indices in flops.items():
            cell = netlist.cells[cell_name]
            for pin, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                if pin == "CLK":
                    netlist.clock(cell["connections"][pin][0], gates, roots, problems)
                    continue
                if pin not in pins:
                    pins.append(pin)
                if pin in ("D", "AD"):
                    data += [cell["connections"][pin][index] for index in indices]
                else:
                    data += cell["connections"][pin]
        print(f"Reset crossing check: {register} is {len(bits)} flop{'s' if len(bits) > 1 else ''} clocked from "
              f"{' or '.join(sorted(roots)) or 'nothing found'} through {', '.join(gates) or 'no clock gate'}")
        for problem in problems:
            judge(False, f"{register}: {problem}")
        controls = []
        for gate in gates:
            for pin in ("enable", "test_enable"):
                bit = netlist.cells[gate]["connections"][pin][0]
                controls.append((f"{gate} {pin} ({netlist.name(bit)})", [bit]))
        controls.append((f"{', '.join(pins)} of the flops", data))

        # Judge each control
        # The rule leaves out the request flop on purpose. hrst or rst is asserted between clock edges, so
        # a load control that sees it can disagree with any other flop of the same edge, and the held access
        # then no longer matches the request that qualifies it.
        for label, start in controls:
            count, reached, problems = netlist.trace(start, resets)
            for problem in problems:
                judge(False, f"{register}: {label} has {problem} in its fan-in")
            for reset, path in sorted(reached.items()):
                steps = dict.fromkeys(netlist.name(bit) for bit in path if bit in netlist.names)
                judge(False, f"{register}: {label} is reached by {reset} along {' -> '.join(steps)}")
            if not problems and not reached:
                judge(True, f"{register}: {label} has no reset in its fan-in of {count} cell{'s' if count != 1 else ''}")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
