import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the ASAP7 GDS that the picture shows, bottom up. M1 and the partitions' M6 supply
# straps would cover the rest.
METALS = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M7", 70)]
COLOURS = {"M1": 0xb0b0b0, "M2": 0x7fa7d0, "M3": 0x6fc0b0, "M4": 0xa0c070, "M5": 0xe0b040, "M7": 0xd05090}
OUTLINE_LAYER = (1000, 0)
MACRO_LAYER = (1001, 0)
MARK_LAYER = (1002, 0)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"no macro size in {' '.join(lefs)}")
    return sizes


# Outlines of every macro and of every partition, drawn on layers of their own, since the
# kit's SRAM cells have no layout
def draw_outlines(layout, top, sizes, partitions):
    outline = layout.layer(*OUTLINE_LAYER)
    macro = layout.layer(*MACRO_LAYER)
    found = {name: 0 for name in sizes}
    targets = [layout.cell(name).cell_index() for name in list(sizes) + list(partitions) if layout.has_cell(name)]
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    if targets:
        while not iterator.at_end():
            cell = layout.cell(iterator.inst_cell().cell_index())
            name = cell.name
            trans = iterator.trans() * iterator.inst_trans()
            if name in sizes:
                width, height = sizes[name]
                box = db.DBox(0, 0, width, height).transformed(trans.to_itrans(layout.dbu))
                top.shapes(macro).insert(box)
                found[name] += 1
            elif name in partitions:
                top.shapes(outline).insert(cell.dbbox().transformed(trans.to_itrans(layout.dbu)))
            iterator.next()
    return found


# Box of one placed instance, from the DEF's placement and its master's LEF size
def instance_box(def_path, lefs, instance):
    sizes = macro_sizes(lefs)
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) == instance:
                master = match.group(2)
                if master not in sizes:
                    raise SystemExit(f"no size of {master} in {' '.join(lefs)}")
                width, height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                return db.DBox(x, y, x + width, y + height), master
    raise SystemExit(f"no placed instance {instance} in {def_path}")


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a merged top GDS.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--partition", action="append", default=[], help="cell drawn as an outline")
    parser.add_argument("--expect", action="append", default=[], help="NAME=COUNT of macros")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--window", help="x1,y1,x2,y2 in um: draw only this part, M1 included")
    parser.add_argument("--mark", help="instance drawn as a red box, placed as in --def")
    parser.add_argument("--def", dest="def_path", help="DEF with the marked instance")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF with the marked cell")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    found = draw_outlines(layout, top, macro_sizes(args.lef), set(args.partition))
    failed = False
    for expectation in args.expect:
        name, count = expectation.split("=")
        if found.get(name, 0) != int(count):
            print(f"{name}: {found.get(name, 0)} placed, {count} expected")
            failed = True
    if failed:
        sys.exit(1)

    metals = METALS
    if args.window:
        metals = [("M1", 10)] + METALS
    marked = ""
    if args.mark:
        box, master = instance_box(args.def_path, args.cell_lef, args.mark)
        top.shapes(layout.layer(*MARK_LAYER)).insert(box)
        marked = f", {args.mark} ({master}) marked at {box.left:.3f}, {box.bottom:.3f}"

    view.clear_layers()
    for name, number in metals:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name]
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    for layer, colour, pattern in [(MACRO_LAYER, 0x202020, 5), (OUTLINE_LAYER, 0x000000, 1),
                                   (MARK_LAYER, 0xff0000, 1)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer[0]}/{layer[1]}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if args.window:
        x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
        box = db.DBox(x1, y1, x2, y2)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height}, " + ", ".join(f"{count} {name}" for name, count in found.items())
          + marked)


if __name__ == "__main__":
    main()
