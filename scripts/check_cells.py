# Cell check

import collections
import os
import sys
from pathlib import Path

import odb

PENDING = Path(os.environ.get("PENDING", Path(__file__).resolve().parent.parent / "signoff" / "pending"))

# Master classes that have no logic function
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

# Threshold-voltage flavours by the end of the master's name
FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT", "_SRAM": "SRAM"}


def listed():
    """Keys of the project's own open items in signoff/pending."""
    if not PENDING.exists():
        return set()
    return {line.split()[0] for line in PENDING.read_text().splitlines() if line.strip() and not line.startswith("#")}


def flavour(name):
    """The threshold-voltage flavour of an ASAP7 master."""
    for ending, label in FLAVOURS.items():
        if name.endswith(ending):
            return label
    return "other"


def main():
    results = []
    opened = []
    open_items = listed()

    def judge(ok, text, key=None):
        if not ok and key in open_items:
            print(f"OPEN  {text} (listed in signoff/pending as {key})")
            opened.append(key)
            return
        print(("ok    " if ok else "FAIL  ") + text)
        results.append(bool(ok))

    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    print(f"Checking the cells of {sys.argv[1]}")

    # Sort the instances into macros, physical-only cells and standard cells
    macros = collections.Counter()
    physical = collections.Counter()
    standard = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
        elif master.getType() in PHYSICAL_ONLY:
            physical[master.getType()] += 1
        else:
            standard[flavour(master.getName())] += 1
    total = sum(standard.values())
    print(f"      {sum(macros.values())} macros: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))
    print(f"      {sum(physical.values())} physical-only cells left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())))
    print(f"      {total} standard cells counted: "
          + ", ".join(f"{count} {label}" for label, count in sorted(standard.items())))

    # Judge the SLVT share
    share = 100 * standard["SLVT"] / total if total else 0
    judge(total > 0 and share <= 35, f"SLVT share {share:.1f}% ({standard['SLVT']} of {total} standard cells), limit 35%",
          key="cells_slvt_share")

    if opened:
        print(f"open items: {', '.join(opened)}")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


main()
