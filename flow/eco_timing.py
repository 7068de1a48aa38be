#!/usr/bin/env python3
# ==============================================================================
# eco_timing.py
# Worst slack of a sign-off timing run, by mode and corner
# ==============================================================================

import argparse
import json
import re
import sys

SCENES = {"SS": "slow", "FF": "fast"}
ITEM = re.compile(r"^(-?[0-9.e+-]+) ns \(.*?\), (\S+) to ([^\s;]+)(;.*)?$")


def main():
    parser = argparse.ArgumentParser(description="worst slack of a sign-off run")
    parser.add_argument("report", help="report.json of a sign-off run that holds the slack check")
    parser.add_argument("--hold-ends", required=True, help="TSV of the worst hold end of each scene")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_timing: no slack check in {args.report}: {error}")

    rows = []
    ends = []
    for item in items:
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        if kind not in ("setup", "hold") or corner not in SCENES:
            continue
        match = ITEM.match(item["text"])
        if not match:
            sys.exit(f"eco_timing: unparsed item {item['name']}: {item['text']}")
        slack_ps = 1000.0 * float(match.group(1))
        rows.append((kind, mode, corner, slack_ps, match.group(2), match.group(3)))
        if kind == "hold":
            ends.append((f"{mode}_{SCENES[corner]}", match.group(3), slack_ps))

    expected = {(kind, mode, corner) for kind in ("setup", "hold") for mode in ("func", "shift") for corner in SCENES}
    missing = expected - {row[:3] for row in rows}
    if missing:
        sys.exit(f"eco_timing: {args.report} lacks {', '.join('/'.join(key) for key in sorted(missing))}")

    print(f"Sign-off timing {args.label}".rstrip())
    for kind, mode, corner, slack_ps, start, end in sorted(rows):
        print(f"  {kind:<6} {mode:<6} {corner}  {slack_ps:8.1f} ps  {start} to {end}")

    with open(args.hold_ends, "w") as out:
        for scene, pin, slack_ps in ends:
            out.write(f"{scene}\t{pin}\t{slack_ps:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
