#!/usr/bin/env python3
# ==============================================================================
# check_sources.py
# No tracked file points into an ECO's build folder
# ==============================================================================
# Release 1.1 built its sources as a patched copy in the ECO's build folder.
# Since release 1.2 they are the repository's own, so a tracked file that
# still names that folder would synthesize or simulate a stale copy. The
# folder's path is put together here, so that this file does not name it.
# No tracked file is allowed to name it: a metal-only ECO's patch and
# configurations are given on the command line while the change is in hand
# (eco/README.rst) and are merged without the copy's paths.

import argparse
import subprocess
import sys

STALE = "/".join(["build", "eco"])
ALLOWED = set()

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--root", default=".", help="repository to check (default: here)")
args = parser.parse_args()

try:
    listing = subprocess.run(["git", "-C", args.root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    print(f"CHECK FAILED: the tracked files could not be listed ({error})")
    sys.exit(1)

files = [name for name in listing.decode().split("\0") if name and name not in ALLOWED]
if not files:
    print("CHECK FAILED: no tracked file found")
    sys.exit(1)

found = []
for name in files:
    try:
        with open(f"{args.root}/{name}", "rb") as handle:
            text = handle.read()
    except OSError as error:
        print(f"CHECK FAILED: {name} could not be read ({error})")
        sys.exit(1)
    for number, line in enumerate(text.split(b"\n"), start=1):
        if STALE.encode() in line:
            found.append(f"{name}:{number}: {line.decode(errors='replace').strip()[:100]}")

for line in found:
    print(line)
if found:
    print(f"CHECK FAILED: {len(found)} lines of tracked files name {STALE}")
    sys.exit(1)
print(f"CHECK PASSED: none of the {len(files)} tracked files names {STALE}")
