#!/usr/bin/env python3
# ==============================================================================
# liberty_ratios.py
# Kit corner ratios for the SRAM derate study
# ==============================================================================

import argparse
import gzip
import os
import re
import sys

# ------------------------------------------------------------------------------
# Libraries and arcs
# ------------------------------------------------------------------------------
# The file names follow flow/corner.tcl, which reads the same families at SS
# and FF. TT is the corner of the SRAMs' only view.
LIBRARY_FILES = {
    "SEQ": "asap7sc7p5t_SEQ_LVT_{tag}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_LVT_{tag}_nldm_220122.lib.gz",
}
CORNERS = {"slow": "SS", "fast": "FF"}
TYPICAL = "TT"

FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx4_ASAP7_75t_L"

# kind, library, cell, pin, related pin, timing type, table
FIGURES = [
    ("delay", "SEQ", FLOP, "QN", "CLK", "rising_edge", "cell_rise"),
    ("delay", "SEQ", FLOP, "QN", "CLK", "rising_edge", "cell_fall"),
    ("delay", "INVBUF", BUFFER, "Y", "A", "combinational", "cell_rise"),
    ("delay", "INVBUF", BUFFER, "Y", "A", "combinational", "cell_fall"),
    ("setup", "SEQ", FLOP, "D", "CLK", "setup_rising", "rise_constraint"),
    ("setup", "SEQ", FLOP, "D", "CLK", "setup_rising", "fall_constraint"),
    ("hold", "SEQ", FLOP, "D", "CLK", "hold_rising", "rise_constraint"),
    ("hold", "SEQ", FLOP, "D", "CLK", "hold_rising", "fall_constraint"),
]

# A check figure under this size at TT is below the step-to-step noise of the
# kit's constraint tables (several ps), so its ratio is not used.
MINIMUM_CHECK_PS = 5.0


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'[ \t\r\f]*(?:("(?:[^"\\]|\\.)*")|([{}();:,\n])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError("unreadable text at offset %d" % position)
            return
        position = match.end()
        word = match.group(1) or match.group(2) or match.group(3)
        if word is not None:
            yield word


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t\r]*\n", " ", text)
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0

    # A simple attribute ends at a semicolon or at the end of its line.
    def skip_lines(position):
        while position < len(stream) and stream[position] == "\n":
            position += 1
        return position

    while True:
        index = skip_lines(index)
        if index >= len(stream):
            break
        word = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced '}'")
            stack.pop()
            index += 1
            continue
        following = skip_lines(index + 1)
        if following >= len(stream):
            raise LibertyError("text ends after %r" % word)
        after = stream[following]
        if after == ":":
            value = []
            index = following + 1
            while index < len(stream) and stream[index] not in (";", "}", "\n"):
                value.append(unquote(stream[index]))
                index += 1
            if index < len(stream) and stream[index] in (";", "\n"):
                index += 1
            stack[-1].attributes[word] = " ".join(value)
        elif after == "(":
            arguments = []
            index = following + 1
            while index < len(stream) and stream[index] != ")":
                if stream[index] not in (",", "\n"):
                    arguments.append(unquote(stream[index]))
                index += 1
            if index >= len(stream):
                raise LibertyError("text ends inside the arguments of %s" % word)
            index = skip_lines(index + 1)
            if index < len(stream) and stream[index] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(word, []).append(arguments)
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            raise LibertyError("unexpected %r after %r" % (after, word))
    if len(stack) != 1:
        raise LibertyError("file ends inside group %s" % stack[-1].kind)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError("expected one library group, found %d" % len(libraries))
    return libraries[0]


def read_library(path):
    if not os.path.isfile(path):
        raise LibertyError("no such library: %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return parse(handle.read())
    except (OSError, EOFError) as error:
        raise LibertyError("cannot read %s: %s" % (path, error))


def numbers(values, what):
    try:
        return [float(item) for text in values for item in text.split(",") if item.strip()]
    except ValueError:
        raise LibertyError("non-numeric %s" % what)


def time_scale(library):
    unit = library.attributes.get("time_unit", "")
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(ps|ns)", unit)
    if not match:
        raise LibertyError("unknown time_unit %r" % unit)
    return float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)


def capacitance_scale(library):
    unit = library.complex.get("capacitive_load_unit")
    if not unit or len(unit[0]) != 2 or unit[0][1].lower() not in ("ff", "pf"):
        raise LibertyError("unknown capacitive_load_unit %r" % unit)
    return float(unit[0][0]) * (1.0 if unit[0][1].lower() == "ff" else 1000.0)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
class Table:
    def __init__(self, library, cell, pin, related, timing_type, name):
        self.where = "%s/%s %s (related %s, %s)" % (cell, pin, name, related, timing_type)
        cells = library.children("cell", cell)
        if len(cells) != 1:
            raise LibertyError("cell %s found %d times" % (cell, len(cells)))
        pins = cells[0].children("pin", pin)
        if len(pins) != 1:
            raise LibertyError("pin %s of %s found %d times" % (pin, cell, len(pins)))
        timings = [timing for timing in pins[0].children("timing")
                   if timing.attributes.get("related_pin") == related
                   and timing.attributes.get("timing_type", "combinational") == timing_type
                   and "when" not in timing.attributes]
        if len(timings) != 1:
            raise LibertyError("%s: %d timing groups match" % (self.where, len(timings)))
        tables = timings[0].children(name)
        if len(tables) != 1:
            raise LibertyError("%s: table found %d times" % (self.where, len(tables)))
        table = tables[0]

        templates = library.children("lu_table_template", table.arguments[0]) if table.arguments else []
        if len(templates) != 1:
            raise LibertyError("%s: template %s not found" % (self.where, table.arguments))
        template = templates[0]
        self.variables = [template.attributes.get("variable_%d" % number) for number in (1, 2)]
        if None in self.variables:
            raise LibertyError("%s: template %s is not two-dimensional" % (self.where, template.arguments[0]))

        self.indices = []
        for number in (1, 2):
            source = table.complex.get("index_%d" % number) or template.complex.get("index_%d" % number)
            if not source:
                raise LibertyError("%s: no index_%d" % (self.where, number))
            self.indices.append(numbers(source[0], "index_%d of %s" % (number, self.where)))
        if "values" not in table.complex:
            raise LibertyError("%s: no values" % self.where)
        flat = numbers(table.complex["values"][0], "values of %s" % self.where)
        rows, columns = (len(index) for index in self.indices)
        if len(flat) != rows * columns:
            raise LibertyError("%s: %d values for a %dx%d table" % (self.where, len(flat), rows, columns))
        self.values = [flat[row * columns:(row + 1) * columns] for row in range(rows)]

        self.scales = []
        for variable in self.variables:
            if "capacitance" in variable:
                self.scales.append(capacitance_scale(library))
            elif "transition" in variable:
                self.scales.append(time_scale(library))
            else:
                raise LibertyError("%s: unknown variable %s" % (self.where, variable))
        self.time = time_scale(library)

    def middle(self):
        """Mid-table index values in ps and fF, by variable name."""
        return {variable: index[len(index) // 2] * scale
                for variable, index, scale in zip(self.variables, self.indices, self.scales)}

    def lookup(self, point):
        """Bilinear lookup at index values in ps and fF, result in ps."""
        weights = []
        for variable, index, scale in zip(self.variables, self.indices, self.scales):
            if variable not in point:
                raise LibertyError("%s: no value for %s" % (self.where, variable))
            value = point[variable] / scale
            if not index[0] <= value <= index[-1]:
                raise LibertyError("%s: %s %g outside the table" % (self.where, variable, value))
            upper = next(position for position in range(1, len(index)) if value <= index[position])
            fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights.append(((upper - 1, 1.0 - fraction), (upper, fraction)))
        total = 0.0
        for row, row_weight in weights[0]:
            for column, column_weight in weights[1]:
                total += row_weight * column_weight * self.values[row][column]
        return total * self.time


# ------------------------------------------------------------------------------
# Figures and ratios
# ------------------------------------------------------------------------------
def measure(kit):
    directory = os.path.join(kit, "lib", "NLDM")
    tags = [TYPICAL] + list(CORNERS.values())
    libraries = {}
    for family, pattern in LIBRARY_FILES.items():
        for tag in tags:
            path = os.path.join(directory, pattern.format(tag=tag))
            try:
                libraries[family, tag] = (path, read_library(path))
            except LibertyError as error:
                raise LibertyError("%s: %s" % (path, error))

    figures = []
    for kind, family, cell, pin, related, timing_type, name in FIGURES:
        tables = {}
        for tag in tags:
            path, library = libraries[family, tag]
            try:
                tables[tag] = Table(library, cell, pin, related, timing_type, name)
            except LibertyError as error:
                raise LibertyError("%s: %s" % (path, error))
        point = tables[TYPICAL].middle()
        values = {tag: tables[tag].lookup(point) for tag in tags}
        figures.append({
            "kind": kind,
            "table": tables[TYPICAL].where,
            "files": {tag: os.path.basename(libraries[family, tag][0]) for tag in tags},
            "point": point,
            "values": values,
        })
    return directory, figures


def usable(figure, tag):
    typical = figure["values"][TYPICAL]
    if figure["kind"] == "delay":
        return typical > 0.0 and figure["values"][tag] > 0.0
    return typical >= MINIMUM_CHECK_PS and figure["values"][tag] > 0.0


def combine(figures):
    """One ratio per corner and arc kind, with a note of how it was taken."""
    derates = {}
    for corner, tag in CORNERS.items():
        delays = [figure["values"][tag] / figure["values"][TYPICAL]
                  for figure in figures if figure["kind"] == "delay" and usable(figure, tag)]
        if len(delays) != sum(1 for figure in figures if figure["kind"] == "delay"):
            raise LibertyError("a delay figure at %s or TT is not positive" % tag)
        derates[corner, "delay_late"] = (max(delays), "largest of %d delay ratios" % len(delays))
        derates[corner, "delay_early"] = (min(delays), "smallest of %d delay ratios" % len(delays))
        for kind in ("setup", "hold"):
            checks = [figure["values"][tag] / figure["values"][TYPICAL]
                      for figure in figures if figure["kind"] == kind and usable(figure, tag)]
            if checks:
                derates[corner, kind] = (max(checks), "largest of %d usable %s ratios" % (len(checks), kind))
            else:
                derates[corner, kind] = (max(delays), "no usable %s figure, largest delay ratio" % kind)
    return derates


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
def describe(point):
    parts = []
    for variable, value in point.items():
        unit = "fF" if "capacitance" in variable else "ps"
        parts.append("%s %g %s" % (variable, value, unit))
    return ", ".join(parts)


def print_report(directory, figures, derates):
    print("Library folder: %s" % directory)
    print()
    print("Figures at mid-table, in ps, and their ratios to TT")
    print()
    header = "%-6s %-66s %9s %9s %9s %8s %8s" % ("kind", "table", "SS", "TT", "FF", "SS/TT", "FF/TT")
    print(header)
    print("-" * len(header))
    for figure in figures:
        values = figure["values"]
        ratios = []
        for tag in ("SS", "FF"):
            if usable(figure, tag):
                ratios.append("%8.4f" % (values[tag] / values[TYPICAL]))
            else:
                ratios.append("%8s" % "unused")
        print("%-6s %-66s %9.3f %9.3f %9.3f %s %s" % (
            figure["kind"], figure["table"], values["SS"], values["TT"], values["FF"], *ratios))
    print()
    print("Index values and files of each figure")
    print()
    for figure in figures:
        print("%s" % figure["table"])
        print("    at %s" % describe(figure["point"]))
        print("    from %s" % ", ".join(figure["files"][tag] for tag in ("SS", "TT", "FF")))
    print()
    print("A check figure whose TT value is under %.1f ps, or whose corner value is not" % MINIMUM_CHECK_PS)
    print("positive, gives no ratio (unused). The check derate scales the SRAM's own")
    print("positive check value, so only the ratio is carried over, never the figure.")
    print()
    print("SRAM derates by corner")
    print()
    print("%-6s %-12s %8s   %s" % ("corner", "arc", "ratio", "taken as"))
    for corner in CORNERS:
        for arc in ("delay_late", "delay_early", "setup", "hold"):
            ratio, note = derates[corner, arc]
            print("%-6s %-12s %8.4f   %s" % (corner, arc, ratio, note))


def write_tcl(path, directory, figures, derates):
    lines = [
        "# Generated by study/liberty_ratios.py from the kit's Liberty in",
        "# %s. Do not edit." % directory,
        "",
    ]
    for corner in CORNERS:
        for arc in ("delay_late", "delay_early", "setup", "hold"):
            ratio, note = derates[corner, arc]
            name = "sram_ratio(%s,%s)" % (corner, arc)
            lines.append("set %-30s %-8.4f ;# %s" % (name, ratio, note))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Corner ratios of kit cells for the SRAM derate study.")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR"),
                        help="platform folder with lib/NLDM (default $KIT_DIR)")
    parser.add_argument("--out", required=True, help="Tcl file of the derate factors")
    arguments = parser.parse_args()
    if not arguments.kit:
        print("ERROR: no kit folder, give --kit or set KIT_DIR", file=sys.stderr)
        return 1

    try:
        directory, figures = measure(arguments.kit)
        derates = combine(figures)
    except LibertyError as error:
        print("ERROR: %s" % error, file=sys.stderr)
        return 1

    print_report(directory, figures, derates)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_tcl(arguments.out, directory, figures, derates)
    print()
    print("Wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
