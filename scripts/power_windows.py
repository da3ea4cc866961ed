#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

PARTITIONS = ["cor", "pkr", "pkr_b"]
TOPS = ["raja_das", "raja_das_b", "raja_das_b_eco"]
WINDOWS = {"reading": ("reading_from_ns", "reading_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
WINDOW_DESIGNS = {"designs/cor.json": "designs/cor_window.json", "designs/pkr.json": "designs/pkr_window.json",
                  "design.json": "designs/raja_das_window.json",
                  "designs/raja_das_b_eco.json": "designs/raja_das_b_eco_window.json"}
WORKLOAD = "test=window"
KINDS = ["clock", "macro", "sequential", "combinational", "leakage"]
IDLE_BAR_MW = 0.5
READING_PERIOD_US = 50.0                 # 20,000 readings/s
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def run_name(level, window):
    return f"{level}_{window}"


def load_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")


# LEVEL CONFIGURATIONS
# Each hardened macro of a top comes from the build folder of its LEF
def partition_of_macro(config, level):
    parts = {}
    for macro in config.get("macro", []):
        found = re.match(r"build/([a-z_]+)/views/", macro.get("lef", ""))
        if found:
            parts[macro["name"]] = found.group(1)
    if not parts:
        raise Failure(f"signoff/{level}.toml names no partition view")
    for name, part in parts.items():
        if part not in PARTITIONS:
            raise Failure(f"signoff/{level}.toml: macro {name} comes from {part}, which has no window run")
    return parts


def configured_mw(level):
    config = load_toml(f"signoff/{level}.toml")
    include = config.get("include")
    if not include:
        raise Failure(f"signoff/{level}.toml includes no limits file")
    return load_toml(include).get("power", {}).get("macro_mw", {})


def write_config(level, window, out, partition_mw):
    source = Path(f"signoff/{level}.toml")
    text = source.read_text()

    found = re.findall(r'^design = "([^"]+)"$', text, flags=re.M)
    if len(found) != 1 or found[0] not in WINDOW_DESIGNS:
        raise Failure(f"{source}: no single design line with a window design ({found})")
    text = text.replace(f'design = "{found[0]}"', f'design = "{WINDOW_DESIGNS[found[0]]}"')

    if len(re.findall(r"^\[power\]$", text, flags=re.M)) != 1:
        raise Failure(f"{source}: no single [power] table")
    start, end = WINDOWS[window]
    keys = f'[power]\nworkload = "{WORKLOAD}"\nfrom_ns = "{start}"\nto_ns = "{end}"'
    text = re.sub(r"^\[power\]$", keys, text, flags=re.M)

    if partition_mw:
        text += "\n# Each partition at its own run's figure in the same window\n[power.macro_mw]\n"
        text += "".join(f"{name} = {value:.6f}\n" for name, value in partition_mw.items())

    path = out / f"{run_name(level, window)}.toml"
    path.write_text(text)
    parsed = load_toml(path)
    power = parsed.get("power", {})
    if power.get("workload") != WORKLOAD or power.get("from_ns") != start or power.get("to_ns") != end:
        raise Failure(f"{path}: the window keys did not land in [power]")
    result = subprocess.run(["signoff", "validate", str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{path}: signoff validate exits {result.returncode}: {result.stdout.strip()} {result.stderr.strip()}")
    return path


def run_signoff(config, folder, jobs):
    log = folder.with_suffix(".log")
    begin = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(["signoff", "run", str(config), "-j", str(jobs), "--only", "power", "--out", str(folder)],
                                stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - begin
    (folder.parent / f"{folder.name}.seconds").write_text(f"{seconds:.0f}\n")
    print(f"{folder.name}: exit {result.returncode} after {seconds:.0f} s", flush=True)
    return result.returncode


# RESULTS
def read_run(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"{folder}: no report.json")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["power"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"{report_path}: no power check ({error})")
    if check.get("status") != "pass":
        items = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in check.get("items", []))
        raise Failure(f"{folder}: power check {check.get('status')}: {items}")
    figures = {}
    for name in ["power_mw", "workload_ns", "workload_energy_nj"] + [f"{kind}_power_mw" for kind in KINDS]:
        value = report.get("figures", {}).get(name)
        if name == "workload_energy_nj" and value is None:
            continue
        if not isinstance(value, (int, float)):
            raise Failure(f"{report_path}: no figure {name}")
        figures[name] = float(value)

    bounds = {}
    log = folder / "activity" / "run.log"
    if not log.is_file():
        raise Failure(f"{folder}: no activity/run.log")
    for line in log.read_text().splitlines():
        if line.startswith("FIGURE "):
            fields = line.split()
            try:
                bounds[fields[1]] = float(fields[2])
            except (IndexError, ValueError):
                raise Failure(f"{log}: unparsed line: {line}")
    if "BENCH PASS" not in log.read_text().splitlines():
        raise Failure(f"{log}: the window run did not pass")

    instances = []
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        raise Failure(f"{folder}: no power/instances.tsv")
    with open(table) as stream:
        if stream.readline().rstrip("\n").split("\t") != TSV_HEADER:
            raise Failure(f"{table}: unknown header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TSV_HEADER):
                    raise ValueError
                powers = [float(field) for field in fields[2:]]
                instances.append((fields[0], fields[1], powers[2]))
            except ValueError:
                raise Failure(f"{table}: unparsed line: {line.strip()}")
    return {"figures": figures, "bounds": bounds, "instances": instances, "notes": check.get("notes", [])}


# The window's length from the bench's marks, which sign-off's counted span must match
def window_length(run, level, window):
    start, end = WINDOWS[window]
    if start not in run["bounds"] or end not in run["bounds"]:
        raise Failure(f"{run_name(level, window)}: the run printed no FIGURE {start} or {end}")
    length = run["bounds"][end] - run["bounds"][start]
    if abs(length - run["figures"]["workload_ns"]) > 0.01:
        raise Failure(f"{run_name(level, window)}: workload_ns is {run['figures']['workload_ns']:.3f}, "
                      f"the window {length:.3f} ns")
    return length


def partition_activity(run, level):
    configured = configured_mw(level)
    if not configured:
        raise Failure(f"{level}: the limits give no [power.macro_mw]")
    counts = {cell: 0 for cell in configured}
    leakage = 0.0
    for _, cell, leakage_w in run["instances"]:
        if cell in counts:
            counts[cell] += 1
            leakage += leakage_w * 1e3
    if not all(counts.values()):
        raise Failure(f"{level}: instances.tsv lacks a macro of {sorted(configured)}")
    share = sum(counts[cell] * configured[cell] for cell in counts)
    return run["figures"]["macro_power_mw"] - share - leakage, share, leakage, counts


# A top has no SRAM of its own, so its macro power must be its partitions' same-window figures
def top_activity(run, level, parts, activity, partition_mw):
    counts = {name: 0 for name in parts}
    for _, cell, _ in run["instances"]:
        if cell in counts:
            counts[cell] += 1
    if not all(counts.values()):
        raise Failure(f"{level}: instances.tsv lacks a partition of {sorted(parts)}")
    expected = sum(counts[name] * partition_mw[parts[name]] for name in parts)
    if abs(run["figures"]["macro_power_mw"] - expected) > 0.01:
        raise Failure(f"{level}: macro power {run['figures']['macro_power_mw']:.3f} mW is not its partitions' "
                      f"{expected:.3f} mW")
    return sum(counts[name] * activity[parts[name]] for name in parts), counts


# TABLE
def number(value, digits=1):
    return f"{value:,.{digits}f}"


def write_table(rows, averages, path, idle_bar, over):
    lines = [".. list-table:: Power windows (sign-off's power check, one run a row)", "   :header-rows: 1", ""]
    header = ["Level", "Window", "Run", "Length (ns)", "Power (mW)", "Energy (nJ)", "Sign-off's energy (nJ)",
              "Clock", "Macro", "Sequential", "Combinational", "Leakage", "Macro activity"]
    rows_text = [header]
    for row in rows:
        figures = row["figures"]
        rows_text.append([f"``{row['level']}``", row["window"], f"``{row['run']}``", number(row["length"]),
                          number(figures["power_mw"], 2), number(row["energy"], 1),
                          number(figures["workload_energy_nj"], 1) if "workload_energy_nj" in figures else "not given",
                          *[number(figures[f"{kind}_power_mw"], 2) for kind in KINDS],
                          number(row["activity"], 2)])
    for cells in rows_text:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    lines += ["", ".. list-table:: Average at 20,000 readings/s (one reading and the idle power for the rest of 50 us)",
              "   :header-rows: 1", "",
              "   * - Level", "     - Reading energy (nJ)", "     - Reading length (ns)", "     - Idle power (mW)",
              "     - Energy per 50 us (nJ)", "     - Average (mW)"]
    for level, average in averages.items():
        lines += [f"   * - ``{level}``", f"     - {number(average['energy'])}", f"     - {number(average['length'])}",
                  f"     - {number(average['idle'], 2)}", f"     - {number(average['total'])}",
                  f"     - {number(average['mean'], 2)}"]
    if not idle_bar:
        bar = f"The bar of {IDLE_BAR_MW} mW on idle macro activity power was not applied to these runs."
    elif over:
        bar = f"Idle macro activity power is over the bar of {IDLE_BAR_MW} mW at {', '.join(over)}."
    else:
        bar = f"Idle macro activity power is within the bar of {IDLE_BAR_MW} mW at every level."
    lines += ["", bar]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power check in a reading window and an idle window at every level")
    parser.add_argument("--out", type=Path, default=Path("build/power_windows"))
    parser.add_argument("--runs", type=int, default=4, help="sign-off runs at once")
    parser.add_argument("--jobs", type=int, default=4, help="threads of each sign-off run")
    parser.add_argument("--no-run", action="store_true", help="read the runs already in the output folder")
    parser.add_argument("--no-idle-bar", action="store_true", help="leave out the bar on idle macro activity power")
    args = parser.parse_args()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        results = {}

        # PARTITIONS, THEN TOPS
        for stage in (PARTITIONS, TOPS):
            work = []
            for level in stage:
                parts = partition_of_macro(load_toml(f"signoff/{level}.toml"), level) if level in TOPS else {}
                for window in WINDOWS:
                    folder = args.out / run_name(level, window)
                    if args.no_run:
                        continue
                    partition_mw = {name: results[(part, window)]["figures"]["power_mw"] for name, part in parts.items()}
                    work.append((write_config(level, window, args.out, partition_mw), folder))
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.runs)) as pool:
                codes = list(pool.map(lambda item: run_signoff(item[0], item[1], args.jobs), work))
            failed = [folder.name for (_, folder), code in zip(work, codes) if code != 0]
            if failed:
                raise Failure(f"sign-off failed in {', '.join(failed)}")
            for level in stage:
                for window in WINDOWS:
                    results[(level, window)] = read_run(args.out / run_name(level, window))

        # Every level must have run the same window, since a top takes its partitions' figures
        for window, (start, end) in WINDOWS.items():
            marks = {level: (results[(level, window)]["bounds"].get(start), results[(level, window)]["bounds"].get(end))
                     for level in PARTITIONS + TOPS}
            if len(set(marks.values())) != 1:
                raise Failure(f"the {window} window differs between levels: {marks}")

        # MACRO ACTIVITY
        activity = {}
        rows = []
        for level in PARTITIONS + TOPS:
            for window in WINDOWS:
                run = results[(level, window)]
                if level in PARTITIONS:
                    value = partition_activity(run, level)[0]
                else:
                    parts = partition_of_macro(load_toml(f"signoff/{level}.toml"), level)
                    value = top_activity(run, level, parts, {part: activity[(part, window)] for part in PARTITIONS},
                                         {part: results[(part, window)]["figures"]["power_mw"] for part in PARTITIONS})[0]
                activity[(level, window)] = value
                length = window_length(run, level, window)
                rows.append({"level": level, "window": window, "run": run_name(level, window), "length": length,
                             "figures": run["figures"], "energy": run["figures"]["power_mw"] * length * 1e-3,
                             "activity": value})

        # AVERAGE AT 20,000 READINGS/S
        averages = {}
        for level in PARTITIONS + TOPS:
            reading = next(row for row in rows if row["level"] == level and row["window"] == "reading")
            idle = next(row for row in rows if row["level"] == level and row["window"] == "idle")
            rest_ns = READING_PERIOD_US * 1e3 - reading["length"]
            if rest_ns <= 0:
                raise Failure(f"{level}: the reading window is longer than {READING_PERIOD_US} us")
            total = reading["energy"] + idle["figures"]["power_mw"] * rest_ns * 1e-3
            averages[level] = {"energy": reading["energy"], "length": reading["length"],
                               "idle": idle["figures"]["power_mw"], "total": total,
                               "mean": total / READING_PERIOD_US}

        over = [f"{row['level']} ({row['activity']:.2f} mW)" for row in rows
                if row["window"] == "idle" and row["activity"] > IDLE_BAR_MW]
        table = args.out / "power_windows.rst"
        write_table(rows, averages, table, not args.no_idle_bar, over)
        print(table.read_text())
        if over and not args.no_idle_bar:
            raise Failure(f"idle macro activity power over {IDLE_BAR_MW} mW: {', '.join(over)}")
    except Failure as failure:
        print(f"FAIL power windows: {failure}")
        return 1
    print("PASS power windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
