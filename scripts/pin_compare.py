#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

# A pin within this distance of an edge line is on that edge (the notch's pins stand on the
# routing grid, 0.144 um inside the die's edge)
EDGE_TOLERANCE = Fraction(1, 2)
EDGES = ["west", "south", "notch_west", "notch_south", "east", "north", "inside", "supply"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


# DEF READER
# Coordinates are kept as exact fractions of a micron, so that a move is compared without rounding
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_words = re.search(r"^\s*DIEAREA (.*?);", text, re.M | re.S)
    pins_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die_words or not pins_section:
        raise ReadError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))

    def microns(word):
        if not re.fullmatch(r"-?\d+", word):
            raise ReadError(f"{path}: '{word}' is not a coordinate")
        return Fraction(int(word), scale)

    corners = [(microns(x), microns(y)) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", die_words.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(corners) < 4:
        raise ReadError(f"{path}: DIEAREA has {len(corners)} points")

    pins = {}
    for statement in pins_section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        pin = parse_pin(path, words, microns)
        if pin["name"] in pins:
            raise ReadError(f"{path}: pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    if len(pins) != int(pins_section.group(1)):
        raise ReadError(f"{path}: PINS {pins_section.group(1)} announced, {len(pins)} read")
    return {"path": path, "die": corners, "pins": pins}


def parse_pin(path, words, microns):
    if words[0] != "-" or len(words) < 2:
        raise ReadError(f"{path}: cannot read pin statement '{' '.join(words[:6])}'")
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "special": False,
           "status": None, "shapes": []}
    ports = [[]]
    placements = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ReadError(f"{path}: pin {pin['name']}: unexpected '{word}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            if ports[-1] or placements:
                ports.append([])
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise ReadError(f"{path}: pin {pin['name']}: cannot read the rectangle on {layer}")
            x0, y0 = microns(words[index + 1]), microns(words[index + 2])
            x1, y1 = microns(words[index + 5]), microns(words[index + 6])
            ports[-1].append((layer, x0, y0, x1, y1))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                raise ReadError(f"{path}: pin {pin['name']}: cannot read its placement")
            pin["status"] = keyword
            placements.append((microns(words[index + 1]), microns(words[index + 2]), words[index + 4]))
            index += 5
        else:
            raise ReadError(f"{path}: pin {pin['name']}: keyword '{keyword}' is not read")

    if not placements:
        raise ReadError(f"{path}: pin {pin['name']} is not placed")
    if len(placements) != len([port for port in ports if port]):
        raise ReadError(f"{path}: pin {pin['name']} has {len(ports)} ports and {len(placements)} placements")
    for port, (origin_x, origin_y, orientation) in zip([port for port in ports if port], placements):
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port:
            xa, ya = turn(x0, y0)
            xb, yb = turn(x1, y1)
            pin["shapes"].append((layer, origin_x + min(xa, xb), origin_y + min(ya, yb),
                                  origin_x + max(xa, xb), origin_y + max(ya, yb)))
    pin["shapes"].sort()
    pin["supply"] = pin["use"] in ("POWER", "GROUND")
    return pin


# GEOMETRY
def named_edges(corners):
    """The die's edges by name. An L-shaped die has an inner vertical and an inner horizontal edge."""
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch_west"
            edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch_south"
            edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        else:
            raise ReadError("the die has an edge that is not horizontal or vertical")
    return edges


def edge_of(pin, edges):
    if pin["supply"]:
        return "supply"
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    touched = []
    for name, axis, place, low, high in edges:
        if axis == "x" and x0 - EDGE_TOLERANCE <= place <= x1 + EDGE_TOLERANCE and low <= (y0 + y1) / 2 <= high:
            touched.append(name)
        if axis == "y" and y0 - EDGE_TOLERANCE <= place <= y1 + EDGE_TOLERANCE and low <= (x0 + x1) / 2 <= high:
            touched.append(name)
    if len(touched) > 1:
        raise ReadError(f"pin {pin['name']} touches the {' and '.join(touched)} edges")
    return touched[0] if touched else "inside"


def moved(shapes, dx, dy):
    return sorted((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in shapes)


def centre(pin):
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    return (x0 + x1) / 2, (y0 + y1) / 2


def along_edge(pin):
    x, y = centre(pin)
    return (y, x)


def um(value):
    return f"{float(value):.3f}"


def layers(pin):
    return ",".join(sorted({shape[0] for shape in pin["shapes"]}))


def size(pin):
    sizes = sorted({f"{um(x1 - x0)} x {um(y1 - y0)}" for _, x0, y0, x1, y1 in pin["shapes"]})
    return sizes[0] if len(sizes) == 1 else f"{len(pin['shapes'])} shapes"


# COMPARISON
def compare_signal(pin_a, pin_b, edge_a, edge_b, strip):
    faults = []
    dx = dy = Fraction(0)
    if edge_a == "west":
        dx = strip
    if edge_b != edge_a:
        faults.append(f"edge {edge_a} in rev A, {edge_b} in rev B")
    for field in ("direction", "use"):
        if pin_a[field] != pin_b[field]:
            faults.append(f"{field} {pin_a[field]} in rev A, {pin_b[field]} in rev B")
    if layers(pin_a) != layers(pin_b):
        faults.append(f"layer {layers(pin_a)} in rev A, {layers(pin_b)} in rev B")
    if len(pin_a["shapes"]) != len(pin_b["shapes"]):
        faults.append(f"{len(pin_a['shapes'])} shapes in rev A, {len(pin_b['shapes'])} in rev B")
    elif sorted(shape[1:] for shape in moved(pin_a["shapes"], dx, dy)) != sorted(shape[1:] for shape in pin_b["shapes"]):
        sizes_a = sorted((x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in pin_a["shapes"])
        sizes_b = sorted((x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in pin_b["shapes"])
        if sizes_a != sizes_b:
            faults.append(f"shape {size(pin_a)} in rev A, {size(pin_b)} in rev B")
        (xa, ya), (xb, yb) = centre(pin_a), centre(pin_b)
        faults.append(f"moved {um(xb - xa)}, {um(yb - ya)} um, expected {um(dx)}, {um(dy)}")
    return faults


def compare_supply(pin_a, pin_b, west_edge):
    """Straps in the given strip may be gone, since the die no longer holds them. Every other
    strap must stay as it was, and rev B may add none."""
    shapes_a, shapes_b = set(pin_a["shapes"]), set(pin_b["shapes"])
    cut = {shape for shape in shapes_a - shapes_b if shape[3] <= west_edge}
    lost = shapes_a - shapes_b - cut
    added = shapes_b - shapes_a
    outside = {shape for shape in shapes_b if shape[1] < west_edge}
    faults = []
    if lost:
        faults.append(f"rev B lacks {len(lost)} of rev A's straps east of the strip, such as {describe(min(lost))}")
    if added:
        faults.append(f"rev B has {len(added)} straps that rev A lacks, such as {describe(min(added))}")
    if outside:
        faults.append(f"rev B has {len(outside)} straps west of its die, such as {describe(min(outside))}")
    if pin_a["direction"] != pin_b["direction"] or pin_a["use"] != pin_b["use"]:
        faults.append("direction or use changed")
    return faults, len(cut)


def describe(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({um(x0)}, {um(y0)}) ({um(x1)}, {um(y1)})"


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of rev B's top with rev A's.")
    parser.add_argument("rev_a", help="rev A's final DEF")
    parser.add_argument("rev_b", help="rev B's final DEF")
    parser.add_argument("--strip", type=Fraction, required=True, help="width of the west strip in um")
    parser.add_argument("--shift", default="auto",
                        help="um to add to rev B's x to reach rev A's frame, or auto from rev B's die")
    parser.add_argument("--table", required=True, help="file for the full comparison table")
    args = parser.parse_args()

    try:
        rev_a, rev_b = read_def(args.rev_a), read_def(args.rev_b)
    except (OSError, ReadError) as error:
        print(f"FAIL {error}")
        print("PIN COMPARISON FAIL")
        return 1
    faults = []

    # FRAME
    # Rev B's die is drawn either in rev A's frame, west edge at the strip width, or from x = 0
    west_a = min(x for x, _ in rev_a["die"])
    west_b = min(x for x, _ in rev_b["die"])
    if args.shift == "auto":
        if west_b == west_a + args.strip:
            shift = Fraction(0)
        elif west_b == west_a:
            shift = args.strip
        else:
            print(f"FAIL rev B's west edge at x = {um(west_b)} um is neither at {um(west_a)} nor at "
                  f"{um(west_a + args.strip)} um, so its frame is not known")
            print("PIN COMPARISON FAIL")
            return 1
    else:
        shift = Fraction(args.shift)
    for pin in rev_b["pins"].values():
        pin["shapes"] = moved(pin["shapes"], shift, 0)
    rev_b["die"] = [(x + shift, y) for x, y in rev_b["die"]]
    expected_die = [(west_a + args.strip if x == west_a else x, y) for x, y in rev_a["die"]]
    die_line = f"die in rev A's frame: {' '.join(f'({um(x)}, {um(y)})' for x, y in rev_b['die'])}"
    if sorted(rev_b["die"]) != sorted(expected_die):
        faults.append(f"rev B's die is not rev A's with its west edge at {um(west_a + args.strip)} um")
        die_line += f", expected {' '.join(f'({um(x)}, {um(y)})' for x, y in expected_die)}"
    try:
        edges_a, edges_b = named_edges(rev_a["die"]), named_edges(rev_b["die"])
    except ReadError as error:
        print(f"FAIL {error}")
        print("PIN COMPARISON FAIL")
        return 1

    # PINS
    rows = []
    counts = {edge: {"same": 0, "moved": 0, "faulty": 0} for edge in EDGES}
    try:
        edge_a = {name: edge_of(pin, edges_a) for name, pin in rev_a["pins"].items()}
        edge_b = {name: edge_of(pin, edges_b) for name, pin in rev_b["pins"].items()}
    except ReadError as error:
        print(f"FAIL {error}")
        print("PIN COMPARISON FAIL")
        return 1
    # West order is taken over the pins on the west edge of both tops, so that a missing pin is
    # reported once and does not shift the places of the pins after it
    west = {name for name in rev_a["pins"] if edge_a[name] == "west" and edge_b.get(name) == "west"}
    order_a = sorted(west, key=lambda name: along_edge(rev_a["pins"][name]))
    order_b = sorted(west, key=lambda name: along_edge(rev_b["pins"][name]))
    rank_a = {name: index for index, name in enumerate(order_a)}
    rank_b = {name: index for index, name in enumerate(order_b)}

    for name in sorted(set(rev_a["pins"]) | set(rev_b["pins"])):
        pin_a, pin_b = rev_a["pins"].get(name), rev_b["pins"].get(name)
        edge = edge_a[name] if pin_a else edge_b[name]
        problems, remark = [], ""
        if not pin_a or not pin_b:
            problems.append("only in rev A" if pin_a else "only in rev B")
        elif pin_a["supply"] != pin_b["supply"]:
            problems.append("supply pin in one top only")
        elif pin_a["supply"]:
            problems, cut = compare_supply(pin_a, pin_b, west_a + args.strip)
            if cut:
                remark = f"{cut} of rev A's straps lay in the strip and are gone"
        else:
            problems = compare_signal(pin_a, pin_b, edge_a[name], edge_b[name], args.strip)
            if name in west and rank_a[name] != rank_b[name]:
                problems.append(f"place {rank_a[name] + 1} along the west edge in rev A, {rank_b[name] + 1} in rev B")
        if problems:
            status = "faulty"
        elif pin_b["shapes"] == pin_a["shapes"]:
            status = "same"
        else:
            status = "moved"
        notes = problems + ([remark] if remark else [])
        counts[edge][status] += 1
        if status == "faulty":
            faults.append(f"{name} ({edge}): {'; '.join(notes)}")
        reference = pin_a or pin_b
        position_a = "({}, {})".format(*map(um, centre(pin_a))) if pin_a else "-"
        position_b = "({}, {})".format(*map(um, centre(pin_b))) if pin_b else "-"
        label = {"same": "same", "moved": "moved as required", "faulty": "FAULTY"}[status]
        if status == "moved" and pin_a["supply"]:
            label = "cut by the strip"
        rows.append(((EDGES.index(edge), along_edge(reference), name),
                     (name, edge, layers(reference), size(reference), position_a, position_b, label, "; ".join(notes))))

    # TABLE
    header = ("pin", "edge", "layer", "shape (um)", "rev A (um)", "rev B in rev A's frame (um)", "status", "note")
    rows = [row for _, row in sorted(rows)]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    with open(args.table, "w") as table:
        table.write(f"rev A: {args.rev_a}\nrev B: {args.rev_b}\n")
        table.write(f"strip {um(args.strip)} um, rev B shifted by {um(shift)} um, {die_line}\n\n")
        for row in [header] + rows:
            table.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + f"  {row[-1]}\n")

    # SUMMARY
    print(die_line)
    print(f"{'edge':<12} {'same':>6} {'moved as required':>18} {'faulty':>7}")
    for edge in EDGES:
        if any(counts[edge].values()):
            print(f"{edge:<12} {counts[edge]['same']:>6} {counts[edge]['moved']:>18} {counts[edge]['faulty']:>7}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more, see {args.table}")
    print(f"table in {args.table}")
    print(f"PIN COMPARISON {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
