"""Before-and-after table of an ECO, from two sign-off reports.

The base level's report gives the figures before the ECO, the ECO level's report those after it
and the counts of what the ECO changed (cells added, removed, moved and resized, and nets
rerouted), which sign-off takes against the ECO's frozen start. The table is written as
reStructuredText. A figure that either report lacks stops the script: no cell is left empty.
"""
import argparse
import json
import pathlib
import sys

CHANGES = (
    ("cells_added", "Cells added"),
    ("cells_removed", "Cells removed"),
    ("cells_moved", "Cells moved"),
    ("cells_resized", "Cells resized"),
    ("nets_rerouted", "Nets rerouted"),
)
COUNTS = (
    ("placed_cells", "Placed cells"),
    ("synth_cells", "Cells of the level's own synthesis"),
)
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def load(path):
    report = json.loads(path.read_text())
    if "figures" not in report or "verdict" not in report:
        sys.exit(f"{path}: no figures or verdict")
    return report


def figure(report, path, key):
    if key not in report["figures"]:
        sys.exit(f"{path}: no figure {key}")
    return report["figures"][key]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, type=pathlib.Path,
                        help="the base level's report.json")
    parser.add_argument("--after", required=True, type=pathlib.Path,
                        help="the ECO level's report.json")
    parser.add_argument("--title", default="ECO, before and after")
    parser.add_argument("--output", type=pathlib.Path)
    arguments = parser.parse_args()
    before, after = load(arguments.before), load(arguments.after)

    changes = [(label, str(figure(after, arguments.after, key))) for key, label in CHANGES]
    rows = []
    for key, label in COUNTS:
        old = figure(before, arguments.before, key)
        new = figure(after, arguments.after, key)
        rows.append((label, str(old), str(new), f"{new - old:+d}"))
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                old = figure(before, arguments.before, key) * 1000
                new = figure(after, arguments.after, key) * 1000
                rows.append((f"{check.capitalize()} slack, {mode}, {corner}", f"{old:+.1f} ps",
                             f"{new:+.1f} ps", f"{new - old:+.1f} ps"))
    rows.append(("Verdict", before["verdict"], after["verdict"], "none"))

    lines = [
        f".. list-table:: {arguments.title}: what changed",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - Count",
    ]
    for row in changes:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += [
        "",
        f".. list-table:: {arguments.title}: figures",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        f"     - {before.get('name', 'before')}",
        f"     - {after.get('name', 'after')}",
        "     - Change",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
