# Net finder for functional ECOs
# No stage of the build or CI runs it; it found the nets of flow/rtl_eco.tcl, which runs as 'make rtl-eco' at commit
# d2846ae.

import argparse
import collections
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BLACK_BOXES = ["clock_gate", "filter_sram", "buffer_sram"]
WIDTH = 512
MASK = (1 << WIDTH) - 1
LIBDIR = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"


def block_end(text, start):
    depth = 1
    i = start
    while depth:
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
        i += 1
    return i


def liberty_cells():
    cells = {}
    for path in sorted(LIBDIR.glob("asap7sc7p5t_*_SS_*")):
        if "RVT" in path.name or "SRAM" in path.name or "FAKE" in path.name:
            continue
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pbody = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)[1]
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                pins[pin[1]] = (direction, function[1] if function else None)
            cells[match[1]] = (sequential, pins)
    return cells


def compile_function(text):
    expr = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expr = re.sub(r"\b1\b", "M", expr)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expr)) - {"M"})
    return names, eval(f"lambda M{''.join(', ' + n for n in names)}: ({expr}) & M")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [t.strip() for t in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1])]
    return [text]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index("module"):]
    head, body = body.split(";", 1)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for n in names.split(","):
            n = n.strip()
            if width:
                hi, lo = map(int, re.findall(r"\d+", width))
                for b in range(min(hi, lo), max(hi, lo) + 1):
                    ports[f"{n}[{b}]"] = kind
            else:
                ports[n] = kind
    assigns = [(a.strip().lstrip("\\"), b.strip().lstrip("\\"))
               for a, b in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[\w\[\]\.']+)\s*;", body)]
    insts = []
    for m in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, flags=re.S):
        cell, name, conns = m[1], m[2], m[3]
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for p in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\)\s]*)\s*\)", conns):
            pins[p[1]] = [n.lstrip("\\") for n in split_nets(p[2])]
        insts.append((cell, name.lstrip("\\"), pins))
    return ports, assigns, insts


def topo_eval(values, gates):
    """gates: list of (output_nets, input_nets, function); values holds sources."""
    waiting = {}
    users = collections.defaultdict(list)
    ready = []
    for index, (outs, ins, fn) in enumerate(gates):
        missing = {n for n in ins if n not in values}
        waiting[index] = len(missing)
        for n in missing:
            users[n].append(index)
        if not missing:
            ready.append(index)
    done = 0
    while ready:
        index = ready.pop()
        outs, ins, fn = gates[index]
        results = fn([values[n] for n in ins])
        done += 1
        for n, v in zip(outs, results):
            if n in values:
                continue
            values[n] = v
            for user in users.pop(n, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    return done




def elaborate(rtl_dir, wires, out):
    """Synthesise the RTL to Yosys gates with the named wires kept, and return the netlist's top module."""
    design = json.loads((PROJECT / "design.json").read_text())
    files = [Path(rtl_dir) / Path(name).name for name in design["files"]]
    stubs = []
    for name in BLACK_BOXES:
        for path in files:
            header = re.search(rf"^module\s+{name}\b.*?\)\s*;", path.read_text(), flags=re.S | re.M)
            if header:
                stubs.append(header[0] + "\nendmodule\n")
                break
    (out / "black_boxes.sv").write_text("\n".join(stubs))
    boxed = [str(path) for path in files
             if not any(re.search(rf"^module\s+{name}\b", path.read_text(), flags=re.M) for name in BLACK_BOXES)]
    options = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    kept = " ".join(f"w:{wire}" for wire in wires)
    (out / "rtl.ys").write_text(f"""read_slang {options} --top {design['top']} {out / 'black_boxes.sv'} {' '.join(boxed)}
hierarchy -check -top {design['top']}
proc
flatten
setattr -set keep 1 {kept}
synth -noabc -top {design['top']}
opt_clean
write_json {out / 'rtl.json'}
""")
    print(f"Net finder: synthesising {design['top']} from {rtl_dir} with Yosys, keeping {len(wires)} wires", flush=True)
    start = time.time()
    result = subprocess.run(["yosys", "-q", "-l", str(out / "rtl.log"), str(out / "rtl.ys")], capture_output=True, text=True)
    if result.returncode != 0 or not (out / "rtl.json").exists():
        sys.exit(f"Net finder: Yosys failed, see {out / 'rtl.log'}")
    print(f"Net finder: Yosys took {time.time() - start:.0f} s", flush=True)
    return json.loads((out / "rtl.json").read_text())["modules"][design["top"]]


def main():
    parser = argparse.ArgumentParser(description="find the nets of a netlist that carry named wires of the RTL it was built from")
    parser.add_argument("--rtl", required=True, help="folder of the RTL files that the netlist was built from")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    parser.add_argument("--out", default=str(PROJECT / "build" / "eco_find"), help="build folder")
    parser.add_argument("wires", nargs="+", help="flattened RTL wire names, such as u_inbound_buffer.read_open_to")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)

    # Read the layout's netlist and the cells' functions
    cells = liberty_cells()
    ports, assigns, insts = parse_netlist(arguments.netlist)
    print(f"Net finder: {len(insts)} instances, {len(cells)} library cells", flush=True)

    shared = {}

    def source(key):
        if key not in shared:
            shared[key] = rng.getrandbits(WIDTH)
        return shared[key]

    # Give every register, input and SRAM output a random value, and evaluate the layout's gates
    values = {"1'b0": 0, "1'b1": MASK}
    gates = []
    compiled = {}
    for name, kind in ports.items():
        if kind == "input":
            values[name] = source("port:" + name)
    for cell, name, pins in insts:
        if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
            base = name.rsplit(".", 1)[0]
            for pin, nets in pins.items():
                if pin in ("rd_out", "rdata_out"):
                    for bit, net in enumerate(reversed(nets)):
                        values[net] = source(f"sram:{base}:{bit}")
            continue
        if cell not in cells and re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            continue
        if cell not in cells:
            sys.exit(f"Net finder: no library cell {cell}")
        sequential, library_pins = cells[cell]
        if sequential:
            state = source("flop:" + re.sub(r"\$_[A-Z0-9_]+_$", "", name))
            for pin, (direction, function) in library_pins.items():
                if direction == "output" and pin in pins:
                    if pin.startswith("QN"):
                        values[pins[pin][0]] = ~state & MASK
                    elif pin == "Q":
                        values[pins[pin][0]] = state
                    else:
                        values[pins[pin][0]] = rng.getrandbits(WIDTH)
            continue
        outputs = []
        for pin, (direction, function) in library_pins.items():
            if direction == "output" and pin in pins:
                if (cell, pin) not in compiled:
                    compiled[cell, pin] = compile_function(function)
                outputs.append((pins[pin][0], compiled[cell, pin]))
        if not outputs:
            continue
        input_names = sorted({n for _, (names, _) in outputs for n in names})

        def evaluate(inputs, outputs=outputs, input_names=input_names):
            by_pin = dict(zip(input_names, inputs))
            return [function(MASK, *[by_pin[n] for n in names]) for _, (names, function) in outputs]
        gates.append(([net for net, _ in outputs], [pins[n][0] for n in input_names], evaluate))
    for target, origin in assigns:
        gates.append(([target], [origin], lambda inputs: inputs))
    done = topo_eval(values, gates)
    print(f"Net finder: {done} of {len(gates)} gates of the layout evaluated", flush=True)
    if done != len(gates):
        sys.exit("Net finder: some gates of the layout have inputs without a value")
    layout_registers = {key[5:] for key in shared if key.startswith("flop:")}

    # Evaluate the RTL's gates from the same register values, matched by name
    module = elaborate(arguments.rtl, arguments.wires, out)
    names_of = collections.defaultdict(list)
    for wire, info in module["netnames"].items():
        offset = info.get("offset", 0)
        bits = info["bits"]
        for i, bit in enumerate(bits):
            index = (offset + len(bits) - 1 - i) if info.get("upto") else offset + i
            names_of[bit].append(wire if len(bits) == 1 else f"{wire}[{index}]")
    rtl_values = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for i, bit in enumerate(port["bits"]):
                rtl_values[bit] = source("port:" + (name if len(port["bits"]) == 1 else f"{name}[{i}]"))
    operations = {
        "$_NOT_": lambda v: [~v["A"] & MASK], "$_BUF_": lambda v: [v["A"]],
        "$_AND_": lambda v: [v["A"] & v["B"]], "$_OR_": lambda v: [v["A"] | v["B"]],
        "$_XOR_": lambda v: [v["A"] ^ v["B"]], "$_XNOR_": lambda v: [~(v["A"] ^ v["B"]) & MASK],
        "$_NAND_": lambda v: [~(v["A"] & v["B"]) & MASK], "$_NOR_": lambda v: [~(v["A"] | v["B"]) & MASK],
        "$_ANDNOT_": lambda v: [v["A"] & ~v["B"] & MASK], "$_ORNOT_": lambda v: [(v["A"] | ~v["B"]) & MASK],
        "$_MUX_": lambda v: [(v["A"] & ~v["S"] | v["B"] & v["S"]) & MASK],
        "$_NMUX_": lambda v: [~(v["A"] & ~v["S"] | v["B"] & v["S"]) & MASK],
        "$_AOI3_": lambda v: [~((v["A"] & v["B"]) | v["C"]) & MASK],
        "$_OAI3_": lambda v: [~((v["A"] | v["B"]) & v["C"]) & MASK],
        "$_AOI4_": lambda v: [~((v["A"] & v["B"]) | (v["C"] & v["D"])) & MASK],
        "$_OAI4_": lambda v: [~((v["A"] | v["B"]) & (v["C"] | v["D"])) & MASK],
    }
    rtl_gates = []
    unmatched = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in operations:
            pins = [pin for pin in connections if pin != "Y"]
            rtl_gates.append(([connections["Y"][0]], [connections[pin][0] for pin in pins],
                              lambda inputs, pins=pins, operation=operations[kind]: operation(dict(zip(pins, inputs)))))
        elif re.match(r"\$_(S?DFF|DLATCH|ALDFF|SDFFC?E|DFFSR|DFFE|SR)", kind):
            bit = connections["Q"][0]
            keys = [key for key in names_of.get(bit, []) if key in layout_registers]
            if keys:
                rtl_values[bit] = shared["flop:" + keys[0]]
            else:
                unmatched.append(names_of.get(bit, [str(bit)])[0])
                rtl_values[bit] = rng.getrandbits(WIDTH)
        elif kind in ("buffer_sram", "filter_sram"):
            port = "read_data" if kind == "buffer_sram" else "rd_out"
            for i, bit in enumerate(connections[port]):
                rtl_values[bit] = source(f"sram:{name}:{i}")
        elif kind == "clock_gate":
            rtl_values[connections["gated_clk"][0]] = rng.getrandbits(WIDTH)
        else:
            sys.exit(f"Net finder: unknown Yosys cell type {kind} ({name})")
    done = topo_eval(rtl_values, rtl_gates)
    print(f"Net finder: {done} of {len(rtl_gates)} RTL gates evaluated; {len(unmatched)} RTL registers without a "
          f"layout register of the same name: {' '.join(unmatched[:10])}", flush=True)

    # List the layout nets whose values equal each kept wire's, or its inverse
    # A wire that is nearly always 0 or 1 under random states matches many nets; such a match proves nothing.
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)
    for wire in arguments.wires:
        for bit, names in sorted(names_of.items(), key=lambda item: item[1][0]):
            hits = [name for name in names if name == wire or name.startswith(wire + "[")]
            if not hits:
                continue
            value = rtl_values.get(bit)
            same = by_value.get(value, [])
            inverse = by_value.get(~value & MASK, [])
            print(f"{hits[0]}: {len(same)} nets equal {' '.join(same[:12])}; {len(inverse)} inverted {' '.join(inverse[:12])}")


if __name__ == "__main__":
    main()
