#!/usr/bin/env python3
# =============================================================================
# liberty_changes.py
# Arc changes between two Liberty views of one macro
# =============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

GROUPS = [
    ("``act_*``", ["act_*"]),
    ("``wgt_*``", ["wgt_*"]),
    ("``res_*``", ["res_*"]),
    ("``axi_*``", ["axi_*"]),
    ("``scan_*``", ["scan_*"]),
    ("resets", ["rst_n", "ctl_rst_n"]),
    ("others", ["*"]),
]

KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "min_pulse_width": "minimum pulse width",
    "minimum_period": "minimum period",
    "min_clock_tree_path": "insertion delay, earliest",
    "max_clock_tree_path": "insertion delay, latest",
}
TABLE_NAMES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint", "rise_propagation", "fall_propagation"]
KIND_ORDER = ["setup", "hold", "clock to output, rise", "clock to output, fall", "output transition, rise",
              "output transition, fall", "pin capacitance", "maximum transition"]
CAPACITANCES = ["capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                "fall_capacitance_range"]
# The views print 0.01 ps, so a smaller change is not counted as a move.
# Differences are rounded before the test, because a step of one digit, such
# as 334.08 - 334.07, comes out a little under 0.01 in floating point.
RESOLUTION = 0.01
UNIT_NAMES = {"time_unit": {"ps": 1.0, "ns": 1000.0}, "capacitive_load_unit": {"ff": 1.0, "pf": 1000.0}}


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = match.group()
        if not word[0].isspace() and not word.startswith(("/*", "//", "\\")):
            tokens.append((word.strip('"') if word.startswith('"') else word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def parse(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="ascii") as source:
            text = source.read()
    except UnicodeDecodeError as error:
        raise LibertyError(f"{path}: not a text file ({error})")
    tokens = tokenize(text, path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: the file ends inside a group or statement")
        word, line = tokens[index]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: '{expected}' expected, '{word}' found")
        index += 1
        return word, line

    def read_args():
        args = []
        take("(")
        while (word := take()[0]) != ")":
            if word != ",":
                args.append(word)
        return args

    def read_body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            word = take()[0]
            if word == ":":
                value = take()[0]
                take(";")
                group.attributes[name] = value
            elif word == "(":
                nonlocal index
                index -= 1
                args = read_args()
                follow, follow_line = take()
                if follow == "{":
                    child = Group(name, args, line)
                    read_body(child)
                    group.groups.append(child)
                elif follow == ";":
                    group.complex[name].append(args)
                else:
                    raise LibertyError(f"{path}:{follow_line}: '{{' or ';' expected after {name}(...)")
            else:
                raise LibertyError(f"{path}:{line}: '{name}' is followed by '{word}'")

    name, line = take()
    args = read_args()
    take("{")
    library = Group(name, args, line)
    read_body(library)
    if name != "library":
        raise LibertyError(f"{path}: the file holds a '{name}' group, not a library")
    if index != len(tokens):
        raise LibertyError(f"{path}:{tokens[index][1]}: text after the end of the library")
    return library


# -----------------------------------------------------------------------------
# Arcs and tables
# -----------------------------------------------------------------------------
def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: '{text}' is not a list of numbers")


def unit_scale(library, path):
    scales = []
    for attribute, known in UNIT_NAMES.items():
        if attribute == "time_unit":
            text = library.attributes.get(attribute, "")
        else:
            text = "".join(library.complex.get(attribute, [[]])[0])
        match = re.fullmatch(r"([0-9.]+)([a-zA-Z]+)", text)
        if match is None or match.group(2).lower() not in known:
            raise LibertyError(f"{path}: {attribute} '{text}' is not one this script converts")
        scales.append(float(match.group(1)) * known[match.group(2).lower()])
    return scales


def read_table(group, templates, where):
    """Return the table as (variables, axes, values), values flat in row order."""
    template = group.args[0] if group.args else "scalar"
    where = f"{where} {group.kind}"
    if template == "scalar":
        variables, axes = [], []
    else:
        if template not in templates:
            raise LibertyError(f"{where}: template {template} is not defined")
        variables, axes = templates[template]
        axes = list(axes)
    for number in (1, 2, 3):
        own = group.complex.get(f"index_{number}")
        if own:
            if number > len(axes):
                raise LibertyError(f"{where}: index_{number} beyond the variables of {template}")
            axes[number - 1] = numbers(own[0][0], where)
    rows = group.complex.get("values")
    if not rows:
        raise LibertyError(f"{where}: no values")
    values = [value for row in rows[0] for value in numbers(row, where)]
    size = 1
    for axis in axes:
        size *= len(axis)
    if len(values) != size or len(axes) > 2:
        raise LibertyError(f"{where}: {len(values)} values for axes of {[len(axis) for axis in axes]}")
    return variables, axes, values


def read_templates(library, path):
    templates = {}
    for group in library.find("lu_table_template"):
        name = group.args[0]
        variables, axes = [], []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable is None:
                break
            variables.append(variable)
            axis = group.complex.get(f"index_{number}")
            if not axis:
                raise LibertyError(f"{path}: template {name} has no index_{number}")
            axes.append(numbers(axis[0][0], f"{path}: template {name}"))
        templates[name] = (variables, axes)
    return templates


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                yield name, group
        elif group.kind == "bus":
            members = group.find("pin")
            if group.find("timing") and not members:
                yield group.args[0], group
            for member in members:
                for name in member.args:
                    yield name, member


def read_macro(path, cell_name):
    library = parse(path)
    time_scale, capacitance_scale = unit_scale(library, path)
    templates = read_templates(library, path)
    cells = {cell.args[0]: cell for cell in library.find("cell")}
    if cell_name is None and len(cells) == 1:
        cell_name = next(iter(cells))
    if cell_name not in cells:
        raise LibertyError(f"{path}: no cell {cell_name or '(give --cell)'} among {sorted(cells) or 'none'}")

    arcs = {}
    capacitances = {}
    for pin, group in pins_of(cells[cell_name]):
        values = []
        for attribute in CAPACITANCES:
            if attribute in group.attributes:
                values.append((attribute, float(group.attributes[attribute]) * capacitance_scale))
            for args in group.complex.get(attribute, []):
                values += [(f"{attribute} {number}", float(value) * capacitance_scale)
                           for number, value in enumerate(args)]
        if values:
            capacitances[pin] = dict(values)
        if "max_transition" in group.attributes:
            arcs[(pin, "", "max_transition", "")] = {
                "max_transition": ([], [], [float(group.attributes["max_transition"]) * time_scale])}

        for timing in group.find("timing"):
            related = timing.attributes.get("related_pin", "")
            timing_type = timing.attributes.get("timing_type", "combinational")
            condition = " ".join(f"{name} {timing.attributes[name]}" for name in ("when", "sdf_cond")
                                 if name in timing.attributes)
            key = (pin, related, timing_type, condition)
            if key in arcs:
                raise LibertyError(f"{path}:{timing.line}: two arcs of {pin} from '{related}', {timing_type}, "
                                   f"condition '{condition}', so they cannot be matched")
            tables = {}
            for table in timing.groups:
                if table.kind in TABLE_NAMES:
                    variables, axes, values = read_table(table, templates, f"{path}:{table.line}")
                    tables[table.kind] = (variables, axes, [value * time_scale for value in values])
            arcs[key] = tables
    return arcs, capacitances


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def shared_breakpoints(old_axis, new_axis, where):
    """Index pairs of the breakpoints that both axes hold, to 0.1% of the span."""
    span = max(old_axis + new_axis) - min(old_axis + new_axis)
    pairs = []
    for old_index, value in enumerate(old_axis):
        near = [new_index for new_index, other in enumerate(new_axis) if abs(other - value) <= 1e-3 * span]
        if near:
            pairs.append((old_index, near[0]))
    if len(pairs) < min(2, len(old_axis), len(new_axis)):
        raise LibertyError(f"{where}: the axes {old_axis} and {new_axis} share too few breakpoints to compare")
    return pairs


def table_change(old, new, where):
    """Largest change of new against old, at the breakpoints that both tables hold."""
    if old[0] != new[0] or len(old[1]) != len(new[1]):
        raise LibertyError(f"{where}: the tables have variables {old[0]} and {new[0]}")
    pairs = [shared_breakpoints(old_axis, new_axis, where) for old_axis, new_axis in zip(old[1], new[1])]
    columns = (len(old[1][1]) if len(old[1]) > 1 else 1, len(new[1][1]) if len(new[1]) > 1 else 1)
    points = [((0, 0), {})]
    if pairs:
        points = [((old_row, new_row), {old[0][0]: old[1][0][old_row]}) for old_row, new_row in pairs[0]]
    if len(pairs) > 1:
        points = [((rows[0] * columns[0] + old_column, rows[1] * columns[1] + new_column),
                   dict(point, **{old[0][1]: old[1][1][old_column]}))
                  for rows, point in points for old_column, new_column in pairs[1]]
    best = None
    for (old_index, new_index), point in points:
        change = new[2][new_index] - old[2][old_index]
        if best is None or abs(change) > abs(best[0]):
            best = (change, point)
    return best


def group_of(pin):
    base = pin.split("[")[0]
    for label, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label


def kind_of(timing_type, table_name):
    if timing_type in ("rising_edge", "falling_edge"):
        edge = "rise" if "rise" in table_name else "fall"
        if "transition" in table_name:
            return f"output transition, {edge}"
        return f"clock to output, {edge}"
    if timing_type == "max_transition":
        return "maximum transition"
    return KINDS.get(timing_type, timing_type.replace("_", " "))


def short_variable(variable, value):
    unit = "fF" if "capacitance" in variable else "ps"
    name = {"input_net_transition": "input", "related_pin_transition": "clock",
            "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}.get(variable, variable)
    return f"{name} {value:g} {unit}"


def note(moved, group, kind, arc, change, where):
    entry = moved[(group, kind)]
    entry["arcs"][arc] = max(entry["arcs"].get(arc, 0.0), abs(change))
    if entry["best"] is None or abs(change) > abs(entry["best"][0]):
        entry["best"] = (change, where)


def compare(old, new):
    old_arcs, old_caps = old
    new_arcs, new_caps = new
    moved = defaultdict(lambda: {"arcs": {}, "best": None})
    one_side = []

    for key in sorted(set(old_arcs) | set(new_arcs)):
        pin, related, timing_type, condition = key
        label = f"``{pin}``" + (f" from ``{related}``" if related and related != pin else "")
        label += f" ({condition})" if condition else ""
        if key not in new_arcs or key not in old_arcs:
            view = "earlier only" if key not in new_arcs else "later only"
            one_side.append([group_of(pin), label, timing_type, view])
            continue
        for name in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if name not in old_arcs[key] or name not in new_arcs[key]:
                view = "earlier only" if name not in new_arcs[key] else "later only"
                one_side.append([group_of(pin), label, f"{timing_type} {name}", view])
                continue
            change, point = table_change(old_arcs[key][name], new_arcs[key][name], f"{pin} {timing_type} {name}")
            place = ", ".join(short_variable(variable, value) for variable, value in point.items())
            note(moved, group_of(pin), kind_of(timing_type, name), key, change,
                 f"{label}, {name}" + (f", {place}" if place else ""))

    for pin in sorted(set(old_caps) | set(new_caps)):
        if pin not in old_caps or pin not in new_caps:
            view = "earlier only" if pin not in new_caps else "later only"
            one_side.append([group_of(pin), f"``{pin}``", "capacitance", view])
            continue
        for attribute in sorted(set(old_caps[pin]) | set(new_caps[pin])):
            if attribute not in old_caps[pin] or attribute not in new_caps[pin]:
                view = "earlier only" if attribute not in new_caps[pin] else "later only"
                one_side.append([group_of(pin), f"``{pin}``", attribute, view])
                continue
            note(moved, group_of(pin), "pin capacitance", pin, new_caps[pin][attribute] - old_caps[pin][attribute],
                 f"``{pin}``, {attribute}")
    return moved, one_side


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def change_rows(moved):
    order = [label for label, _ in GROUPS]
    rows = []

    def place(item):
        group, kind = item[0]
        return order.index(group), KIND_ORDER.index(kind) if kind in KIND_ORDER else len(KIND_ORDER), kind

    for (group, kind), entry in sorted(moved.items(), key=place):
        change, where = entry["best"]
        unit = "fF" if kind == "pin capacitance" else "ps"
        count = sum(1 for size in entry["arcs"].values() if round(size, 6) >= RESOLUTION)
        if round(abs(change), 6) < RESOLUTION:
            change, where = 0.0, ""
        rows.append([group, kind, len(entry["arcs"]), count, f"{change:+.2f} {unit}", where])
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Print how the arcs of a macro moved between two Liberty views.")
    parser.add_argument("old", help="Liberty view of the earlier release")
    parser.add_argument("new", help="Liberty view of the later release, same corner")
    parser.add_argument("--cell", help="cell to compare, when a file holds more than one")
    arguments = parser.parse_args()

    try:
        old_arcs, old_caps = read_macro(arguments.old, arguments.cell)
        new_arcs, new_caps = read_macro(arguments.new, arguments.cell)
        if not old_arcs or not new_arcs:
            raise LibertyError("a file holds no timing arc")
        moved, one_side = compare((old_arcs, old_caps), (new_arcs, new_caps))
    except (LibertyError, OSError, ValueError) as error:
        sys.exit(f"liberty_changes.py: {error}")

    print(table(["Group", "Arc", "Arcs", "Moved", "Largest change", "Where"],
                change_rows(moved)))

    # An arc in one view only is a change of the interface, so it gets a table
    # of its own rather than a failure, and the exit status stays 0.
    if one_side:
        print(f"\n{len(one_side)} arcs or attributes are in one view only.\n")
        print(table(["Group", "Pin", "Arc", "View"], one_side))


if __name__ == "__main__":
    main()
