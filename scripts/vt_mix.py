#!/usr/bin/env python3
"""Threshold-voltage mix of an ASAP7 netlist, held to the SLVT cap."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*\\?(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="Verilog netlists of one level")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="cap on the SLVT share, percent")
    args = parser.parse_args()

    counts = collections.Counter()
    for path in args.netlist:
        with open(path) as netlist:
            for cell, flavour in CELL.findall(netlist.read()):
                if not cell.startswith(PHYSICAL):
                    counts[NAMES[flavour]] += 1

    total = sum(counts.values())
    if total == 0:
        print("no ASAP7 cells found")
        return 1
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'total':8} {total:8d}")

    slvt = 100.0 * counts["SLVT"] / total
    if slvt > args.max_slvt:
        print(f"FAIL: SLVT is {slvt:.1f}% of cells, above {args.max_slvt:.0f}%")
        return 1
    print(f"PASS: SLVT is {slvt:.1f}% of cells, at most {args.max_slvt:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
