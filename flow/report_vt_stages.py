#!/usr/bin/env python3
# ==============================================================================
# report_vt_stages.py
# SLVT cells by layout stage, path class and leakage
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each layout stage writes a DEF beside its database, from the same session.
# The synthesized netlist comes first.
STAGES = [
    ("synthesis", None, "synthesis"),
    ("floorplan", "1_floorplan.def", "floorplan and scan swap"),
    ("global place", "2_1_global.def", "timing-driven global placement"),
    ("place", "2_place.def", "spares, port buffers, repair_design, legalization"),
    ("tree", "3_1_tree.def", "clock trees, SRAM clock taps, ctl_clk delay"),
    ("tree repair", "3_cts.def", "repair_design, repair_timing -setup, hold padding"),
    ("global route", "4_global.def", "repair_design, repair_timing -setup on global routes"),
    ("route", "5_route.def", "detailed routes"),
    ("hold", "5_1_hold.def", "routed hold repair"),
    ("final", "6_final.def", "fill"),
]

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_input|ctl_clk_delay)|_tap$")
HOLD_NAME = re.compile(r"^hold([0-9]+|_branch_[0-9]+)$")

KINDS = ["buffer", "inverter", "logic gate", "flop", "clock buffer or gate", "hold or delay cell"]


class ReportError(Exception):
    pass


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else "macro"


def is_slvt(master):
    return flavour(master) == "SL"


def kind(name, master, clock=False):
    if clock or master.startswith(("ICG", "CKINV")) or CLOCK_NAME.search(name):
        return "clock buffer or gate"
    if master.startswith("HB") or HOLD_NAME.match(name):
        return "hold or delay cell"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flop"
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "logic gate"


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
# Names are compared without their escapes, which differ between Verilog and
# DEF. Physical cells and macros are dropped.
def logic_cell(master):
    return flavour(master) in ("SL", "L", "R") and not PHYSICAL.match(master)


def read_def(path):
    cells = {}
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                count = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                count += 1
                if logic_cell(words[2]):
                    cells[words[1].replace("\\", "")] = words[2]
    if declared is None:
        raise ReportError(f"{path} has no COMPONENTS section")
    if count != declared:
        raise ReportError(f"{path} declares {declared} components and lists {count}")
    return cells


STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        if words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if match is None:
            raise ReportError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        if logic_cell(match.group(1)):
            cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    if modules != 1:
        raise ReportError(f"{path}: expected one flat module, found {modules}")
    return cells


def read_cells(prefix):
    rows = {}
    with open(f"{prefix}.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{prefix}.tsv line {number}: {len(fields)} fields, not {len(header)}")
            rows[fields[0]] = dict(zip(header, fields))
    summary = {}
    with open(f"{prefix}.summary") as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t", 1)
            summary[key] = value
    return rows, summary


# ------------------------------------------------------------------------------
# Stage changes
# ------------------------------------------------------------------------------
def stage_table(stages):
    """Counts of each stage and its SLVT changes against the stage before."""
    rows = []
    previous = None
    for label, cells in stages:
        slvt = sum(1 for master in cells.values() if is_slvt(master))
        row = {"label": label, "cells": len(cells), "slvt": slvt, "added": [], "removed": [],
               "to": [], "back": [], "resized": []}
        if previous is not None:
            for name, master in cells.items():
                before = previous.get(name)
                if before is None:
                    if is_slvt(master):
                        row["added"].append(name)
                elif is_slvt(master) and not is_slvt(before):
                    row["to"].append(name)
                elif is_slvt(before) and not is_slvt(master):
                    row["back"].append(name)
                elif is_slvt(master) and master != before:
                    row["resized"].append(name)
            row["removed"] = [name for name, master in previous.items() if name not in cells and is_slvt(master)]
            expected = rows[-1]["slvt"] + len(row["added"]) + len(row["to"]) - len(row["back"]) - len(row["removed"])
            if expected != slvt:
                raise ReportError(f"stage {label}: changes give {expected} SLVT cells, the stage holds {slvt}")
        rows.append(row)
        previous = cells
    return rows


def origins(stages):
    """Stage at which each SLVT cell of the last stage last became SLVT."""
    made = {}
    previous = {}
    for label, cells in stages:
        for name, master in cells.items():
            if is_slvt(master) and not is_slvt(previous.get(name, "")):
                made[name] = label
        previous = cells
    return {name: made[name] for name, master in stages[-1][1].items() if is_slvt(master)}


# ------------------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------------------
def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def table(header, rows, formats):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            cells.append(f"{cell:<{width}}" if formats[column] == "<" else f"{cell:>{width}}")
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("-" * len(lines[0]))
    return lines


def slack_text(value):
    return "-" if value is None else f"{value:+.1f}"


def micro(watts):
    return f"{watts * 1e6:.1f}"


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is no number")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def stage_lines(rows, made, title):
    survive = Counter(made.values())
    header = ["Stage", "Step", "Cells", "SLVT", "Share", "Added", "Removed", "To SLVT", "Back", "New SLVT master",
              "At the end"]
    body = []
    for row in rows:
        first = row is rows[0]
        changes = ["-"] * 5 if first else [len(row[key]) for key in ("added", "removed", "to", "back", "resized")]
        body.append([row["label"], row["step"], row["cells"], row["slvt"], share(row["slvt"], row["cells"])]
                    + changes + [survive[row["label"]]])
    return [title, ""] + table(header, body, "<<" + ">" * 9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--pnr", required=True, help="folder of the stage DEFs")
    parser.add_argument("--cells", required=True, help="prefix of the slow-corner cell files")
    parser.add_argument("--typical-cells", required=True, help="prefix of the typical-corner cell files")
    parser.add_argument("--baseline-synth", help="synthesized netlist of an earlier release")
    parser.add_argument("--baseline-pnr", help="folder of the stage DEFs of an earlier release")
    parser.add_argument("--baseline-name", default="baseline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if bool(args.baseline_synth) != bool(args.baseline_pnr):
        print("CHECK FAILED: a baseline needs both --baseline-synth and --baseline-pnr")
        return 1

    inputs = [Path(args.synth)] + [Path(args.pnr) / file for _, file, _ in STAGES if file]
    inputs += [Path(f"{prefix}.{suffix}") for prefix in (args.cells, args.typical_cells) for suffix in ("tsv", "summary")]
    if args.baseline_pnr:
        inputs += [Path(args.baseline_synth)] + [Path(args.baseline_pnr) / file for _, file, _ in STAGES if file]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print("CHECK FAILED: missing input " + ", ".join(missing))
        return 1

    try:
        lines = report(args)
    except (OSError, ReportError) as error:
        print(f"CHECK FAILED: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {args.out}")
    return 0


def read_stages(synth, pnr):
    stages = []
    for label, file, _ in STAGES:
        stages.append((label, read_netlist(synth) if file is None else read_def(Path(pnr) / file)))
    return stages


def report(args):
    stages = read_stages(args.synth, args.pnr)
    rows = stage_table(stages)
    for row, (_, _, step) in zip(rows, STAGES):
        row["step"] = step
    final = stages[-1][1]
    final_slvt = {name for name, master in final.items() if is_slvt(master)}

    slow, slow_summary = read_cells(args.cells)
    typical, typical_summary = read_cells(args.typical_cells)
    if set(slow) != final_slvt or set(typical) != final_slvt:
        raise ReportError(f"the cell files list {len(slow)} and {len(typical)} SLVT cells, "
                          f"{Path(args.pnr) / STAGES[-1][1]} holds {len(final_slvt)} other or more")

    made = origins(stages)
    clock = {name: slow[name]["clock"] == "1" for name in slow}

    lines = [
        "SLVT cells by layout stage",
        "",
        f"Synthesis netlist  {args.synth}",
        f"Stage DEFs         {args.pnr}",
        f"Timing and power   {slow_summary['database']}, functional mode",
        "",
        "Cells are the standard cells of each stage, without fillers, taps and",
        "macros. A cell is added where its name first appears, swapped to SLVT or",
        "back where the same name takes another Vt, and removed where its name",
        "goes.",
        "",
    ]

    # --------------------------------------------------------------------------
    # 1. Stages
    # --------------------------------------------------------------------------
    lines += stage_lines(rows, made, "1. SLVT cells after each stage")
    lines += ["", "At the end counts the SLVT cells of the final layout that became SLVT at",
              "that stage (added, or swapped from LVT) and stayed SLVT after it."]
    survive = Counter(made.values())

    # --------------------------------------------------------------------------
    # 2. Cell types
    # --------------------------------------------------------------------------
    lines += ["", "2. SLVT changes by cell type (added + swapped to SLVT / swapped back)", ""]
    masters = [dict(cells) for _, cells in stages]
    body = []
    for index, row in enumerate(rows[1:], 1):
        counts = defaultdict(lambda: [0, 0])
        for name in row["added"] + row["to"]:
            counts[kind(name, masters[index][name], clock.get(name, False))][0] += 1
        for name in row["back"]:
            counts[kind(name, masters[index - 1][name], clock.get(name, False))][1] += 1
        if not counts:
            continue
        body.append([row["label"]] + [f"{counts[name][0]} / {counts[name][1]}" for name in KINDS])
    lines += table(["Stage"] + KINDS, body, "<" + ">" * len(KINDS))

    lines += ["", "Final SLVT cells by type and by the stage that made them SLVT:", ""]
    labels = [label for label, _, _ in STAGES if survive[label]]
    by_kind = defaultdict(Counter)
    for name in final_slvt:
        by_kind[kind(name, final[name], clock[name])][made[name]] += 1
    body = []
    for name in KINDS:
        body.append([name] + [by_kind[name][label] for label in labels] + [sum(by_kind[name].values())])
    body.append(["total"] + [survive[label] for label in labels] + [len(final_slvt)])
    lines += table(["Type"] + labels + ["Total"], body, "<" + ">" * (len(labels) + 1))

    # --------------------------------------------------------------------------
    # 3. Path classes
    # --------------------------------------------------------------------------
    lines += [
        "", "3. Final SLVT cells by the class of their worst setup path at SS", "",
        "Each cell is classed by the worst functional setup path through it (for",
        "a register, the worst it launches or captures). The LVT column times the",
        "same cells with every SLVT cell of the layout swapped to its LVT twin",
        "in the timer's session alone; the database is not changed. Back counts",
        "the cells that a swap back by slack returned to LVT (section 4).",
        "",
    ]
    classes = defaultdict(list)
    for name, row in slow.items():
        classes[row["class"]].append(name)

    def worst(names, field):
        values = [number(slow[name][field], f"{name} {field}") for name in names if slow[name][field] != "-"]
        return min(values) if values else None

    body = []
    order = sorted(classes, key=lambda name: (-len(classes[name]), name))
    for name in order:
        members = classes[name]
        stage_counts = Counter(made[member] for member in members)
        leakage = sum(number(slow[member]["leakage"], member) for member in members)
        returned = sum(1 for member in members if slow[member]["returned"] == "1")
        body.append([name, len(members), share(len(members), len(final_slvt)), slack_text(worst(members, "slack")),
                     slack_text(worst(members, "slack_lvt")), returned, micro(leakage)]
                    + [stage_counts[label] for label in labels])
    lines += table(["Class", "Cells", "Share", "Slack", "Slack LVT", "Back", "Leak SS uW"] + labels, body,
                   "<>>>>>>" + ">" * len(labels))

    # --------------------------------------------------------------------------
    # 4. Swap back by slack
    # --------------------------------------------------------------------------
    target = number(slow_summary["setup_target"], "summary")
    kept = int(slow_summary["kept_cells"])
    cells = len(final)
    lines += [
        "", "4. Setup at SS, functional mode, whole design", "",
        "The swap back by slack starts from the layout as built and gives each",
        "SLVT cell in turn, the one with the most slack first, its LVT twin, which",
        f"it keeps while its worst path stays at the stages' {target:.0f} ps setup target.",
        "Hold, slew and capacitance were not timed in these sessions.", "",
    ]
    body = []
    for label, suffix, slvt in (("as built", "built", len(final_slvt)), ("every SLVT cell as LVT", "lvt", 0),
                                ("swap back by slack", "kept", kept)):
        body.append([label, slvt, share(slvt, cells), slack_text(number(slow_summary[f"setup_worst_{suffix}"], "summary")),
                     slack_text(number(slow_summary[f"setup_total_{suffix}"], "summary")),
                     slow_summary[f"setup_failing_{suffix}"],
                     micro(number(slow_summary[f"leakage_{suffix}_design"], "summary")
                           - number(slow_summary[f"leakage_{suffix}_macro"], "summary"))])
    lines += table(["Layout", "SLVT", "Share", "Worst ps", "Total ps", "Failing ends", "Std-cell leak SS uW"], body,
                   "<>>>>>>")

    # --------------------------------------------------------------------------
    # 4. Leakage
    # --------------------------------------------------------------------------
    lines += [
        "", "5. Leakage in uW, from the timer's power analysis at each corner", "",
        "The SRAMs have one typical view, which serves both corners.", "",
    ]
    body = []
    for corner, cells, summary in (("SS", slow, slow_summary), ("TT", typical, typical_summary)):
        slvt = sum(number(row["leakage"], name) for name, row in cells.items())
        lvt = sum(number(row["leakage_lvt"], name) for name, row in cells.items())
        built = number(summary["leakage_built_design"], "summary")
        macros = number(summary["leakage_built_macro"], "summary")
        swapped = number(summary["leakage_lvt_design"], "summary")
        body.append([corner, micro(built), micro(built - macros), micro(macros), micro(slvt),
                     share(slvt, built - macros), micro(lvt), micro(swapped - macros), f"{slvt / lvt:.2f}"])
    lines += table(["Corner", "Design", "Std cells", "SRAMs", "SLVT cells", "Of std cells", "Same as LVT",
                    "Std cells with LVT", "Ratio"], body, "<>>>>>>>>")

    back = {name for name, row in slow.items() if row["returned"] == "1"}
    after = []
    for cells in (slow, typical):
        after.append(sum(number(row["leakage_lvt" if name in back else "leakage"], name) for name, row in cells.items()))
    lines += ["", f"After the swap back by slack the same cells would leak {micro(after[0])} uW at SS and",
              f"{micro(after[1])} uW at TT, summed cell by cell."]

    lines += ["", "SLVT leakage in uW by the stage that made the cells SLVT (as built / as LVT):", ""]
    body = []
    for label in labels:
        members = [name for name in final_slvt if made[name] == label]
        row = [label, len(members)]
        for cells in (slow, typical):
            row.append(f"{micro(sum(number(cells[name]['leakage'], name) for name in members))} / "
                       f"{micro(sum(number(cells[name]['leakage_lvt'], name) for name in members))}")
        body.append(row)
    lines += table(["Stage", "Cells", "SS", "TT"], body, "<>>>")

    # --------------------------------------------------------------------------
    # 5. Baseline
    # --------------------------------------------------------------------------
    if args.baseline_pnr:
        baseline_stages = read_stages(args.baseline_synth, args.baseline_pnr)
        baseline = stage_table(baseline_stages)
        for row, (_, _, step) in zip(baseline, STAGES):
            row["step"] = step
        lines += ["", f"Baseline stage DEFs {args.baseline_pnr}", ""]
        lines += stage_lines(baseline, origins(baseline_stages), f"6. SLVT cells after each stage, {args.baseline_name}")
    else:
        lines += ["", "6. No baseline was given."]
    return lines


if __name__ == "__main__":
    sys.exit(main())
