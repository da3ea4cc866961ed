#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DESIGNS = {"cor": "cor", "pkr": "pkr", "pkr_b": "pkr"}
MACROS = {
    "cor": {"fakeram_256x128": 8, "fakeregfile_128x64": 2},
    "pkr": {"fakeram_256x64": 8},
    "pkr_b": {"fakeram_256x64": 8},
}
CLOCK_PINS = {"fakeram_256x128": ("clk",), "fakeram_256x64": ("clk",), "fakeregfile_128x64": ("rclk", "wclk")}
LINE_BUFFER = "fakeregfile_128x64"

# LIMITS
# The specification's clock slew limit, which sign-off holds at the registers' clock pins at TT.
# The macro pins are held to it at every corner.
SLEW_LIMIT_PS = 60.0
# The line buffer's view has no arc between rclk and wclk, so the bound is what one net allows.
# Its two pins lie 0.144 um apart, and 5 ps stays under the 8 ps hold uncertainty.
SKEW_LIMIT_PS = 5.0

NUMBER = r"(-?[\d.]+|none)"
HEADER = re.compile(r"^(corner|design|layout|parasitics|constraints) (\S+)$")
REGISTERS = re.compile(r"^registers (\d+) unreached (\d+) falling (\d+)"
                       r"(?: mean (-?[\d.]+) min (-?[\d.]+) max (-?[\d.]+))?$")
PIN = re.compile(r"^pin (\S+)/(\w+) master (\S+) net (\S+)(?: annotated (yes|no) driver (\S+) "
                 r"gate (?:none|(\S+) gate_cell (\S+) gate_clk " + NUMBER + r") "
                 r"rise " + NUMBER + " " + NUMBER + " fall " + NUMBER + " " + NUMBER + " slew " + NUMBER + r")?$")
SIDES = ("launch", "capture")
ANALYSES = ("setup", "hold")
SIDE = r"(\d+) timed (\d+) setup " + NUMBER + r" (\S+) hold " + NUMBER + r" (\S+)"
PATHS = re.compile(r"^paths (\S+) master (\S+) launch " + SIDE + " capture " + SIDE + "$")


class InputError(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, check, limit, measured, passed):
        self.rows.append((check, limit, measured, "pass" if passed is True else "info" if passed is None else "FAIL"))

    def print(self):
        heading = ("Check", "Limit", "Measured", "Result")
        widths = [max(len(row[column]) for row in self.rows + [heading]) for column in range(4)]
        for check, limit, measured, result in [heading] + self.rows:
            print(f"{result:<{widths[3]}}  {check:<{widths[0]}}  {limit:<{widths[1]}}  {measured}")

    def failed(self):
        return [row for row in self.rows if row[3] == "FAIL"]


# READER
def number(text):
    return None if text in (None, "none") else float(text)


def read_report(path, level, corner):
    """One corner's report of the timing session: header, registers, every macro clock pin and each macro's paths."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    header, registers, pins, paths, ended = {}, None, {}, {}, False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            text = line.strip()
            if ended:
                raise InputError(f"{path}:{count}: '{text}' after the end")
            if text == "end":
                ended = True
            elif match := HEADER.match(text):
                header[match.group(1)] = match.group(2)
            elif match := REGISTERS.match(text):
                registers = {"count": int(match.group(1)), "unreached": int(match.group(2)),
                             "falling": int(match.group(3)), "mean": number(match.group(4)),
                             "min": number(match.group(5)), "max": number(match.group(6))}
            elif match := PIN.match(text):
                instance, name, master, net = match.group(1, 2, 3, 4)
                pins[(instance, name)] = {
                    "master": master, "net": None if net == "none" else net,
                    "annotated": match.group(5) == "yes", "driver": match.group(6),
                    "gate": match.group(7), "gate_cell": match.group(8), "gate_clk": number(match.group(9)),
                    "rise": (number(match.group(10)), number(match.group(11))),
                    "fall": (number(match.group(12)), number(match.group(13))),
                    "slew": number(match.group(14))}
            elif match := PATHS.match(text):
                paths[match.group(1)] = {"master": match.group(2)}
                for index, side in enumerate(SIDES):
                    pins_on_side, timed, setup, setup_pin, hold, hold_pin = match.group(*range(3 + 6 * index,
                                                                                                9 + 6 * index))
                    paths[match.group(1)][side] = {
                        "pins": int(pins_on_side), "timed": int(timed),
                        "setup": number(setup), "setup_pin": None if setup_pin == "none" else setup_pin,
                        "hold": number(hold), "hold_pin": None if hold_pin == "none" else hold_pin}
            else:
                raise InputError(f"{path}:{count}: cannot read '{text}'")
    if not ended:
        raise InputError(f"{path} ends before its last line")
    for key in ("corner", "design", "layout", "parasitics", "constraints"):
        if key not in header:
            raise InputError(f"{path} names no {key}")
    if header["corner"] != corner:
        raise InputError(f"{path} is of the {header['corner']} corner, not {corner}")
    if header["design"] != DESIGNS[level]:
        raise InputError(f"{path} is of design {header['design']}, not {DESIGNS[level]}")
    if registers is None:
        raise InputError(f"{path} has no register line")
    return {"header": header, "registers": registers, "pins": pins, "paths": paths}


def read_build(build, level):
    reports = {}
    for corner in CORNERS:
        reports[corner] = read_report(os.path.join(build, "macro_clocks", level, f"{corner}.rpt"), level, corner)
    return reports


# CHECKS
def expected_pins(level, reports):
    """Every clock pin of every macro that any corner found, and whether the counts are the plan's."""
    instances = {}
    for report in reports.values():
        for (instance, _), pin in report["pins"].items():
            instances[instance] = pin["master"]
        for instance, found in report["paths"].items():
            instances.setdefault(instance, found["master"])
    expected = {(instance, name) for instance, master in instances.items() for name in CLOCK_PINS.get(master, ())}
    counts = {master: sum(1 for found in instances.values() if found == master) for master in MACROS[level]}
    return expected, instances, counts


def skews(report, instance):
    read, write = report["pins"].get((instance, "rclk")), report["pins"].get((instance, "wclk"))
    if not read or not write:
        return None
    values = {}
    for edge in ("rise", "fall"):
        for index, analysis in enumerate(("early", "late")):
            if read[edge][index] is None or write[edge][index] is None:
                return None
            values[(edge, analysis)] = write[edge][index] - read[edge][index]
    return values


def slack(report, instance, side, analysis):
    found = report["paths"].get(instance)
    return found[side][analysis] if found else None


def worst_slacks(report, side, analysis):
    """The least slack of one kind over the macros, with the macro and pin where it lies."""
    found = [(paths[side][analysis], f"{instance}/{paths[side][analysis + '_pin']}")
             for instance, paths in report["paths"].items() if paths[side][analysis] is not None]
    return min(found) if found else (None, None)


def check(level, reports, table, slew_limit, skew_limit):
    expected, instances, counts = expected_pins(level, reports)
    unknown = sorted(master for master in instances.values() if master not in MACROS[level])
    plan = ", ".join(f"{count} {master}" for master, count in MACROS[level].items())
    table.add("macros found", plan, ", ".join(f"{counts[master]} {master}" for master in MACROS[level])
              + (f"; not in the plan: {', '.join(unknown)}" if unknown else ""),
              counts == MACROS[level] and not unknown)

    for corner in CORNERS:
        report, tag = reports[corner], CORNER_TAGS[corner]
        registers = report["registers"]
        if registers["count"] == 0 or registers["unreached"]:
            table.add(f"registers reached by clk, {tag}", "all", f"{registers['count']} reached, "
                      f"{registers['unreached']} unreached", False)
        else:
            table.add(f"register arrivals, {tag}", "reference", f"{registers['count']} registers, mean "
                      f"{registers['mean']:.1f} ps, {registers['min']:.1f} to {registers['max']:.1f} ps", None)

        missing = sorted(f"{instance}/{name}" for instance, name in expected
                         if (instance, name) not in report["pins"] or report["pins"][(instance, name)]["net"] is None
                         or None in report["pins"][(instance, name)]["rise"] + report["pins"][(instance, name)]["fall"]
                         or report["pins"][(instance, name)]["slew"] is None)
        unannotated = sorted(f"{instance}/{name}" for (instance, name), pin in report["pins"].items()
                             if pin["net"] is not None and not pin["annotated"])
        table.add(f"macro clock pins timed, {tag}", f"{len(expected)} with net, arrival and slew",
                  f"{len(expected) - len(missing)}" + (f"; missing {', '.join(missing)}" if missing else ""),
                  not missing and bool(expected))
        table.add(f"macro clock nets annotated, {tag}", "every net in the SPEF",
                  "all" if not unannotated else f"partly unannotated at {', '.join(unannotated)}", not unannotated)

        slews = [(pin["slew"], f"{instance}/{name}") for (instance, name), pin in report["pins"].items()
                 if pin["slew"] is not None]
        if slews:
            worst, where = max(slews)
            over = sorted(where for slew, where in slews if slew > slew_limit)
            table.add(f"slew at macro clock pins, {tag}", f"at most {slew_limit:g} ps",
                      f"worst {worst:.1f} ps at {where}" + (f"; over at {', '.join(over)}" if over else ""), not over)

        for instance in sorted(name for name, master in instances.items() if master == LINE_BUFFER):
            values = skews(report, instance)
            if values is None:
                table.add(f"rclk to wclk skew of {instance}, {tag}", f"within {skew_limit:g} ps",
                          "no arrival at one of the clock pins", False)
                continue
            worst = max(abs(value) for value in values.values())
            same_net = report["pins"][(instance, "rclk")]["net"] == report["pins"][(instance, "wclk")]["net"]
            table.add(f"rclk to wclk skew of {instance}, {tag}", f"within {skew_limit:g} ps",
                      "; ".join(f"{edge} {values[(edge, 'late')]:+.2f} late, {values[(edge, 'early')]:+.2f} early"
                                for edge in ("rise", "fall")) + ("; one net" if same_net else "; two nets"),
                      worst <= skew_limit)

        # Slack is reported here and judged by sign-off, so only a missing figure fails
        unread = sorted(f"{instance} {side} {analysis}" for instance in instances for side in SIDES
                        for analysis in ANALYSES if slack(report, instance, side, analysis) is None)
        table.add(f"macro path slack read, {tag}", f"setup and hold, launch and capture, {len(instances)} macros",
                  "all" if not unread else f"missing {', '.join(unread)}", not unread and bool(instances))
        for side in SIDES:
            total = sum(paths[side]["pins"] for paths in report["paths"].values())
            timed = sum(paths[side]["timed"] for paths in report["paths"].values())
            figures = []
            for analysis in ANALYSES:
                worst, where = worst_slacks(report, side, analysis)
                figures.append(f"{analysis} {figure(worst, sign=True)} ps" + (f" at {where}" if where else ""))
            table.add(f"worst {side} slack, {tag}", "reference",
                      f"{'; '.join(figures)}; {timed} of {total} {'outputs' if side == 'launch' else 'inputs'} "
                      f"on a timed path", None)

    pin_sets = {corner: set(report["pins"]) for corner, report in reports.items()}
    if len({frozenset(pins) for pins in pin_sets.values()}) != 1:
        table.add("the same pins at every corner", "", "the corners' reports list different pins", False)


# TABLES
def rst_table(caption, heading, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [heading] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def figure(value, sign=False):
    if value is None:
        return "none"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def by_corner(reports, read, sign=False):
    return " / ".join(figure(read(reports[corner]), sign) for corner in CORNERS)


def pin_table(level, reports):
    pins = sorted({key for report in reports.values() for key in report["pins"]})
    rows = []
    for instance, name in pins:
        pin = reports["slow"]["pins"].get((instance, name)) or next(
            report["pins"][(instance, name)] for report in reports.values() if (instance, name) in report["pins"])
        gate = f"``{pin['gate']}`` ({pin['gate_cell']})" if pin["gate"] else "none"

        def read(field, index=None):
            def value(report):
                found = report["pins"].get((instance, name))
                if not found:
                    return None
                return found[field] if index is None else found[field][index]
            return value

        rows.append([f"``{instance}/{name}``", pin["driver"] or "none", gate, by_corner(reports, read("rise", 1)),
                     by_corner(reports, read("slew")),
                     by_corner(reports, read("gate_clk")) if pin["gate"] else ""])

    def registers(field):
        return lambda report: report["registers"][field]

    rows.append(["registers, mean", "", "", by_corner(reports, registers("mean")), "", ""])
    rows.append(["registers, earliest and latest", "", "",
                 " / ".join(f"{figure(reports[corner]['registers']['min'])} to {figure(reports[corner]['registers']['max'])}"
                            for corner in CORNERS), "", ""])
    return rst_table(f"Macro clock pins of ``{level}``: late arrival of the rising edge and slew (ps), SS / TT / FF",
                     ["Pin", "Driven by", "Gate", "Arrival", "Slew", "Gate CLK arrival"], rows)


def path_table(level, reports):
    instances = sorted({instance for report in reports.values() for instance in report["paths"]})
    rows = []
    for instance in instances:
        rows.append([f"``{instance}``"] + [
            by_corner(reports, lambda report: slack(report, instance, side, analysis), sign=True)
            for side in SIDES for analysis in ANALYSES])
    rows.append(["worst"] + [by_corner(reports, lambda report: worst_slacks(report, side, analysis)[0], sign=True)
                             for side in SIDES for analysis in ANALYSES])
    return rst_table(f"Paths at the macros of ``{level}``: worst slack (ps), SS / TT / FF",
                     ["Macro", "Launch, setup", "Launch, hold", "Capture, setup", "Capture, hold"], rows)


def skew_table(level, reports, instances):
    rows = []
    for instance in instances:
        for corner in CORNERS:
            values = skews(reports[corner], instance)
            read = reports[corner]["pins"][(instance, "rclk")]
            write = reports[corner]["pins"][(instance, "wclk")]
            rows.append([f"``{instance}``", CORNER_TAGS[corner],
                         f"{figure(read['rise'][1])} / {figure(read['rise'][0])}",
                         f"{figure(write['rise'][1])} / {figure(write['rise'][0])}",
                         f"{values[('rise', 'late')]:+.2f} / {values[('rise', 'early')]:+.2f}",
                         f"{values[('fall', 'late')]:+.2f} / {values[('fall', 'early')]:+.2f}",
                         "yes" if read["net"] == write["net"] else "no"])
    return rst_table(f"Line buffers of ``{level}``: wclk less rclk arrival (ps), late / early",
                     ["Line buffer", "Corner", "rclk rise", "wclk rise", "Skew, rise", "Skew, fall", "One net"], rows)


def before_after_table(level, before, after):
    rows = []
    for key in sorted(after["slow"]["pins"]):
        instance, name = key
        cells = [f"``{instance}/{name}``"]
        for corner in ("slow", "fast"):
            old, new = before[corner]["pins"][key]["rise"][1], after[corner]["pins"][key]["rise"][1]
            cells += [figure(old), figure(new), figure(None if None in (old, new) else new - old, sign=True)]
        for corner in ("slow", "fast"):
            cells.append(f"{figure(before[corner]['pins'][key]['slew'])} / {figure(after[corner]['pins'][key]['slew'])}")
        rows.append(cells)
    cells = ["registers, mean"]
    for corner in ("slow", "fast"):
        old, new = before[corner]["registers"]["mean"], after[corner]["registers"]["mean"]
        cells += [figure(old), figure(new), figure(None if None in (old, new) else new - old, sign=True)]
    rows.append(cells + ["", ""])
    return rst_table(f"Macro clock pins of ``{level}`` before and after: late arrival of the rising edge and slew (ps)",
                     ["Pin", "SS before", "SS after", "SS shift", "FF before", "FF after", "FF shift",
                      "Slew SS, before / after", "Slew FF, before / after"], rows)


def before_after_path_table(level, before, after):
    def pair(old, new):
        return f"{figure(old, sign=True)} / {figure(new, sign=True)}"

    rows = []
    for instance in sorted(after["slow"]["paths"]):
        rows.append([f"``{instance}``"] + [
            pair(slack(before[corner], instance, side, analysis), slack(after[corner], instance, side, analysis))
            for corner in ("slow", "fast") for side in SIDES for analysis in ANALYSES])
    rows.append(["worst"] + [
        pair(worst_slacks(before[corner], side, analysis)[0], worst_slacks(after[corner], side, analysis)[0])
        for corner in ("slow", "fast") for side in SIDES for analysis in ANALYSES])
    return rst_table(f"Paths at the macros of ``{level}`` before and after: worst slack (ps), before / after",
                     ["Macro"] + [f"{CORNER_TAGS[corner]} {side}, {analysis}" for corner in ("slow", "fast")
                                  for side in SIDES for analysis in ANALYSES], rows)


def main():
    parser = argparse.ArgumentParser(description="Judges the macro clock pins of a partition's final layout from "
                                     "the timing session's report at each corner.")
    parser.add_argument("level", choices=sorted(MACROS))
    parser.add_argument("--build", default="build", help="build folder whose macro_clocks/LEVEL holds the reports")
    parser.add_argument("--before", help="an earlier build folder with its own reports, for the before-and-after table")
    parser.add_argument("--output", help="reStructuredText tables (default BUILD/macro_clocks/LEVEL/macro_clocks.rst)")
    parser.add_argument("--slew-limit", type=float, default=SLEW_LIMIT_PS, help="ps, at most the specification's")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS, help="ps, at most the derived bound")
    args = parser.parse_args()
    if args.slew_limit > SLEW_LIMIT_PS or args.skew_limit > SKEW_LIMIT_PS:
        parser.error(f"a limit can only be tightened ({SLEW_LIMIT_PS:g} ps slew, {SKEW_LIMIT_PS:g} ps skew)")
    output = args.output or os.path.join(args.build, "macro_clocks", args.level, "macro_clocks.rst")

    table = Table()
    try:
        reports = read_build(args.build, args.level)
        before = read_build(args.before, args.level) if args.before else None
    except (InputError, OSError, ValueError) as error:
        table.add("reports", "one per corner", str(error), False)
        table.print()
        print(f"MACRO CLOCKS FAIL {args.level}")
        return 1

    check(args.level, reports, table, args.slew_limit, args.skew_limit)
    if before:
        lost = sorted({f"{instance}/{name}" for key in ("slow", "fast")
                       for instance, name in set(before[key]["pins"]) ^ set(reports[key]["pins"])}
                      | {instance for key in ("slow", "fast")
                         for instance in set(before[key]["paths"]) ^ set(reports[key]["paths"])})
        table.add("the same macros and pins before and after", "",
                  "all" if not lost else f"only on one side: {', '.join(lost)}", not lost)
        unread = sorted(f"{instance} {side} {analysis}, {CORNER_TAGS[corner]}" for corner in ("slow", "fast")
                        for instance in before[corner]["paths"] for side in SIDES for analysis in ANALYSES
                        if slack(before[corner], instance, side, analysis) is None)
        table.add("macro path slack read before, SS and FF", "setup and hold, launch and capture",
                  "all" if not unread else f"missing {', '.join(unread)}", not unread)

    print(f"Macro clock pins of {args.level}, from {args.build}/macro_clocks/{args.level}")
    table.print()
    failed = table.failed()

    layout = reports["slow"]["header"]["layout"]
    lines = [f"Macro clocks of ``{args.level}``", "=" * (len(args.level) + 20), "",
             f"Written by ``scripts/macro_clocks.py`` from the timing session's reports of ``{layout}`` and its "
             f"parasitics at each corner, with ``{reports['slow']['header']['constraints']}``. Arrivals are late "
             f"unless marked, from the level's clock port, with the constraints' derates. A macro's launch "
             f"slack is that of the worst path through its read data outputs, and its capture slack that of the "
             f"worst path into its other inputs, in the same constraints.", ""]
    lines += pin_table(args.level, reports)
    lines += path_table(args.level, reports)
    buffers = sorted({instance for (instance, _), pin in reports["slow"]["pins"].items() if pin["master"] == LINE_BUFFER})
    if buffers and all(skews(reports[corner], instance) for corner in CORNERS for instance in buffers):
        lines += skew_table(args.level, reports, buffers)
    if before and not any(row[0] == "the same macros and pins before and after" and row[3] == "FAIL"
                          for row in table.rows):
        lines += [f"Before: ``{before['slow']['header']['layout']}``. After: ``{layout}``.", ""]
        lines += before_after_table(args.level, before, reports)
        lines += before_after_path_table(args.level, before, reports)
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"Tables in {output}")

    print(f"MACRO CLOCKS {'FAIL' if failed else 'PASS'} {args.level}: {len(table.rows) - len(failed)} of "
          f"{len(table.rows)} rows without a miss")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
