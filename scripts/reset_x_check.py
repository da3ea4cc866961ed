import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

SUMMARY = re.compile(r"summary: (\d+) control outputs over (\d+) cycles, (\d+) errors, (\d+) outputs at 1 with idle inputs"
                     r"(?:, (\d+) cycles not quiet in reset)?")


def run(name, top, sources, plusargs, template, work):
    missing = [path for path in sources.split() if not pathlib.Path(path).exists()]
    if missing:
        return {"name": name, "verdict": "not run", "detail": f"missing {missing[0]}"}

    command = template.format(top=top, sources=sources, plusargs=plusargs)
    log_path = work / f"{name}.log"
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    text = log_path.read_text()

    match = SUMMARY.search(text)
    if match is None:
        return {"name": name, "verdict": "FAIL", "seconds": seconds,
                "detail": f"no summary, exit {result.returncode}, see {log_path}"}
    controls, cycles, errors, idle, loud = match.groups()
    unknown = sorted(set(re.findall(r"^(\S+) is [xz] at", text, re.MULTILINE)))
    passed = result.returncode == 0 and int(errors) == 0 and "RESET X PASS" in text
    detail = f"{controls} outputs, {cycles} cycles, {errors} X or Z"
    if unknown:
        detail += f" ({', '.join(unknown[:6])}{', ...' if len(unknown) > 6 else ''})"
    notes = []
    if int(idle):
        notes.append(f"{idle} at 1 with idle inputs")
    if loud and int(loud):
        notes.append(f"{loud} cycles not quiet in reset")
    if notes:
        detail += "; notes: " + ", ".join(notes)
    return {"name": name, "verdict": "pass" if passed else "FAIL", "seconds": seconds, "detail": detail}


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset check on RTL and netlists.")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top}, {sources} and {plusargs} in place")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "BENCH", "SOURCES", "PLUSARGS"),
                        help="one simulation: its name, bench, sources and plusargs, separated by spaces")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    results = []
    for name, top, sources, plusargs in arguments.run:
        outcome = run(name, top, sources, plusargs, arguments.simulate, arguments.work)
        results.append(outcome)
        seconds = f"{outcome['seconds']:.1f} s" if "seconds" in outcome else ""
        print(f"{name:<24} {outcome['verdict']:<8} {seconds:>8}  {outcome['detail']}", flush=True)

    failed = [outcome["name"] for outcome in results if outcome["verdict"] == "FAIL"]
    skipped = [outcome["name"] for outcome in results if outcome["verdict"] == "not run"]
    print(f"reset check: {len(results) - len(failed) - len(skipped)} passed, {len(failed)} failed"
          + (f", {len(skipped)} not run" if skipped else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
