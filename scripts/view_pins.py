#!/usr/bin/env python3
"""Complete the input pins of a block's timing view, and check their load.

OpenSTA's write_timing_model gives an input pin the capacitance of its net,
wire and cell pins, when the routed wire's parasitics are loaded, and only
the cell pins' when they are not; it gives the pin no slew limit. A top
then lets any slew reach the block, while the view's setup and hold figures
hold only for the edges that the model was characterised with. This script
rewrites each signal input pin of the view:

  capacitance      checked: at least the net's total capacitance in the
                   block's SPEF (wire and coupling; the SPEF carries no pin
                   capacitance). A pin below it stops the script: the view
                   was written without the routed wires.
  max_transition   = the cells' limit (320 ps in the kit's libraries), unless
                     the pin has one already

A signal input pin whose net is not in the SPEF, a SPEF without a port
section, or a view without input pins stops the script with an error.

usage: view_pins.py RAW_LIB SPEF OUT_LIB [--max-transition PS] [--supply VDD,VSS]
"""

import argparse
import re
import sys


def spef_port_caps(path):
    """Total capacitance (fF) of each port's net, keyed by port name."""
    caps = {}
    names = {}
    units = None
    net_cap = None
    with open(path) as spef:
        in_names = False
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = {"FF": 1.0, "PF": 1e3, "NF": 1e6}.get(unit.upper())
                if scale is None:
                    raise SystemExit(f"view_pins: unknown *C_UNIT {unit} in {path}")
                units = float(value) * scale
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and not line.startswith("*D_NET") \
                    and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_names = False
                fields = line.split()
                net_cap = float(fields[2])
            elif line.startswith("*P ") and net_cap is not None:
                port = line.split()[1]
                port = names.get(port, port)
                caps[port] = caps.get(port, 0.0) + net_cap
            elif line.startswith("*END"):
                net_cap = None
    if units is None:
        raise SystemExit(f"view_pins: {path} has no *C_UNIT line")
    if not caps:
        raise SystemExit(f"view_pins: {path} names no port in any *D_NET")
    return {port: cap * units for port, cap in caps.items()}


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw_lib")
    parser.add_argument("spef")
    parser.add_argument("out_lib")
    parser.add_argument("--max-transition", type=float, default=320.0)
    parser.add_argument("--supply", default="VDD,VSS")
    args = parser.parse_args()

    supplies = set(args.supply.split(","))
    caps = {unescape(k): v for k, v in spef_port_caps(args.spef).items()}
    lines = open(args.raw_lib).read().split("\n")

    pin_re = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
    cap_re = re.compile(r"^(\s*)capacitance\s*:\s*([-0-9.eE+]+)\s*;\s*$")
    out = []
    changed = 0
    missing = []
    short = []
    i = 0
    while i < len(lines):
        line = lines[i]
        match = pin_re.match(line)
        if not match:
            out.append(line)
            i += 1
            continue
        name = match.group(2)
        # The pin's own attributes run to its first nested group.
        block = [line]
        j = i + 1
        while j < len(lines) and "{" not in lines[j] and lines[j].strip() != "}":
            block.append(lines[j])
            j += 1
        direction = None
        for attr in block:
            found = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", attr)
            if found:
                direction = found.group(1)
        if direction == "input" and name not in supplies:
            if name not in caps:
                missing.append(name)
            else:
                has_limit = any(re.match(r"^\s*max_transition\s*:", a) for a in block)
                new_block = []
                for attr in block:
                    found = cap_re.match(attr)
                    if found:
                        indent, value = found.group(1), float(found.group(2))
                        if value + 0.0005 < caps[name]:
                            short.append(f"{name} ({value:.4f} fF, wire {caps[name]:.4f} fF)")
                        new_block.append(attr)
                        if not has_limit:
                            new_block.append(f"{indent}max_transition : {args.max_transition:.1f};")
                    else:
                        new_block.append(attr)
                if new_block == block:
                    raise SystemExit(f"view_pins: input pin {name} has no capacitance attribute")
                block = new_block
                changed += 1
        out.extend(block)
        i = j

    if missing:
        raise SystemExit(f"view_pins: {len(missing)} input pins have no net in {args.spef}: "
                         + " ".join(missing[:10]))
    if short:
        raise SystemExit(f"view_pins: {len(short)} input pins of {args.raw_lib} carry less than "
                         f"their net's capacitance in {args.spef}, so the view was written without "
                         f"the routed wires: " + " ".join(short[:5]))
    if changed == 0:
        raise SystemExit(f"view_pins: {args.raw_lib} has no signal input pin")
    with open(args.out_lib, "w") as lib:
        lib.write("\n".join(out))
    print(f"view_pins: {changed} input pins of {args.raw_lib} carry their wire; each given a "
          f"{args.max_transition:.0f} ps slew limit -> {args.out_lib}")


if __name__ == "__main__":
    sys.exit(main())
