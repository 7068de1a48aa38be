#!/usr/bin/env python3
# ==============================================================================
# eco_rerouted.py
# Nets whose routes an ECO changed
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Routes by net
# ------------------------------------------------------------------------------
# The routes of a net are the text of its statement in the NETS section of a
# DEF, without its pin list, so that a net counts as rerouted when any wire
# or via of it moved.
def routes(path):
    nets = {}
    with open(path) as deffile:
        inside = False
        statement = []
        for line in deffile:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    sys.exit(f"eco_rerouted: unparsed net statement in {path}: {text[:80]}")
                wiring = text.find("+ ROUTED")
                nets[match.group(1)] = text[wiring:] if wiring >= 0 else ""
    if not nets:
        sys.exit(f"eco_rerouted: no NETS section in {path}")
    return nets

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen design")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("touched", help="nets that the ECO stage routed again, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = routes(args.frozen)
    after = routes(args.eco)
    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}

    new = [net for net in after if net not in before]
    changed = [net for net in after if net in before and after[net] != before[net]]
    removed = [net for net in before if net not in after]
    extra = sorted(net for net in changed if net.replace("\\", "") not in touched)

    with open(args.out, "w") as out:
        out.write(f"new nets {len(new)}\n")
        out.write(f"frozen nets rerouted {len(changed)}\n")
        out.write(f"frozen nets removed {len(removed)}\n")
        out.write(f"rerouted beyond the touched nets {len(extra)}\n")
        for net in extra:
            out.write(f"  {net}\n")
    print(f"eco_rerouted: {len(new)} new nets, {len(changed)} frozen nets rerouted, "
          f"{len(removed)} removed, {len(extra)} beyond the touched nets -> {args.out}")

if __name__ == "__main__":
    main()
