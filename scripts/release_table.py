#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import macro_clocks
import power_windows
import slvt_share

PARTITIONS = power_windows.PARTITIONS
TOPS = power_windows.TOPS
INSTANCES = {"cor": 4, "pkr": 1}         # partition instances of every top
POWER = (
    ("power_mw", "Power (mW)"),
    ("clock_power_mw", "Clock power (mW)"),
    ("macro_power_mw", "Macro power (mW)"),
    ("sequential_power_mw", "Sequential power (mW)"),
    ("combinational_power_mw", "Combinational power (mW)"),
    ("leakage_power_mw", "Leakage power (mW)"),
)
MACRO_CELLS = ("fakeram_", "fakeregfile_")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PIN_CORNERS = (("slow", "SS"), ("fast", "FF"))
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(-?[\d.]+) % \(at most [\d.]+\), [\d.]+ mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$")
SLVT_FLAVOUR = re.compile(r"^(LVT|SLVT|RVT|SRAM)\s+\d+\s+[\d.]+%$")
SLVT_TOTAL = re.compile(r"^SLVT share ([\d.]+)% of (\d+) cells, limit \d+%$")
BAR = re.compile(r"^(The bar of|Idle macro activity power is) .*\.$")


class Missing(Exception):
    def __init__(self, text, check=None):
        super().__init__(text)
        self.check = check                 # the sign-off check that gives the figure


class Unreadable(Exception):
    pass


def number(value, digits):
    return f"{value:,.{digits}f}"


def sha(path, kind):
    digest = hashlib.new(kind)
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ONE BUILD FOLDER
class Side:
    def __init__(self, name, build, given):
        self.name, self.build, self.given = name, Path(build), given
        self.reports, self.pins, self.windows = {}, {}, None
        self.planned = set()
        self.notes = []

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)

    # A partial run (record_LEVEL) stands in where a level has no whole one
    def report(self, level):
        if level not in self.reports:
            for name in (f"signoff_{level}", f"record_{level}"):
                path = self.build / name / "report.json"
                if path.is_file():
                    break
            else:
                raise Missing(f"neither signoff_{level} nor record_{level} holds a report.json")
            try:
                report = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise Unreadable(f"{path}: {error}")
            for key in ("verdict", "not_run", "figures", "checks", "inputs"):
                if key not in report:
                    raise Unreadable(f"{path} has no {key}")
            self.reports[level] = (path.parent, report)
        return self.reports[level]

    def figure(self, level, key, check):
        folder, report = self.report(level)
        value = report["figures"].get(key)
        if not isinstance(value, (int, float)):
            raise Missing(f"{folder.name}/report.json has no {key}", check)
        return float(value)

    def layout(self, level):
        folder, report = self.report(level)
        key = f"build/{level}/final.def"
        if key not in report["inputs"]:
            raise Unreadable(f"{folder.name}/report.json names no {key} among its inputs")
        return report["inputs"][key]


# POWER
def power(key):
    def read(side, level):
        value = side.figure(level, key, "power")
        return value, number(value, 2)
    return read


def read_instances(table):
    total, count = 0.0, 0
    with open(table) as stream:
        if stream.readline().rstrip("\n").split("\t") != power_windows.TSV_HEADER:
            raise Unreadable(f"{table}: unknown header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(power_windows.TSV_HEADER):
                    raise ValueError
                powers = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unreadable(f"{table}: unparsed line: {line.strip()}")
            if fields[1].startswith(MACRO_CELLS):
                total += powers[0] * 1e3
                count += 1
    return total, count


def macro_clock(side, level):
    folder, _ = side.report(level)
    table = folder / "power" / "instances.tsv"
    if level in side.given and (level in TOPS or not table.is_file()):
        side.planned.add(level)
        reason = f"since {folder.name}/power/instances.tsv is gone" if not table.is_file() else "as given"
        side.note(f"``{level}``: the macro clock pins' power {side.name} is the plan's figure, {reason}")
        return side.given[level], f"{number(side.given[level], 2)} (plan)"
    if level in TOPS:
        return top_macro_clock(side, level)
    if not table.is_file():
        raise Missing(f"{folder.name}/power/instances.tsv is gone", "power")
    if level in side.given:
        side.note(f"``{level}``: the macro clock pins' power {side.name} is read from "
                  f"{folder.name}/power/instances.tsv, and the plan's figure is not used")
    total, count = read_instances(table)
    if count == 0:
        raise Unreadable(f"{table} lists no macro")
    return total, number(total, 2)


# A top's macro power is its partitions' own runs, so its macro clock pins are theirs
def top_macro_clock(side, level):
    try:
        parts = power_windows.partition_of_macro(power_windows.load_toml(f"signoff/{level}.toml"), level)
    except power_windows.Failure as failure:
        raise Unreadable(str(failure))
    counted = sum(INSTANCES[name] * side.figure(part, "power_mw", "power") for name, part in parts.items())
    macro = side.figure(level, "macro_power_mw", "power")
    if abs(macro - counted) > 0.01:
        raise Unreadable(f"its macro power is {macro:.3f} mW and its partitions' runs give {counted:.3f} mW, "
                         f"so they are not the runs that it counted")
    total = sum(INSTANCES[name] * macro_clock(side, part)[0] for name, part in parts.items())
    sum_text = " + ".join(f"{INSTANCES[name]} x {part}" for name, part in parts.items())
    plan = any(part in side.planned for part in parts.values())
    return total, f"{number(total, 2)} ({sum_text}{', plan' if plan else ''})"


# POWER WINDOWS
def read_list_tables(path):
    tables = []
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith(".. list-table::"):
            tables.append([])
        elif not line.strip() or line == "   :header-rows: 1" or BAR.match(line):
            continue
        elif tables and (line.startswith("   * - ") or line == "   * -"):
            tables[-1].append([line[7:]])
        elif tables and tables[-1] and (line.startswith("     - ") or line == "     -"):
            tables[-1][-1].append(line[7:])
        else:
            raise Unreadable(f"{path}:{count}: unparsed line: {line}")
    rows = []
    for table in tables:
        if not table or any(len(row) != len(table[0]) for row in table):
            raise Unreadable(f"{path}: a table with rows of different lengths")
        rows.append([dict(zip(table[0], row)) for row in table[1:]])
    return rows


def window_table(side):
    if side.windows is None:
        path = side.build / "power_windows" / "power_windows.rst"
        side.windows = {}
        if path.is_file():
            tables = read_list_tables(path)
            if len(tables) != 2:
                raise Unreadable(f"{path} holds {len(tables)} tables, not the runs' and the averages'")
            try:
                for row in tables[0]:
                    side.windows[(row["Level"].strip("`"), row["Window"])] = row
                for row in tables[1]:
                    side.windows[(row["Level"].strip("`"), "average")] = row
            except KeyError as error:
                raise Unreadable(f"{path}: no column {error}")
    return side.windows


def table_value(side, level, window, column):
    row = window_table(side).get((level, window))
    if row is None or column not in row:
        return None, None
    try:
        return float(row[column].replace(",", "")), row[column]
    except ValueError:
        raise Unreadable(f"power_windows.rst: {level} {window} {column} is '{row[column]}'")


def window_run(side, level, window):
    path = side.build / "power_windows" / f"{level}_{window}" / "report.json"
    if not path.is_file():
        return None
    try:
        report = json.loads(path.read_text())
        status = report["checks"]["power"]["status"]
        figures, inputs = report["figures"], report["inputs"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power check ({error})")
    if status != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({status})")
    layout = inputs.get(f"build/{level}/final.def") or "none"
    if layout != side.layout(level):
        raise Unreadable(f"power_windows/{level}_{window} read {level}/final.def {layout[:10]}, and "
                         f"{side.report(level)[0].name} read {side.layout(level)[:10]}")
    run = {}
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Unreadable(f"{path} has no {key}")
        run[key] = float(figures[key])
    energy = figures.get("workload_energy_nj")
    run["energy"] = float(energy) if isinstance(energy, (int, float)) else run["power_mw"] * run["workload_ns"] * 1e-3
    return run


# The run's figure, held to the table's where both are kept, since a table can outlive its runs
def window_figure(side, level, window, column, value):
    shown, text = table_value(side, level, window, column)
    if value is None:
        if shown is None:
            runs = "reading and idle runs" if window == "average" else f"{window} run"
            raise Missing(f"power_windows keeps neither the {runs} of {level} nor its row in the table")
        side.note(f"``{level}``: the {window} window {side.name} is read from power_windows.rst, "
                  f"since its run's report.json is gone")
        return shown
    if shown is not None:
        digits = len(text.split(".")[1]) if "." in text else 0
        if abs(value - shown) > 0.5 * 10 ** -digits + 1e-6 * abs(value):
            raise Unreadable(f"power_windows.rst gives {text} for {column} of {level} {window}, "
                             f"and its run {value:.4f}, so the table is not of these runs")
    return value


def window(window_name, key, column, digits):
    def read(side, level):
        run = window_run(side, level, window_name)
        value = window_figure(side, level, window_name, column, run[key] if run else None)
        return value, number(value, digits)
    return read


def idle_activity(side, level):
    window_run(side, level, "idle")
    value, _ = table_value(side, level, "idle", "Macro activity")
    if value is None:
        raise Missing("power_windows/power_windows.rst, which alone gives the idle macro activity, is gone")
    return value, number(value, 2)


def average(side, level):
    reading, idle = window_run(side, level, "reading"), window_run(side, level, "idle")
    value = None
    if reading and idle:
        rest_ns = power_windows.READING_PERIOD_US * 1e3 - reading["workload_ns"]
        energy = reading["power_mw"] * reading["workload_ns"] * 1e-3 + idle["power_mw"] * rest_ns * 1e-3
        value = energy / power_windows.READING_PERIOD_US
    value = window_figure(side, level, "average", "Average (mW)", value)
    return value, number(value, 2)


# MACRO CLOCK PINS
def pin_reports(side, level):
    if level not in side.pins:
        folder = side.build / "macro_clocks" / level
        reports = {}
        for corner, _ in PIN_CORNERS:
            path = folder / f"{corner}.rpt"
            if not path.is_file():
                raise Missing(f"macro_clocks/{level}/{corner}.rpt is gone")
            try:
                reports[corner] = macro_clocks.read_report(str(path), level, corner)
            except (macro_clocks.InputError, ValueError) as error:
                raise Unreadable(str(error))

            # The report's stamp holds the layout's SHA-1, the sign-off report its SHA-256
            layout = side.build / level / "final.def"
            stamp = folder / f"{corner}.inputs"
            if not layout.is_file() or not stamp.is_file():
                raise Missing(f"{level}/final.def or macro_clocks/{level}/{corner}.inputs is gone, so the "
                              f"macro clock report can't be tied to the sign-off run's layout")
            sums = {}
            for line in stamp.read_text().splitlines():
                fields = line.split()
                if len(fields) != 2:
                    raise Unreadable(f"{stamp}: unparsed line: {line}")
                sums[fields[1]] = fields[0]
            if sums.get(f"{level}/final.def") != sha(layout, "sha1") or sha(layout, "sha256") != side.layout(level):
                raise Unreadable(f"macro_clocks/{level}/{corner}.rpt and the sign-off run read different layouts")
        side.pins[level] = reports
    return side.pins[level]


def pin_figures(side, level, corner):
    arrivals, slews = [], []
    for (instance, name), pin in pin_reports(side, level)[corner]["pins"].items():
        if pin["rise"][1] is None or pin["slew"] is None:
            raise Missing(f"macro_clocks/{level}/{corner}.rpt gives no arrival or slew at {instance}/{name}")
        arrivals.append(pin["rise"][1])
        slews.append(pin["slew"])
    if not arrivals:
        raise Unreadable(f"macro_clocks/{level}/{corner}.rpt lists no macro clock pin")
    return arrivals, slews


def arrival(corner):
    def read(side, level):
        arrivals, _ = pin_figures(side, level, corner)
        return (min(arrivals), max(arrivals)), f"{min(arrivals):.1f} to {max(arrivals):.1f}"
    return read


def slew(corner):
    def read(side, level):
        _, slews = pin_figures(side, level, corner)
        return max(slews), f"{max(slews):.1f}"
    return read


# CELLS
def cells(key, digits):
    def read(side, level):
        value = side.figure(level, key, "placement" if key != "synth_cells" else "size")
        return value, number(value, digits)
    return read


def slvt(side, level):
    folder, report = side.report(level)
    path = side.build / level / "slvt_share.txt"
    synthesized = report["figures"].get("synth_cells")
    if path.is_file():
        share, total = None, None
        for line in path.read_text().splitlines():
            if found := SLVT_TOTAL.match(line.strip()):
                share, total = float(found.group(1)), int(found.group(2))
            elif not SLVT_FLAVOUR.match(line.strip()):
                raise Unreadable(f"{path}: unparsed line: {line}")
        if share is None:
            raise Unreadable(f"{path} has no share line")
        if synthesized is not None and total != synthesized:
            raise Unreadable(f"{level}/slvt_share.txt counts {total} cells and {folder.name} "
                             f"{synthesized:.0f}, so it is of another netlist")
        return share, f"{share:.1f}"

    # Without the share file, the netlist that sign-off read is counted as slvt_share.py counts it
    netlist = side.build / level / "synth.v"
    if not netlist.is_file():
        raise Missing(f"{level}/slvt_share.txt and {level}/synth.v are gone")
    if sha(netlist, "sha256") != report["inputs"].get(f"build/{level}/synth.v"):
        raise Missing(f"{level}/slvt_share.txt is gone, and {level}/synth.v is not the netlist that "
                      f"{folder.name} read")
    counts = {"SLVT": 0, "all": 0}
    for name, flavour in slvt_share.CELL.findall(netlist.read_text()):
        if not name.startswith(slvt_share.PHYSICAL):
            counts["all"] += 1
            counts["SLVT"] += slvt_share.FLAVOURS[flavour] == "SLVT"
    if counts["all"] == 0:
        raise Unreadable(f"{netlist}: no ASAP7 standard cell")
    share = 100.0 * counts["SLVT"] / counts["all"]
    side.note(f"``{level}``: the SLVT share {side.name} is counted in {level}/synth.v, the netlist "
              f"that {folder.name} read ({counts['all']} cells), since {level}/slvt_share.txt is not there")
    return share, f"{share:.1f}"


# IR AND SLACK
def drop(rail):
    def read(side, level):
        folder, report = side.report(level)
        check = report["checks"].get("ir") or {}
        item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            raise Missing(f"{folder.name}/report.json has no ir item drop/{rail}", "ir")
        found = DROP.match(item.get("text", ""))
        if not found:
            raise Unreadable(f"{folder.name}/report.json: unparsed ir item drop/{rail}: {item.get('text')}")
        value = float(found.group(1))
        text = f"{value:.2f} at {found.group(2)} ({found.group(3)}, {found.group(4)})"
        if item.get("status") != "pass":
            text += f", {item.get('status')}" + (", pending" if item.get("pending") else "")
        return value, text
    return read


def slack(analysis, mode, corner):
    def read(side, level):
        value = side.figure(level, f"{analysis}_slack_{mode}_{corner}_ns", "slack") * 1000
        return value, f"{value:+.1f}"
    return read


def verdict(side, level):
    _, report = side.report(level)
    partial = report["not_run"] and report["verdict"] != "PARTIAL"
    return None, report["verdict"] + (", partial run" if partial else "")


# ROWS
def difference(digits):
    return lambda old, new: f"{new - old:+,.{digits}f}"


def shift(old, new):
    return f"{new[0] - old[0]:+.1f} / {new[1] - old[1]:+.1f}"


def rows_of(level):
    rows = [(label, power(key), difference(2)) for key, label in POWER]
    rows.append(("Macro clock pins (mW)", macro_clock, difference(2)))
    rows += [
        ("Reading power (mW)", window("reading", "power_mw", "Power (mW)", 2), difference(2)),
        ("Reading energy (nJ)", window("reading", "energy", "Energy (nJ)", 1), difference(1)),
        ("Idle power (mW)", window("idle", "power_mw", "Power (mW)", 2), difference(2)),
        ("Idle macro activity (mW)", idle_activity, difference(2)),
        ("Average at 20,000 readings/s (mW)", average, difference(2)),
    ]
    for mode in MODES:
        for corner in CORNERS:
            for analysis in ("setup", "hold"):
                rows.append((f"{analysis.capitalize()} slack, {mode}, {corner} (ps)", slack(analysis, mode, corner),
                             difference(1)))
    if level in PARTITIONS:
        for corner, tag in PIN_CORNERS:
            rows.append((f"Macro clock arrival, {tag} (ps)", arrival(corner), shift))
        for corner, tag in PIN_CORNERS:
            rows.append((f"Macro clock slew, worst, {tag} (ps)", slew(corner), difference(1)))
    rows += [
        ("Cells of the level's own synthesis", cells("synth_cells", 0), difference(0)),
        ("Cell area (um2)", cells("cell_area_um2", 1), difference(1)),
        ("Placed cells", cells("placed_cells", 0), difference(0)),
        ("SLVT share (%)", slvt, difference(1)),
    ]
    rows += [(f"IR drop, {rail} (%)", drop(rail), difference(2)) for rail in RAILS]
    rows.append(("Verdict", verdict, None))
    return rows


def settle(side, level, read, failures):
    try:
        return read(side, level)
    except Unreadable as error:
        failures.setdefault(f"{level}, {side.name}: {error}")
        return None, "unreadable"
    except Missing as missing:
        if side.name == "before":
            side.note(f"``{level}``: {missing}, so that figure is not kept")
            return None, "not kept"
        try:
            folder, report = side.report(level)
        except (Missing, Unreadable):
            report = None
        if report and missing.check and missing.check in report["not_run"]:
            side.note(f"``{level}``: {folder.name} is a partial run without the {missing.check} check, "
                      f"so the figures of that check say not run")
            return None, "not run"
        failures.setdefault(f"{level}, after: {missing}")
        return None, "missing"


def run_name(side, level):
    try:
        return f", ``{side.report(level)[0].name}``"
    except (Missing, Unreadable):
        return ""


def has_figure(side, level, key):
    try:
        return key in side.report(level)[1]["figures"]
    except (Missing, Unreadable):
        return False


def level_table(level, before, after, failures):
    lines = [f".. list-table:: ``{level}``, before and after", "   :header-rows: 1", "   :widths: 34 26 26 14", "",
             "   * - Figure", f"     - Before{run_name(before, level)}", f"     - After{run_name(after, level)}",
             "     - Change"]
    for label, read, change in rows_of(level):
        if label == "Placed cells" and not any(has_figure(side, level, "placed_cells") for side in (before, after)):
            continue
        old, old_text = settle(before, level, read, failures)
        new, new_text = settle(after, level, read, failures)
        delta = change(old, new) if change and old is not None and new is not None else ""
        lines += [f"   * - {label}", f"     - {old_text}", f"     - {new_text}", f"     - {delta}".rstrip()]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Before-and-after table of every level for a release record, "
                                     "from two build folders whose runs are done.")
    parser.add_argument("--before", required=True, type=Path, help="the earlier release's build folder")
    parser.add_argument("--after", required=True, type=Path, help="the new release's build folder")
    parser.add_argument("--before-macro-clock", action="append", default=[], metavar="LEVEL=MW",
                        help="the plan's macro clock pin power of a level whose instance table is gone before")
    parser.add_argument("--level", action="append", choices=PARTITIONS + TOPS,
                        help="a level to tabulate (default every level)")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    planned = {}
    for entry in args.before_macro_clock:
        level, _, value = entry.partition("=")
        try:
            planned[level] = float(value)
        except ValueError:
            parser.error(f"--before-macro-clock {entry}: not LEVEL=MW")
        if level not in PARTITIONS + TOPS:
            parser.error(f"--before-macro-clock {entry}: no level {level}")

    before, after = Side("before", args.before, planned), Side("after", args.after, {})
    failures = {}                          # a dictionary keeps each failure once, in order
    lines = []
    for level in args.level or PARTITIONS + TOPS:
        lines += level_table(level, before, after, failures)

    lines += [f"Before is ``{args.before}`` and after ``{args.after}``. Power is sign-off's on the workload run "
              f"at TT. The macro clock pins' power is the internal power of the fakeram and fakeregfile "
              f"instances in the run's instance table, and at a top that of its partitions' runs, which "
              f"its macro power counts. The windows are each build's power windows, and the average at "
              f"20,000 readings/s is one reading and the idle power for the rest of 50 us. The macro "
              f"clock arrivals are the late rising edge over every macro clock pin, from each build's "
              f"macro clock reports. IR is the ir check's worst drop on each rail. Every figure that rests "
              f"on the macros' typical-only views is an estimate.", ""]
    notes = [f"- Before: {note}" for note in before.notes] + [f"- After: {note}" for note in after.notes]
    if notes:
        lines += ["Notes:", ""] + notes + [""]
    if failures:
        lines += ["The table is not complete, since these figures failed:", ""]
        lines += [f"- {failure}" for failure in failures] + [""]
    args.output.write_text("\n".join(lines))

    for failure in failures:
        print(f"FAIL release table: {failure}")
    print(f"Tables in {args.output}")
    if failures:
        return 1
    print("PASS release table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
