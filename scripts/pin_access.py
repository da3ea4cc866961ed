import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

PIN = re.compile(r"^  PIN (\S+)\n    DIRECTION (\w+)", re.M)
VIOLATION = re.compile(r"^violation type: (.+)$", re.M)
BUS_BIT = re.compile(r"(\w+)\[(\d+)\]$")


def test_netlist(pins, block, top):
    """A top whose ports each drive or take one of the block's pins, buses whole."""
    buses = {}
    for name, direction in pins:
        match = BUS_BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, (direction, []))[1].append(bit)
    declarations = []
    for base, (direction, bits) in buses.items():
        way = "output" if direction == "OUTPUT" else "input"
        width = "" if bits == [None] else f" [{max(bits)}:{min(bits)}]"
        declarations.append(f"  {way}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    return (f"module {top} ({', '.join(buses)});\n" + "\n".join(declarations) +
            f"\n  {block} u_block ({connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Route from the notch to a block's notch pins on its abstract.")
    parser.add_argument("--command", required=True, help="the router's command line")
    parser.add_argument("--abstract", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--pins", required=True, help="glob of the pins that face the notch")
    parser.add_argument("--notch-x", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()

    for path in (args.abstract, args.liberty):
        if not path.is_file():
            print(f"FAIL pin access: {path} is not there")
            return 1
    pattern = re.compile(args.pins.replace("*", ".*") + "$")
    pins = [(name, direction) for name, direction in PIN.findall(args.abstract.read_text()) if pattern.match(name)]
    if not pins:
        print(f"FAIL pin access: no pin of {args.abstract} matches {args.pins}")
        return 1

    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.work / "pin_access.v"
    netlist.write_text(test_netlist(pins, args.block, "pin_access_top"))
    drc = args.work / "pin_access_drc.rpt"
    drc.unlink(missing_ok=True)
    log = args.work / "pin_access.log"
    environment = dict(os.environ, PLATFORM_DIR=args.platform, ABSTRACT=str(args.abstract),
                       LIBERTY=str(args.liberty), NETLIST=str(netlist), TOP="pin_access_top", BLOCK=args.block,
                       INSTANCE="u_block", NOTCH_X=args.notch_x, DRC=str(drc), DEF=str(args.work / "pin_access.def"))
    script = str(pathlib.Path(__file__).with_suffix(".tcl"))
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(args.command) + [script], env=environment, stdout=output,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    if result.returncode != 0 or not drc.is_file():
        print(f"FAIL pin access: the router ended with {result.returncode}, see {log}")
        return 1

    kinds = {}
    for kind in VIOLATION.findall(drc.read_text()):
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"pin access: {len(pins)} pins of {args.block} routed from the notch")
    if kinds:
        print("FAIL pin access: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
              f" left, see {drc}")
        return 1
    print("PASS pin access: every pin reached with no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
