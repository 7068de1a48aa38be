#!/usr/bin/env python3
# ==============================================================================
# check_spare_reach.py
# Distance from every cell to a free spare of each type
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


def read_used(path, spares):
    used = set()
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            name = line.split()[0]
            if name not in spares:
                sys.exit(f"CHECK FAILED: used spare {name} of {path} is not a spare of the design")
            used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description="spare-cell reach of every standard cell")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="spare cell types, comma separated, each listed once")
    parser.add_argument("--used", help="list of the spares that an ECO used, one name a line")
    parser.add_argument("--limit", type=float, default=30.0, help="reach limit in um")
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    units, components = read_components(args.def_file)
    mix = args.mix.split(",")
    if len(set(mix)) != len(mix) or "" in mix:
        sys.exit(f"CHECK FAILED: the mix {args.mix} lists a type twice or an empty one")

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
            clusters[match.group(1)].append((name, master, box))

    spare_names = {name for members in clusters.values() for name, master, box in members}
    used = read_used(args.used, spare_names) if args.used else set()

    # ------------------------------------------------------------------------------
    # Free spares by cluster
    # ------------------------------------------------------------------------------
    # A cluster is measured at the centre of all its cells, used ones
    # included, since a metal-only change moves none of them. How many cells
    # of each type a cluster holds is the spare check's concern.
    centres = {}
    free = {}
    full = []
    lost = {}
    for cluster, members in sorted(clusters.items()):
        free[cluster] = collections.Counter(master for name, master, box in members if name not in used)
        taken = sorted(f"{master} ({name})" for name, master, box in members if name in used)
        if taken:
            lost[cluster] = taken
        if all(free[cluster][master] for master in mix):
            full.append(cluster)
        left = min(box[0] for name, master, box in members)
        bottom = min(box[1] for name, master, box in members)
        right = max(box[2] for name, master, box in members)
        top = max(box[3] for name, master, box in members)
        centres[cluster] = ((left + right) / 2, (bottom + top) / 2)

    holders = {master: [cluster for cluster in centres if free[cluster][master]] for master in mix}
    for master, found in holders.items():
        if not found:
            print(f"CHECK FAILED: no free {master} spare in the design")
            return 1

    # ------------------------------------------------------------------------------
    # Reach of every cell
    # ------------------------------------------------------------------------------
    # For each type of the mix, the nearest cluster that holds a free spare
    # of the type. The worst type gives the reach.
    reach = []
    for name, master, (x, y) in cells:
        worst = None
        for spare_master, found in holders.items():
            distance, cluster = min((abs(x - centres[cluster][0]) + abs(y - centres[cluster][1]), cluster)
                                    for cluster in found)
            if worst is None or distance > worst[0]:
                worst = (distance, cluster, spare_master)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        reach.append((worst[0], name, worst[1], worst[2], nearest))
    reach.sort()

    spares = sum(len(members) for members in clusters.values())
    print(f"Design          {args.def_file}")
    print(f"Standard cells  {len(cells)}, spare cells {spares} ({100.0 * spares / len(cells):.2f}%)")
    print(f"Used spares     {len(used)}{' from ' + args.used if args.used else ', no list given'}, "
          f"{spares - len(used)} free")
    print(f"Full clusters   {len(full)} of {len(clusters)} with a free spare of each of the {len(mix)} types")
    for cluster, taken in lost.items():
        print(f"Cluster {cluster}: lost {', '.join(taken)}")
    print()
    print("Reach (um)   Cells    Share")
    edges = [5, 10, 15, 20, 25, 30]
    low = 0.0
    for edge in edges + [float("inf")]:
        count = sum(1 for entry in reach if low <= entry[0] < edge)
        label = f"{low:>4.0f}-{edge:<4.0f}" if edge != float("inf") else f"{low:>4.0f}+    "
        print(f"{label}  {count:>7}  {100.0 * count / len(reach):6.2f}%")
        low = edge
    distances = [entry[0] for entry in reach]
    print()
    print(f"Mean {sum(distances) / len(distances):.1f} um, median {distances[len(distances) // 2]:.1f} um, "
          f"95th percentile {distances[int(0.95 * (len(distances) - 1))]:.1f} um, maximum {distances[-1]:.1f} um")
    print("Farthest cells:")
    for distance, name, cluster, spare_master, nearest in reach[-5:][::-1]:
        print(f"  {distance:6.1f} um  {name}  (worst {spare_master} at {cluster})")
    farther = sorted((entry[0] - entry[4], entry[1], entry[4], entry[0]) for entry in reach if entry[0] > entry[4])
    if farther:
        gain, name, before, after = farther[-1]
        print(f"Cells farther out than with every spare free: {len(farther)}, the most {name} "
              f"({before:.1f} to {after:.1f} um)")
    if args.report:
        with open(args.report, "w") as out:
            for distance, name, cluster, spare_master, nearest in reach:
                out.write(f"{distance:.2f} {cluster} {spare_master} {name}\n")

    beyond = [entry for entry in reach if entry[0] > args.limit]
    if beyond:
        print(f"CHECK FAILED: {len(beyond)} cells lie beyond {args.limit:.0f} um of a free spare of some type of the mix")
        return 1
    print(f"CHECK PASSED: every cell within {args.limit:.0f} um of a free spare of each type of the mix "
          f"(maximum {distances[-1]:.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
