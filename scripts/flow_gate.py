#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

STAGES = ["1_floorplan", "2_scan", "3_place", "4_cts", "5_grt", "6_route", "7_eco", "8_final"]
ROUTED = ("6_route", "7_eco", "8_final")

# Reports that each stage leaves, by kind
REPORTS = {
    "3_place": ["timing", "check_setup", "checks"],
    "4_cts": ["timing"],
    "5_grt": ["timing"],
    "6_route": ["timing", "drc", "check_setup", "checks"],
    "7_eco": ["timing", "drc", "check_setup", "checks"],
    "8_final": ["timing", "drc", "check_setup", "checks"],
}

# Items that a row of signoff/pending may list, as LEVEL.flow.ITEM, with the figure first in its reason
ITEMS = ("stage", "drc", "setup", "hold")

TIMING = re.compile(r"^(\w+) setup worst (\S+) ps total (\S+) ps(?:, hold worst (\S+) ps total (\S+) ps)?\s*$")
MESSAGES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tools", "messages.toml")
MESSAGE_KINDS = ("unmatched", "error", "message")
LEFT_VIOLATIONS = re.compile(r"leaves (\d+) violations")


# PENDING ROWS
def stage_number(word):
    match = re.match(r"^([1-8])_[a-z]+$", word)
    return int(match.group(1)) if match else None


def read_pending(path, level):
    rows, problems = {}, []
    if not os.path.exists(path):
        return rows, problems
    prefix = f"{level}.flow."
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split(None, 1)
            if not words or not words[0].startswith(prefix):
                continue
            item = words[0][len(prefix):]
            reason = words[1].strip() if len(words) > 1 else ""
            first = reason.split()[0].rstrip(":,;") if reason else ""
            if item not in ITEMS:
                problems.append(f"{path}:{number}: {words[0]} lists no item of this gate ({', '.join(ITEMS)})")
                continue
            try:
                bound = stage_number(first) if item == "stage" else float(first)
            except ValueError:
                bound = None
            if bound is None:
                problems.append(f"{path}:{number}: the reason of {words[0]} must begin with its figure")
                continue
            rows[item] = (bound, f"{path}:{number}")
    return rows, problems


# REPORTS AND LOGS
def read_messages(path):
    with open(path, "rb") as stream:
        patterns = tomllib.load(stream).get("router", {})
    missing = [kind for kind in MESSAGE_KINDS if not isinstance(patterns.get(kind), str)]
    if missing:
        raise ValueError(f"{path} gives no pattern for {', '.join(missing)}")
    return {kind: re.compile(patterns[kind]) for kind in MESSAGE_KINDS}


def report_path(folder, stage, kind):
    return os.path.join(folder, f"{stage}_{kind}.rpt")


def reached_stages(folder, goal):
    reached = []
    previous = 0.0
    for stage in STAGES[:STAGES.index(goal) + 1]:
        database = os.path.join(folder, f"{stage}.odb")
        if not os.path.exists(database) or os.path.getmtime(database) < previous:
            break
        previous = os.path.getmtime(database)
        reached.append(stage)
    return reached


def read_timing(path):
    corners = {}
    with open(path) as stream:
        for line in stream:
            match = TIMING.match(line)
            if match:
                values = [float(value) if value is not None else None for value in match.groups()[1:]]
                corners[match.group(1)] = values
    return corners


def drc_markers(path):
    with open(path) as stream:
        return sum(1 for line in stream if line.startswith("violation type:"))


def read_checks(path):
    supplies, wiring = {}, None
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 3)
            if len(words) >= 3 and words[0] == "supply":
                supplies[words[1]] = " ".join(words[2:]).strip()
            elif len(words) == 2 and words[0] == "wiring":
                wiring = int(words[1])
    return supplies, wiring


def log_lines(path, pattern):
    found = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if pattern.search(line):
                found.append(line.rstrip())
    return found


# LAYOUT
def macro_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        macro, block, size = None, False, None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, block, size = words[1], False, None
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    if block and size:
                        masters[macro] = size
                    macro = None
    return masters


def def_statements(path, section):
    """Statements of one DEF section, each as its text up to the closing ';'."""
    inside, statement = False, []
    with open(path, errors="replace") as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(f"{section} ")
                continue
            if line.startswith(f"END {section}"):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def def_outline(path):
    scale = 1000.0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return scale, [(x / scale, y / scale) for x, y in points]
    return scale, None


def inside_polygon(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6:
            if (x1 - x0) * (y - y0) == (y1 - y0) * (x - x0):
                return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def box_inside(box, polygon):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if not all(inside_polygon(x, y, polygon) for x, y in corners):
        return False
    return not any(x0 < x < x1 and y0 < y < y1 for x, y in polygon)


def check_macros(def_path, masters, failures, notes):
    scale, die = def_outline(def_path)
    if die is None:
        failures.append(f"{def_path} has no die area")
        return
    boxes = {}
    for statement in def_statements(def_path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        name = words[1].replace("\\", "")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        if status != "FIXED":
            failures.append(f"macro {name} is {status or 'unplaced'}, not FIXED")
            if status not in ("PLACED", "COVER"):
                continue
        index = words.index(status)
        x, y, orient = float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5]
        width, height = masters[words[2]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    for name, box in boxes.items():
        if not box_inside(box, die):
            failures.append(f"macro {name} is not inside the die")
    names = sorted(boxes)
    for i, first in enumerate(names):
        ax0, ay0, ax1, ay1 = boxes[first]
        for second in names[i + 1:]:
            bx0, by0, bx1, by1 = boxes[second]
            if ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1:
                failures.append(f"macros {first} and {second} overlap")
    notes.append(f"{len(boxes)} macros placed, fixed, inside the die and apart, in {os.path.basename(def_path)}")


def check_routed_nets(def_path, failures, notes):
    unrouted, routed = [], 0
    for statement in def_statements(def_path, "NETS"):
        head, _, rest = statement.partition(" + ")
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        terminals = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        if terminals < 2:
            continue
        if re.search(r"\+ (ROUTED|FIXED|COVER)\b", " + " + rest):
            routed += 1
        else:
            unrouted.append(words[1].replace("\\", ""))
    if unrouted:
        failures.append(f"{len(unrouted)} nets have no wires in {os.path.basename(def_path)}, such as "
                        f"{', '.join(unrouted[:5])}")
    notes.append(f"{routed} nets of two or more pins routed in {os.path.basename(def_path)}")


# ITEMS THAT THE PENDING LIST MAY HOLD
def judge(item, figure, bad, describe, rows, failures, notes):
    row = rows.pop(item, None)
    if not bad(figure):
        notes.append(describe(figure))
        if row:
            failures.append(f"{row[1]}: {item} is met ({describe(figure)}), so its row must be removed")
        return
    if row is None:
        failures.append(f"{describe(figure)}, and signoff/pending lists no row for it")
    elif worse(item, figure, row[0]):
        failures.append(f"{describe(figure)}, worse than the {describe_bound(item, row[0])} that {row[1]} lists")
    else:
        notes.append(f"{describe(figure)}, listed in {row[1]}")


def worse(item, figure, bound):
    return figure > bound if item == "drc" else figure < bound


def describe_bound(item, bound):
    if item == "stage":
        return STAGES[bound - 1]
    return f"{bound:g} ps" if item in ("setup", "hold") else f"{bound:g} violations"


# GATE
def main():
    parser = argparse.ArgumentParser(description="Holds a level's layout flow to CI's bars from its reports and logs.")
    parser.add_argument("level")
    parser.add_argument("--goal", default="8_final", choices=STAGES, help="the stage that CI runs the flow to")
    parser.add_argument("--build", default="build", help="folder that holds LEVEL/")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of hardened blocks placed in this level")
    parser.add_argument("--messages", default=MESSAGES, help="patterns of the router's messages")
    args = parser.parse_args()

    try:
        messages = read_messages(args.messages)
    except (OSError, ValueError, re.error) as problem:
        print(f"FAIL the router's message patterns can't be read: {problem}")
        print(f"FLOW GATE FAIL {args.level}")
        return 1

    folder = os.path.join(args.build, args.level)
    failures, notes = [], []
    rows, problems = read_pending(args.pending, args.level)
    failures.extend(problems)

    # STAGES REACHED
    reached = reached_stages(folder, args.goal)
    goal_number = STAGES.index(args.goal) + 1
    last = reached[-1] if reached else None
    stopped = STAGES[len(reached)] if len(reached) < goal_number else None
    judge("stage", len(reached), lambda count: count < goal_number,
          lambda count: f"the flow reaches {args.goal}" if count >= goal_number else
          f"the flow stops after {STAGES[count - 1] if count else 'nothing'}, short of {args.goal}",
          rows, failures, notes)
    if stopped:
        log = os.path.join(folder, "logs", f"{stopped}.log")
        if os.path.exists(log):
            for line in log_lines(log, messages["error"])[:5]:
                notes.append(f"{stopped}: {line[:200]}")
        else:
            notes.append(f"{stopped} did not start")

    # CONSTRAINTS THAT MATCH NOTHING
    unmatched = set()
    for stage in reached + ([stopped] if stopped else []):
        log = os.path.join(folder, "logs", f"{stage}.log")
        database = os.path.join(folder, f"{stage}.odb")
        if stage in reached and not os.path.exists(log):
            failures.append(f"missing log {log}")
        elif stage in reached and os.path.getmtime(log) < os.path.getmtime(database) - 1:
            failures.append(f"{log} is older than {database}")
        elif os.path.exists(log):
            unmatched.update(log_lines(log, messages["unmatched"]))
    for line in sorted(unmatched)[:10]:
        failures.append(f"constraint matches nothing: {line}")
    if len(unmatched) > 10:
        failures.append(f"{len(unmatched)} different constraints match nothing in all")

    # REPORTS OF EVERY STAGE REACHED
    timing_stage = None
    drc_figure = 0
    for stage in reached:
        for kind in REPORTS.get(stage, []):
            path = report_path(folder, stage, kind)
            if not os.path.exists(path):
                failures.append(f"missing report {path}")
                continue
            if kind == "timing":
                timing_stage = stage
            elif kind == "drc":
                drc_figure = max(drc_figure, drc_markers(path))
            elif kind == "check_setup":
                # Messages that a timing update prints on the way are no findings
                with open(path) as stream:
                    lines = [line.strip() for line in stream if line.strip() and not messages["message"].match(line)]
                if lines:
                    failures.append(f"unconstrained endpoints at {stage}: {' '.join(lines[:6])[:300]}")
            elif kind == "checks":
                supplies, wiring = read_checks(path)
                for net in ("VDD", "VSS"):
                    if net not in supplies:
                        failures.append(f"{path} does not say whether {net} is connected")
                    elif not supplies[net].startswith("pass"):
                        failures.append(f"supply {net} at {stage}: {supplies[net][:200]}")
                if stage in ROUTED:
                    if wiring is None:
                        failures.append(f"{path} gives no wiring fault count")
                    elif wiring > 0:
                        failures.append(f"{wiring} wiring faults (opens) at {stage}")

    # ROUTER VIOLATIONS
    stopped_log = os.path.join(folder, "logs", f"{stopped}.log")
    if stopped in ROUTED and os.path.exists(stopped_log):
        drc_report = report_path(folder, stopped, "drc")
        counts = [int(count) for line in log_lines(stopped_log, LEFT_VIOLATIONS)
                  for count in LEFT_VIOLATIONS.findall(line)]
        if counts:
            drc_figure = max(drc_figure, counts[-1])
        elif os.path.exists(drc_report):
            drc_figure = max(drc_figure, drc_markers(drc_report))
    if any(stage in ROUTED for stage in reached) or (stopped in ROUTED and os.path.exists(stopped_log)):
        judge("drc", drc_figure, lambda count: count > 0,
              lambda count: f"{count} router violations", rows, failures, notes)

    # SLACK
    if timing_stage:
        path = report_path(folder, timing_stage, "timing")
        notes.append(f"slack from {path}")
        corners = read_timing(path)
        if not corners:
            failures.append(f"{path} holds no slack")
        for item, column in (("setup", 0), ("hold", 2)):
            figures = [(values[column], corner) for corner, values in corners.items() if values[column] is not None]
            if not figures:
                if item == "setup" or timing_stage != "3_place":
                    failures.append(f"{path} gives no {item} slack")
                continue
            worst, corner = min(figures)
            judge(item, worst, lambda slack: slack < 0,
                  lambda slack, corner=corner, item=item: f"{item} slack {slack:+.1f} ps at {timing_stage}, "
                                                           f"{corner} corner",
                  rows, failures, notes)

    # MACROS AND WIRES
    if last:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
        missing = [path for path in args.lef + [os.path.join(folder, f"{stage}.def") for stage in reached]
                   if not os.path.exists(path)]
        if missing or not glob.glob(os.path.join(platform, "*.lef")):
            failures.append(f"missing {', '.join(missing) or 'LEF in ' + platform}")
        else:
            check_macros(os.path.join(folder, f"{last}.def"), macro_masters(lefs), failures, notes)
            routed = [stage for stage in reached if stage in ROUTED]
            if routed:
                check_routed_nets(os.path.join(folder, f"{routed[-1]}.def"), failures, notes)

    for item, (bound, where) in rows.items():
        failures.append(f"{where}: {item} could not be judged, since the flow stops after {last or 'nothing'}")

    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"FLOW GATE {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
