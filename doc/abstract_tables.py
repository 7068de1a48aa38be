#!/usr/bin/env python3
# =============================================================================
# abstract_tables.py
# Pin, supply, obstruction and track tables of a LEF abstract
# =============================================================================

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

GROUPS = [
    ("act_*", ["act_*"]),
    ("wgt_*", ["wgt_*"]),
    ("res_*", ["res_*"]),
    ("axi_*", ["axi_*"]),
    ("clocks", ["clk", "ctl_clk"]),
    ("resets", ["rst_n", "ctl_rst_n"]),
    ("scan_*", ["scan_*"]),
]
SINGLE_PINS = ["clk", "ctl_clk", "rst_n", "ctl_rst_n", "scan_en"]
ORIENTATIONS = [("N", False, False), ("FS", False, True), ("FN", True, False), ("S", True, True)]


class LefError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF reader
# -----------------------------------------------------------------------------
# Only the statements that a macro abstract carries are accepted. Anything
# else stops the reader, because a table built past it could be wrong.
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


class Tokens:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        self.items = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            raise LefError("the file ends inside a statement")
        self.index += 1
        return self.items[self.index - 1]

    def done(self):
        return self.index >= len(self.items)

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect_end(self, name):
        word = self.next()
        if word != name:
            raise LefError(f"END {name} expected, END {word} found")


def to_units(word, units):
    try:
        value = float(word) * units
    except ValueError:
        raise LefError(f"'{word}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise LefError(f"{word} is off the database grid of 1/{units} um")
    return round(value)


def read_rectangles(tokens, units, owner):
    """Read LAYER and RECT statements up to END, as (layer, x0, y0, x1, y1)."""
    shapes = []
    layer = None
    while (word := tokens.next()) != "END":
        if word == "LAYER":
            layer = tokens.statement()[0]
        elif word == "RECT":
            values = tokens.statement()
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                raise LefError(f"malformed RECT in {owner}")
            x0, y0, x1, y1 = (to_units(value, units) for value in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise LefError(f"{word} in {owner} is not read by this script")
    return shapes


def read_macro(tokens, name, units):
    macro = {"name": name, "origin": (0, 0), "size": None, "pins": {}, "obstructions": []}
    while (word := tokens.next()) != "END":
        if word == "SIZE":
            values = tokens.statement()
            if len(values) != 3 or values[1] != "BY":
                raise LefError(f"malformed SIZE of {name}")
            macro["size"] = (to_units(values[0], units), to_units(values[2], units))
        elif word == "ORIGIN":
            values = tokens.statement()
            macro["origin"] = (to_units(values[0], units), to_units(values[1], units))
        elif word == "PIN":
            pin_name = tokens.next()
            macro["pins"][pin_name] = read_pin(tokens, pin_name, units)
        elif word == "OBS":
            macro["obstructions"] += read_rectangles(tokens, units, f"OBS of {name}")
        elif word in MACRO_STATEMENTS:
            tokens.statement()
        else:
            raise LefError(f"{word} in MACRO {name} is not read by this script")
    tokens.expect_end(name)
    if macro["size"] is None:
        raise LefError(f"MACRO {name} has no SIZE")
    return macro


def read_pin(tokens, name, units):
    pin = {"use": "SIGNAL", "shapes": []}
    while (word := tokens.next()) != "END":
        if word == "PORT":
            pin["shapes"] += read_rectangles(tokens, units, f"pin {name}")
        elif word == "USE":
            pin["use"] = tokens.statement()[0]
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise LefError(f"{word} in PIN {name} is not read by this script")
    tokens.expect_end(name)
    if not pin["shapes"]:
        raise LefError(f"pin {name} has no shape")
    return pin


def read_lef(path, wanted):
    tokens = Tokens(open(path).read())
    units = 1000
    macros = {}
    while not tokens.done():
        word = tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while (item := tokens.next()) != "END":
                values = tokens.statement()
                if item == "DATABASE":
                    units = int(values[1])
            tokens.expect_end("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.expect_end("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name, units)
        elif word == "END":
            tokens.expect_end("LIBRARY")
            break
        else:
            raise LefError(f"top-level statement {word} is not read by this script")
    if wanted is None and len(macros) == 1:
        wanted = next(iter(macros))
    if wanted not in macros:
        raise LefError(f"no MACRO {wanted or '(give --macro)'} among {sorted(macros) or 'none'}")
    macro = macros[wanted]

    # Shapes are shifted by ORIGIN, so that the outline starts at (0, 0).
    dx, dy = macro["origin"]
    for pin in macro["pins"].values():
        pin["shapes"] = [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in pin["shapes"]]
    macro["obstructions"] = [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
                             for layer, x0, y0, x1, y1 in macro["obstructions"]]
    return macro, units


# -----------------------------------------------------------------------------
# Signal pins by edge
# -----------------------------------------------------------------------------
def place_pin(name, pin, width, height):
    """Return the edge, layer and low and high coordinate along that edge."""
    places = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        edges = [edge for edge, touch in (("west", x0 == 0), ("east", x1 == width),
                                          ("south", y0 == 0), ("north", y1 == height)) if touch]
        if len(edges) != 1:
            raise LefError(f"pin {name} cannot be placed on one edge (it touches {edges or 'none'})")
        along = (y0, y1) if edges[0] in ("west", "east") else (x0, x1)
        places.add((edges[0], layer, along))
    if len(places) != 1:
        raise LefError(f"pin {name} has shapes on {len(places)} edges or layers")
    return places.pop()


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    raise LefError(f"pin {name} belongs to no interface group")


def microns(value, units):
    return f"{value / units:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def signal_tables(macro, units):
    width, height = macro["size"]
    placed = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed[name] = place_pin(name, pin, width, height)

    rows = defaultdict(list)
    for name, (edge, layer, (low, high)) in placed.items():
        rows[(group_of(name), edge, layer)].append((low, high))
    order = [group for group, _ in GROUPS]
    pin_rows = []
    for group, edge, layer in sorted(rows, key=lambda key: (order.index(key[0]), key[1], key[2])):
        spans = sorted(rows[(group, edge, layer)])
        centres = [(low + high) / 2 for low, high in spans]
        steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        pitch = ", ".join(microns(step, units) for step in steps) if len(steps) <= 3 else \
            f"{microns(steps[0], units)} to {microns(steps[-1], units)}"
        pin_rows.append([f"``{group}``", len(spans), edge, layer, microns(spans[0][0], units),
                         microns(spans[-1][1], units), pitch or "single pin"])

    single_rows = []
    for name in SINGLE_PINS:
        if name not in placed:
            raise LefError(f"the abstract has no pin {name}")
        edge, layer, (low, high) = placed[name]
        single_rows.append([f"``{name}``", edge, layer, microns((low + high) / 2, units)])

    return (table(["Group", "Pins", "Edge", "Layer", "From (um)", "To (um)", "Pitch (um)"], pin_rows),
            table(["Pin", "Edge", "Layer", "Centre (um)"], single_rows), placed)


# -----------------------------------------------------------------------------
# Supply pins and obstructions
# -----------------------------------------------------------------------------
def supply_table(macro, units):
    rows = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            boxes = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            if not vertical:
                boxes = [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
            stripes = sorted(boxes)
            widths = {high - low for low, _, high, _ in stripes}
            steps = {b[0] - a[0] for a, b in zip(stripes, stripes[1:])}
            if len(widths) != 1 or len(steps) > 1:
                raise LefError(f"supply pin {name} on {layer} is not a set of equal stripes at one pitch")
            axis, along = ("x", "y") if vertical else ("y", "x")
            rows.append([name, pin["use"].lower(), layer, len(stripes), microns(widths.pop(), units),
                         f"{microns(stripes[0][0], units)} ({axis})",
                         microns(steps.pop(), units) if steps else "single",
                         f"{microns(min(s[1] for s in stripes), units)} to "
                         f"{microns(max(s[3] for s in stripes), units)} ({along})"])
    if not rows:
        raise LefError("the abstract has no supply pin")
    return table(["Net", "Use", "Layer", "Stripes", "Width (um)", "First stripe (um)", "Pitch (um)", "Span (um)"],
                 rows)


def union_area(boxes):
    area = 0
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, start, end = 0, None, None
        for low, high in spans:
            if start is None or low > end:
                covered += (end - start) if start is not None else 0
                start, end = low, high
            else:
                end = max(end, high)
        covered += (end - start) if start is not None else 0
        area += covered * (right - left)
    return area


def clipped(boxes, window):
    x0, y0, x1, y1 = window
    return [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes
            if a < x1 and c > x0 and b < y1 and d > y0]


def layer_order(name):
    metal = re.fullmatch(r"M(\d+)", name)
    return (0, int(metal.group(1)), "") if metal else (1, 0, name)


def obstruction_table(macro):
    width, height = macro["size"]
    by_layer = defaultdict(list)
    for layer, *box in macro["obstructions"]:
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            raise LefError(f"an obstruction on {layer} reaches outside the outline")
        by_layer[layer].append(box)
    if not any(re.fullmatch(r"M\d+", name) for name in by_layer):
        raise LefError("the abstract has no metal obstruction")

    # A pin shape counts as covered when the obstructions of its layer hide
    # all of it.
    pin_shapes = defaultdict(list)
    for pin in macro["pins"].values():
        for layer, *box in pin["shapes"]:
            pin_shapes[layer].append(box)

    rows = []
    for layer in sorted(by_layer, key=layer_order):
        boxes = by_layer[layer]
        share = 100.0 * union_area(boxes) / (width * height)
        covered = sum(1 for shape in pin_shapes[layer]
                      if union_area(clipped(boxes, shape)) == (shape[2] - shape[0]) * (shape[3] - shape[1]))
        total = len(pin_shapes[layer])
        rows.append([layer, len(boxes), f"{share:.1f}", f"{covered} of {total}" if total else "no pins"])
    return table(["Layer", "Shapes", "Outline covered (%)", "Pin shapes covered"], rows)


# -----------------------------------------------------------------------------
# Orientations against the track grid
# -----------------------------------------------------------------------------
# The tracks are those that make_tracks lays from a die origin at (0, 0). A
# pin is on track when a track of its layer, across its edge, runs along the
# centre line of the pin, as the pin placer put it in the block. Centres are
# kept doubled, so that a pin of odd width stays on the integer grid.
def read_tracks(path, units):
    tracks = defaultdict(lambda: {"x": [], "y": []})
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "make_tracks" or len(words) != 10:
            raise LefError(f"{path}:{number}: not a make_tracks line with four values")
        options = dict(zip(words[2::2], words[3::2]))
        try:
            for axis in ("x", "y"):
                tracks[words[1]][axis].append((to_units(options[f"-{axis}_offset"], units),
                                               to_units(options[f"-{axis}_pitch"], units)))
        except KeyError as missing:
            raise LefError(f"{path}:{number}: no {missing} option")
    return tracks


def on_track(doubled_centre, patterns):
    return any((doubled_centre - 2 * offset) % (2 * pitch) == 0 for offset, pitch in patterns)


def allowed_origins(pins, patterns_of, size, flipped):
    """Residues of the origin, modulo the common pitch, that put every pin on track."""
    period = 1
    for patterns in patterns_of.values():
        for _, pitch in patterns:
            period = math.lcm(period, pitch)
    allowed = []
    for origin in range(period):
        if all(on_track(2 * origin + (2 * size - low - high if flipped else low + high), patterns_of[layer])
               for layer, low, high in pins):
            allowed.append(origin)
    return allowed, period


def describe(allowed, period, units):
    if not allowed:
        return "none"
    step = allowed[1] - allowed[0] if len(allowed) > 1 else period
    if allowed != list(range(allowed[0], period, step)):
        return ", ".join(microns(value, units) for value in allowed) + f" + k x {microns(period, units)}"
    return f"{microns(allowed[0], units)} + k x {microns(step, units)}"


def orientation_tables(macro, placed, tracks, units):
    width, height = macro["size"]
    across = {"x": [], "y": []}
    for name, (edge, layer, (low, high)) in placed.items():
        axis = "y" if edge in ("west", "east") else "x"
        if not tracks[layer][axis]:
            raise LefError(f"no {axis} tracks for {layer}, the layer of pin {name}")
        across[axis].append((layer, low, high))

    layer_rows = []
    for axis, size in (("x", width), ("y", height)):
        for layer in sorted({layer for layer, _, _ in across[axis]}):
            pins = [pin for pin in across[axis] if pin[0] == layer]
            patterns = {layer: tracks[layer][axis]}
            cells = [describe(*allowed_origins(pins, patterns, size, flipped), units) for flipped in (False, True)]
            offsets = ", ".join(f"{microns(offset, units)} / {microns(pitch, units)}" for offset, pitch in patterns[layer])
            layer_rows.append([layer, axis, len(pins), offsets, cells[0], cells[1]])

    rows = []
    for orientation, flip_x, flip_y in ORIENTATIONS:
        cells = []
        for axis, flipped, size in (("x", flip_x, width), ("y", flip_y, height)):
            layers = {layer for layer, _, _ in across[axis]}
            allowed, period = allowed_origins(across[axis], {layer: tracks[layer][axis] for layer in layers},
                                              size, flipped)
            cells.append(describe(allowed, period, units))
        edges = {"west": "west", "east": "east", "south": "south", "north": "north"}
        if flip_x:
            edges.update(west="east", east="west")
        if flip_y:
            edges.update(south="north", north="south")
        used = sorted({edge for edge, _, _ in placed.values()}, key=list(edges).index)
        moved = ", ".join(f"{edge} to {edges[edge]}" for edge in used if edges[edge] != edge) or "none"
        verdict = "on track" if "none" not in cells else "off track"
        rows.append([orientation, moved, cells[0], cells[1], verdict])

    return (table(["Layer", "Axis", "Pins", "Track offset / pitch (um)", "Origin, upright (um)",
                   "Origin, mirrored (um)"], layer_rows),
            table(["Orientation", "Pin edges moved", "Origin x (um)", "Origin y (um)", "Pins"], rows))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Print the tables of a LEF abstract in reStructuredText.")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="macro to read, when the file holds more than one")
    parser.add_argument("--tracks", help="make_tracks script of the kit, for the orientation table")
    arguments = parser.parse_args()

    try:
        macro, units = read_lef(arguments.lef, arguments.macro)
        pins, singles, placed = signal_tables(macro, units)
        width, height = macro["size"]
        print(f"Outline of {macro['name']}: {microns(width, units)} x {microns(height, units)} um, "
              f"{len(placed)} signal pins\n")
        print(f"Signal pins by interface\n\n{pins}\n")
        print(f"Single pins\n\n{singles}\n")
        print(f"Supply pins\n\n{supply_table(macro, units)}\n")
        print(f"Obstructions\n\n{obstruction_table(macro)}\n")
        if arguments.tracks:
            tracks = read_tracks(arguments.tracks, units)
            by_layer, by_orientation = orientation_tables(macro, placed, tracks, units)
            print(f"Pin layers on the track grid\n\n{by_layer}\n")
            print(f"Orientations\n\n{by_orientation}")
    except (LefError, OSError) as error:
        sys.exit(f"abstract_tables.py: {error}")


if __name__ == "__main__":
    main()
