#!/usr/bin/env python3
# Scan shift check

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from sim_models import CELL_NAME, cell_models, macro_models

PROJECT = Path(__file__).resolve().parent.parent

SCAN_PERIOD_NS = 10.0
RING_PERIOD_NS = 1.111
AHB_PERIOD_NS = 5.0
PATTERN_BITS = 256
STOP_ID = 6

SCAN_STAGE = re.compile(r"SDF[HL]x\w+")
BUFFER = re.compile(r"(BUF|HB)\w+")
INVERTER = re.compile(r"(INV|CKINVDC)\w+")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Ports, instances and assignments of one flat module, with every net as a string key."""

    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = []
        self.instances = []
        self.assigns = []
        self.top = None
        self.read(top)

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_to(self, end):
        while self.next() != end:
            pass

    def name(self):
        """A name, with its escape kept, and a bit select on a plain name folded in."""
        token = self.next()
        if self.peek() == "[":
            self.next()
            index = self.next()
            self.skip_to("]")
            token += f"[{index}]"
        return token.rstrip()

    def expression(self):
        """[net or constant] of a connection, most significant first."""
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.next()
            parts = []
            while True:
                parts += self.expression()
                if self.next() == "}":
                    return parts
        if "'" in self.peek():
            return [self.next()]
        return [self.name()]

    def read(self, top):
        while self.position < len(self.tokens):
            if self.next() != "module":
                continue
            name = self.next()
            self.skip_to(";")
            ports, instances, assigns = [], [], []
            while (token := self.next()) != "endmodule":
                if token in ("input", "output", "inout"):
                    width = 1
                    if self.peek() == "[":
                        self.next()
                        high = int(self.next())
                        self.next()
                        low = int(self.next())
                        self.next()
                        width = high - low + 1
                    while True:
                        ports.append((token, width, self.next()))
                        if self.next() == ";":
                            break
                elif token in ("wire", "supply0", "supply1", "tri"):
                    self.skip_to(";")
                elif token == "assign":
                    left = self.expression()
                    self.next()
                    right = self.expression()
                    self.skip_to(";")
                    assigns += list(zip(left, right))
                else:
                    cell = token
                    if self.peek() == "#":
                        self.skip_parameters()
                    instance = self.next().rstrip()
                    self.next()
                    pins = {}
                    while (token := self.next()) != ")":
                        if token == ".":
                            pin = self.next()
                            self.next()
                            pins[pin] = self.expression()
                            self.next()
                    self.skip_to(";")
                    instances.append((cell, instance, pins))
            if top is None or name == top:
                self.top, self.ports, self.instances, self.assigns = name, ports, instances, assigns
                if top is not None:
                    return

    def skip_parameters(self):
        self.next()
        depth = 0
        while True:
            token = self.next()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def port_bits(self, name):
        """Keys of a port's bits, lowest first, or [] when there is no such port."""
        for _, width, port in self.ports:
            if port == name:
                return [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        return []


def pin_directions(models):
    """{cell: {pin: direction}} from the model text."""
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", models, flags=re.S | re.M):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]+);", match[0], flags=re.M):
            for name in names.split(","):
                pins[name.strip()] = direction
        found[match[1]] = pins
    return found


def drivers_of(netlist, directions):
    """{net: (cell, instance, pins)} of every net that a cell output or an assignment drives."""
    drivers = {}
    for cell, instance, pins in netlist.instances:
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output" and len(nets) == 1:
                drivers[nets[0]] = (cell, instance, pins)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", f"assign to {left}", {"A": [right]})
    return drivers


def walk(drivers, inputs, chain):
    """Follow the chain from its scan_out bit back to its scan_in bit."""
    net = f"scan_out[{chain}]"
    stages = []
    inverters = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(stages)), inverters, None
        if net in inputs:
            return list(reversed(stages)), inverters, f"reaches input {net}"
        if net in seen:
            return list(reversed(stages)), inverters, f"loops at net {net}"
        seen.add(net)
        if net not in drivers:
            return list(reversed(stages)), inverters, f"net {net} has no cell driver"
        cell, instance, pins = drivers[net]
        if SCAN_STAGE.fullmatch(cell):
            stages.append(instance)
            source = pins.get("SI", [])
        elif cell == "assign" or BUFFER.fullmatch(cell):
            source = pins["A"]
        elif INVERTER.fullmatch(cell):
            inverters += 1
            source = pins["A"]
        else:
            return list(reversed(stages)), inverters, f"net {net} is driven by {cell} {instance}"
        if len(source) != 1 or "'" in source[0]:
            return list(reversed(stages)), inverters, f"{instance} takes {source or 'nothing'} at its scan input"
        net = source[0]


def bench(netlist, chains, lengths, patterns):
    """Text of the bench that shifts a pattern through every chain in scan mode."""
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1", "strap_stop_id": f"5'd{STOP_ID}"}
    clocks = {"scan_clk": SCAN_PERIOD_NS, "clk": RING_PERIOD_NS, "hclk": AHB_PERIOD_NS}
    cycles = max(lengths.values(), default=0) + PATTERN_BITS + 2
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", "", "  // clocks"]
    for name, period in clocks.items():
        lines.append(f"  logic {name} = 1'b0;")
    lines.append("")
    for name, period in clocks.items():
        lines.append(f"  always #({period / 2}) {name} = !{name};")
    lines += ["", "  // inputs held for shift"]
    for direction, width, name in netlist.ports:
        if direction == "input" and name not in clocks:
            value = held.get(name, f"{width}'d0")
            lines.append(f"  logic [{width - 1}:0] {name} = {value};")
    lines += ["", "  // outputs"]
    for direction, width, name in netlist.ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines += ["", f"  {netlist.top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in netlist.ports))
    lines += ["  );", "", "  // patterns, first bit at the right"]
    for chain in range(chains):
        lines.append(f"  localparam bit [{PATTERN_BITS - 1}:0] PATTERN_{chain} = {PATTERN_BITS}'b{patterns[chain][::-1]};")
    lines += [
        "",
        f"  int mismatches [{chains}];",
        f"  int first_mismatch [{chains}];",
        f"  int inverted [{chains}];",
        "  int cycle = 0;",
        "",
        "  // Compare each output, then drive the next bit, while the shift clock is low",
        "  // The bit driven at the falling edge of cycle n enters the chain at the next rising edge, so it leaves a",
        "  // chain of length L at the falling edge of cycle n + L.",
        "  always @(negedge scan_clk) begin",
    ]
    for chain in range(chains):
        if chain in lengths:
            length = lengths[chain]
            lines += [
                f"    if (cycle >= {length} && cycle < {length + PATTERN_BITS}) begin",
                f"      if (scan_out[{chain}] !== (PATTERN_{chain}[cycle - {length}] ^ 1'b{length % 2})) begin",
                f"        if (mismatches[{chain}] == 0) first_mismatch[{chain}] = cycle - {length};",
                f"        mismatches[{chain}]++;",
                "      end",
                f"      if (scan_out[{chain}] === (PATTERN_{chain}[cycle - {length}] ^ 1'b{(length + 1) % 2})) inverted[{chain}]++;",
                "    end",
            ]
        lines.append(f"    scan_in[{chain}] <= cycle < {PATTERN_BITS} ? PATTERN_{chain}[cycle] : 1'b0;")
    lines += [
        "    cycle <= cycle + 1;",
        "  end",
        "",
        "  // Run every pattern out of the longest chain",
        "  initial begin",
        f"    $display(\"Bench: shifting {PATTERN_BITS} bits through {chains} chains for {cycles} cycles\");",
        f"    repeat ({cycles}) @(negedge scan_clk);",
        "    #1;",
        f"    for (int chain = 0; chain < {chains}; chain++) begin",
        "      $display(\"RESULT %0d %0d %0d %0d\", chain, mismatches[chain], first_mismatch[chain], inverted[chain]);",
        "    end",
        "    $display(\"Bench: done at %0t\", $time);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="Verilog netlist with the chains stitched")
    parser.add_argument("--out", default=str(PROJECT / "build" / "sim" / "scan_chains"), help="build folder")
    parser.add_argument("--top", default="bluebell_rb", help="module to simulate")
    parser.add_argument("--chains", type=int, default=16, help="number of chains the netlist must have")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs for Verilator")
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

    # Read the netlist
    start = time.time()
    path = Path(arguments.netlist)
    if not path.is_file():
        judge(False, f"the netlist {path} exists")
        return finish()
    netlist = Netlist(path, arguments.top)
    if netlist.top is None:
        judge(False, f"{path} holds module {arguments.top}")
        return finish()
    cells = {cell for cell, _, _ in netlist.instances}
    print(f"Scan check: read {path} in {time.time() - start:.0f} s, {len(netlist.instances)} instances of "
          f"{len(cells)} cells")

    # Gather cell and macro models
    library = {cell for cell in cells if CELL_NAME.fullmatch(cell)}
    models, missing = cell_models(library)
    (out / "cells.v").write_text(models)
    macro_files = {re.search(r"^module\s+(\w+)", path.read_text(), flags=re.M)[1]: path for path in macro_models(PROJECT, out)}
    macros = [path for name, path in macro_files.items() if name in cells]
    unknown = sorted(cells - library - macro_files.keys())
    judge(not missing and not unknown, "every cell has a model"
          + (f": none for {', '.join(missing + unknown)}" if missing or unknown else ""))
    directions = pin_directions(models)

    # Trace every chain
    scan_flops = {instance for cell, instance, _ in netlist.instances if SCAN_STAGE.fullmatch(cell)}
    judge(netlist.port_bits("scan_in") and len(netlist.port_bits("scan_in")) == arguments.chains
          and len(netlist.port_bits("scan_out")) == arguments.chains,
          f"scan_in and scan_out have {arguments.chains} bits each")
    drivers = drivers_of(netlist, directions)
    inputs = {bit for direction, _, name in netlist.ports if direction == "input" for bit in netlist.port_bits(name)}
    lengths = {}
    on_chains = set()
    for chain in range(arguments.chains):
        stages, inverters, fault = walk(drivers, inputs, chain)
        on_chains |= set(stages)
        if fault:
            judge(False, f"chain {chain} traced from scan_out[{chain}]: {fault} after {len(stages)} scan flops")
            continue
        lengths[chain] = len(stages)
        note = f", {inverters} inverters on the path" if inverters else ""
        print(f"Scan check: chain {chain} has {len(stages)} scan flops{note}, from {stages[0] if stages else 'none'} "
              f"to {stages[-1] if stages else 'none'}")
    left_off = sorted(scan_flops - on_chains)
    judge(not left_off, f"each of the {len(scan_flops)} scan flops is on a chain"
          + (f": {len(left_off)} are not, such as {', '.join(left_off[:3])}" if left_off else ""))
    if lengths:
        print(f"Scan check: chain lengths from {min(lengths.values())} to {max(lengths.values())}")

    # Write the bench with one pattern a chain
    generator = random.Random(2026)
    patterns = {chain: "".join(generator.choice("01") for _ in range(PATTERN_BITS)) for chain in range(arguments.chains)}
    (out / "scan_bench.sv").write_text(bench(netlist, arguments.chains, lengths, patterns))
    sources = [str(path.resolve()), str(out / "cells.v"), *map(str, macros), str(out / "scan_bench.sv")]

    # Build
    start = time.time()
    print(f"Scan check: building with {arguments.simulator} in {out}")
    if arguments.simulator == "verilator":
        shutil.rmtree(out / "obj", ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "--top-module", "scan_bench", "--build-jobs", str(arguments.jobs), "-Mdir", str(out / "obj"),
                   "-o", "scan_bench", *sources]
        simulation = [str(out / "obj" / "scan_bench")]
    else:
        command = ["iverilog", "-g2012", "-o", str(out / "scan_bench.vvp"), "-s", "scan_bench", *sources]
        simulation = ["vvp", "-n", str(out / "scan_bench.vvp")]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    judge(build.returncode == 0, f"{arguments.simulator} builds the netlist in {time.time() - start:.0f} s")
    if build.returncode != 0:
        print(f"See {out / 'build.log'}")
        return finish()

    # Shift
    start = time.time()
    print("Scan check: shifting with test_mode and scan_en at 1 and both reset pins high")
    run = subprocess.run(simulation, capture_output=True, text=True, cwd=out)
    (out / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("Bench:"):
            print("Scan check: " + line.removeprefix("Bench: "))
    print(f"Scan check: simulation took {time.time() - start:.0f} s")
    found = {int(chain): (int(count), int(first), int(inverted))
             for chain, count, first, inverted in re.findall(r"^RESULT (\d+) (\d+) (-?\d+) (\d+)$", run.stdout, flags=re.M)}
    judge(run.returncode == 0 and len(found) == arguments.chains, "the simulation runs to its end")

    # Judge each traced chain
    for chain, length in sorted(lengths.items()):
        count, first, inverted = found.get(chain, (PATTERN_BITS, 0, 0))
        text = f"chain {chain}: {PATTERN_BITS} bits through {length} scan flops"
        if inverted == PATTERN_BITS:
            text += ", every bit arrives inverted, as if the path had one more inversion than its scan flops"
        elif count:
            text += f", {count} bits wrong, the first at bit {first}"
        judge(count == 0, text)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
