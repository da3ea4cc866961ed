"""A partition's timing views against each other: each corner's view must hold its own delays.

A view written with several corners loaded can carry the slow corner's clock-to-output delays
into the fast corner's file, which hides hold misses at the top. For every clock-to-output arc
(timing_type rising_edge or falling_edge), every clock tree arc (min_ and max_clock_tree_path)
and the clock's minimum period, the smallest rise and fall value of each must grow strictly from
the fast view to the typical one and to the slow one. The three views must hold the same pins and arcs. Any
arc that breaks this, or a file that can't be read into arcs, fails the check.
"""
import argparse
import pathlib
import re
import sys

ARC_TYPES = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path",
             "minimum_period")
# Delay arcs carry cell_rise and cell_fall; the minimum period carries constraints
TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise",
          "fall_constraint": "fall"}
ORDER = ("fast", "typical", "slow")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def arcs(path):
    """Returns {(pin, related pin, timing type, n): {rise or fall: smallest value}} of one view."""
    found = {}
    pin = related = kind = None
    table = None
    values = []
    counts = {}
    arc = None
    for line in path.read_text().splitlines():
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if line.strip() == "timing() {":
            related = kind = None
            arc = {}
            continue
        if arc is None:
            continue
        stripped = line.strip()
        if stripped.startswith("related_pin"):
            related = stripped.split('"')[1]
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
            if kind in ARC_TYPES:
                key = (pin, related or "", kind)
                counts[key] = counts.get(key, 0) + 1
                found[key + (counts[key],)] = arc
        elif TABLE.match(line):
            table = TABLES[TABLE.match(line).group(1)]
            values = []
        elif table and stripped.startswith("values("):
            values = [float(x) for x in NUMBER.findall(stripped[len("values("):])]
            if not line.rstrip().endswith("\\"):
                arc[table] = min(values)
                table = None
        elif table and values is not None and stripped.startswith('"'):
            values += [float(x) for x in NUMBER.findall(stripped)]
            if not line.rstrip().endswith("\\"):
                arc[table] = min(values)
                table = None
    for key, tables in found.items():
        if set(tables) != {"rise", "fall"}:
            sys.exit(f"{path}: arc {key} lacks a rise or a fall table")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--views", required=True, type=pathlib.Path,
                        help="the folder of LEVEL_CORNER.lib")
    arguments = parser.parse_args()

    views = {}
    for corner in ORDER:
        path = arguments.views / f"{arguments.level}_{corner}.lib"
        if not path.is_file():
            sys.exit(f"FAIL view corners {arguments.level}: no {path}")
        views[corner] = arcs(path)
        if not views[corner]:
            sys.exit(f"FAIL view corners {arguments.level}: no clock arc read from {path}")

    failures = []
    keys = set(views["slow"])
    for corner in ORDER:
        if set(views[corner]) != keys:
            failures.append(f"{corner} view's arcs differ from the slow view's")
    for key in sorted(keys & set(views["fast"]) & set(views["typical"])):
        for table in ("rise", "fall"):
            fast, typical, slow = (views[corner][key][table] for corner in ORDER)
            if not fast < typical < slow:
                failures.append(f"{key[0]} from {key[1] or 'its own clock'} ({key[2]}) {table}: fast {fast}, "
                                f"typical {typical}, slow {slow} ps")
    for failure in failures[:20]:
        print(failure)
    if failures:
        sys.exit(f"FAIL view corners {arguments.level}: {len(failures)} of {2 * len(keys)} "
                 "tables out of order")
    print(f"PASS view corners {arguments.level}: {2 * len(keys)} tables of {len(keys)} clock "
          "arcs, each fastest in the fast view and slowest in the slow one")


if __name__ == "__main__":
    main()
