# Timing model check

import argparse
import csv
import re
import sys

# Largest difference allowed between a model arc and the flat timing, in ps
LIMIT_PS = 5.0

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    """Liberty tokens, comments and line continuations dropped."""
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near {text[position:position + 40]!r}")
            break
        position = match.end()
        comment, string, mark, word = match.groups()
        if comment:
            continue
        found.append(string[1:-1] if string else mark or word)
    return found


def parse(text):
    """The library group of a Liberty file."""
    items = tokens(text)
    index = 0

    def group_body(group):
        nonlocal index
        while items[index] != "}":
            name = items[index]
            index += 1
            if items[index] == ":":
                group.attributes[name] = items[index + 1]
                index += 2
                if items[index] == ";":
                    index += 1
                continue
            if items[index] != "(":
                raise ValueError(f"unexpected {items[index]!r} after {name!r}")
            index += 1
            args = []
            while items[index] != ")":
                if items[index] != ",":
                    args.append(items[index])
                index += 1
            index += 1
            if items[index] == "{":
                index += 1
                child = Group(name, args)
                group_body(child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if items[index] == ";":
                    index += 1
        index += 1

    if items[:2] != ["library", "("]:
        raise ValueError("not a Liberty library")
    items.append("}")
    root = Group("file", [])
    group_body(root)
    return root.groups[0]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",")]


def lookup(table, load):
    """A table's value at a load, by linear interpolation as a timer does."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise ValueError(f"table {table.args} has {len(values)} values and no index")
        return values[0]
    index = numbers(table.attributes["index_1"])
    if "index_2" in table.attributes or len(values) != len(index):
        raise ValueError(f"table {table.args} is not a table of load alone")
    place = 0
    while place < len(index) - 2 and load > index[place + 1]:
        place += 1
    low, high = index[place], index[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (load - low) / (high - low)


def model_pins(library):
    """Each pin of the model with its direction and timing groups."""
    cells = library.each("cell")
    if len(cells) != 1:
        raise ValueError(f"the library has {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        members = group.each("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return pins


def read_flat(path):
    with open(path) as stream:
        return {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}


def slack(row, key):
    """A slack in ps, or None where the port has no timed path."""
    if row[key] == "none":
        return None
    value = float(row[key])
    return None if abs(value) > 1e20 else value


def flat_figure(row, label, edge, prefix=""):
    """The flat block's counterpart of a model arc in ps: setup and hold at an input port with its delay at 0, or
    the arrival at an output port, late for clock-to-output and early for its hold side."""
    key = {"setup": "setup", "hold": "hold", "clock-to-output": "setup", "early output": "hold"}[label]
    value = slack(row, f"{prefix}{key}_{edge}")
    if value is None:
        return None
    period = float(row["period"])
    return {"setup": period - value, "hold": -value, "clock-to-output": period - value, "early output": value}[label]


def pin_load(pin, row, external):
    """The load on a model pin in fF: its own capacitance, which is the port net inside the block and which a timer
    counts into the load, and the external load where asked."""
    return float(pin.attributes.get("capacitance", 0)) + (float(row["load"]) if external else 0)


ARCS = {"setup_rising": ("setup", "{edge}_constraint"), "hold_rising": ("hold", "{edge}_constraint"),
        "rising_edge": ("clock-to-output", "cell_{edge}")}


def compare(corner, library_path, flat_path, report_count):
    """Compare the model's arcs at one corner with the flat timing, and return the number of failures."""
    print(f"Comparing {library_path} with {flat_path}")
    with open(library_path) as stream:
        library = parse(stream.read())
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        raise ValueError(f"the model's units are {units}, not ps and fF")
    pins = model_pins(library)
    flat = read_flat(flat_path)
    differences = {label: [] for label, _ in ARCS.values()}
    optimism = {label: [] for label in list(differences) + ["early output"]}
    loaded = []
    faults = []
    skipped = []
    for name, row in flat.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is a port of the block but not a pin of the model")
            continue
        arcs = pin.each("timing")
        if row["clock"] == "none":
            tree = {arc.attributes.get("timing_type"): arc for arc in arcs}
            if set(tree) == {"min_clock_tree_path", "max_clock_tree_path"}:
                early = min(lookup(table, 0) for table in tree["min_clock_tree_path"].groups)
                late = max(lookup(table, 0) for table in tree["max_clock_tree_path"].groups)
                print(f"      {corner} clock {name}: insertion from {early:.1f} to {late:.1f} ps in the model")
            else:
                skipped.append(name)
            continue
        constrained = any(slack(row, key) is not None for key in ("setup_rise", "setup_fall", "hold_rise", "hold_fall"))
        if not arcs and constrained:
            faults.append(f"{name} is timed flat against {row['clock']} but has no arc in the model")
        if arcs and not constrained:
            faults.append(f"{name} has arcs in the model but no timed path in the flat block")
        if not arcs or not constrained:
            continue
        for arc in arcs:
            kind = arc.attributes.get("timing_type", "combinational")
            related = arc.attributes.get("related_pin")
            if kind not in ARCS:
                faults.append(f"{name}: {kind} arc, which the check does not read")
                continue
            if related != row["clock"]:
                faults.append(f"{name}: {kind} arc against {related}, flat against {row['clock']}")
                continue
            label, table_name = ARCS[kind]
            for edge in ("rise", "fall"):
                tables = arc.each(table_name.format(edge=edge))
                # Judge clock-to-output without the external load, where the table is exact, and report the
                # difference at the load apart
                prefix = "unloaded_" if label == "clock-to-output" else ""
                flat_value = flat_figure(row, label, edge, prefix)
                if not tables and flat_value is None:
                    continue
                if not tables or flat_value is None:
                    faults.append(f"{name}: {label} {edge} only in the {'model' if tables else 'flat block'}")
                    continue
                model_value = lookup(tables[0], pin_load(pin, row, label != "clock-to-output"))
                differences[label].append((model_value - flat_value, name, edge, model_value, flat_value))
                if label == "clock-to-output":
                    model_value = lookup(tables[0], pin_load(pin, row, True))
                    loaded.append((model_value - flat_figure(row, label, edge), name, edge))
                    early = flat_figure(row, "early output", edge, "derated_")
                    if early is not None:
                        optimism["early output"].append((model_value - early, name, edge))
                optimism[label].append((flat_figure(row, label, edge, "derated_") - model_value, name, edge))

    failed = 0
    for label, found in differences.items():
        if not found:
            print(f"FAIL  {corner} {label}: no arc compared")
            failed += 1
            continue
        found.sort(key=lambda item: -abs(item[0]))
        worst = found[0]
        where = " and external load" if label == "clock-to-output" else ""
        text = (f"{corner} {label}: {len(found)} arcs within {abs(worst[0]):.2f} ps of the flat timing without "
                f"derates{where}, limit {LIMIT_PS:.0f} ps (worst {worst[1]} {worst[2]}, model {worst[3]:.2f} ps, "
                f"flat {worst[4]:.2f} ps)")
        ok = abs(worst[0]) <= LIMIT_PS
        print(("ok    " if ok else "FAIL  ") + text)
        failed += not ok
        for difference, name, edge, model_value, flat_value in found[:report_count]:
            print(f"      {difference:+8.2f}  {name} {edge}: model {model_value:.2f}, flat {flat_value:.2f}")

    # Show the model's error at the external load, and how far it is optimistic against the derated flat timing,
    # for each group of ports
    texts = [("clock-to-output at the external load, against the flat timing without derates", loaded, False),
             ("setup arcs below the derated setup", optimism["setup"], True),
             ("hold arcs below the derated hold", optimism["hold"], True),
             ("clock-to-output below the derated late arrival", optimism["clock-to-output"], True),
             ("clock-to-output above the derated early arrival, which hides hold at the chip",
              optimism["early output"], True)]
    for text, found, signed in texts:
        worst = {}
        for gap, name, edge in found:
            group = name.split("_")[0]
            key = gap if signed else abs(gap)
            if group not in worst or key > worst[group][0]:
                worst[group] = (key, gap, name, edge)
        if worst:
            parts = [f"{group} {gap:+.2f} ({name} {edge})" for group, (_, gap, name, edge) in sorted(worst.items())]
            print(f"      {corner} {text}, ps: {', '.join(parts)}")

    for fault in faults:
        print(f"FAIL  {corner} {fault}")
    failed += len(faults)
    if skipped:
        print(f"      {corner} not compared, no port delay in the constraints: {', '.join(skipped)}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare timing models with the flat timing of the block")
    parser.add_argument("pairs", nargs="+", help="CORNER=MODEL.lib,FLAT.tsv")
    parser.add_argument("--report", type=int, default=5, help="differences to list for each kind of arc")
    options = parser.parse_args()

    failed = 0
    for pair in options.pairs:
        corner, paths = pair.split("=", 1)
        library_path, flat_path = paths.split(",")
        try:
            failed += compare(corner, library_path, flat_path, options.report)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {corner}: {error}")
            failed += 1
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
