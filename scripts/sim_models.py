# Simulation models of platform cells and macros

import os
import re
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_FOLDER = PLATFORM / "verilog" / "stdcell"
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL|SRAM)\b")

# Behaviour of each family of sequential cells, by name prefix, where the first match wins
# The platform models build these from UDPs that update outside the nonblocking region, so a flop on a
# long clock branch can see its neighbour's new value in a zero-delay run. These bodies keep the
# platform's pins and update like RTL flops.
SEQUENTIAL_BODIES = [
    ("DFFASRHQN", "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n"
                  "    else if (!RESETN) QN <= 1'b1;\n"
                  "    else QN <= ~D;\n"),
    ("DFFHQN", "  always @(posedge CLK) QN <= ~D;\n"),
    ("DFFHQ", "  always @(posedge CLK) Q <= D;\n"),
    ("DFFLQN", "  always @(negedge CLK) QN <= ~D;\n"),
    ("DFFLQ", "  always @(negedge CLK) Q <= D;\n"),
    ("SDFH", "  always @(posedge CLK) QN <= SE ? ~SI : ~D;\n"),
    ("SDFL", "  always @(negedge CLK) QN <= SE ? ~SI : ~D;\n"),
    ("DHL", "  always @(CLK or D) if (CLK) Q <= D;\n"),
    ("DLL", "  always @(CLK or D) if (!CLK) Q <= D;\n"),
    ("ICG", "  reg enabled;\n\n"
            "  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n\n"
            "  assign GCLK = CLK & enabled;\n"),
]


def strip_specify(text):
    """Text without specify blocks, which Icarus cannot parse in every platform model."""
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)


def platform_cells():
    """{cell name without its flavour: (module text, file name)} of the platform's cell models."""
    found = {}
    for path in sorted(CELL_FOLDER.glob("*.v")):
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, flags=re.S | re.M):
            found.setdefault(match[1], (match[0], path.name))
    return found


def sequential_model(base, text):
    """Model of a sequential cell with the platform's pins and a behavioural body."""
    body = next(body for prefix, body in SEQUENTIAL_BODIES if base.startswith(prefix))
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)\s*;", text)[1]
    declarations = []
    for direction in ("output", "input"):
        for line in re.findall(rf"^\s*{direction}\s+([^;]+);", text, flags=re.M):
            names = [name.strip() for name in line.split(",")]
            for name in names:
                kind = "reg " if direction == "output" and not base.startswith("ICG") else ""
                declarations.append(f"  {direction} {kind}{name};\n")
    return f"module {base}_ASAP7_75t_R ({header.strip()});\n" + "".join(declarations) + "\n" + body + "endmodule\n"


def cell_models(names):
    """Verilog for the given cells and the names that have no platform model."""
    library = platform_cells()
    parts = ["`timescale 1ns/1ps\n"]
    missing = []
    for name in sorted(names):
        base, flavour = CELL_NAME.fullmatch(name).groups()
        if base not in library:
            missing.append(name)
            continue
        text, file_name = library[base]
        if "SEQ" in file_name:
            text = sequential_model(base, text)
        else:
            text = strip_specify(text)
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1) + "\n")
    return "".join(parts), missing


def macro_models(project, folder):
    """Model files of the macros named in the sign-off configuration, platform models prepared in folder."""
    configuration = tomllib.loads((project / "signoff" / "bluebell_rb.toml").read_text())
    files = []
    for macro in configuration.get("macro", []):
        if macro.get("model"):
            files += [project / path for path in macro["model"]]
            continue

        # Take the written word as the new row, as sign-off does
        # The platform model ORs the written word into the old row, so the filter clear after reset would keep
        # every unknown bit unknown.
        text = (PLATFORM / "verilog" / f"{macro['name']}.v").read_text(errors="replace")
        text = re.sub(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", strip_specify(text))
        path = folder / f"{macro['name']}.v"
        path.write_text(text)
        files.append(path)
    return files
