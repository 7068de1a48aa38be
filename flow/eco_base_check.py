#!/usr/bin/env python3
# ==============================================================================
# eco_base_check.py
# Base views of an ECO against a release manifest
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys

ROW = re.compile(r"^(\S+)\s+([0-9,]+)\s+([0-9a-f]{64})\s*$")


def read_manifest(path):
    views = {}
    with open(path) as manifest:
        for line in manifest:
            match = ROW.match(line)
            if match:
                views[match.group(1)] = match.group(3)
    if not views:
        sys.exit(f"CHECK FAILED: no views in {path}")
    return views


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="base views of an ECO against a release manifest")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("views", nargs="+", help="FILE=NAME, NAME as the manifest lists it")
    args = parser.parse_args()

    manifest = read_manifest(args.manifest)
    faults = []
    for pair in args.views:
        path, _, name = pair.partition("=")
        if name not in manifest:
            faults.append(f"{name} is not in {args.manifest}")
        elif not os.path.isfile(path):
            faults.append(f"{path} is missing")
        else:
            found = digest(path)
            if found == manifest[name]:
                print(f"{path:<40} {found}  equal to {name}")
            else:
                faults.append(f"{path} has SHA-256 {found}, not {name}'s {manifest[name]}")
    if faults:
        for fault in faults:
            print(f"CHECK FAILED: {fault}")
        return 1
    print(f"CHECK PASSED: the base is the release of {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
