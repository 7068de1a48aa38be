#!/usr/bin/env python3
# ==============================================================================
# eco_lists.py
# Spare, revision and scan lists of a metal-only ECO
# ==============================================================================

import argparse
import collections
import os
import re
import sys

LIST_FORMAT = "%-28s %-22s %10.3f %10.3f %-3s %-10s %s"
HANDOFF_FORMAT = "%-28s %-22s %10.3f %10.3f %-3s %-10s %-4s %s"
LIST_HEADER = "# instance cell x_um y_um orientation cluster pin=net"
HANDOFF_HEADER = "# instance cell x_um y_um orientation cluster state pin=net"

# Output pins of the spare mix and the tie cells
OUTPUT_PINS = {"Y", "QN", "H", "L"}

TIE_NET = re.compile(r"^spare_c\d+_(high|low)$")


def fail(message):
    sys.exit(f"eco_lists: {message}")


# ------------------------------------------------------------------------------
# Base lists
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, line):
        fields = line.split()
        if len(fields) < 6:
            fail(f"unparsed list line: {line}")
        self.line = line
        self.name, self.master, x, y, self.orient, self.cluster = fields[:6]
        self.x = float(x)
        self.y = float(y)
        self.pins = collections.OrderedDict()
        for field in fields[6:]:
            pin, equal, net = field.partition("=")
            if not equal or not pin or not net:
                fail(f"unparsed pin field {field} of {self.name}")
            self.pins[pin] = net

    def text(self, pins=None, state=None):
        pins = self.pins if pins is None else pins
        fields = " ".join(f"{pin}={net}" for pin, net in pins.items())
        if state is None:
            return LIST_FORMAT % (self.name, self.master, self.x, self.y, self.orient, self.cluster, fields)
        return HANDOFF_FORMAT % (self.name, self.master, self.x, self.y, self.orient, self.cluster, state, fields)


def read_list(path):
    if not os.path.isfile(path):
        fail(f"no list {path}")
    cells = collections.OrderedDict()
    with open(path) as listing:
        for line in listing:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            cell = Cell(line)
            if cell.name in cells:
                fail(f"{cell.name} is listed twice in {path}")
            cells[cell.name] = cell
    if not cells:
        fail(f"{path} is empty")
    return cells


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no scan report {path}")
    chains = []
    with open(path) as report:
        text = report.read()
    for line in text.splitlines():
        match = re.match(r"^chain (\d+) length (\d+)$", line)
        if match:
            chains.append((int(match.group(1)), int(match.group(2)), []))
        elif line.startswith("  ") and chains and line.strip():
            chains[-1][2].append(line.strip())
        elif line.strip():
            fail(f"unparsed line of {path}: {line}")
    if not chains:
        fail(f"no chain in {path}")
    for chain, length, members in chains:
        if length != len(members):
            fail(f"chain {chain} of {path} gives length {length} but lists {len(members)} flops")
    return text, chains


# ------------------------------------------------------------------------------
# Edit log
# ------------------------------------------------------------------------------
LOG_LINES = [
    ("take", re.compile(r"^take (\S+) for (\S+) \(([\d.]+) um\)$")),
    ("connect", re.compile(r"^connect (\S+)/([^/\s]+) to (\S+) \(was (\S+)\)$")),
    ("net", re.compile(r"^new net (\S+)$")),
    ("revision", re.compile(r"^REVISION 0x([0-9A-Fa-f]+)$")),
    ("hold", re.compile(r"^hold: (\S+) at (-?[\d.]+) ps (?:\(base \S+\) )?takes (\S+)$")),
    ("slew", re.compile(r"^slew: (\S+) takes (\S+)$")),
    ("note", re.compile(r"^(scan_en|clock|result interface): ")),
    ("touched", re.compile(r"^touched nets (\d+)$")),
    ("touched_net", re.compile(r"^  (\S+)$")),
]


def read_edits(path):
    if not os.path.isfile(path):
        fail(f"no edit log {path}")
    edits = []
    touched = None
    touched_nets = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for kind, pattern in LOG_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                fail(f"unparsed line {number} of {path}: {line}")
            if kind == "touched":
                touched = int(match.group(1))
            elif kind == "touched_net":
                if touched is None:
                    fail(f"net name before the touched count, line {number} of {path}")
                touched_nets.append(match.group(1))
            else:
                if touched is not None:
                    fail(f"edit after the touched nets, line {number} of {path}")
                edits.append((kind, match.groups()))
    if touched is None:
        fail(f"{path} has no touched-net count, so it may be cut short")
    if touched != len(touched_nets):
        fail(f"{path} counts {touched} touched nets but names {len(touched_nets)}")
    if not edits:
        fail(f"{path} holds no edit")
    return edits, touched_nets


def main():
    parser = argparse.ArgumentParser(description="lists of a metal-only ECO from the base lists and its edit log")
    parser.add_argument("--base", required=True, help="layout folder of the base database")
    parser.add_argument("--edits", required=True, help="edit log of the ECO")
    parser.add_argument("--out", required=True, help="layout folder of the ECO")
    args = parser.parse_args()

    if os.path.realpath(args.base) == os.path.realpath(args.out):
        fail("the ECO's folder is the base folder, whose lists must stay as placed")
    spares = read_list(os.path.join(args.base, "spares.txt"))
    revision = read_list(os.path.join(args.base, "revision_cells.txt"))
    chain_text, chains = read_chains(os.path.join(args.base, "scan_chains.txt"))
    edits, touched_nets = read_edits(args.edits)
    listed = dict(spares)
    listed.update(revision)
    chain_flops = {name for chain, length, members in chains for name in members}

    # ------------------------------------------------------------------------------
    # Connections as the log leaves them
    # ------------------------------------------------------------------------------
    # The net a pin had before the log is known for listed pins (the lists, and
    # open for the unlisted outputs of logic spares) and after any earlier edit
    # of the same pin. Each edit's "was" must agree with it.
    net_of = {}
    new_nets = set()
    taken = collections.OrderedDict()
    purpose = {}
    revision_value = None
    moves = []
    for kind, groups in edits:
        if kind == "take":
            spare, near, distance = groups
            if spare not in spares:
                fail(f"the log takes {spare}, which is not in the base spare list")
            if spare in taken:
                fail(f"the log takes {spare} twice")
            taken[spare] = near
            purpose[spare] = f"logic for {near}"
        elif kind == "net":
            new_nets.add(groups[0])
        elif kind == "revision":
            revision_value = int(groups[0], 16)
        elif kind in ("hold", "slew"):
            pin, spare = (groups[0], groups[2]) if kind == "hold" else groups
            if spare not in taken:
                fail(f"{kind} repair names {spare}, which the log did not take")
            if kind == "hold":
                purpose[spare] = f"hold delay for {pin} ({float(groups[1]):.1f} ps before)"
            else:
                purpose[spare] = f"slew buffer for {pin}"
        elif kind == "connect":
            inst, pin, net, was = groups
            key = (inst, pin)
            if key in net_of:
                before = net_of[key]
            elif inst in listed and pin in listed[inst].pins:
                before = listed[inst].pins[pin]
            elif inst in spares and pin in OUTPUT_PINS and not spares[inst].master.startswith("SDF"):
                before = "open"
            else:
                before = None
            if before is not None and before != was:
                fail(f"the log moves {inst}/{pin} off {was}, but it was on {before}")
            # A spare flop's scan enable may move to another net of the
            # scan-enable tree, and its scan input behind a hold delay, which
            # leaves the flop free.
            scan_move = pin in ("SE", "SI") and inst in spares and spares[inst].master.startswith("SDF")
            if inst in spares and inst not in taken and not scan_move:
                fail(f"the log connects {inst}/{pin} without taking the spare first")
            net_of[key] = net
            moves.append((inst, pin, net, was))

    unknown = [name for name in touched_nets if name not in new_nets and not any(
        name in (net, was) for inst, pin, net, was in moves)]
    if unknown:
        fail(f"touched nets that no edit names: {', '.join(unknown)}")

    # ------------------------------------------------------------------------------
    # Used spares and their function
    # ------------------------------------------------------------------------------
    loads = collections.defaultdict(list)
    for (inst, pin), net in net_of.items():
        loads[net].append(f"{inst}/{pin}")

    used_pins = {}
    functions = {}
    for spare in taken:
        cell = spares[spare]
        pins = collections.OrderedDict(cell.pins)
        for (inst, pin), net in net_of.items():
            if inst == spare:
                pins[pin] = net
        if all(TIE_NET.match(net) for net in pins.values()):
            fail(f"the log takes {spare} but leaves every pin on a tie net")
        used_pins[spare] = pins
        words = []
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                others = [load for load in loads[net] if not load.startswith(spare + "/")]
                if others:
                    words.append(f"{pin} drives {net} to {', '.join(others)}")
                else:
                    words.append(f"{pin} drives {net}, no load in the log")
            else:
                words.append(f"{pin} on {net}")
        functions[spare] = f"{purpose[spare]}: {', '.join(words)}"

    revision_pins = {}
    for name, cell in revision.items():
        pins = collections.OrderedDict(cell.pins)
        for (inst, pin), net in net_of.items():
            if inst == name:
                pins[pin] = net
        if pins != cell.pins:
            revision_pins[name] = pins

    # Read-path pins moved between the two tie cells of a bit
    tie_bits = {}
    for name, cell in revision.items():
        match = re.search(r"g_bit\\?\[(\d+)\\?\]\.u_(high|low)$", name)
        if not match:
            fail(f"revision cell {name} has no bit and side in its name")
        for net in cell.pins.values():
            tie_bits[net] = (int(match.group(1)), match.group(2))
    revision_moves = collections.defaultdict(list)
    for inst, pin, net, was in moves:
        if net in tie_bits and was in tie_bits and tie_bits[net][0] == tie_bits[was][0]:
            revision_moves[tie_bits[net][0]].append((f"{inst}/{pin}", tie_bits[net][1]))

    # ------------------------------------------------------------------------------
    # Scan links
    # ------------------------------------------------------------------------------
    # A scan input that moves to the output of a spare buffer or delay cell
    # whose input took its old net keeps the chain order. Any other move of a
    # scan input or of a chained flop's output changes an order that the log
    # alone cannot give, so the lists are refused.
    spliced = []
    for inst, pin, net, was in moves:
        if pin == "SI":
            drivers = [spare for spare, pins in used_pins.items()
                       if any(p in OUTPUT_PINS and n == net for p, n in pins.items())
                       and any(p not in OUTPUT_PINS and n == was for p, n in pins.items())]
            if drivers:
                spliced.append(f"{inst}/SI through {drivers[0]}")
                continue
            fail(f"the log moves the scan link {inst}/SI from {was} to {net}, so the chain order must be traced on the database")
        if inst in chain_flops and pin in OUTPUT_PINS:
            fail(f"the log moves {inst}/{pin}, a scan link, from {was} to {net}")

    # ------------------------------------------------------------------------------
    # Lists
    # ------------------------------------------------------------------------------
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "spares.txt"), "w") as out:
        out.write(LIST_HEADER + "\n")
        for name, cell in spares.items():
            out.write((cell.text(used_pins[name]) if name in used_pins else cell.line) + "\n")

    with open(os.path.join(args.out, "revision_cells.txt"), "w") as out:
        out.write(LIST_HEADER + "\n")
        for name, cell in revision.items():
            out.write((cell.text(revision_pins[name]) if name in revision_pins else cell.line) + "\n")

    with open(os.path.join(args.out, "spares_used.txt"), "w") as out:
        out.write("# instance cell cluster function\n")
        for spare in taken:
            cell = spares[spare]
            out.write(f"{spare:<28} {cell.master:<22} {cell.cluster:<10} {functions[spare]}\n")

    with open(os.path.join(args.out, "scan_chains.txt"), "w") as out:
        out.write(chain_text)

    # Hand-off list: every spare with its state, each used one followed by its
    # function, then the free counts. Comment lines keep the first column a
    # list of spare names.
    by_type = collections.OrderedDict()
    by_cluster = collections.OrderedDict()
    for name, cell in spares.items():
        for table, key in ((by_type, cell.master), (by_cluster, cell.cluster)):
            entry = table.setdefault(key, [0, 0, []])
            entry[0] += 1
            if name in taken:
                entry[2].append(name)
            else:
                entry[1] += 1
    with open(os.path.join(args.out, "6_final_spares.txt"), "w") as out:
        out.write(HANDOFF_HEADER + "\n")
        for name, cell in spares.items():
            if name in taken:
                out.write(cell.text(used_pins[name], "used") + "\n")
                out.write(f"#   function: {functions[name]}\n")
            else:
                out.write(cell.text(None, "free") + "\n")
        out.write("#\n")
        out.write(f"# {len(spares) - len(taken)} of {len(spares)} spares free, {len(taken)} used\n")
        if revision_value is not None:
            bits = "; ".join(f"bit {bit} from its {moved[0][1]} cell ({len(moved)} pin{'s' if len(moved) > 1 else ''})"
                             for bit, moved in sorted(revision_moves.items()))
            out.write(f"# REVISION 0x{revision_value:02X} in the tie cells: {bits or 'no pin moved'}\n")
        out.write("#\n# Free spares by type\n")
        for master, (total, free, used) in by_type.items():
            out.write(f"#   {master:<22} {free:>3} of {total:>3}\n")
        out.write("#\n# Free spares by cluster\n")
        for cluster, (total, free, used) in by_cluster.items():
            note = f"  used: {', '.join(used)}" if used else ""
            out.write(f"#   {cluster:<10} {free:>3} of {total:>3}{note}\n")

    with open(os.path.join(args.out, "6_final_revision_cells.txt"), "w") as out:
        out.write(LIST_HEADER + "\n")
        for name, cell in revision.items():
            out.write((cell.text(revision_pins[name]) if name in revision_pins else cell.line) + "\n")

    # ------------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------------
    print(f"Base lists      {args.base}: {len(spares)} spares, {len(revision)} revision cells, "
          f"{len(chains)} scan chains")
    print(f"Edit log        {args.edits}: {len(moves)} pins moved, {len(new_nets)} new nets, "
          f"{len(touched_nets)} touched nets")
    for spare in taken:
        print(f"Used spare      {spare} ({spares[spare].master}): {functions[spare]}")
    for name, pins in revision_pins.items():
        print(f"Revision cell   {name}: {' '.join(f'{pin}={net}' for pin, net in pins.items())}")
    if revision_value is not None:
        print(f"Revision        0x{revision_value:02X}, read-path pins moved on bits "
              f"{', '.join(str(bit) for bit in sorted(revision_moves)) or 'none'}")
    print(f"Scan chains     order unchanged{', ' + '; '.join(spliced) if spliced else ''}")
    print(f"Free spares     {len(spares) - len(taken)} of {len(spares)}")
    print(f"Lists written to {args.out}: spares.txt revision_cells.txt spares_used.txt scan_chains.txt "
          f"6_final_spares.txt 6_final_revision_cells.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
