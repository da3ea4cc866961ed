"""Runs the top's further bench runs on a stepping's final netlists.

Sign-off takes at most twelve bench runs from the design file onto the netlists, so the runs
listed under [[extra_bench]] of a level's configuration are simulated here on the final
netlists of the top and of its partitions. Each run must end in BENCH PASS with no error; a run
with no verdict, a missing source or a configuration without such runs fails.
"""
import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

SUMMARY = re.compile(r"^summary: (.*, (\d+) errors, \d+ uplink beats compared, (\d+) mismatched)$",
                     re.MULTILINE)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b", re.MULTILINE)


def bench_runs(config):
    settings = tomllib.loads(config.read_text())
    benches = settings.get("extra_bench", [])
    if not benches:
        sys.exit(f"FAIL netlist runs: {config} lists no [[extra_bench]]")
    runs = []
    for bench in benches:
        for plusargs in bench["plusargs"]:
            runs.append((bench["top"], bench["files"], bench.get("defines", []), plusargs))
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name", help="label of the stepping")
    parser.add_argument("--config", required=True, type=pathlib.Path,
                        help="the level's sign-off configuration")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top}, {defines}, {sources} and {plusargs}")
    parser.add_argument("--define", required=True, help="one define's option, with {define}")
    parser.add_argument("--sources", required=True,
                        help="cell and macro models and the final netlists, separated by spaces")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    failed = 0
    runs = bench_runs(arguments.config)
    for top, files, defines, plusargs in runs:
        named = dict(argument.removeprefix("+").split("=", 1) for argument in plusargs.split() if "=" in argument)
        label = named.get("case", named.get("test"))
        sources = arguments.sources.split() + files
        missing = [path for path in sources if not pathlib.Path(path).exists()]
        if missing:
            print(f"{label}: FAIL, missing {missing[0]}")
            failed += 1
            continue
        command = arguments.simulate.format(
            top=top, sources=" ".join(sources), plusargs=plusargs,
            defines=" ".join(arguments.define.format(define=define) for define in defines))
        log_path = arguments.work / f"{label}.log"
        started = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - started
        text = log_path.read_text()
        verdicts = VERDICT.findall(text)
        summary = SUMMARY.findall(text)
        passed = result.returncode == 0 and verdicts == ["PASS"] and len(summary) == 1 and \
            summary[0][1:] == ("0", "0")
        detail = summary[-1][0] if summary else f"no summary, exit {result.returncode}"
        print(f"{label}: {'pass' if passed else 'FAIL'}, {detail} ({seconds:.0f} s)")
        failed += not passed

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"NETLIST RUNS {verdict} {arguments.name}: {len(runs) - failed} of {len(runs)} runs "
          "passed on the final netlists")
    sys.exit(failed != 0)


if __name__ == "__main__":
    main()
