#!/usr/bin/env python3
# =============================================================================
# check_vt.py
# SLVT share of the standard cells in a netlist
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# -----------------------------------------------------------------------------
# Cell flavours
# -----------------------------------------------------------------------------
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")

# Taps, fillers and decaps carry no logic. They are counted apart, so that
# filling the rows does not dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_instances(path, top):
    """Yield the master of every instance in the netlist."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            name = words[1].split("(")[0] if len(words) > 1 else ""
            if top and name != top:
                raise ValueError(f"module {name}, not {top}")
        if words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if match is None:
            raise ValueError(f"unparsed statement: {' '.join(words)[:80]}")
        yield match.group(1)
    if modules != 1:
        raise ValueError(f"expected one flat module, found {modules}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="module that the netlist must hold")
    parser.add_argument("--max-share", type=float, default=28.0,
                        help="highest SLVT share of the standard cells, in percent")
    args = parser.parse_args()

    try:
        masters = Counter(read_instances(args.netlist, args.top))
    except (OSError, ValueError) as error:
        print(f"CHECK FAILED: cannot read {args.netlist}: {error}")
        return 1

    # -------------------------------------------------------------------------
    # Count by flavour
    # -------------------------------------------------------------------------
    flavours = Counter()
    physical = 0
    macros = Counter()
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if match is None:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"CHECK FAILED: no standard cells found in {args.netlist}")
        return 1

    unknown = [name for name in macros if not name.startswith(("fakeram_", "fakeregfile_"))]
    if unknown:
        print("CHECK FAILED: instances of unknown masters: " + ", ".join(sorted(unknown)))
        return 1

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    print(f"Netlist: {args.netlist}")
    print(f"{'Flavour':<10} {'Cells':>8} {'Share':>8}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"{name:<10} {flavours[name]:>8} {100.0 * flavours[name] / cells:>7.1f}%")
    print(f"{'Total':<10} {cells:>8}")
    print(f"Physical-only cells (taps, fillers, decaps), not counted: {physical}")
    print(f"Macros, not counted: {sum(macros.values())}")

    share = 100.0 * flavours["SLVT"] / cells
    if share > args.max_share:
        print(f"CHECK FAILED: SLVT share {share:.1f}% is above {args.max_share:.1f}%")
        return 1
    print(f"CHECK PASSED: SLVT share {share:.1f}%, at most {args.max_share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
