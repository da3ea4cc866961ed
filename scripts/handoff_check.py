import argparse
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

PORT_LINE = re.compile(r"^port (\S+) (input|output) (\S+) (\S+)$")
MESSAGE_LINE = re.compile(r"^\[(WARNING|ERROR) \S+\]|^Error")
CORNER_LINE = re.compile(r"^# Corner: (\S+)")
TOLERANCE_PS = 1.0


class CheckError(Exception):
    pass


def slack(text):
    return math.inf if text in ("INF", "inf") else float(text)


def start(command, script, variables, report, log):
    environment = dict(os.environ, **variables, REPORT=str(report))
    with open(log, "w") as output:
        return subprocess.Popen(shlex.split(command) + [script], env=environment, stdout=output,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)


def read_report(report):
    if not report.is_file():
        raise CheckError(f"{report}: no slack report")
    ports = {}
    setup = []
    ended = False
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line == "end":
            ended = True
        elif line.startswith("setup "):
            setup.append(line[6:])
        elif match := PORT_LINE.match(line):
            name, direction, late, early = match.groups()
            ports[name] = (direction, slack(late), slack(early))
        else:
            raise CheckError(f"{report}:{number}: unparsed line: {line}")
    if not ended:
        raise CheckError(f"{report}: no end line, so the session did not finish")
    if not ports:
        raise CheckError(f"{report}: no port")
    return ports, setup


def constraint_messages(log):
    """Warnings and errors printed while the constraints were read."""
    lines = pathlib.Path(log).read_text().splitlines()
    if "constraints begin" not in lines or "constraints end" not in lines:
        raise CheckError(f"{log}: the constraints were not read to their end")
    inside = lines[lines.index("constraints begin") + 1:lines.index("constraints end")]
    return [line for line in inside if MESSAGE_LINE.match(line)]


def stated_corner(sdc):
    """The corner that a hand-off SDC names in its head."""
    corners = [match.group(1) for line in sdc.read_text().splitlines() if (match := CORNER_LINE.match(line))]
    return corners[0] if len(corners) == 1 else None


def worst(ports, direction, column):
    values = [values[column] for values in ports.values() if values[0] == direction]
    return min(values) if values else math.inf


def show(value):
    return "none" if value == math.inf else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks of a hand-off SDC with its source constraints.")
    parser.add_argument("--command", required=True, help="the timer's command line")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=("slow", "typical", "fast"))
    parser.add_argument("--original", type=pathlib.Path, required=True, help="constraints that use the helper")
    parser.add_argument("--standalone", type=pathlib.Path, required=True, help="the generated hand-off SDC")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()
    script = str(pathlib.Path(__file__).with_suffix(".tcl"))

    try:
        for path in [args.original, args.standalone, args.netlist, args.spef, *map(pathlib.Path, args.lef + args.lib)]:
            if not path.is_file():
                raise CheckError(f"{path}: not there")
        args.work.mkdir(parents=True, exist_ok=True)
        common = {"PLATFORM_DIR": args.platform, "CORNER": args.corner, "LEVEL": args.level,
                  "NETLIST": str(args.netlist), "SPEF": str(args.spef),
                  "BLOCK_LEFS": " ".join(args.lef), "BLOCK_LIBS": " ".join(args.lib)}
        runs = {"original": (args.original, "1"), "standalone": (args.standalone, "0")}
        sessions = {}
        for name, (sdc, built) in runs.items():
            report = args.work / f"{args.mode}_{args.corner}_{name}.rpt"
            log = args.work / f"{args.mode}_{args.corner}_{name}.log"
            report.unlink(missing_ok=True)
            process = start(args.command, script, dict(common, SDC=str(sdc), TREE_BUILT=built), report, log)
            sessions[name] = (process, report, log)
        results = {}
        for name, (process, report, log) in sessions.items():
            if process.wait() != 0:
                raise CheckError(f"{log}: the timer ended with {process.returncode}")
            results[name] = read_report(report) + (log,)

        failures = []
        corner = stated_corner(args.standalone)
        if corner != args.corner:
            failures.append(f"{args.standalone} is for the {corner or 'unnamed'} corner, checked at {args.corner}")
        original_ports, original_setup, _ = results["original"]
        ports, setup, log = results["standalone"]
        messages = constraint_messages(log)
        failures += [f"reading {args.standalone}: {line}" for line in messages]
        if "helper 0" not in pathlib.Path(log).read_text().splitlines():
            failures.append(f"{args.standalone} loads the sign-off helper")
        if set(ports) != set(original_ports):
            failures.append("the two sessions list different ports")
        if setup != original_setup:
            failures.append(f"check_setup differs: {len(original_setup)} lines with the source, {len(setup)} standalone")
        apart = []
        largest = 0.0
        for name in sorted(set(ports) & set(original_ports)):
            for column, kind in ((1, "setup"), (2, "hold")):
                before, after = original_ports[name][column], ports[name][column]
                if math.inf not in (before, after):
                    largest = max(largest, abs(before - after))
                if (before == math.inf) != (after == math.inf) or \
                        (before != math.inf and abs(before - after) > TOLERANCE_PS):
                    apart.append((name, kind, before, after))
        for name, kind, before, after in apart[:10]:
            failures.append(f"{name} {kind} slack {show(before)} ps with the source, {show(after)} ps standalone")
        if len(apart) > 10:
            failures.append(f"and {len(apart) - 10} more port slacks apart by over {TOLERANCE_PS} ps")

        compared = sum(1 for values in ports.values() for value in values[1:] if value != math.inf)
        print(f"{args.level} {args.mode} {args.corner}: {len(ports)} ports, {compared} slacks compared, "
              f"{len(messages)} messages reading the hand-off SDC, largest difference {largest:.3f} ps")
        print(f"{'paths':<16}{'source (ps)':>14}{'hand-off (ps)':>16}{'difference':>12}")
        for direction in ("input", "output"):
            for column, kind in ((1, "setup"), (2, "hold")):
                before = worst(original_ports, direction, column)
                after = worst(ports, direction, column)
                gap = "" if math.inf in (before, after) else f"{after - before:.3f}"
                print(f"{direction + ' ' + kind:<16}{show(before):>14}{show(after):>16}{gap:>12}")
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            return 1
        print(f"PASS {args.level} {args.mode} {args.corner}: every port slack within {TOLERANCE_PS} ps of the source constraints")
        return 0
    except CheckError as error:
        print(f"FAIL {args.level} {args.mode} {args.corner}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
