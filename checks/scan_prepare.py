#!/usr/bin/env python3
# =============================================================================
# scan_prepare.py
# Cell models and chain lengths for the scan shift simulation
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
FLAVOURS = ("L", "SL")

# The kit's models are written for the RVT cells only. The LVT and SLVT cells
# share their function, so each model is copied under both names.
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_(\w+)_.*?^endprimitive\s*\n`endif", re.S | re.M)

# The simulation has no cell delays, so a flop whose clock passes more
# buffers than its neighbour's could take that neighbour's new value. A 10 ps
# delay on every flop output keeps the shift clean.
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?),", re.M)


def read_models(kit, skip):
    """Return the primitive texts and the renamed module texts."""
    primitives = {}
    modules = []
    for name in KIT_FILES:
        text = (kit / name).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        found = 0
        for match in MODULE.finditer(text):
            found += 1
            cell = match.group(1)
            body = match.group(0)
            if re.match(r"(SDF|DFF)", cell):
                body, count = FLOP_OUTPUT.subn(r"\1buf #(0.01) (\2,", body)
                if count != 1:
                    raise ValueError(f"{cell}: expected one output buffer, found {count}")
            for flavour in FLAVOURS:
                full = f"{cell}_ASAP7_75t_{flavour}"
                if full not in skip:
                    modules.append(body.replace(f"{cell}_ASAP7_75t_R", full, 1))
        if not found:
            raise ValueError(f"no cell models in {name}")
    return primitives, modules


def read_lengths(report):
    """Return the length of each chain from the stitching report."""
    lengths = {}
    for line in report.read_text().splitlines():
        match = re.match(r"^chain (\d+) length (\d+)$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif not line.startswith("  "):
            raise ValueError(f"unparsed line in {report}: {line}")
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if min(lengths.values()) < 1:
        raise ValueError(f"{report} has an empty chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--report", type=Path, required=True, help="scan stitching report")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that the project models itself")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        primitives, modules = read_models(args.kit, set(args.skip))
        lengths = read_lengths(args.report)
    except (OSError, ValueError) as error:
        print(f"CHECK FAILED: {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "cells.v", "w") as cells:
        cells.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            cells.write(text + "\n\n")
        for text in modules:
            cells.write("`celldefine\n" + text + "\n`endcelldefine\n\n")

    with open(args.out / "lengths.f", "w") as plusargs:
        for chain, length in sorted(lengths.items()):
            plusargs.write(f"+length{chain}={length}\n")

    print(f"Cell models: {len(modules)} modules, {len(primitives)} primitives")
    print("Chain lengths: " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
