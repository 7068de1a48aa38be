#!/usr/bin/env python3
# ==============================================================================
# check_min_period.py
# Clock minimum period of a Liberty timing view
# ==============================================================================
"""Read the minimum_period arcs of the clock pins in a Liberty view and fail
when one is above its limit, or when the view holds no such arc to read."""

import argparse
import re
import sys


def pin_groups(text, cell):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise ValueError(f"no cell {cell}")
    body = group_body(text, match.end() - 1)
    pins = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z_][\w\[\]]*)"?\s*\)\s*\{', body):
        pins[pin.group(1)] = group_body(body, pin.end() - 1)
    return pins


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced braces")


def minimum_period(pin_body):
    periods = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
        body = group_body(pin_body, timing.end() - 1)
        if not re.search(r"\btiming_type\s*:\s*minimum_period\s*;", body):
            continue
        values = re.findall(r'values\s*\(\s*"([^"]*)"\s*\)', body)
        if not values:
            raise ValueError("a minimum_period arc without values")
        for row in values:
            periods.extend(float(value) for value in row.split(","))
    if not periods:
        raise ValueError("no minimum_period arc")
    return max(periods)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--cell", required=True, help="cell of the block in the view")
    parser.add_argument("--limit", action="append", required=True, metavar="PIN=PS",
                        help="largest minimum period of a clock pin, in the view's time unit")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            text = handle.read()
        unit = re.search(r'\btime_unit\s*:\s*"([^"]+)"', text)
        if not unit or unit.group(1) != "1ps":
            raise ValueError(f"time unit {unit.group(1) if unit else 'missing'}, not 1ps")
        pins = pin_groups(text, args.cell)
        failures = []
        for limit in args.limit:
            name, _, value = limit.partition("=")
            if name not in pins:
                raise ValueError(f"no pin {name} in cell {args.cell}")
            period = minimum_period(pins[name])
            verdict = "within" if period <= float(value) else "ABOVE"
            print(f"{name:8s} minimum period {period:9.2f} ps, limit {float(value):7.1f} ps: {verdict}")
            if period > float(value):
                failures.append(name)
    except (OSError, ValueError) as error:
        print(f"CHECK FAILED: {args.liberty}: {error}")
        return 1

    if failures:
        print(f"CHECK FAILED: minimum period above its limit on {', '.join(failures)}")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
