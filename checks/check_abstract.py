#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py
# Abstract against the SHA-256 of a release manifest
# ==============================================================================
# The integrator takes a release as a drop-in only if its LEF abstract equals
# that of the release it replaces, byte for byte. A copy with one pin shape
# moved must then be refused, or the comparison proves nothing.

import argparse
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef", help="abstract to check")
parser.add_argument("manifest", help="manifest of the release to compare with")
parser.add_argument("--view", help="row of the manifest, by default the file name of the abstract")
args = parser.parse_args()
view = args.view or pathlib.Path(args.lef).name


def fail(message):
    print(f"CHECK FAILED: {message}")
    sys.exit(1)


try:
    with open(args.lef, "rb") as handle:
        abstract = handle.read()
    with open(args.manifest) as handle:
        manifest = handle.read()
except OSError as error:
    fail(f"cannot read {error.filename} ({error.strerror})")

rows = re.findall(rf"^{re.escape(view)}\s+([\d,]+)\s+([0-9a-f]{{64}})\s*$", manifest, re.MULTILINE)
if len(rows) != 1:
    fail(f"{args.manifest} has {len(rows)} rows for {view}, not one")
size, expected = int(rows[0][0].replace(",", "")), rows[0][1]

# Moved pin
lines = abstract.decode().split("\n")
moved = None
for index, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["RECT"] and len(fields) >= 5:
        fields[1] = f"{float(fields[1]) + 0.048:.3f}"
        lines[index] = line[:len(line) - len(line.lstrip())] + " ".join(fields)
        moved = "\n".join(lines).encode()
        break
if moved is None:
    fail(f"{args.lef} has no RECT to move")

actual = hashlib.sha256(abstract).hexdigest()
print(f"{args.lef}: {len(abstract):,} bytes, SHA-256 {actual}")
print(f"{args.manifest}: {size:,} bytes, SHA-256 {expected}")
if hashlib.sha256(moved).hexdigest() == expected:
    fail("a copy with one pin shape moved matches the manifest")
print("Copy with one pin shape moved refused as it must be")
if actual != expected or len(abstract) != size:
    fail("the abstract differs from the manifest's")
print("CHECK PASSED: abstract equal to the manifest's byte for byte")
