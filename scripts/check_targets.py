#!/usr/bin/env python3
import argparse
import collections
import functools
import hashlib
import json
import os
import re
import sys
import tomllib

import check_floorplan as floorplan
import slvt_share

# TARGETS
# Port registers on both sides of a partition port sit within 5% of the period of the mean
# arrival, which is sign-off's bar for ASAP7 within a level
PORT_ARRIVAL_SHARE = 0.05
SLVT_PERCENT = 35.0
IR_TOTAL_PERCENT = 3.0
CORNERS = ("slow", "fast")
PARTITIONS = {"raja_das": {"cor": "cor", "pkr": "pkr"}, "raja_das_b": {"cor": "cor", "pkr": "pkr_b"}}
TOP_OF = {"cor": "raja_das", "pkr": "raja_das", "pkr_b": "raja_das_b"}
CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


class InputError(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measured, result):
        self.rows.append((target, limit, measured, result))

    def measure(self, target, limit, function):
        """Runs one measurement and adds its row, or a failed row when an input is missing or unreadable."""
        try:
            function()
        except (InputError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            message = f"no LEF size for {error}" if isinstance(error, KeyError) else str(error)
            self.add(target, limit, message, "FAIL")

    def print(self):
        heading = ("Target", "Limit", "Measured", "Result")
        widths = [max(len(row[column]) for row in self.rows + [heading]) for column in range(4)]
        for target, limit, measured, result in [heading] + self.rows:
            print(f"{result:<{widths[3]}}  {target:<{widths[0]}}  {limit:<{widths[1]}}  {measured}")

    def failed(self):
        return [row for row in self.rows if row[3] == "FAIL"]


# READERS
def need(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    return path


@functools.cache
def layout(path, placed=True):
    try:
        design = floorplan.read_def(need(path, "layout"))
    except (AttributeError, IndexError, ValueError) as error:
        raise InputError(f"{path} is not a readable DEF ({error})")
    if not design["components"] or not design["pins"] or len(design["die"]) < 4:
        raise InputError(f"{path} has no components, pins or die area")
    unplaced = [component["name"] for component in design["components"] if component["x"] is None]
    if placed and unplaced:
        raise InputError(f"{path}: component {unplaced[0]} has no place ({len(unplaced)} in all)")
    return design


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_floorplan_check(check, *arguments):
    failures, notes = [], []
    check(*arguments, failures, notes)
    return failures, notes


def utilization_of(level, design, sizes, target):
    failures, notes = run_floorplan_check(floorplan.check_utilization, level, design, sizes, target)
    match = re.match(r"utilization ([\d.]+) %", notes[0] if notes else "")
    if not match:
        raise InputError(f"unreadable utilization note {notes}")
    return float(match.group(1)), failures


def flavours(design):
    counts = collections.Counter()
    for component in design["components"]:
        match = CELL_FLAVOUR.search(component["master"])
        if match and not component["master"].startswith(slvt_share.PHYSICAL):
            counts[slvt_share.FLAVOURS[match.group(1)]] += 1
    if not counts:
        raise InputError("no ASAP7 standard cell in the layout")
    return counts


def read_clock_ports(path):
    """A level's own report: per corner, all registers and the port registers."""
    pattern = re.compile(r"^(slow|fast) (registers|port registers) (\d+), latency ([-\d.]+) to ([-\d.]+) ps, "
                         r"mean ([-\d.]+) ps$")
    report = {}
    with open(need(path, "clock report")) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = pattern.match(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            corner, group = match.group(1), match.group(2)
            report.setdefault(corner, {})[group] = {
                "count": int(match.group(3)), "low": float(match.group(4)), "high": float(match.group(5)),
                "mean": float(match.group(6))}
    for corner in CORNERS:
        if set(report.get(corner, {})) != {"registers", "port registers"}:
            raise InputError(f"{path} lacks the {corner} registers or port registers")
    return report


def read_top_clock_ports(path):
    """The top flow's report: the mean of the top's registers, its port groups and the partition pin latencies."""
    mean = re.compile(r"^(slow|fast) mean of the top's registers ([-\d.]+) ps \(min [-\d.]+, max [-\d.]+, \d+ sampled\)$")
    group = re.compile(r"^(slow|fast) (.+?)\s+\d+ registers, latency [-\d.]+ to [-\d.]+ ps, "
                       r"off the mean [-+\d.]+ to [-+\d.]+ ps$")
    pin = re.compile(r"^(slow|fast) (\S+)\s+pin latency ([-\d.]+) ps$")
    report = {corner: {"pins": {}} for corner in CORNERS}
    with open(need(path, "clock report")) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if match := mean.match(text):
                report[match.group(1)]["mean"] = float(match.group(2))
            elif match := pin.match(text):
                report[match.group(1)]["pins"][match.group(2)] = float(match.group(3))
            elif not group.match(text):
                raise InputError(f"{path}:{number}: cannot read '{text}'")
    for corner in CORNERS:
        if "mean" not in report[corner] or not report[corner]["pins"]:
            raise InputError(f"{path} lacks the {corner} mean or pin latencies")
    return report


def read_ir(path, def_path):
    """Drop per rail, in percent, and how each rail was fed, from a sign-off report."""
    with open(need(path, "sign-off report")) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise InputError(f"{path} has no ir section")
    # A copy of the layout serves as well as the one that sign-off read
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if sha256(need(def_path, "layout")) not in layouts.values():
        raise InputError(f"{path} is of another layout ({', '.join(layouts) or 'none'}) than {def_path}")
    drops = {}
    for item in ir["items"]:
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        value = re.match(r"^([\d.]+) % ", item.get("text", ""))
        if not match or not value:
            raise InputError(f"{path}: cannot read ir item {item}")
        drops[match.group(1)] = float(value.group(1))
    feeds = {}
    for note in ir.get("notes", []):
        for rail, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note):
            feeds[rail] = ("sources", int(count))
        for rail, count in re.findall(r"(\w+) over its (\d+) pin shapes", note):
            feeds[rail] = ("pins", int(count))
    for rail in drops:
        if rail not in feeds:
            raise InputError(f"{path} does not say how {rail} was fed")
    return drops, feeds


# A rev B level's configuration includes its rev A level's limits
def limits_of(level):
    return f"signoff/{level.removesuffix('_b')}.limits.toml"


def read_strap_drop(path, def_path, level):
    """Drop per rail, in percent, and the feed count, from the strap drop's report."""
    with open(need(path, "strap drop report")) as stream:
        report = json.load(stream)
    if sha256(need(def_path, "layout")) != report.get("sha256"):
        raise InputError(f"{path} was made from another layout than {def_path} (the digests differ)")
    with open(need(f"signoff/{level}.toml", "configuration"), "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    drops, feeds = {}, {}
    for rail in ("VDD", "VSS"):
        figures = report.get("rails", {}).get(rail)
        if not figures or "percent" not in figures or not figures.get("feeds"):
            raise InputError(f"{path} has no figure or feeds for {rail}")
        listed = {(round(x, 3), round(y, 3)) for _, x, y in sources.get(rail, [])}
        fed = {(round(x, 3), round(y, 3)) for x, y in figures["feeds"]}
        if fed != listed:
            raise InputError(f"{path} feeds {rail} at {len(fed)} points and power.sources in signoff/{level}.toml "
                             f"at {len(listed)}, {len(fed ^ listed)} of them differ")
        drops[rail] = float(figures["percent"])
        feeds[rail] = len(fed)
    return drops, feeds


def ir_share(level):
    with open(need(limits_of(level), "limits"), "rb") as stream:
        share = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if share is None:
        raise InputError(f"{limits_of(level)} sets no ir_drop_pct")
    return float(share)


def core_period_ps(level):
    with open(need(limits_of(level), "limits"), "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    for clock in clocks:
        if "clk" in clock.get("name", []) and "func" in clock.get("modes", ["func"]):
            return 1000 * float(clock["period_ns"])
    raise InputError(f"{limits_of(level)} gives no func period of clk")


def source_counts(level):
    with open(need(f"signoff/{level}.toml", "configuration"), "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    return {rail: len(points) for rail, points in sources.items()}


# CHECKS
def check_utilization(table, level, args, design, sizes):
    target = floorplan.TARGETS[level]["utilization"]
    if target is None:
        def report():
            for part in PARTITIONS[level].values():
                percent, _ = utilization_of(part, layout(args.partition_def[part]), sizes, None)
                table.add(f"utilization of {part}, final", "none at this level", f"{percent:.1f}%", "info")
        table.measure("utilization of the partitions, final", "none at this level", report)
        return

    def start():
        start_design = layout(args.floorplan, placed=False)
        percent, failures = utilization_of(level, start_design, sizes, target)
        if start_design["die"] != design["die"]:
            table.add("utilization at the start", f"{target:.0f}% within 1 point",
                      f"{percent:.1f}%, but the floorplan's die is not the final one", "FAIL")
        else:
            table.add("utilization at the start", f"{target:.0f}% within 1 point", f"{percent:.1f}%",
                      "FAIL" if failures else "pass")

    def final():
        percent, _ = utilization_of(level, design, sizes, None)
        table.add("utilization, final", "reported", f"{percent:.1f}% (taps, fill and decap aside)", "info")

    table.measure("utilization at the start", f"{target:.0f}% within 1 point", start)
    table.measure("utilization, final", "reported", final)


def check_channels(table, level, design, sizes):
    targets = floorplan.TARGETS[level]
    limit = f"at most {targets['channel_um']:g} um"

    def measure():
        failures, notes = run_floorplan_check(floorplan.check_channels, design, sizes, targets)
        match = re.match(r"channels between partitions ([\d.]+) to ([\d.]+) um", notes[0] if notes else "")
        if not match:
            raise InputError("no two partitions face each other")
        measured = f"{match.group(1)} to {match.group(2)} um"
        table.add("channels between partitions", limit, "; ".join([measured] + failures), "FAIL" if failures else "pass")

    table.measure("channels between partitions", limit, measure)


def check_outline(table, level, design):
    width, height, west = floorplan.TARGETS[level]["outline"]
    limit = f"{width:g} x {height:g} um from x = {west:g} um ({width * height:,.0f} um2)"

    def measure():
        failures, notes = run_floorplan_check(floorplan.check_outline, design, floorplan.TARGETS[level])
        if not notes:
            raise InputError("no outline measured")
        table.add("outline", limit, "; ".join(notes + failures), "FAIL" if failures else "pass")

    table.measure("outline", limit, measure)


def check_slvt(table, level, args, design):
    limit = f"at most {SLVT_PERCENT:g}% of cells"

    def row(target, counts):
        total = sum(counts.values())
        share = 100 * counts["SLVT"] / total
        table.add(target, limit, f"{share:.1f}% of {total} cells", "FAIL" if share > SLVT_PERCENT else "pass")

    def measure():
        own = flavours(design)
        row("SLVT share, own cells" if level in PARTITIONS else "SLVT share", own)
        if level in PARTITIONS:
            chip = collections.Counter(own)
            for master, part in PARTITIONS[level].items():
                copies = sum(1 for component in design["components"] if component["master"] == master)
                if copies == 0:
                    raise InputError(f"no instance of {master} in the top's layout")
                for flavour, count in flavours(layout(args.partition_def[part])).items():
                    chip[flavour] += copies * count
            row("SLVT share, whole chip", chip)

    table.measure("SLVT share", limit, measure)


def check_pins(table, level, design):
    def measure():
        failures, notes = run_floorplan_check(floorplan.check_pins, design, floorplan.TARGETS[level])
        match = re.match(r"(\d+) of (\d+) signal pins", notes[0] if notes else "")
        if not match and not failures:
            raise InputError(f"unreadable pin note {notes}")
        if match and match.group(1) != match.group(2):
            failures.append(f"{int(match.group(2)) - int(match.group(1))} signal pins belong to no group")
        measured = f"{match.group(1)} of {match.group(2)} signal pins in a group" if match else "pins unplaced"
        table.add("pin edges and order", "as the floorplan's pin table", "; ".join([measured] + failures[:3]),
                  "FAIL" if failures else "pass")

    table.measure("pin edges and order", "as the floorplan's pin table", measure)


def check_orientation(table, level, design):
    targets = floorplan.TARGETS[level]
    limit = ", ".join(f"{master} {'/'.join(sorted(allowed))}" for master, allowed in targets["macro_orientations"].items())
    if targets.get("mirrored"):
        limit += f"; only {', '.join(targets['mirrored'])} mirrored"

    def measure():
        failures, notes = run_floorplan_check(floorplan.check_orientations, level, design, targets)
        match = re.match(r"orientation of (\d+) macros", notes[0] if notes else "")
        if not match or match.group(1) == "0":
            raise InputError("no macro or partition found")
        orientations = collections.Counter(component["orient"] for component in design["components"]
                                           if component["master"] in targets["macro_orientations"])
        measured = f"{match.group(1)} placed: " + ", ".join(f"{count} {name}" for name, count in sorted(orientations.items()))
        table.add("macro and partition orientation", limit, "; ".join([measured] + failures[:3]),
                  "FAIL" if failures else "pass")

    table.measure("macro and partition orientation", limit, measure)


def check_port_clock(table, level, args, design):
    if level not in PARTITIONS:
        def measure():
            report = read_clock_ports(args.clock_report)
            measured = "; ".join(
                f"{corner} {report[corner]['port registers']['count']} port registers "
                f"{report[corner]['port registers']['low']:.1f} to {report[corner]['port registers']['high']:.1f} ps "
                f"(mean {report[corner]['port registers']['mean']:.1f}, all registers {report[corner]['registers']['mean']:.1f})"
                for corner in CORNERS)
            table.add("insertion delay at port registers", "judged flat at the top", measured, "info")

        table.measure("insertion delay at port registers", "judged flat at the top", measure)
        return

    limit = f"within {100 * PORT_ARRIVAL_SHARE:g}% of the period of the top's mean"

    def measure():
        bound = PORT_ARRIVAL_SHARE * core_period_ps(level)
        top = read_top_clock_ports(args.clock_report)
        instances = sorted((component["name"], component["master"]) for component in design["components"]
                           if component["master"] in PARTITIONS[level])
        for instance, master in instances:
            part = PARTITIONS[level][master]
            inside = read_clock_ports(args.partition_clock[part])
            texts, worst = [], 0.0
            for corner in CORNERS:
                if instance not in top[corner]["pins"]:
                    raise InputError(f"{args.clock_report} has no {corner} pin latency of {instance}")
                pin = top[corner]["pins"][instance]
                ports = inside[corner]["port registers"]
                early = pin + ports["low"] - top[corner]["mean"]
                late = pin + ports["high"] - top[corner]["mean"]
                worst = max(worst, abs(early), abs(late))
                texts.append(f"{corner} {early:+.1f} to {late:+.1f} ps (pin {pin:.1f} + {ports['low']:.1f} to "
                             f"{ports['high']:.1f}, mean {top[corner]['mean']:.1f})")
            table.add(f"port registers of {instance}", limit, "; ".join(texts),
                      "FAIL" if worst > bound else "pass")

    table.measure("port registers of the partitions", limit, measure)


def check_ir(table, level, args):
    def level_drops(name, def_path):
        share = ir_share(name)
        drops, feeds = read_ir(args.ir_report[name], def_path)
        expected = source_counts(name)
        problems = []
        for rail in sorted(drops):
            kind, count = feeds[rail]
            if kind != "sources":
                problems.append(f"{rail} fed over its {count} pins, not at the points the level above gives")
            elif expected.get(rail) != count:
                problems.append(f"{rail} fed at {count} points, signoff/{name}.toml lists {expected.get(rail, 0)}")
            if drops[rail] > share:
                problems.append(f"{rail} over {share:.1f}%")
        measured = ", ".join(f"{rail} {drops[rail]:.2f}% at {feeds[rail][1]} {feeds[rail][0]}" for rail in sorted(drops))
        table.add(f"IR drop of {name}", f"its share, {share:.1f}%", "; ".join([measured] + problems),
                  "FAIL" if problems else "pass")
        return drops

    def partition(part, def_path):
        if ir_share(part) + ir_share(TOP_OF[part]) > IR_TOTAL_PERCENT:
            raise InputError(f"the shares of {part} and {TOP_OF[part]} add to more than {IR_TOTAL_PERCENT:g}%")
        drops[part] = level_drops(part, def_path)

    drops = {}
    if level not in PARTITIONS:
        table.measure(f"IR drop of {level}", "its share", lambda: partition(level, args.def_file))
        return
    for part in PARTITIONS[level].values():
        table.measure(f"IR drop of {part}", "its share", lambda: partition(part, args.partition_def[part]))

    # The top's share comes from the strap drop, since sign-off's ir check puts each partition's
    # whole current on one node of the top's grid, a fault of the check listed in signoff/pending
    def commands_figure():
        target, limit = f"IR drop of {level}, sign-off's ir check", "not judged (one node per partition)"
        try:
            top_drops, top_feeds = read_ir(args.ir_report[level], args.def_file)
        except (InputError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            table.add(target, limit, f"unread: {error}", "info")
            return
        expected = source_counts(level)
        table.add(target, limit, ", ".join(
            f"{rail} {top_drops[rail]:.2f}% at {top_feeds[rail][1]} {top_feeds[rail][0]}"
            + ("" if top_feeds[rail][1] == expected.get(rail) else f" (signoff/{level}.toml lists {expected.get(rail, 0)})")
            for rail in sorted(top_drops)), "info")

    def stand_in():
        share = ir_share(level)
        stand_in_drops, feeds = read_strap_drop(args.strap_drop, args.def_file, level)
        over = [f"{rail} over {share:.1f}%" for rail in sorted(stand_in_drops) if stand_in_drops[rail] > share]
        measured = ", ".join(f"{rail} {stand_in_drops[rail]:.2f}% at {feeds[rail]} chip grid feeds"
                             for rail in sorted(stand_in_drops))
        table.add(f"IR drop of {level}, strap drop", f"its share, {share:.1f}%", "; ".join([measured] + over),
                  "FAIL" if over else "pass")
        return stand_in_drops

    def sums():
        top_drops = stand_in()
        for part, part_drops in drops.items():
            total = {rail: drop + top_drops.get(rail, float("nan")) for rail, drop in part_drops.items()}
            table.add(f"IR drop of {part} and the top", f"at most {IR_TOTAL_PERCENT:g}% per rail",
                      ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(total.items())),
                      "pass" if all(value <= IR_TOTAL_PERCENT for value in total.values()) else "FAIL")

    print(f"The IR share of {level} is read from the strap drop ({args.strap_drop}), not from sign-off's ir check")
    commands_figure()
    table.measure(f"IR drop of {level} and the sums", f"{IR_TOTAL_PERCENT:g}% per rail in all", sums)


def pairs(values, option):
    result = {}
    for value in values:
        name, separator, path = value.partition("=")
        if not separator:
            raise SystemExit(f"{option} takes LEVEL=PATH, not {value}")
        result[name] = path
    return result


def main():
    parser = argparse.ArgumentParser(description="Holds a level's final layout to the targets that sign-off does not measure.")
    parser.add_argument("level", choices=sorted(floorplan.TARGETS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="final layout (default BUILD/LEVEL/final.def)")
    parser.add_argument("--floorplan", help="floorplan of a partition (default BUILD/LEVEL/1_floorplan.def)")
    parser.add_argument("--clock-report", help="the level's clock report (default BUILD/targets/LEVEL/clock_ports.rpt, "
                        "at the top BUILD/LEVEL/7_eco_clock_ports.rpt)")
    parser.add_argument("--ir-report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report with the ir check (default BUILD/signoff_LEVEL/report.json)")
    parser.add_argument("--strap-drop", help="a top's strap drop report, its IR share (default "
                        "BUILD/targets/LEVEL/strap_drop.json)")
    parser.add_argument("--partition-def", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--partition-clock", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's cells, memories and partition views")
    args = parser.parse_args()

    level, build = args.level, args.build
    parts = sorted(set(PARTITIONS.get(level, {}).values()))
    args.def_file = args.def_file or f"{build}/{level}/final.def"
    args.floorplan = args.floorplan or f"{build}/{level}/1_floorplan.def"
    if not args.clock_report:
        args.clock_report = f"{build}/{level}/7_eco_clock_ports.rpt" if parts else f"{build}/targets/{level}/clock_ports.rpt"
    args.ir_report = {name: f"{build}/signoff_{name}/report.json" for name in [level] + parts} | pairs(args.ir_report, "--ir-report")
    args.strap_drop = args.strap_drop or f"{build}/targets/{level}/strap_drop.json"
    args.partition_def = {name: f"{build}/{name}/final.def" for name in parts} | pairs(args.partition_def, "--partition-def")
    args.partition_clock = ({name: f"{build}/targets/{name}/clock_ports.rpt" for name in parts}
                            | pairs(args.partition_clock, "--partition-clock"))

    table = Table()
    if "FLOW_HOME" not in os.environ:
        table.add("kit LEFs", "", "FLOW_HOME is not set", "FAIL")
        table.print()
        print(f"TARGETS FAIL {level}")
        return 1
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, name) for name in os.listdir(kit) if name.endswith(".lef") and "tech" not in name]
    views = [f"{build}/{part}/views/{part}.lef" for part in parts]
    for path in views:
        if not os.path.isfile(path):
            table.add("partition view", "", f"{path} is missing", "FAIL")
    sizes = floorplan.lef_sizes(lefs + [path for path in views if os.path.isfile(path)] + args.lef)

    try:
        design = layout(args.def_file)
    except (InputError, OSError) as error:
        table.add("final layout", "", str(error), "FAIL")
        table.print()
        print(f"TARGETS FAIL {level}")
        return 1

    if "outline" in floorplan.TARGETS[level]:
        check_outline(table, level, design)
    check_utilization(table, level, args, design, sizes)
    if "channel_um" in floorplan.TARGETS[level]:
        check_channels(table, level, design, sizes)
    check_slvt(table, level, args, design)
    check_pins(table, level, design)
    check_orientation(table, level, design)
    check_port_clock(table, level, args, design)
    check_ir(table, level, args)

    print(f"Targets of {level}, from {args.def_file}")
    table.print()
    failed = table.failed()
    print(f"TARGETS {'FAIL' if failed else 'PASS'} {level}: {len(table.rows) - len(failed)} of {len(table.rows)} rows "
          f"without a miss")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
