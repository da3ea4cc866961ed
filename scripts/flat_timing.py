import argparse
import datetime
import hashlib
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

VIEWS = ("flat", "block")
SLACK_LINE = re.compile(r"worst slack (max|min) (-?\d+\.\d+)")
TOTAL_LINE = re.compile(r"tns (max|min) (-?\d+\.\d+)")
VIOLATION_LINE = re.compile(r"violating endpoints (max|min) (\d+)")
ARRIVAL_LINE = re.compile(r"mean arrival (\S+) (-?\d+\.\d+)")
FOUND_LINE = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers\.")
LOAD_LINE = re.compile(r"(\S+) (\d+|unknown)")
GAP_LINE = re.compile(r"Warning: There (?:are|is) (\d+) (.+?)\.")
TOOL_GAP_LINE = re.compile(r"\[WARNING \S+\] (\d+) (.+?)\.(?: .*)?")
BOUNDARY_FILE = re.compile(r"(.+)_(input|output)_(.+)_(max|min)\.json")
INSIDE_FILE = re.compile(r"(.+)_inside_(max|min)\.json")
DELAYS = {"max": "setup", "min": "hold"}


class CheckError(Exception):
    pass


def parse_partitions(texts):
    partitions = {}
    for text in texts:
        name, _, instances = text.partition("=")
        if not name or not instances:
            raise CheckError(f"partition '{text}' is not NAME=INSTANCE,INSTANCE")
        partitions[name] = instances.split(",")
    return partitions


def parse_modes(texts):
    modes = {}
    for text in texts:
        name, _, sdc = text.partition("=")
        if not name or not sdc:
            raise CheckError(f"mode '{text}' is not NAME=SDC")
        modes[name] = pathlib.Path(sdc)
    return modes


def input_files(top, partitions, corners):
    files = [f"{top}/final.v"] + [f"{top}/final_{corner}.spef" for corner in corners]
    for partition in partitions:
        files.append(f"{partition}/final.v")
        for corner in corners:
            files.append(f"{partition}/final_{corner}.spef")
            files.append(f"{partition}/{partition}_{corner}.lib")
    return files


def parse_levels(texts):
    levels = {}
    for text in texts:
        design, _, level = text.partition("=")
        if not design or not level:
            raise CheckError(f"level '{text}' is not DESIGN=LEVEL")
        levels[design] = level
    return levels


# Inputs are named by design. A design laid out as another level (rev B's pkr as pkr_b) is
# copied from that level's build, its views renamed after the design.
def source_path(build, name, levels):
    design, file = name.split("/")
    level = levels.get(design, design)
    if file.endswith(".lib"):
        return build / level / "views" / file.replace(design, level, 1)
    return build / level / file


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


# A level rebuilt during the copy would leave files of two builds, so every source must
# keep its time and size until the last file is copied.
def snapshot(build, inputs, names, levels):
    sources = {name: source_path(build, name, levels) for name in names}
    missing = [str(source) for source in sources.values() if not source.is_file()]
    if missing:
        raise CheckError(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    before = {name: (source.stat().st_mtime, source.stat().st_size) for name, source in sources.items()}
    for name, source in sources.items():
        target = inputs / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    lines = []
    for name, source in sources.items():
        if (source.stat().st_mtime, source.stat().st_size) != before[name]:
            raise CheckError(f"{source} changed while the inputs were copied")
        lines.append(f"{name} {stamp(source)} {before[name][1]} {digest(inputs / name)} {source}")
    (inputs / "MANIFEST").write_text("\n".join(lines) + "\n")


def run_session(arguments, partitions, view, mode, corner, sdc):
    name = f"{view}_{mode}_{corner}"
    reports = arguments.work / "reports" / name
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_PLATFORM": str(arguments.platform),
        "FLAT_INPUTS": str(arguments.inputs.resolve()),
        "FLAT_REPORTS": str(reports.resolve()),
        "FLAT_TOP": arguments.top,
        "FLAT_PARTITIONS": " ".join(f"{partition} {{{' '.join(instances)}}}" for partition, instances in partitions.items()),
        "FLAT_CORNER": corner,
        "FLAT_VIEW": view,
        "FLAT_SDC": str(sdc.resolve()),
    })
    command = shlex.split(arguments.command) + [str(arguments.script)]
    log_path = arguments.work / "logs" / f"{name}.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: no result after {arguments.timeout} s, see {log_path}")
    seconds = time.time() - started
    text = log_path.read_text()
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        messages = [line for line in errors if line.startswith("[ERROR")] or errors or text.strip().splitlines()
        detail = messages[0] if messages else "no output"
        raise CheckError(f"{name}: the timer stopped with exit {result.returncode} ({detail}), see {log_path}")
    session = read_reports(reports)
    session["seconds"] = seconds
    session["warnings"] = sorted(set(re.findall(r"^\[WARNING (\S+)\]", text, re.MULTILINE)))
    return session


# REPORTS
def read_lines(path):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    return path.read_text().splitlines()


def read_summary(path):
    figures = {}
    for line in read_lines(path):
        for pattern, key in ((SLACK_LINE, "worst"), (TOTAL_LINE, "total"), (VIOLATION_LINE, "violations"),
                             (ARRIVAL_LINE, "arrival")):
            match = pattern.fullmatch(line.strip())
            if match:
                delay, value = match.groups()
                figures[(key, delay)] = int(value) if key == "violations" else float(value)
                break
        else:
            raise CheckError(f"{path}: can't read '{line}'")
    slack_figures = sum(key != "arrival" for key, _ in figures)
    if slack_figures != 6:
        raise CheckError(f"{path}: {slack_figures} of 6 slack figures")
    return figures


def read_annotation(path, loads_path):
    counts = {}
    listed = 0
    for line in read_lines(path):
        match = FOUND_LINE.fullmatch(line.strip())
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif line.startswith(" ") and line.strip():
            listed += 1
        elif line.strip():
            raise CheckError(f"{path}: can't read '{line}'")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise CheckError(f"{path}: no driver counts")
    if listed != counts["unannotated"] + counts["partially unannotated"]:
        raise CheckError(f"{path}: {listed} drivers listed for {sum(counts.values())} counted")
    loaded = []
    checked = 0
    for line in read_lines(loads_path):
        match = LOAD_LINE.fullmatch(line.strip())
        if match is None:
            raise CheckError(f"{loads_path}: can't read '{line}'")
        checked += 1
        pin, loads = match.groups()
        if loads == "unknown" or int(loads) > 0:
            loaded.append(pin)
    if checked != listed:
        raise CheckError(f"{loads_path}: {checked} drivers checked for {listed} listed")
    return {"unloaded": listed - len(loaded), "loaded": loaded, "partial": counts["partially unannotated"]}


def read_gaps(path):
    gaps = {}
    current = None
    for line in read_lines(path):
        match = GAP_LINE.fullmatch(line.strip()) or TOOL_GAP_LINE.fullmatch(line.strip())
        if match:
            current = match.group(2)
            gaps[current] = {"count": int(match.group(1)), "names": []}
        elif line.startswith(" ") and current is not None:
            gaps[current]["names"].append(line.strip())
        elif line.strip():
            raise CheckError(f"{path}: can't read '{line}'")
    return gaps


def read_paths(path):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    try:
        checks = json.loads(path.read_text())["checks"]
        return [{"slack": float(check["slack"]) * 1e12, "start": check["startpoint"], "end": check["endpoint"]}
                for check in checks]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: can't read the paths ({error})")


def read_path(path):
    paths = read_paths(path)
    if len(paths) > 1:
        raise CheckError(f"{path}: {len(paths)} paths for one asked")
    return paths[0] if paths else None


def read_reports(reports):
    session = {
        "figures": read_summary(reports / "summary.rpt"),
        "annotation": read_annotation(reports / "annotation.rpt", reports / "annotation_loads.rpt"),
        "gaps": read_gaps(reports / "check_setup.rpt"),
        "worst": {delay: sorted(read_paths(reports / f"{check}_worst.json"), key=lambda path: path["slack"])
                  for delay, check in DELAYS.items()},
        "boundary": {},
        "inside": {},
    }
    files = sorted((reports / "boundary").glob("*.json"))
    if not files:
        raise CheckError(f"{reports / 'boundary'}: no boundary paths written")
    for path in files:
        inside = INSIDE_FILE.fullmatch(path.name)
        boundary = BOUNDARY_FILE.fullmatch(path.name)
        if inside:
            instance, delay = inside.groups()
            session["inside"][(instance, delay)] = read_path(path)
        elif boundary:
            instance, direction, group, delay = boundary.groups()
            session["boundary"][(instance, direction, group, delay)] = read_path(path)
        else:
            raise CheckError(f"{path}: unexpected file")
    return session


# VERDICT
def problems_of(name, session, judge_slack):
    problems = []
    annotation = session["annotation"]
    if annotation["loaded"]:
        problems.append(f"{name}: {len(annotation['loaded'])} loaded nets without parasitics "
                        f"({', '.join(annotation['loaded'][:3])})")
    if annotation["partial"]:
        problems.append(f"{name}: {annotation['partial']} drivers with parasitics in part")
    for gap, found in session["gaps"].items():
        if found["count"]:
            examples = f" ({', '.join(found['names'][:3])})" if found["names"] else ""
            problems.append(f"{name}: {found['count']} {gap}{examples}")
    if judge_slack:
        for delay, check in DELAYS.items():
            worst = session["figures"][("worst", delay)]
            if worst < 0:
                problems.append(f"{name}: {check} slack {worst:.2f} ps on "
                                f"{session['figures'][('violations', delay)]} endpoints")
    return problems


def value(number):
    return "-" if number is None else f"{number:.1f}"


def region(name, instances):
    for instance in instances:
        if name.startswith(instance + "/"):
            return instance
    return "top" if "/" in name else "port"


def write_report(report_path, arguments, partitions, sessions, problems):
    lines = [f"Flat timing of {arguments.top}, inputs in {arguments.inputs}", ""]
    manifest = arguments.inputs / "MANIFEST"
    if manifest.is_file():
        lines += ["Inputs (file, build time UTC, bytes, sha256 prefix, source):"]
        lines += ["  " + line for line in manifest.read_text().splitlines()] + [""]

    lines += ["Whole design, ps; block is the top timed with the partitions' views, as sign-off times it", ""]
    lines.append(f"{'mode':6} {'corner':6} {'check':5} {'flat':>9} {'TNS':>10} {'ends':>6} {'block':>9} {'TNS':>10} {'ends':>6}")
    for (mode, corner), views in sessions.items():
        for delay, check in DELAYS.items():
            row = f"{mode:6} {corner:6} {check:5}"
            for view in VIEWS:
                session = views.get(view)
                if session is None:
                    row += f" {'not run':>9} {'':>10} {'':>6}"
                    continue
                figures = session["figures"]
                row += (f" {figures[('worst', delay)]:9.2f} {figures[('total', delay)]:10.2f}"
                        f" {figures[('violations', delay)]:6d}")
            lines.append(row)
    lines.append("")
    lines.append("Mean clock arrival at the registers, from which the port budgets count, ps")
    for (mode, corner), views in sessions.items():
        for view, session in views.items():
            arrivals = [f"{clock} {time:.2f}" for (key, clock), time in session["figures"].items() if key == "arrival"]
            lines.append(f"  {view:5} {mode:6} {corner:6} {', '.join(arrivals)}")
    lines.append("")

    instances = [instance for names in partitions.values() for instance in names]
    for (mode, corner), views in sessions.items():
        for view, session in views.items():
            lines.append(f"Worst paths, {view}, {mode} at {corner}")
            for delay, check in DELAYS.items():
                for path in session["worst"][delay][:arguments.paths]:
                    crossing = f"{region(path['start'], instances)} to {region(path['end'], instances)}"
                    lines.append(f"  {check:5} {path['slack']:8.1f}  {crossing:20} {path['start']} -> {path['end']}")
            lines.append("")

    for (mode, corner), views in sessions.items():
        flat = views.get("flat")
        block = views.get("block")
        if flat is None:
            continue
        lines.append(f"Partition boundaries, {mode} at {corner}: worst flat path through each group of pins, block view beside it")
        lines.append(f"{'pins':28} {'check':5} {'flat':>8} {'block':>8}  flat path")
        for key in sorted(flat["boundary"]):
            instance, direction, group, delay = key
            path = flat["boundary"][key]
            other = block["boundary"].get(key) if block else None
            if path is None and other is None:
                continue
            pins = f"{instance} {direction} {group}_*"
            route = f"{path['start']} -> {path['end']}" if path else "no path"
            lines.append(f"{pins:28} {DELAYS[delay]:5} {value(path and path['slack']):>8} "
                         f"{value(other and other['slack']):>8}  {route}")
        lines.append("")
        lines.append(f"Inside each partition instance, {mode} at {corner}")
        for key in sorted(flat["inside"]):
            instance, delay = key
            path = flat["inside"][key]
            route = f"{path['start']} -> {path['end']}" if path else "no path"
            lines.append(f"{instance:12} {DELAYS[delay]:5} {value(path and path['slack']):>8}  {route}")
        lines.append("")

    lines.append("Sessions")
    for (mode, corner), views in sessions.items():
        for view, session in views.items():
            annotation = session["annotation"]
            lines.append(f"  {view} {mode} {corner}: {session['seconds']:.0f} s, "
                         f"{annotation['unloaded']} unloaded drivers without parasitics, "
                         f"warnings {', '.join(session['warnings']) or 'none'}")
    lines.append("")
    if problems:
        lines += ["FLAT TIMING FAIL"] + [f"  {problem}" for problem in problems]
    else:
        lines.append("FLAT TIMING PASS")
    report_path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Time the top with its partitions linked as netlists with their parasitics.")
    parser.add_argument("--command", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--script", type=pathlib.Path, default=pathlib.Path(__file__).with_suffix(".tcl"))
    parser.add_argument("--platform", required=True, type=pathlib.Path, help="platform folder of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], required=True,
                        help="NAME=INSTANCE,INSTANCE of a hardened partition")
    parser.add_argument("--mode", action="append", default=[], required=True, help="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--views", nargs="+", default=list(VIEWS), choices=VIEWS)
    parser.add_argument("--snapshot", type=pathlib.Path,
                        help="build folder whose final netlists, parasitics and views are copied into the inputs first")
    parser.add_argument("--level", action="append", default=[],
                        help="DESIGN=LEVEL: the build folder of --snapshot that holds a design's files")
    parser.add_argument("--inputs", required=True, type=pathlib.Path, help="folder LEVEL/final.v and so on")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed for each check")
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    report_path = arguments.work / "report.txt"
    report_path.unlink(missing_ok=True)
    try:
        partitions = parse_partitions(arguments.partition)
        modes = parse_modes(arguments.mode)
        for sdc in modes.values():
            if not sdc.is_file():
                raise CheckError(f"missing constraints {sdc}")
        levels = parse_levels(arguments.level)
        names = input_files(arguments.top, partitions, arguments.corners)
        if arguments.snapshot:
            snapshot(arguments.snapshot, arguments.inputs, names, levels)
        missing = [name for name in names if not (arguments.inputs / name).is_file()]
        if missing:
            raise CheckError(f"missing input {arguments.inputs / missing[0]}")

        # SESSIONS
        # One session a view, mode and corner, one after the other
        sessions = {}
        problems = []
        for mode, sdc in modes.items():
            for corner in arguments.corners:
                for view in arguments.views:
                    session = run_session(arguments, partitions, view, mode, corner, sdc)
                    sessions.setdefault((mode, corner), {})[view] = session
                    problems += problems_of(f"{view} {mode} {corner}", session, view == "flat")
                    print(f"{view} {mode} {corner}: setup {session['figures'][('worst', 'max')]:.2f} ps, "
                          f"hold {session['figures'][('worst', 'min')]:.2f} ps, {session['seconds']:.0f} s", flush=True)
    except CheckError as error:
        message = f"FLAT TIMING FAIL: {error}"
        report_path.write_text(message + "\n")
        sys.exit(message)

    lines = write_report(report_path, arguments, partitions, sessions, problems)
    print("\n".join(lines))
    if problems:
        sys.exit(f"flat timing failed, see {report_path}")


if __name__ == "__main__":
    main()
