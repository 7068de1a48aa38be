#!/usr/bin/env python3
# ==============================================================================
# check_bench_copy.py
# Derivative testbench equals the locked one but two lines
# ==============================================================================

import argparse
import difflib
import sys

# Locked line and the only form that the copy may give it
ALLOWED = {
    "  electra_wce dut (":                              "  `WCE_DUT dut (",
    "  localparam string CASES_DIR = \"tests/cases/\";": "  localparam string CASES_DIR = `WCE_CASES;",
}

parser = argparse.ArgumentParser()
parser.add_argument("--locked", default="tb/wce_tb.sv", help="locked testbench")
parser.add_argument("--copy", default="tb/wce_1ch_tb.sv", help="derivative's testbench")
args = parser.parse_args()


def read_lines(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        print(f"CHECK FAILED: {path} could not be read ({error})")
        sys.exit(1)


locked = read_lines(args.locked)
copy = read_lines(args.copy)

# Lines added or removed
if len(locked) != len(copy):
    diff = difflib.unified_diff(locked, copy, args.locked, args.copy, n=0, lineterm="")
    for line in list(diff)[:20]:
        print(line)
    print(f"CHECK FAILED: {args.copy} has {len(copy) - 1} lines, {args.locked} {len(locked) - 1}")
    sys.exit(1)

# Lines changed in place
changed = set()
wrong = []
for number, (old, new) in enumerate(zip(locked, copy), start=1):
    if old == new:
        continue
    if ALLOWED.get(old) == new:
        changed.add(old)
    else:
        wrong.append(number)
        print(f"{args.copy}:{number}: {new.strip()[:100]!r}, locked {old.strip()[:100]!r}")

missing = [old for old in ALLOWED if old not in changed]
for old in missing:
    print(f"{args.copy}: {old.strip()!r} is not replaced by {ALLOWED[old].strip()!r}")

if wrong or missing:
    print(f"CHECK FAILED: {len(wrong)} lines differ from {args.locked} beyond the allowed two, "
          f"{len(missing)} of the two not in their define form")
    sys.exit(1)
print(f"CHECK PASSED: {args.copy} equals {args.locked} in all {len(locked) - 1} lines but the "
      f"design's name and the vector folder, taken from WCE_DUT and WCE_CASES")
