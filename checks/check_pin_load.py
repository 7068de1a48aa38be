#!/usr/bin/env python3
# ==============================================================================
# check_pin_load.py
# Input pin capacitance of a Liberty timing view
# ==============================================================================
"""Read the capacitance, rise and fall, of input pins of a block's Liberty
view and fail when one is above its limit or cannot be read."""

import argparse
import re
import sys

from check_min_period import pin_groups

UNITS_FF = {"ff": 1.0, "pf": 1000.0}


def pin_capacitance(body):
    figures = {}
    for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
        match = re.search(r"(?<![\w])%s\s*:\s*([-+0-9.eE]+)\s*;" % key, body)
        if match:
            figures[key] = float(match.group(1))
    for key in ("rise_capacitance_range", "fall_capacitance_range"):
        match = re.search(r"\b%s\s*\(\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\)" % key, body)
        if match:
            figures[key] = max(float(match.group(1)), float(match.group(2)))
    for key in ("rise_capacitance", "fall_capacitance"):
        if key not in figures:
            raise ValueError(f"no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--cell", required=True, help="cell of the block in the view")
    parser.add_argument("--limit", action="append", required=True, metavar="PIN=FF",
                        help="largest capacitance of an input pin, in fF")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            text = handle.read()
        unit = re.search(r"\bcapacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in UNITS_FF:
            raise ValueError(f"capacitive load unit {unit.group(0) if unit else 'missing'}")
        scale = float(unit.group(1)) * UNITS_FF[unit.group(2).lower()]
        pins = pin_groups(text, args.cell)
        failures = []
        for limit in args.limit:
            name, _, value = limit.partition("=")
            if name not in pins:
                raise ValueError(f"no pin {name} in cell {args.cell}")
            figures = {key: scale * figure for key, figure in pin_capacitance(pins[name]).items()}
            worst = max(figures.values())
            verdict = "within" if worst <= float(value) else "ABOVE"
            print(f"{name:8s} rise {figures['rise_capacitance']:7.3f} fF, fall {figures['fall_capacitance']:7.3f} fF, "
                  f"largest {worst:7.3f} fF, limit {float(value):5.2f} fF: {verdict}")
            if worst > float(value):
                failures.append(name)
    except (OSError, ValueError) as error:
        print(f"CHECK FAILED: {args.liberty}: {error}")
        return 1

    if failures:
        print(f"CHECK FAILED: capacitance above its limit on {', '.join(failures)}")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
