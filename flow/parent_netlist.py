#!/usr/bin/env python3
# ==============================================================================
# parent_netlist.py
# Parent netlist and its port-net SPEF for flat hold timing
# ==============================================================================

import argparse
import bisect
import csv
import gzip
import itertools
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ------------------------------------------------------------------------------
# Cells of the parent
# ------------------------------------------------------------------------------
FLOP = "DFFHQNx1_ASAP7_75t_L"
ROOT = "BUFx16f_ASAP7_75t_L"
FANOUT = "BUFx12f_ASAP7_75t_L"
LEAF = "BUFx4_ASAP7_75t_L"
DELAY = "BUFx2_ASAP7_75t_L"
TRIM = [f"BUFx{size}_ASAP7_75t_{flavour}" for size in (2, 3, 4) for flavour in ("R", "L", "SL")]
FLOPS_PER_LEAF = 16
MOST_TRIM_STAGES = 3

LIBRARY_FILES = {
    "INVBUF": "asap7sc7p5t_INVBUF_{flavour}_FF_nldm_220122.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_{flavour}_FF_nldm_220123.lib",
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"parent_netlist.py: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------------------
def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in a Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Table:
    def __init__(self, group):
        slews = re.search(r'index_1\s*\("([^"]*)"\)', group)
        loads = re.search(r'index_2\s*\("([^"]*)"\)', group)
        values = re.search(r"values\s*\((.*?)\);", group, re.S)
        if not (slews and loads and values):
            fail("a delay table lacks its indices or values")
        self.slews = numbers(slews.group(1))
        self.loads = numbers(loads.group(1))
        flat = numbers(values.group(1).replace("\\", " "))
        width = len(self.loads)
        if len(flat) != len(self.slews) * width:
            fail("a delay table has the wrong number of values")
        self.rows = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    # Bilinear, and linear beyond the last points on either axis, as the
    # timer reads a table.
    @staticmethod
    def cell(axis, value):
        return min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)

    def __call__(self, slew, load):
        row = self.cell(self.slews, slew)
        column = self.cell(self.loads, load)
        x = (slew - self.slews[row]) / (self.slews[row + 1] - self.slews[row])
        y = (load - self.loads[column]) / (self.loads[column + 1] - self.loads[column])
        corners = [self.rows[row + i][column + j] for i in (0, 1) for j in (0, 1)]
        return ((1 - x) * (1 - y) * corners[0] + (1 - x) * y * corners[1]
                + x * (1 - y) * corners[2] + x * y * corners[3])


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.capacitance = {}
        self.delay = self.transition = None
        for match in re.finditer(r"\bpin\s*\((\w+)\)\s*\{", text):
            pin = text[match.start():block_end(text, match.start()) + 1]
            span = re.search(r"rise_capacitance_range\s*\(([^)]*)\)", pin)
            if span:
                self.capacitance[match.group(1)] = tuple(numbers(span.group(1)))
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
                group = pin[timing.start():block_end(pin, timing.start()) + 1]
                if re.search(r"timing_type\s*:\s*combinational\s*;", group) and "cell_rise" in group:
                    self.delay = Table(group[group.index("cell_rise"):])
                    self.transition = Table(group[group.index("rise_transition"):])

    def input_capacitance(self, pin, side):
        if pin not in self.capacitance:
            fail(f"{self.name} has no capacitance range on pin {pin}")
        return self.capacitance[pin][0 if side == "early" else 1]


def read_cells(nldm, names):
    wanted = {}
    for name in names:
        flavour = name.rsplit("_", 1)[1]
        group = "SEQ" if name.startswith("DFF") else "INVBUF"
        path = nldm / LIBRARY_FILES[group].format(flavour=FLAVOURS[flavour])
        wanted.setdefault(path, []).append(name)
    cells = {}
    for path, group in wanted.items():
        if not path.is_file():
            fail(f"no Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        if not re.search(r'time_unit\s*:\s*"1ps"', text) or not re.search(r"capacitive_load_unit\s*\(1,\s*ff\)", text):
            fail(f"{path} is not in ps and fF")
        for name in group:
            match = re.search(r"\bcell\s*\(\s*" + re.escape(name) + r"\s*\)\s*\{", text)
            if not match:
                fail(f"{path} has no cell {name}")
            cells[name] = Cell(name, text[match.start():block_end(text, match.start()) + 1])
    return cells


# ------------------------------------------------------------------------------
# Arrival along a tree
# ------------------------------------------------------------------------------
# A stage is a buffer and the pin loads of its output net, since the parent's
# wires are zero. Early times take the low capacitance of each pin and the
# early derate, late times the high one and the late derate, and the mid
# arrival is their mean, as the macro's mean register arrival is.
class Tree:
    def __init__(self, cells, derates):
        self.cells = cells
        self.derates = derates

    def load(self, loads, side):
        return sum(count * self.cells[name].input_capacitance(pin, side) for name, pin, count in loads)

    def stage(self, name, slew, loads, side):
        cell = self.cells[name]
        if cell.delay is None:
            fail(f"{name} has no rising delay table")
        capacitance = loads if isinstance(loads, float) else self.load(loads, side)
        return self.derates[side] * cell.delay(slew, capacitance), cell.transition(slew, capacitance)

    def chain(self, names, slew, last_loads, side):
        time = 0.0
        for index, name in enumerate(names):
            loads = [(names[index + 1], "A", 1)] if index + 1 < len(names) else last_loads
            delay, slew = self.stage(name, slew, loads, side)
            time += delay
        return time, slew


def split(count, parts):
    return [count // parts + (1 if index < count % parts else 0) for index in range(parts)]


def branch_arrival(tree, chain, trunk_slew, flops):
    leaves = split(flops, math.ceil(flops / FLOPS_PER_LEAF))
    arrival = {}
    for side in ("early", "late"):
        time, slew = tree.chain(chain + [FANOUT], trunk_slew[side], [(LEAF, "A", len(leaves))], side)
        total = 0.0
        for size in leaves:
            delay, _ = tree.stage(LEAF, slew, [(FLOP, "CLK", size)], side)
            total += size * (time + delay)
        arrival[side] = total / flops
    return (arrival["early"] + arrival["late"]) / 2, leaves


def insertion_at(points, slew):
    slews = [point[0] for point in points]
    index = min(max(bisect.bisect_right(slews, slew) - 1, 0), len(points) - 2)
    (low, low_value), (high, high_value) = points[index], points[index + 1]
    return low_value + (slew - low) * (high_value - low_value) / (high - low)


# The delay chain is DELAY buffers and up to MOST_TRIM_STAGES trim buffers of
# other sizes and flavours at its end, the count that comes nearest the
# target. The trim stages come last, so that the load on the trunk does not
# depend on them.
def design_branch(tree, target, trunk_slew, flops):
    best = None
    for length in range(1, 100):
        if length > 1 and branch_arrival(tree, [DELAY] * length, trunk_slew, flops)[0] > target:
            break
        for trims in range(MOST_TRIM_STAGES + 1):
            for trim in itertools.combinations_with_replacement(TRIM, trims):
                chain = [DELAY] * length + list(trim)
                arrival, leaves = branch_arrival(tree, chain, trunk_slew, flops)
                key = (round(abs(arrival - target), 3), len(chain))
                if best is None or key < best[0]:
                    best = (key, chain, arrival, leaves)
    return best[1], best[2], best[3]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def macro_ports(netlist, top):
    text = netlist.read_text()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{netlist} has no module {top}")
    order = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                 module.group(2), re.M):
        if direction == "inout":
            fail(f"port {name} of {top} is an inout")
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        ports[name] = (direction, int(high) if high else None, int(low) if low else None, bits)
    if sorted(order) != sorted(ports):
        fail(f"the port list of {top} and its declarations differ")
    return [(name, *ports[name]) for name in order]


def read_rows(path, columns):
    if not path.is_file():
        fail(f"no file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def read_insertion(path):
    clocks = {}
    for row in read_rows(path, ["clock", "driver", "early", "late", "transition",
                                "load_min", "load_max", "pin_mid", "mean_mid"]):
        entry = clocks.setdefault(row["clock"], {"driver": row["driver"], "points": [],
                                                 "load": {"early": float(row["load_min"]),
                                                          "late": float(row["load_max"])},
                                                 "derates": {"early": float(row["early"]),
                                                             "late": float(row["late"])}})
        entry["points"].append((float(row["transition"]), float(row["mean_mid"]) - float(row["pin_mid"])))
    for name, entry in clocks.items():
        entry["points"].sort()
        if len(entry["points"]) < 2:
            fail(f"{path} gives fewer than two transitions for {name}")
    return clocks


# ------------------------------------------------------------------------------
# Port nets of the macro's SPEF
# ------------------------------------------------------------------------------
# Only the nets that hold a port are kept. A node is the port, a pin on the
# net or an inner node of the net. A coupling capacitance goes to ground at
# the node of its own net, as the timer takes it.
SCALES = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class PortNet:
    def __init__(self, token):
        self.token = token
        self.port = None
        self.pins = {}
        self.ground = defaultdict(float)
        self.resistors = []


def read_port_nets(path):
    if not path.is_file():
        fail(f"no SPEF file {path}")
    names = {}
    header = {}
    nets = {}
    section = part = ""
    current = None

    def scale(key):
        value = header.get(key, [])
        if len(value) != 2 or value[1].upper() not in SCALES:
            fail(f"{path} gives no usable {key}")
        return float(value[0]) * SCALES[value[1].upper()]

    def pin_name(token):
        head, _, tail = token.rpartition(":")
        return f"{names.get(head, head)}:{tail}"

    def node(net, token, own_only):
        head, colon, tail = token.rpartition(":")
        if not colon:
            found = ("port", names.get(token, token))
        elif head == net.token:
            found = ("node", tail)
        else:
            found = ("pin", pin_name(token))
        own = found[0] == "node" or found == ("port", net.port) or (found[0] == "pin" and found[1] in net.pins)
        if own_only and not own:
            fail(f"{path}: net {names.get(net.token, net.token)} names {token}, which is not on it")
        return found if own else None

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if current is not None:
                if key == "*END":
                    if current.port is not None:
                        nets[current.port] = current
                    current = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*P":
                    if current.port is not None:
                        fail(f"{path}: net {names.get(current.token, current.token)} holds two ports")
                    current.port = names.get(words[1], words[1])
                elif key == "*I":
                    cell = words[words.index("*D") + 1] if "*D" in words else ""
                    current.pins[pin_name(words[1])] = (words[2], cell)
                elif current.port is None:
                    continue
                elif part == "*CAP" and len(words) == 3:
                    current.ground[node(current, words[1], True)] += float(words[2]) * capacitance
                elif part == "*CAP" and len(words) == 4:
                    ends = [end for end in (node(current, word, False) for word in words[1:3]) if end]
                    if not ends:
                        fail(f"{path}: a coupling of net {names.get(current.token, current.token)} misses it")
                    current.ground[ends[0]] += float(words[3]) * capacitance
                elif part == "*RES" and len(words) == 4:
                    current.resistors.append((node(current, words[1], True), node(current, words[2], True),
                                              float(words[3]) * resistance))
                continue
            if key == "*D_NET":
                capacitance = scale("*C_UNIT")
                resistance = scale("*R_UNIT")
                current = PortNet(words[1])
                part = ""
            elif key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
                header[key] = words[1:]
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif section == "*NAME_MAP" and len(words) == 2:
                names[key] = words[1]

    if header.get("*DIVIDER") != ["/"] or header.get("*DELIMITER") != [":"]:
        fail(f"{path} does not divide names by / and pins by :")
    if not nets:
        fail(f"{path} holds no port net")
    return nets


# Each port net is written again for every copy as a net of the parent. The
# port node becomes the parent's pin on the net (the launch flop's QN, the
# capture flop's D or the clock pin's driver), and the pins inside take the
# copy's path. Without this the timer lumps the net, and the wire from the pin
# to the first cell inside goes untimed.
def write_parasitics(path, top, sources, copies, parent_pins):
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{top}_parent"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "flow/parent_netlist.py"',
        '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        f"// Generated by flow/parent_netlist.py from {', '.join(sorted(set(map(str, sources))))}",
        f"// Port nets of {top} in {copies} {'copy' if copies == 1 else 'copies'}, joined to the parent's pins",
        "",
    ]
    read = {}
    for copy in range(copies):
        source = sources[copy if len(sources) > 1 else 0]
        if source not in read:
            read[source] = read_port_nets(source)
        nets = read[source]
        pins = parent_pins(copy)
        missing = sorted(set(pins) - set(nets))
        if missing:
            fail(f"{source} has no net for the ports {', '.join(missing[:5])}")
        for port, (net_name, pin, direction, cell) in sorted(pins.items()):
            net = nets[port]
            places = {"port": lambda name: pin,
                      "node": lambda name: f"{net_name}:{name}",
                      "pin": lambda name: f"u_copy{copy}/{name}"}
            lines.append(f"*D_NET {net_name} {sum(net.ground.values()):.9g}")
            lines.append("*CONN")
            lines.append(f"*I {pin} {direction} *D {cell}")
            for inner, (inner_direction, inner_cell) in net.pins.items():
                lines.append(f"*I u_copy{copy}/{inner} {inner_direction} *D {inner_cell}")
            lines.append("*CAP")
            for index, ((kind, name), value) in enumerate(net.ground.items(), 1):
                lines.append(f"{index} {places[kind](name)} {value:.9g}")
            lines.append("*RES")
            for index, ((first_kind, first), (second_kind, second), value) in enumerate(net.resistors, 1):
                lines.append(f"{index} {places[first_kind](first)} {places[second_kind](second)} {value:.9g}")
            lines += ["*END", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
def flop_name(copy, bit, role):
    return f"copy{copy}_" + re.sub(r"\[(\d+)\]$", r"_\1", bit) + f"_{role}"


def main():
    parser = argparse.ArgumentParser(
        description="Parent netlist and port-net SPEF of macro copies for flat hold timing")
    parser.add_argument("--netlist", type=Path, required=True, help="macro netlist")
    parser.add_argument("--top", required=True, help="macro module")
    parser.add_argument("--ports", type=Path, required=True, help="clock of every port bit, from the macro's timing")
    parser.add_argument("--insertion", type=Path, required=True, help="insertion delay, from the macro's timing")
    parser.add_argument("--kit", type=Path, required=True, help="ASAP7 platform folder")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--balance", type=Path, help="table of the designed branches")
    parser.add_argument("--correction", type=Path,
                        help="offsets measured on a first parent, taken off each clock's target")
    parser.add_argument("--spef", type=Path, nargs="+", required=True,
                        help="macro SPEF, one file for all copies or one for each copy")
    parser.add_argument("--parasitics", type=Path, required=True, help="SPEF of the port nets in the parent")
    options = parser.parse_args()
    if options.copies < 1:
        fail("at least one copy is needed")
    if len(options.spef) not in (1, options.copies):
        fail(f"{len(options.spef)} SPEF files for {options.copies} copies")

    # Ports and their clocks
    ports = macro_ports(options.netlist, options.top)
    clocks = read_insertion(options.insertion)
    clock_of = {row["port"]: row["clock"] for row in read_rows(options.ports, ["port", "direction", "clock"])}
    for name, direction, high, low, bits in ports:
        if name in clocks:
            continue
        for bit in bits:
            if clock_of.get(bit) not in clocks:
                fail(f"port {bit} of {options.top} has no clock in {options.ports}")
    missing = [name for name in clocks if name not in [port[0] for port in ports]]
    if missing:
        fail(f"{options.top} has no clock port {', '.join(missing)}")

    # Library
    names = {FLOP, ROOT, FANOUT, LEAF, DELAY, *TRIM, *(entry["driver"] for entry in clocks.values())}
    cells = read_cells(options.kit / "lib" / "NLDM", sorted(names))
    derates = next(iter(clocks.values()))["derates"]
    tree = Tree(cells, derates)

    # Branches
    # Each clock enters through its root buffer onto a trunk, which drives
    # the constraints' driver on the macro's clock pin and the delay chain
    # of the parent flops of every copy. The branch to the flops is balanced
    # to the driver's delay plus the macro's mean register arrival from the
    # pin, at the trunk's transition.
    # The pin driver's delay into the macro's clock net is an estimate from the
    # tables, on the net's whole capacitance and without the wire from the pin
    # to the first buffer inside, so it can miss by several ps. A first parent
    # measures that offset, and the branches of the next are moved by its mean
    # for each clock.
    corrections = {}
    if options.correction:
        measured = defaultdict(list)
        for row in read_rows(options.correction, ["copy", "clock", "offset"]):
            measured[row["clock"]].append(float(row["offset"]))
        corrections = {clock: sum(values) / len(values) for clock, values in measured.items()}
        for clock in clocks:
            if clock not in corrections:
                fail(f"{options.correction} gives no offset for {clock}")
    branches = {}
    for clock, entry in clocks.items():
        flops = sum(1 for _, _, _, _, bits in ports for bit in bits if clock_of.get(bit) == clock)
        if flops == 0:
            fail(f"no port of {options.top} is on {clock}")
        trunk_loads = [(entry["driver"], "A", options.copies), (DELAY, "A", options.copies)]
        trunk_slew = {side: tree.stage(ROOT, 0.0, trunk_loads, side)[1] for side in ("early", "late")}
        driver = [tree.stage(entry["driver"], trunk_slew[side], entry["load"][side], side)[0]
                  for side in ("early", "late")]
        mid_slew = (trunk_slew["early"] + trunk_slew["late"]) / 2
        target = sum(driver) / 2 + insertion_at(entry["points"], mid_slew) - corrections.get(clock, 0.0)
        chain, arrival, leaves = design_branch(tree, target, trunk_slew, flops)
        branches[clock] = {"chain": chain, "leaves": leaves, "target": target, "arrival": arrival,
                           "trunk_slew": mid_slew, "flops": flops}

    # Netlist
    lines = [
        "// " + "=" * 78,
        f"// {options.out.name}",
        f"// Generated by flow/parent_netlist.py: {options.top} parent, copies {options.copies}",
        "// " + "=" * 78,
        "",
        f"module {options.top}_parent ({', '.join(clocks)});",
    ]
    lines += [f"  input {clock};" for clock in clocks]
    for clock in clocks:
        lines += ["", f"  wire {clock}_trunk;", f"  {ROOT} {clock}_root (.A({clock}), .Y({clock}_trunk));"]

    for copy in range(options.copies):
        lines += ["", f"  // copy {copy}"]
        connections = []
        for name, direction, high, low, bits in ports:
            if name in clocks:
                continue
            width = f"[{high}:{low}] " if high is not None else ""
            lines.append(f"  wire {width}copy{copy}_{name};")
            connections.append(f".{name}(copy{copy}_{name})")
        for clock, branch in branches.items():
            driver = clocks[clock]["driver"]
            lines.append(f"  wire copy{copy}_{clock}_pin;")
            lines.append(f"  {driver} copy{copy}_{clock}_driver (.A({clock}_trunk), .Y(copy{copy}_{clock}_pin));")
            previous = f"{clock}_trunk"
            for index, name in enumerate(branch["chain"] + [FANOUT]):
                net = f"copy{copy}_{clock}_delay{index}"
                lines.append(f"  wire {net};")
                lines.append(f"  {name} {net}_buffer (.A({previous}), .Y({net}));")
                previous = net
            for index in range(len(branch["leaves"])):
                net = f"copy{copy}_{clock}_leaf{index}"
                lines.append(f"  wire {net};")
                lines.append(f"  {LEAF} {net}_buffer (.A({previous}), .Y({net}));")
            connections.append(f".{clock}(copy{copy}_{clock}_pin)")

        # Parent flops, dealt out to the leaves of their clock in port order
        dealt = {clock: [index for index, size in enumerate(branch["leaves"]) for _ in range(size)]
                 for clock, branch in branches.items()}
        for name, direction, high, low, bits in ports:
            if name in clocks:
                continue
            for bit in bits:
                clock = clock_of[bit]
                leaf = f"copy{copy}_{clock}_leaf{dealt[clock].pop(0)}"
                net = f"copy{copy}_{bit}"
                if direction == "input":
                    lines.append(f"  {FLOP} {flop_name(copy, bit, 'launch')} (.CLK({leaf}), .D(), .QN({net}));")
                else:
                    lines.append(f"  {FLOP} {flop_name(copy, bit, 'capture')} (.CLK({leaf}), .D({net}), .QN());")
        lines.append(f"  {options.top} u_copy{copy} (")
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );")
    lines += ["", "endmodule", ""]

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines))

    # Port nets
    def parent_pins(copy):
        pins = {}
        for name, direction, high, low, bits in ports:
            if name in clocks:
                pins[name] = (f"copy{copy}_{name}_pin", f"copy{copy}_{name}_driver:Y", "O", clocks[name]["driver"])
                continue
            for bit in bits:
                if direction == "input":
                    pins[bit] = (f"copy{copy}_{bit}", f"{flop_name(copy, bit, 'launch')}:QN", "O", FLOP)
                else:
                    pins[bit] = (f"copy{copy}_{bit}", f"{flop_name(copy, bit, 'capture')}:D", "I", FLOP)
        return pins

    write_parasitics(options.parasitics, options.top, options.spef, options.copies, parent_pins)

    # Designed balance
    report = ["clock\tflops\tleaves\ttrunk_slew\ttarget\tbranch\terror\tchain"]
    for clock, branch in branches.items():
        report.append("\t".join([clock, str(branch["flops"]), str(len(branch["leaves"])),
                                 f"{branch['trunk_slew']:.3f}", f"{branch['target']:.3f}",
                                 f"{branch['arrival']:.3f}", f"{branch['arrival'] - branch['target']:+.3f}",
                                 " ".join(f"{count}x{name}" for name, count in
                                          Counter(branch["chain"]).items())]))
    print("\n".join(report))
    if options.balance:
        options.balance.write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
