#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_1ch_tb.py
# Testbench of electra_wce_1ch from the locked testbench
# -----------------------------------------------------------------------------

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOCKED = ROOT / "tb" / "wce_tb.sv"
COPY = ROOT / "tb" / "wce_1ch_tb.sv"

# Locked line and its form in the copy, which takes the value from a define
# of the design file
REPLACED = (
    ("  electra_wce dut (\n",
     "  `WCE_DUT dut (\n"),
    ("  localparam string CASES_DIR = \"tests/cases/\";\n",
     "  localparam string CASES_DIR = `WCE_CASES;\n"),
)


def main():
    lines = LOCKED.read_text().splitlines(keepends=True)
    for old, new in REPLACED:
        places = [index for index, line in enumerate(lines) if line == old]
        if len(places) != 1:
            sys.exit(f"{LOCKED.name}: {len(places)} lines read {old.strip()!r}, 1 expected")
        lines[places[0]] = new
    COPY.write_text("".join(lines))
    print(f"{COPY.relative_to(ROOT)} written from {LOCKED.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
