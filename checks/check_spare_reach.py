#!/usr/bin/env python3
# ==============================================================================
# check_spare_reach.py
# Distance from every cell to a full spare cluster
# ==============================================================================

import argparse
import collections
import gzip
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_components(def_file):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    components = []
    inside = False
    with open(def_file) as design:
        for line in design:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"CHECK FAILED: unparsed component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    if units is None or not components:
        sys.exit(f"CHECK FAILED: no units or no components in {def_file}")
    return units, components


def main():
    parser = argparse.ArgumentParser(description="spare-cell reach of every standard cell")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="cells that a full cluster holds, comma separated")
    parser.add_argument("--limit", type=float, default=30.0, help="reach limit in um")
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    units, components = read_components(args.def_file)
    mix = collections.Counter(args.mix.split(","))

    clusters = collections.defaultdict(list)
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            if name.startswith("spare_"):
                sys.exit(f"CHECK FAILED: spare {name} has an unknown cell {master}")
            continue
        if not classes.get(master, "").startswith("CORE") or classes[master] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        box = (x / units, y / units, x / units + width, y / units + height)
        cells.append((name, master, centre))
        match = re.match(r"^(spare_c\d+)_", name)
        if match:
            clusters[match.group(1)].append((master, box))

    full = {}
    for cluster, members in sorted(clusters.items()):
        held = collections.Counter(master for master, box in members)
        missing = mix - held
        if missing:
            print(f"Cluster {cluster}: lacks {', '.join(sorted(missing.elements()))}, not counted")
            continue
        left = min(box[0] for master, box in members)
        bottom = min(box[1] for master, box in members)
        right = max(box[2] for master, box in members)
        top = max(box[3] for master, box in members)
        full[cluster] = ((left + right) / 2, (bottom + top) / 2)

    if not full:
        print("CHECK FAILED: no spare cluster holds the whole mix")
        return 1

    centres = list(full.items())
    reach = []
    for name, master, (x, y) in cells:
        distance, nearest = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres)
        reach.append((distance, name, nearest))
    reach.sort()

    spares = sum(len(members) for members in clusters.values())
    print(f"Design          {args.def_file}")
    print(f"Standard cells  {len(cells)}, spare cells {spares} ({100.0 * spares / len(cells):.2f}%)")
    print(f"Full clusters   {len(full)} of {len(clusters)}, mix of {sum(mix.values())} cells")
    print()
    print("Reach (um)   Cells    Share")
    edges = [5, 10, 15, 20, 25, 30]
    low = 0.0
    for edge in edges + [float("inf")]:
        count = sum(1 for distance, name, cluster in reach if low <= distance < edge)
        label = f"{low:>4.0f}-{edge:<4.0f}" if edge != float("inf") else f"{low:>4.0f}+    "
        print(f"{label}  {count:>7}  {100.0 * count / len(reach):6.2f}%")
        low = edge
    distances = [distance for distance, name, cluster in reach]
    print()
    print(f"Mean {sum(distances) / len(distances):.1f} um, median {distances[len(distances) // 2]:.1f} um, "
          f"95th percentile {distances[int(0.95 * (len(distances) - 1))]:.1f} um, maximum {distances[-1]:.1f} um")
    print("Farthest cells:")
    for distance, name, cluster in reach[-5:][::-1]:
        print(f"  {distance:6.1f} um  {name}  (nearest {cluster})")

    if args.report:
        with open(args.report, "w") as out:
            for distance, name, cluster in reach:
                out.write(f"{distance:.2f} {cluster} {name}\n")

    beyond = [entry for entry in reach if entry[0] > args.limit]
    if beyond:
        print(f"CHECK FAILED: {len(beyond)} cells lie beyond {args.limit:.0f} um of a full cluster")
        return 1
    print(f"CHECK PASSED: every cell within {args.limit:.0f} um of a full cluster (maximum {distances[-1]:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
