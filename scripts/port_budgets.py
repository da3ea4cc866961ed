import argparse
import fnmatch
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import flat_timing

PERIODS = {"func": 709.0, "shift": 10000.0}
SETUP_UNCERTAINTY = 21.0
HOLD_UNCERTAINTY = 8.0


def read_paths(path):
    means, pins, paths = {}, {}, []
    for line in flat_timing.read_lines(path):
        kind, _, rest = line.partition(" ")
        if kind == "mean":
            instance, count, mean = rest.split()
            means[instance] = float(mean)
        elif kind == "pin":
            name, direction, count, mean = rest.split()
            pins[name] = (direction, None if mean == "-" else float(mean))
        elif kind == "path":
            name, delay, text = rest.split(" ", 2)
            start = text.find("{")
            if start < 0:
                raise flat_timing.CheckError(f"{path}: no path report for {name}")
            try:
                paths.append((name, delay, json.loads(text[start:])["checks"]))
            except (json.JSONDecodeError, KeyError):
                raise flat_timing.CheckError(f"{path}: can't read the path report for {name}")
        else:
            raise flat_timing.CheckError(f"{path}: can't read '{line[:80]}'")
    return means, pins, paths


# The top's share of a path through a partition pin, counted from the instance's mean clock
# arrival (and from the mean over the pin's own port registers), as the partition's port
# budget counts it. Inputs run to the first cell inside the instance, outputs from the last.
def outside_delays(mode, means, pins, paths):
    period = PERIODS[mode]
    found = []
    for name, delay, checks in paths:
        instance = name.split("/")[0]
        direction, port_mean = pins[name]
        if not checks:
            found.append((name, direction, delay, None))
            continue
        check = checks[0]
        inside = [point for point in check["source_path"] if point["pin"].startswith(instance + "/")]
        if not inside:
            raise flat_timing.CheckError(f"{mode}: the path through {name} has no point inside {instance}")
        references = [means[instance]] + ([port_mean] if port_mean is not None else [])
        if direction == "input":
            arrival = inside[0]["arrival"] * 1e12
            values = [arrival - reference for reference in references]
        else:
            arrival = inside[-1]["arrival"] * 1e12
            required = check["required_time"] * 1e12 - (check["data_arrival_time"] * 1e12 - arrival)
            if delay == "max":
                values = [period - SETUP_UNCERTAINTY + reference - required for reference in references]
            else:
                values = [reference + HOLD_UNCERTAINTY - required for reference in references]
        worst = max(values) if delay == "max" else min(values)
        found.append((name, direction, delay, (worst, check["startpoint"], check["endpoint"])))
    return found


def group_of(name, groups):
    pin = name.split("/", 1)[1]
    for pattern in groups:
        if fnmatch.fnmatchcase(pin, pattern):
            return pattern
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Measure the top's share of each partition interface in flat timing.")
    parser.add_argument("--command", required=True)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True, help="NAME=INSTANCE,INSTANCE")
    parser.add_argument("--measure", required=True, help="partition whose pins are measured")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--group", action="append", default=[], help="pin pattern of one interface")
    parser.add_argument("--inputs", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    arguments.script = pathlib.Path(__file__).with_suffix(".tcl")
    arguments.work.mkdir(parents=True, exist_ok=True)

    try:
        partitions = flat_timing.parse_partitions(arguments.partition)
        modes = flat_timing.parse_modes(arguments.mode)
        if arguments.measure not in partitions:
            raise flat_timing.CheckError(f"no partition {arguments.measure}")
        for name in flat_timing.input_files(arguments.top, partitions, []):
            if not (arguments.inputs / name).is_file():
                raise flat_timing.CheckError(f"missing input {arguments.inputs / name}")
        lines = []
        for mode, sdc in modes.items():
            for corner in ("slow", "fast"):
                paths_file = arguments.work / f"paths_{mode}_{corner}.txt"
                paths_file.unlink(missing_ok=True)
                os.environ["BUDGET_PATHS"] = str(paths_file.resolve())
                session = flat_timing.run_session(arguments, partitions, "flat", mode, corner, sdc)
                problems = flat_timing.problems_of(f"flat {mode} {corner}", session, True)
                if problems:
                    raise flat_timing.CheckError("; ".join(problems))
                means, pins, paths = read_paths(paths_file)
                measured = [row for row in outside_delays(mode, means, pins, paths)
                            if row[0].split("/")[0] in partitions[arguments.measure]]
                lines.append(f"{mode} {corner}: mean arrival " +
                             ", ".join(f"{instance} {mean:.1f}" for instance, mean in sorted(means.items())
                                       if instance in partitions[arguments.measure]) + " ps")
                worst = {}
                for name, direction, delay, result in measured:
                    key = (group_of(name, arguments.group), direction, delay)
                    entry = worst.setdefault(key, [None, 0])
                    if result is None:
                        entry[1] += 1
                        continue
                    pick = max if delay == "max" else min
                    if entry[0] is None or pick(result[0], entry[0][0]) == result[0] != entry[0][0]:
                        entry[0] = (result[0], name, result[1], result[2])
                for (group, direction, delay), (result, unpathed) in sorted(worst.items()):
                    label = f"  {group:12} {direction:6} {delay}"
                    if result is None:
                        lines.append(f"{label}   no path ({unpathed} pins)")
                        continue
                    value, name, start, end = result
                    share = 100 * value / PERIODS[mode]
                    lines.append(f"{label} {value:8.1f} ps {share:6.2f}%  {name}: {start} -> {end}"
                                 + (f" ({unpathed} pins without path)" if unpathed else ""))
    except flat_timing.CheckError as error:
        sys.exit(f"PORT BUDGETS FAIL: {error}")
    text = "\n".join(lines)
    (arguments.work / "report.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
