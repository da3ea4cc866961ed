import argparse
import re
import sys


# DEF READING
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    stripes = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.setdefault(name, []).append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return design, units, die, components, stripes


# CROSSINGS
def crossings(top, block, instance, net, top_layer, block_layer):
    _, units, _, components, top_stripes = top
    design, block_units, die, _, block_stripes = block
    if units != block_units:
        sys.exit("the two DEFs use different units")
    if instance not in components:
        sys.exit(f"no instance {instance} in the top's DEF")
    master, origin_x, origin_y, orientation = components[instance]
    if master != design:
        sys.exit(f"{instance} is a {master}, the partition's DEF holds {design}")
    if orientation not in ("N", "FN"):
        sys.exit(f"{instance} stands {orientation}, only N and FN are handled")
    width = max(die[0::2]) - min(die[0::2])
    height = max(die[1::2]) - min(die[1::2])
    verticals = []
    for layer, stripe_width, x1, y1, x2, y2 in top_stripes.get(net, []):
        if layer != top_layer or x1 != x2:
            continue
        x = x1 - origin_x
        if orientation == "FN":
            x = width - x
        low, high = sorted((y1 - origin_y, y2 - origin_y))
        if -stripe_width / 2 < x < width + stripe_width / 2:
            verticals.append((x, stripe_width, low, high))
    points = []
    for layer, stripe_width, x1, y1, x2, y2 in block_stripes.get(net, []):
        if layer != block_layer or y1 != y2 or not 0 <= y1 <= height:
            continue
        left, right = sorted((x1, x2))
        for x, top_width, low, high in verticals:
            if left <= x - top_width / 2 and x + top_width / 2 <= right and low <= y1 <= high:
                points.append((x / units, y1 / units))
    return sorted(set(points))


# CHIP GRID
# The chip's M8 straps that the top is signed off against, 1.6 um wide, a VDD and a VSS strap
# in each row, rows every 28.8 um. Centre lines are in um from the top's origin.
CHIP_PITCH = 28.8
CHIP_ROWS = {"VDD": 2.56, "VSS": 5.2}
CHIP_WIDTH = 1.6


# A row feeds a strap where the two overlap by at least the strap's width, so that a square
# via array fits, at the middle of the overlap
def chip_feeds(top, net, layer):
    _, units, die, _, stripes = top
    pitch, width = round(CHIP_PITCH * units), round(CHIP_WIDTH * units)
    rows = range(round(CHIP_ROWS[net] * units), max(die[1::2]) + width, pitch)
    points = []
    for stripe_layer, stripe_width, x1, y1, x2, y2 in stripes.get(net, []):
        if stripe_layer != layer or x1 != x2:
            continue
        low, high = sorted((y1, y2))
        for centre in rows:
            bottom, top_edge = max(low, centre - width // 2), min(high, centre + width // 2)
            if top_edge - bottom >= stripe_width:
                points.append((x1 / units, (bottom + top_edge) // 2 / units))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description="Lists where the parent's straps cross a partition's supply pins.")
    parser.add_argument("top_def")
    parser.add_argument("block_def", nargs="?")
    parser.add_argument("--instance")
    parser.add_argument("--chip-grid", action="store_true",
                        help="feed the top's own straps where the chip grid's M8 rows cross them instead")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--block-layer", default="M6")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    top = read_def(arguments.top_def)
    if arguments.chip_grid:
        layer = arguments.top_layer
        title = (f"# Written by scripts/power_sources.py --chip-grid from the top's final DEF, M8 rows every "
                 f"{CHIP_PITCH:g} um")
    elif arguments.block_def and arguments.instance:
        block = read_def(arguments.block_def)
        layer = arguments.block_layer
        title = f"# Written by scripts/power_sources.py from the top's final DEF ({arguments.instance}) and the partition's"
    else:
        parser.error("give a partition's DEF and --instance, or --chip-grid")

    feeds = {}
    for net in arguments.nets:
        if arguments.chip_grid:
            feeds[net] = chip_feeds(top, net, layer)
        else:
            feeds[net] = crossings(top, block, arguments.instance, net, arguments.top_layer, layer)
        if not feeds[net]:
            sys.exit(f"{net}: no feed point found")

    print(title)
    print("[power]")
    for net, points in feeds.items():
        columns = sorted({x for x, _ in points})
        print(f"sources.{net} = [")
        for column in columns:
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points if x == column)
            print(f"  {row},")
        print("]")
        print(f"# {net}: {len(points)} points on {len(columns)} straps", file=sys.stderr)


if __name__ == "__main__":
    main()
