import argparse
import csv
import hashlib
import json
import re
import sys

from power_sources import CHIP_PITCH, chip_feeds, crossings, read_def


# KIT DATA
# The platform gives each layer's resistance per um at its default width,
# in kilo-ohms, so the sheet resistance is that times the width
def sheet_ohms(set_rc, tech_lef, layer):
    with open(set_rc) as handle:
        match = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+)", handle.read())
    if not match:
        sys.exit(f"{set_rc}: no resistance for {layer}")
    with open(tech_lef) as handle:
        section = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}", handle.read(), re.S | re.M)
    if not section:
        sys.exit(f"{tech_lef}: no layer {layer}")
    width = float(re.search(r"^\s*WIDTH (\S+) ;", section.group(1), re.M).group(1))
    return float(match.group(1)) * 1000 * width


def power_mw(report):
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    try:
        return checks["power"]["figures"]["power_mw"]["value"]
    except KeyError:
        sys.exit(f"{report}: no power figure")


def own_power_mw(path, blocks):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{path}: no power by instance")
    return 1000 * sum(float(row["total_w"]) for row in rows if row["cell"] not in blocks)


# ONE STRAP
# Feeds hold the strap at the supply. Between two feeds the loads draw their
# current through the segments, and the drop at a load is found from the
# currents that flow past it. A strap end beyond its last feed is a stub.
def strap_drop(feeds, loads, ohms_per_um):
    points = sorted(set(feeds) | set(loads))
    worst = 0.0
    for start, end in zip([None] + sorted(feeds), sorted(feeds) + [None]):
        inside = [y for y in points if (start is None or y > start) and (end is None or y < end)]
        if not inside:
            continue
        currents = [loads.get(y, 0.0) for y in inside]
        total = sum(currents)
        if start is None or end is None:
            anchor = end if start is None else start
            order = sorted(range(len(inside)), key=lambda k: abs(inside[k] - anchor))
            drop, position, carried = 0.0, anchor, total
            for k in order:
                drop += carried * ohms_per_um * abs(inside[k] - position)
                worst = max(worst, drop)
                carried -= currents[k]
                position = inside[k]
            continue
        length = end - start
        from_start = sum(current * (end - y) / length for current, y in zip(currents, inside))
        drop, position, carried = 0.0, start, from_start
        for current, y in zip(currents, inside):
            drop += carried * ohms_per_um * (y - position)
            worst = max(worst, drop)
            carried -= current
            position = y
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static drop along the top's straps, with each partition's "
                                     "current drawn where the straps cross its supply pins.")
    parser.add_argument("top_def")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF:REPORT",
                        help="a partition's final DEF and its sign-off report, whose power figure it draws")
    parser.add_argument("--instances", required=True,
                        help="the top's sign-off power by instance; its own cells are spread along every strap")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", help="also write the figures and feeds as JSON here")
    arguments = parser.parse_args()

    top = read_def(arguments.top_def)
    _, units, _, components, stripes = top
    ohms = sheet_ohms(arguments.set_rc, arguments.tech_lef, arguments.layer)
    blocks = {}
    for entry in arguments.block:
        name, files = entry.split("=", 1)
        block_def, report = files.split(":", 1)
        blocks[name] = (read_def(block_def), power_mw(report))
    own_mw = own_power_mw(arguments.instances, blocks)

    failures = 0
    rails = {}
    print(f"{arguments.layer} sheet resistance {ohms:.3f} ohm, fed by the chip grid's M8 rows every {CHIP_PITCH:g} um, "
          f"limit {arguments.limit:g}% of {arguments.volts:g} V")
    print("power " + ", ".join(f"{name} {milliwatts:.1f} mW" for name, (_, milliwatts) in blocks.items())
          + f", the top's own cells {own_mw:.1f} mW")
    for net in ("VDD", "VSS"):
        straps = {}
        for layer, width, x1, y1, x2, y2 in stripes.get(net, []):
            if layer == arguments.layer and x1 == x2:
                straps.setdefault(x1, []).append((min(y1, y2), max(y1, y2), width))
        if not straps:
            sys.exit(f"{net}: no {arguments.layer} straps in {arguments.top_def}")

        # Loads at the crossings, each partition's current shared among its own
        loads = {}
        for instance, (master, origin_x, origin_y, orientation) in components.items():
            if master not in blocks:
                continue
            block, milliwatts = blocks[master]
            points = crossings(top, block, instance, net, arguments.layer, "M6")
            if not points:
                sys.exit(f"{net}: no crossing over {instance}")
            width = max(block[2][0::2]) - min(block[2][0::2])
            share = milliwatts / 1000 / arguments.volts / len(points)
            for x, y in points:
                top_x = origin_x + (width - round(x * units) if orientation == "FN" else round(x * units))
                top_y = origin_y + round(y * units)
                loads.setdefault(top_x, {}).setdefault(top_y, 0.0)
                loads[top_x][top_y] += share
        length = sum(high - low for segments in straps.values() for low, high, _ in segments)
        own_per_unit = own_mw / 1000 / arguments.volts / length

        feed_points = chip_feeds(top, net, arguments.layer)
        rows = {}
        for x, y in feed_points:
            rows.setdefault(round(x * units), []).append(round(y * units))
        worst, place = 0.0, None
        for x, segments in sorted(straps.items()):
            for low, high, width in segments:
                feeds = [y for y in rows.get(x, []) if low <= y <= high]
                if not feeds:
                    sys.exit(f"{net}: the strap at x = {x / units:.3f} um has no feed")
                strap_loads = {y: current for y, current in loads.get(x, {}).items() if low <= y <= high}
                spacing = round(units)
                for y in range(low, high + 1, spacing):
                    strap_loads[y] = strap_loads.get(y, 0.0) + own_per_unit * spacing
                ohms_per_unit = ohms / width
                drop = strap_drop(feeds, strap_loads, ohms_per_unit)
                if drop > worst:
                    worst, place = drop, (x / units, low / units, high / units)
        percent = 100 * worst / arguments.volts
        result = "pass" if percent <= arguments.limit else "FAIL"
        failures += result == "FAIL"
        print(f"{result} {net}: {percent:.3f}% ({1000 * worst:.2f} mV) on the strap at x = {place[0]:.3f} um "
              f"({place[1]:.3f} to {place[2]:.3f} um), {len(feed_points)} feeds")
        rails[net] = {"percent": percent, "millivolts": 1000 * worst, "strap_x": place[0], "feeds": feed_points}
    print("STRAP DROP " + ("FAIL" if failures else "PASS"))
    if arguments.report:
        with open(arguments.top_def, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        with open(arguments.report, "w") as handle:
            json.dump({"layout": arguments.top_def, "sha256": digest, "limit_percent": arguments.limit,
                       "pitch_um": CHIP_PITCH, "rails": rails}, handle, indent=1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
