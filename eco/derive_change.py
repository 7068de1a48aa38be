#!/usr/bin/env python3
# ==============================================================================
# derive_change.py
# Netlist change of the clamp ECO, from its synthesis
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Each port of the synthesized change meets the frozen design at a pin of a
# frozen register, found by the register's name. Inputs ending in _n take the
# register's QN net. The _old inputs take the net on a D pin, and the _new
# outputs drive that D pin in its place. Clock inputs start on the clock net
# of a frozen register of the same clock, and the layout stage moves each new
# flop to its nearest leaf.
LANE_WORDS = 4

def tap(port, bit):
    control = {
        "reset_n":     ("u_control.reset", "QN"),
        "aw_full_n":   ("u_control.aw_full_q", "QN"),
        "w_full_n":    ("u_control.w_full_q", "QN"),
        "ar_full_n":   ("u_control.ar_full_q", "QN"),
        "bvalid_n":    ("u_control.axi_bvalid", "QN"),
        "rvalid_n":    ("u_control.axi_rvalid", "QN"),
        "cfg_relu_n":  ("u_control.cfg_relu", "QN"),
        "core_rst_n":  ("u_sequencer.core_rst_q[3]", "QN"),
        "ctl_clk":     ("u_control.cfg_relu", "CLK"),
        "capture_clk": ("u_sequencer.layer_relu", "CLK"),
    }
    vectors = {
        "aw_addr_n":   ("u_control.aw_addr_q", "QN"),
        "ar_addr_n":   ("u_control.ar_addr_q", "QN"),
        "w_strb_n":    ("u_control.w_strb_q", "QN"),
        "w_data_n":    ("u_control.w_data_q", "QN"),
        "cfg_shift_n": ("u_control.cfg_shift", "QN"),
        "rdata_old":   ("u_control.axi_rdata", "D"),
        "rdata_new":   ("u_control.axi_rdata", "D"),
        "result_old":  ("u_result.res_data", "D"),
        "result_new":  ("u_result.res_data", "D"),
    }
    if port in control and bit is None:
        return control[port]
    if port in vectors and bit is not None:
        register, pin = vectors[port]
        return (f"{register}[{bit}]", pin)
    if port == "sum_n" and bit is not None:
        lane, offset = divmod(bit, 32)
        channel, word = divmod(lane, LANE_WORDS)
        return (f"g_slice[{channel}].u_slice.u_accumulator.sum_data[{32 * word + offset}]", "QN")
    sys.exit(f"derive_change: no tap for port {port}" + ("" if bit is None else f"[{bit}]"))

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
# The synthesis netlists are flat, one cell per statement, with named pin
# connections and no assign statements.
def split_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"derive_change: no module in {path}")
    body = module.group(3)
    ports = {}
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = split_name(name)
                if kind != "wire":
                    width = None
                    if declaration.group(2):
                        width = (int(declaration.group(3)), int(declaration.group(4)))
                    ports[name] = (kind, width)
            continue
        if statement.startswith("assign"):
            sys.exit(f"derive_change: unexpected assign in {path}: {statement}")
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            sys.exit(f"derive_change: unparsed statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            if net:
                pins[pin] = split_name(net)
        cells.append((cell.group(1), split_name(cell.group(2)), pins))
    return ports, cells

def register_base(name):
    return name.split("$")[0]

def port_bit(net):
    match = re.match(r"^([A-Za-z_]\w*)(\[(\d+)\])?$", net)
    if not match:
        return None, None
    return match.group(1), None if match.group(3) is None else int(match.group(3))

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delta", required=True, help="synthesized change")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--frozen", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.delta)
    _, patched_cells = read_netlist(args.patched)
    _, frozen_cells = read_netlist(args.frozen)

    frozen_registers = {}
    for master, name, _ in frozen_cells:
        if master.startswith("DFF"):
            frozen_registers[register_base(name)] = name
    patched_registers = {}
    for master, name, _ in patched_cells:
        if master.startswith("DFF"):
            patched_registers.setdefault(register_base(name).split(".")[-1], []).append(name)

    # Feed-throughs of unchanged read-data bits are dropped.
    kept = []
    for master, name, pins in cells:
        if master.startswith("BUF") and set(pins) == {"A", "Y"}:
            source, source_bit = port_bit(pins["A"])
            target, target_bit = port_bit(pins["Y"])
            if (source, target) in (("rdata_old", "rdata_new"), ("result_old", "result_new")) \
                    and source_bit == target_bit:
                continue
        kept.append((master, name, pins))

    # Every net of the change gets a name of its own in the database, and a
    # port net is bound to its tap.
    nets = {}
    def net_name(net):
        if net not in nets:
            nets[net] = f"eco_clamp_n{len(nets)}"
        return nets[net]

    # A net on one pin alone is an unused cell output, such as the carry of
    # a full adder whose sum is all that is read, and is left unconnected.
    outputs_of_cells = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
    count = {}
    for _, _, pins in kept:
        for net in pins.values():
            count[net] = count.get(net, 0) + 1
    for master, name, pins in kept:
        for pin, net in list(pins.items()):
            if count[net] == 1 and net not in ports and port_bit(net)[0] not in ports:
                if pin not in outputs_of_cells:
                    sys.exit(f"derive_change: input {name}/{pin} is on net {net} with no driver")
                del pins[pin]

    used = set()
    for _, _, pins in kept:
        used.update(pins.values())

    inputs, outputs, clocks = [], [], []
    for port, (kind, width) in ports.items():
        bits = [None] if width is None else range(min(width), max(width) + 1)
        for bit in bits:
            net = port if bit is None else f"{port}[{bit}]"
            if net not in used:
                continue
            register, pin = tap(port, bit)
            if register not in frozen_registers:
                sys.exit(f"derive_change: tap register {register} is not in the frozen netlist")
            entry = (net_name(net), frozen_registers[register], pin)
            if kind == "output":
                outputs.append(entry)
            elif pin == "CLK":
                clocks.append(entry)
            else:
                inputs.append(entry)

    lines = []
    for master, name, pins in kept:
        if master.startswith("DFF"):
            base = register_base(name).split(".")[-1]
            matches = patched_registers.get(base, [])
            if len(matches) != 1:
                sys.exit(f"derive_change: register {name} matches {len(matches)} registers of the patched synthesis")
            instance = matches[0]
            if register_base(instance) in frozen_registers:
                sys.exit(f"derive_change: new register {instance} is already in the frozen netlist")
        else:
            instance = "eco_clamp_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        connections = " ".join(f"{pin} {net_name(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell  {master:28s} {{{instance}}} {{{connections}}}")

    with open(args.out, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write("# clamp_change.tcl\n")
        out.write("# Netlist change of the clamp ECO (generated)\n")
        out.write("# " + "=" * 78 + "\n")
        out.write("# Written by eco/derive_change.py from the synthesis of eco/clamp_delta.sv\n")
        out.write("# with the patched RTL's modules. Do not edit; run make eco-change.\n\n")
        out.write("# Taps on frozen register outputs and D nets\n")
        for net, register, pin in inputs:
            out.write(f"eco_tap   {net:16s} {{{register}}} {pin}\n")
        out.write("\n# Clocks, moved to the nearest leaf by the layout stage\n")
        for net, register, pin in clocks:
            out.write(f"eco_clock {net:16s} {{{register}}} {pin}\n")
        out.write(f"\n# Cells ({len(lines)})\n")
        out.write("\n".join(lines) + "\n")
        out.write("\n# Frozen D pins driven by the change\n")
        for net, register, pin in outputs:
            out.write(f"eco_drive {net:16s} {{{register}}} {pin}\n")

    flops = sum(1 for master, _, _ in kept if master.startswith("DFF"))
    print(f"derive_change: {len(lines)} cells ({flops} registers), {len(inputs)} taps, "
          f"{len(clocks)} clocks, {len(outputs)} driven D pins -> {args.out}")

if __name__ == "__main__":
    main()
