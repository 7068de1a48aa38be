#!/usr/bin/env python3
# ==============================================================================
# eco_drc_windows.py
# Sign-off DRC windows that hold an ECO's cells and nets
# ==============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy

# The sign-off's DRC splits the die evenly into windows of about 10 um and
# runs the deck on a sample of them.
WINDOW_UM = 10.0

# A window clip holds every shape that reaches into its window, and a little
# beyond it. This margin bounds that reach when a clip is matched to its
# window.
REACH_UM = 1.0


def stop(message):
    print(f"ECO DRC WINDOWS FAILED: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# ECO's DEF
# ------------------------------------------------------------------------------
def read_def(path, net_names, cell_names):
    units = None
    die = None
    cells = {}
    statements = {}
    section = None
    text = []
    with open(path) as deffile:
        for line in deffile:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match and match.group(1) in cell_names:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                             match.group(5))
                continue
            stripped = line.strip()
            if not text and not stripped.startswith("-"):
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(text)
                text = []
                name = statement.split()[1].replace("\\", "")
                if name in net_names:
                    statements[name] = statement
    if units is None or die is None:
        stop(f"no UNITS or DIEAREA in {path}")
    return units, die, cells, statements


# Wires, vias and patches of one net statement, in DEF units
def wiring(name, statement):
    segments = []
    points = []
    patches = []
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    position = 0
    layer = None
    last = None
    keywords = ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "N", "S", "E", "W", "FN", "FS", "FE", "FW")
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[position + 1]
            last = None
            position += 2
            continue
        if token == "(" and layer is not None:
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            if len(values) == 4 and tokens[position - 1] == "RECT":
                x, y = last
                left, bottom, right, top = (int(value) for value in values)
                patches.append((layer, (x + left, y + bottom, x + right, y + top)))
            elif len(values) in (2, 3):
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last and tokens[position - 1] != "VIRTUAL":
                    segments.append((layer, last, (x, y)))
                last = (x, y)
            else:
                stop(f"unparsed point in net {name}: {' '.join(values)}")
            position = closing + 1
            continue
        if token == "+":
            layer = None
            position += 1
            continue
        if layer is not None and last is not None and re.match(r"^[A-Za-z_]", token) \
                and token not in keywords and tokens[position - 1] not in ("TAPERRULE", "STYLE", "MASK"):
            points.append((token, last))
        position += 1
    return segments, points, patches


# ------------------------------------------------------------------------------
# Sign-off windows
# ------------------------------------------------------------------------------
def checked_windows(drc_dir, report_path, die, units):
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        notes = report["checks"]["drc"]["notes"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the DRC notes of {report_path}: {error}")
    counts = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    if counts is None:
        stop(f"{report_path} names no count of DRC windows")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    if columns * rows != counts[1]:
        stop(f"a die of {width} x {height} um gives {columns * rows} windows, the sign-off counted {counts[1]}")
    size = (width / columns, height / rows)

    commands = sorted(glob.glob(os.path.join(drc_dir, "window*.log.cmd")))
    if len(commands) != counts[0]:
        stop(f"{len(commands)} window runs in {drc_dir}, the sign-off counted {counts[0]}")

    windows = {}
    for command in commands:
        text = open(command).read()
        match = re.search(r"-rd input=(\S+\.gds)", text)
        if not match:
            stop(f"no window GDS named in {command}")
        clip = os.path.join(drc_dir, os.path.basename(match.group(1)))
        log = command[:-len(".cmd")]
        if not os.path.isfile(log) or "DECK FINISHED" not in open(log).read():
            stop(f"the deck did not finish on {clip}")
        window, outside = place_clip(clip, size, columns, rows)
        windows[window] = (os.path.basename(clip), outside)
    if len(windows) != len(commands):
        stop(f"{len(commands)} window clips fall on {len(windows)} windows")
    return windows, size, columns, rows


# The clip's shapes all reach into its window. Each window around the
# middle of the shapes is tried, and the one that the most shapes reach wins.
def place_clip(path, size, columns, rows):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes or top.child_instances() > 0:
        stop(f"{path} is no flat clip with shapes")
    boxes = numpy.array(boxes, dtype=float) * layout.dbu
    left, bottom, right, top_edge = boxes.T

    middle = ((right.min() + left.max()) / 2, (top_edge.min() + bottom.max()) / 2)
    guess = (int(middle[0] // size[0]), int(middle[1] // size[1]))
    scores = []
    for column in range(guess[0] - 2, guess[0] + 3):
        for row in range(guess[1] - 2, guess[1] + 3):
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            reach = window_box((column, row), size).enlarged(REACH_UM, REACH_UM)
            outside = (right < reach.left) | (left > reach.right) | (top_edge < reach.bottom) | (bottom > reach.top)
            scores.append((int(outside.sum()), (column, row)))
    scores.sort()
    if not scores or scores[0][0] > 0.05 * len(boxes) or (len(scores) > 1 and scores[1][0] < 0.25 * len(boxes)):
        best = scores[0][0] if scores else len(boxes)
        stop(f"cannot match {path} to one window ({best} of {len(boxes)} shapes outside the best)")
    return scores[0][1], scores[0][0]


def window_box(window, size):
    return db.DBox(window[0] * size[0], window[1] * size[1], (window[0] + 1) * size[0], (window[1] + 1) * size[1])


# ------------------------------------------------------------------------------
# Router DRC reports
# ------------------------------------------------------------------------------
def router_violations(path):
    if not os.path.isfile(path):
        stop(f"no router report {path}")
    kinds = {}
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                kinds[kind] = kinds.get(kind, 0) + 1
            elif line.strip() and not re.match(r"^\s+(srcs:|bbox = |comment:)", line):
                stop(f"unparsed line in {path}: {line.strip()}")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="sign-off DRC windows of an ECO's cells and nets")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--nets", required=True, help="nets that the ECO routed again, one a line")
    parser.add_argument("--spares", required=True, help="spare cells that the ECO took, first column")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--signoff", required=True, help="folder of the ECO's sign-off run")
    parser.add_argument("--router", action="append", default=[], help="router DRC report, as LABEL=PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.nets, args.spares] + args.lef:
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    net_names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    spare_names = [line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")]
    if not net_names or not spare_names:
        stop(f"no nets in {args.nets} or no spares in {args.spares}")

    sizes = {}
    for lef in args.lef:
        text = open(lef).read()
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))

    units, die, cells, statements = read_def(args.def_file, set(net_names), set(spare_names))
    windows, size, columns, rows = checked_windows(os.path.join(args.signoff, "drc"),
                                                   os.path.join(args.signoff, "report.json"), die, units)
    strays = sum(outside for clip, outside in windows.values())
    stray_clips = sum(1 for clip, outside in windows.values() if outside)
    checked = db.Region()
    for window in windows:
        checked.insert(window_box(window, size).to_itype(0.001))
    checked.merge()

    # Every marker of the deck must lie in a matched window, or the matching
    # is wrong.
    markers = 0
    astray = 0
    reach = checked.sized(int(REACH_UM * 1000))
    marker_file = os.path.join(args.signoff, "drc", "violations.txt")
    if not os.path.isfile(marker_file):
        stop(f"no {marker_file}")
    for line in open(marker_file):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            stop(f"unparsed marker line in {marker_file}: {line.strip()}")
        # Edge markers have boxes without area, which a region would drop.
        box = db.DBox(*(float(value) for value in words[1:])).to_itype(0.001).enlarged(1, 1)
        markers += 1
        if reach.interacting(db.Region(box)).is_empty():
            astray += 1
    if astray:
        stop(f"{astray} of {markers} DRC markers lie outside the matched windows")

    def window_of(x, y):
        return (min(int(x // size[0]), columns - 1), min(int(y // size[1]), rows - 1))

    def windows_of(box):
        return sorted({(column, row)
                       for column in range(window_of(box.left, box.bottom)[0], window_of(box.right, box.top)[0] + 1)
                       for row in range(window_of(box.left, box.bottom)[1], window_of(box.right, box.top)[1] + 1)})

    def cover(inside, total):
        if total == 0:
            return "no wires"
        if inside >= total - 1e-9:
            return "fully"
        return "partly" if inside > 0 else "not"

    def window_names(keys):
        return ", ".join(f"({column},{row}){'*' if (column, row) in windows else ''}" for column, row in keys)

    # Spare cells
    cell_rows = []
    for name in spare_names:
        if name not in cells:
            stop(f"{name} is not in {args.def_file}")
        master, x, y, orient = cells[name]
        if master not in sizes:
            stop(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        area = box.area()
        inside = (checked & db.Region(box.to_itype(0.001))).area() * 1e-6
        cell_rows.append([name, master, f"({box.left:.3f}, {box.bottom:.3f})", window_names(windows_of(box)),
                          cover(inside, area)])

    # Rerouted nets
    net_rows = []
    for name in net_names:
        if name not in statements:
            stop(f"net {name} is not in {args.def_file}")
        segments, vias, patches = wiring(name, statements[name])
        length = 0.0
        inside = 0.0
        touched = set()
        for layer, start, end in segments:
            edge = db.Edge(db.Point(*start), db.Point(*end))
            length += edge.length() / units
            inside += sum(part.length() for part in db.Edges([edge]).inside_part(checked).each()) / units
            touched.update(windows_of(db.DBox(min(start[0], end[0]) / units, min(start[1], end[1]) / units,
                                              max(start[0], end[0]) / units, max(start[1], end[1]) / units)))
        vias_inside = 0
        for via, (x, y) in vias:
            touched.add(window_of(x / units, y / units))
            if not checked.interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty():
                vias_inside += 1
        status = cover(inside + vias_inside, length + len(vias)) if segments or vias else "no wires"
        net_rows.append([name, f"{length:.2f}", f"{inside:.2f}", f"{vias_inside}/{len(vias)}", len(patches),
                         window_names(sorted(touched)), status])

    # Router reports
    router_rows = []
    for entry in args.router:
        label, _, path = entry.partition("=")
        kinds = router_violations(path)
        total = sum(kinds.values())
        detail = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "empty file"
        router_rows.append([label, os.path.basename(path), total, detail])

    # Report
    def table(header, lines):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
        rule = "  ".join("=" * width for width in widths)
        text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
        return text + [rule, ""]

    title = "Sign-off DRC windows of the ECO"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [f"The sign-off run in ``{args.signoff}`` ran the DRC deck on {len(windows)} of the die's "
              f"{columns * rows} windows ({columns} columns by {rows} rows of {size[0]:.3f} x {size[1]:.3f} um, "
              f"column and row counted from the die's lower left corner). The run lists its windows as clips "
              f"only, so each clip was matched to the window that its shapes reach. All {markers} markers of "
              f"the deck lie in the matched windows. Of the clips' shapes, {strays} lie more than "
              f"{REACH_UM:g} um from their window, in {stray_clips} clips. The checked windows are marked "
              f"* below.", ""]
    heading = "1. Checked windows"
    lines += [heading, "=" * len(heading), ""]
    lines += ["The windows that the deck ran on are listed below as (column,row)."]
    lines += ["", ", ".join(f"({column},{row})" for column, row in sorted(windows)), ""]
    heading = "2. Spare cells"
    lines += [heading, "=" * len(heading), ""]
    lines += ["The table below gives each spare cell that the ECO took, with the windows its box lies in."]
    lines += [""] + table(["Cell", "Master", "Origin (um)", "Windows", "Checked"], cell_rows)
    heading = "3. Rerouted nets"
    lines += [heading, "=" * len(heading), ""]
    lines += ["The table below gives the wire length of each rerouted net and the part of it inside checked "
              "windows, its vias inside checked windows, its patches, and the windows it crosses."]
    lines += [""] + table(["Net", "Wire (um)", "Checked (um)", "Vias checked", "Patches", "Windows", "Checked"],
                          net_rows)
    if router_rows:
        heading = "4. Router DRC"
        lines += [heading, "=" * len(heading), ""]
        lines += ["The table below gives the violations that the router's own DRC reports list."]
        lines += [""] + table(["Stage", "Report", "Violations", "Content"], router_rows)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    print(f"Windows checked {len(windows)} of {columns * rows}, markers {markers}, all in checked windows")
    for row in cell_rows:
        print(f"Spare {row[0]:22} windows {row[3]:20} checked {row[4]}")
    for row in net_rows:
        print(f"Net   {row[0]:22} wire {row[1]:>7} um, checked {row[2]:>7} um, vias {row[3]:>6}, "
              f"windows {row[5]}: {row[6]}")
    for row in router_rows:
        print(f"Router {row[0]}: {row[2]} violations ({row[3]})")
    print(f"Report {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
