#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R|SRAM)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of an ASAP7 netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, default=35.0, help="highest share allowed, in percent")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    counts = collections.Counter()
    for name, flavour in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            counts[FLAVOURS[flavour]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"{arguments.netlist}: no ASAP7 standard cell found", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / total
    for flavour in FLAVOURS.values():
        if counts[flavour]:
            print(f"{flavour:5} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"SLVT share {share:.1f}% of {total} cells, limit {arguments.max:.0f}%")
    if share > arguments.max:
        print(f"{arguments.netlist}: SLVT share {share:.1f}% is over {arguments.max:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
