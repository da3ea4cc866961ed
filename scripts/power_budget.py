#!/usr/bin/env python3
"""Power that each level should draw once every macro is clocked only in its enabled cycles.

Reads a sign-off run of a partition: the figures of report.json, each macro's power from
power/instances.tsv and the duty of each macro's enable from activity/activity.tcl. A macro's
internal power is its clock pins' charge on every edge, so a gated macro keeps the share of it
that its enable is high. Configured macro power (what is left of the macro power) and leakage stay. A top adds its partitions'
savings to its own figure. Writes a table in reStructuredText.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ENABLE_PINS = {"fakeram_256x128": "ce_in", "fakeram_256x64": "ce_in", "fakeregfile_128x64": "ren_in"}
KINDS = ["clock", "macro", "sequential", "combinational", "leakage"]


def read_figures(run):
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    needed = ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"{run}: report.json has no {', '.join(missing)}")
    return figures


def read_macros(run):
    macros = []
    with open(run / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{run}: instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{run}: unparsed line in instances.tsv: {line.strip()}")
            if fields[1] in ENABLE_PINS:
                macros.append({"instance": fields[0], "cell": fields[1],
                               "internal_mw": float(fields[2]) * 1e3, "leakage_mw": float(fields[4]) * 1e3})
    if not macros:
        sys.exit(f"{run}: instances.tsv lists no macro")
    return macros


def read_duties(run, macros):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(run / "activity" / "activity.tcl") as script:
        for line in script:
            found = pattern.match(line.strip())
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(3))
    for macro in macros:
        pin = f"{macro['instance']}.{ENABLE_PINS[macro['cell']]}"
        if pin not in activity:
            sys.exit(f"{run}: no activity for {pin}")
        macro["duty"] = activity[pin]


def partition_budget(run):
    figures = read_figures(run)
    macros = read_macros(run)
    read_duties(run, macros)
    clock_now = sum(macro["internal_mw"] for macro in macros)
    clock_gated = sum(macro["internal_mw"] * macro["duty"] for macro in macros)
    leakage = sum(macro["leakage_mw"] for macro in macros)
    configured = figures["macro_power_mw"] - clock_now - leakage
    return {"figures": figures, "macros": macros, "clock_now": clock_now, "clock_gated": clock_gated,
            "leakage": leakage, "configured": configured,
            "expected": figures["power_mw"] - clock_now + clock_gated}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=RUN",
                        help="a partition's sign-off run folder")
    parser.add_argument("--top", action="append", default=[], metavar="NAME=RUN:PART*N,PART*N",
                        help="a top's sign-off run folder and its partitions with their counts")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    budgets = {}
    for entry in args.partition:
        name, run = entry.split("=", 1)
        budgets[name] = partition_budget(Path(run))

    lines = ["Level      Now (mW)  Macro clock now  Macro clock gated  Configured  Macro leakage  Expected (mW)",
             "========== ========  ===============  =================  ==========  =============  ============="]
    for name, budget in budgets.items():
        lines.append(f"{name:<10} {budget['figures']['power_mw']:8.1f}  {budget['clock_now']:15.1f}  "
                     f"{budget['clock_gated']:17.2f}  {budget['configured']:10.1f}  {budget['leakage']:13.2f}  "
                     f"{budget['expected']:13.1f}")
    for entry in args.top:
        name, rest = entry.split("=", 1)
        run, parts = rest.split(":", 1)
        figures = read_figures(Path(run))
        saving = 0.0
        for part in parts.split(","):
            part_name, count = part.split("*")
            if part_name not in budgets:
                sys.exit(f"{name}: partition {part_name} has no run")
            budget = budgets[part_name]
            saving += int(count) * (budget["figures"]["power_mw"] - budget["expected"])
        lines.append(f"{name:<10} {figures['power_mw']:8.1f}  {'':15}  {'':17}  {'':10}  {'':13}  "
                     f"{figures['power_mw'] - saving:13.1f}")
    lines.append(lines[1])
    args.output.write_text("\n".join([lines[1]] + lines) + "\n")
    print(args.output.read_text())


if __name__ == "__main__":
    main()
