#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import tomllib

# TARGETS
# Edges list their pin groups in order: south and north from west to east, west and east from
# south to north. A group is a list of port patterns whose bits run in that order too.
TARGETS = {
    "cor": {
        "utilization": 62.0,
        "top_layer": "M6",
        "macro_orientations": {"fakeram_256x128": {"N", "FN"}, "fakeregfile_128x64": {"N", "FN"}},
        "pins": {
            "west": [["edge_w_valid", "edge_w_data[*]"], ["nbr_w_valid", "nbr_w_data[*]"], ["clk"],
                     ["out_valid", "out_end", "out_row[*]", "out_layer", "out_lanes[*]", "out_col[*]", "out_data[*]"]],
            "east": [["nbr_e_valid", "nbr_e_data[*]"], ["edge_e_valid", "edge_e_data[*]"]],
            "south": [["scan_in[*]"], ["reg_*"], ["rst_n", "scan_en", "scan_mode", "outer_w", "outer_e"],
                      ["in_*"], ["scan_out[*]"]],
            "north": [],
        },
        "chains": 16,
    },
    "pkr": {
        "utilization": 60.0,
        "top_layer": "M6",
        "macro_orientations": {"fakeram_256x64": {"N", "FN"}},
        "pins": {
            "west": [["cor0_*"]],
            "south": [["scan_in[*]"], ["hdr_*", "release_*"], ["cor1_*"], ["cor2_*"], ["cor3_*"],
                      ["rst_n", "scan_en", "scan_mode"], ["scan_out[*]"], ["clk"]],
            "east": [["upl_tready", "upl_tvalid", "upl_tlast", "upl_tdata[*]"]],
            "north": [],
        },
        "chains": 8,
    },
    "raja_das": {
        "utilization": None,
        "top_layer": "M7",
        "macro_orientations": {"cor": {"N", "FN"}, "pkr": {"N"}},
        "mirrored": ["u_cor0"],
        "channel_um": 15.0,
        "west_strip": 0.04,
        "notch": (0.35, 0.5),
        "packer_notch_gap_um": (2.16, 8.0),
        "pins": {
            "south": [[f"lnk{link}_*"] for link in range(4)] + [["clk"]] + [[f"lnk{link}_*"] for link in range(4, 8)],
            "west": [["scan_in[*]"], ["scan_out[*]"], ["scan_en", "scan_mode"], ["rst_n"],
                     ["cfg_clk", "cfg_rst_n"], ["rdg_*"],
                     ["cfg_req", "cfg_we", "cfg_addr[*]", "cfg_wdata[*]", "cfg_ack", "cfg_rdata[*]"]],
            "notch_west": [["upl_tready", "upl_tvalid", "upl_tlast", "upl_tdata[*]"]],
            "north": [],
            "east": [],
        },
        "chains": 12,
    },
}
# Rev B is drawn in rev A's frame: its die starts at the strip's east end, and its outline is
# its own target (bounding box width and height, and the die's west edge)
TARGETS["raja_das_b"] = dict(TARGETS["raja_das"], channel_um=10.0, outline=(686.88, 357.75, 28.62))
TARGETS["pkr_b"] = dict(TARGETS["pkr"], utilization=66.0, outline=(143.208, 108.0, 0.0))

MAX_CHAIN = 1000
HALO_UM = 1.0
SYNCHRONIZER_FIRST_STAGE = "*.meta$*"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


# READERS
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path, section):
    """Statements of one DEF section, each as a list of words up to its ';'."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_words = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_words)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for words in re.findall(r"^ROW (.*?);", text, re.M):
        parts = words.split()
        rows.append((float(parts[2]) / scale, float(parts[3]) / scale))
    components = []
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                orient = words[index + 5]
        components.append({"name": name, "master": master, "status": status, "x": x, "y": y, "orient": orient})
    pins = []
    for words in def_statements(path, "PINS"):
        if words[0] != "-":
            continue
        pin = {"name": words[1].replace("\\", ""), "layer": None, "x": None, "y": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = float(words[index + 2]) / scale, float(words[index + 3]) / scale
            if word == "USE":
                pin["use"] = words[index + 1]
        pins.append(pin)
    return {"die": die, "components": components, "pins": pins, "rows": rows}


# GEOMETRY
def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def boxes_of(design, sizes, predicate):
    boxes = {}
    for component in design["components"]:
        if component["x"] is None or not predicate(component):
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[component["name"]] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# CHECKS
def check_utilization(level, design, sizes, target, failures, notes):
    core = polygon_area(design["die"]) - margin_area(design)
    used = 0.0
    for component in design["components"]:
        if component["master"].startswith(PHYSICAL_ONLY):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    percent = 100 * used / core
    notes.append(f"utilization {percent:.1f} % of the core (cells and macros, taps and fill aside)")
    if target is not None and abs(percent - target) > 1.0:
        failures.append(f"utilization {percent:.1f} %, target {target:.0f} % within 1 point")


def margin_area(design):
    # The core is the die less a ring as wide as the rows' margin; on a rectilinear outline the
    # ring covers the perimeter times its width, less four squares of it
    xs = [x for x, _ in design["rows"]]
    ys = [y for _, y in design["rows"]]
    if not xs:
        return 0.0
    margin_x = min(xs) - min(x for x, _ in design["die"])
    margin_y = min(ys) - min(y for _, y in design["die"])
    die = design["die"]
    perimeter = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    return perimeter * max(margin_x, margin_y) - 4 * margin_x * margin_y


def check_keepouts(design, sizes, failures, notes):
    macros = boxes_of(design, sizes, lambda c: c["status"] == "FIXED" and not c["master"].startswith(PHYSICAL_ONLY)
                      and sizes[c["master"]][1] > 2.0)
    cells = boxes_of(design, sizes, lambda c: c["status"] == "PLACED")
    intruders = 0
    for name, (x0, y0, x1, y1) in cells.items():
        for macro, (mx0, my0, mx1, my1) in macros.items():
            if x1 > mx0 - HALO_UM and x0 < mx1 + HALO_UM and y1 > my0 - HALO_UM and y0 < my1 + HALO_UM:
                intruders += 1
                if intruders <= 3:
                    failures.append(f"cell {name} lies within {HALO_UM} um of macro {macro}")
                break
    notes.append(f"keep-outs: {len(cells)} placed cells against {len(macros)} macros, {intruders} inside a halo")
    if intruders > 3:
        failures.append(f"{intruders} cells lie within the macro halos in all")


def check_orientations(level, design, targets, failures, notes):
    allowed = targets["macro_orientations"]
    count = 0
    for component in design["components"]:
        if component["master"] in allowed:
            count += 1
            if component["orient"] not in allowed[component["master"]]:
                failures.append(f"macro {component['name']} is {component['orient']}, "
                                f"allowed {sorted(allowed[component['master']])}")
            mirrored = component["name"] in targets.get("mirrored", [])
            if "mirrored" in targets and mirrored != (component["orient"] == "FN"):
                failures.append(f"macro {component['name']} is {component['orient']}, "
                                f"expected {'FN' if mirrored else 'N'}")
    notes.append(f"orientation of {count} macros checked")


def check_bank_pairs(design, sizes, failures, notes):
    # A fakeram's pins are on its west edge (east when mirrored); that edge must face logic, not a macro
    macros = boxes_of(design, sizes, lambda c: c["master"].startswith("fake"))
    orient = {c["name"]: c["orient"] for c in design["components"]}
    blocked = 0
    for name, (x0, y0, x1, y1) in macros.items():
        pin_x = x1 if orient[name] == "FN" else x0
        for other, (ox0, oy0, ox1, oy1) in macros.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            facing = (orient[name] == "FN" and 0 <= ox0 - pin_x < 5.0) or (orient[name] != "FN" and 0 <= pin_x - ox1 < 5.0)
            if facing:
                blocked += 1
                failures.append(f"pin edge of {name} faces {other} across less than 5 um")
    if macros and not blocked:
        notes.append(f"pin edges of {len(macros)} memories face logic")


def check_channels(design, sizes, targets, failures, notes):
    blocks = boxes_of(design, sizes, lambda c: c["master"] in ("cor", "pkr"))
    widths = []
    for first, (ax0, ay0, ax1, ay1) in blocks.items():
        for second, (bx0, by0, bx1, by1) in blocks.items():
            if first >= second:
                continue
            if min(ay1, by1) > max(ay0, by0):
                gap = max(bx0 - ax1, ax0 - bx1)
                between = (min(ax1, bx1), max(ay0, by0), max(ax0, bx0), min(ay1, by1))
            elif min(ax1, bx1) > max(ax0, bx0):
                gap = max(by0 - ay1, ay0 - by1)
                between = (max(ax0, bx0), min(ay1, by1), min(ax1, bx1), max(ay0, by0))
            else:
                continue
            # Only partitions that face each other with nothing between them form a channel
            x0, y0, x1, y1 = between
            if any(name not in (first, second) and bx1_ > x0 and bx0_ < x1 and by1_ > y0 and by0_ < y1
                   for name, (bx0_, by0_, bx1_, by1_) in blocks.items()):
                continue
            widths.append(gap)
            if gap > targets["channel_um"] + 1e-6:
                failures.append(f"channel between {first} and {second} is {gap:.3f} um, at most {targets['channel_um']}")
    if widths:
        notes.append(f"channels between partitions {min(widths):.3f} to {max(widths):.3f} um")


def check_packer(design, sizes, targets, failures, notes):
    # PKR stands against the notch's west edge, with rows between for the uplink's port buffers
    blocks = boxes_of(design, sizes, lambda c: c["master"] == "pkr")
    notch_x = [x0 for (x0, y0), (x1, y1) in zip(design["die"], design["die"][1:] + design["die"][:1])
               if x0 == x1 and min(x for x, _ in design["die"]) < x0 < max(x for x, _ in design["die"])]
    if not blocks or not notch_x:
        failures.append("no PKR or no notch west edge to hold it against")
        return
    least, most = targets["packer_notch_gap_um"]
    for name, (x0, y0, x1, y1) in blocks.items():
        gap = notch_x[0] - x1
        notes.append(f"{name} stands {gap:.3f} um west of the notch's west edge")
        if not least <= gap <= most:
            failures.append(f"{name} stands {gap:.3f} um west of the notch's west edge, allowed {least} to {most} um")


def edge_of(pin, die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    tolerance = 0.5
    if abs(pin["y"] - min(ys)) < tolerance:
        return "south"
    if abs(pin["x"] - min(xs)) < tolerance:
        return "west"
    if abs(pin["y"] - max(ys)) < tolerance:
        return "north"
    if abs(pin["x"] - max(xs)) < tolerance:
        return "east"
    # An inner edge of an L-shaped die
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1 and abs(pin["x"] - x0) < tolerance and min(y0, y1) <= pin["y"] <= max(y0, y1):
            return "notch_west"
        if y0 == y1 and abs(pin["y"] - y0) < tolerance and min(x0, x1) <= pin["x"] <= max(x0, x1):
            return "notch_south"
    return "inside"


def check_pins(design, targets, failures, notes):
    die = design["die"]
    signal_pins = [pin for pin in design["pins"] if not pin["special"] and pin.get("use") not in ("POWER", "GROUND")]
    unplaced = [pin["name"] for pin in signal_pins if pin["x"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
        return
    by_name = {pin["name"]: pin for pin in signal_pins}
    claimed = set()
    for edge, groups in targets["pins"].items():
        along = "x" if edge in ("south", "north", "notch_south") else "y"
        previous_end = None
        for group in groups:
            members = []
            for pattern in group:
                matched = sorted((name for name in by_name if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
                                  and name not in claimed), key=bit_key)
                members.extend(matched)
            if not members:
                failures.append(f"{edge} group {group} matches no pin")
                continue
            claimed.update(members)
            for name in members:
                actual = edge_of(by_name[name], die)
                if actual != edge:
                    failures.append(f"pin {name} is on the {actual} edge, expected {edge}")
            positions = [by_name[name][along] for name in members]
            buses = {}
            for name in members:
                buses.setdefault(bit_key(name)[0], []).append(by_name[name][along])
            for bus, places in buses.items():
                if any(later <= earlier for earlier, later in zip(places, places[1:])):
                    failures.append(f"bits of {bus} on the {edge} edge are out of order")
            if previous_end is not None and min(positions) <= previous_end:
                failures.append(f"{edge} group {group} begins before the group ahead of it ends")
            previous_end = max(positions)
    for name, pin in by_name.items():
        if name not in claimed and edge_of(pin, die) in targets["pins"] and not targets["pins"][edge_of(pin, die)]:
            failures.append(f"pin {name} is on the {edge_of(pin, die)} edge, which carries no signals")
    if "west_strip" in targets:
        # The strip is a share of rev A's box, which starts at x = 0 of the frame
        strip_end = targets["west_strip"] * max(x for x, _ in die)
        for name, pin in by_name.items():
            if name.startswith("lnk") and pin["x"] < strip_end:
                failures.append(f"link pin {name} lies in the west strip (x {pin['x']:.2f} < {strip_end:.2f})")
    notes.append(f"{len(claimed)} of {len(signal_pins)} signal pins checked for edge and order")


def check_outline(design, targets, failures, notes):
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    width, height, west = targets["outline"]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    notes.append(f"bounding box {box[0]:.3f} x {box[1]:.3f} um from x {min(xs):.3f}, "
                 f"{box[0] * box[1]:,.0f} um2")
    if abs(box[0] - width) > 1e-3 or abs(box[1] - height) > 1e-3 or abs(min(xs) - west) > 1e-3:
        failures.append(f"bounding box {box[0]:.3f} x {box[1]:.3f} um from x {min(xs):.3f}, "
                        f"target {width} x {height} um from x {west}")


def check_layers(level, design, targets, failures, notes):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    limit = order.index(targets["top_layer"])
    for pin in design["pins"]:
        if pin["layer"] and pin["layer"] in order and order.index(pin["layer"]) > limit:
            failures.append(f"pin {pin['name']} on {pin['layer']}, above {targets['top_layer']}")
    setup = f"flow/{level.removesuffix('_b')}/setup.tcl"
    if os.path.exists(setup):
        with open(setup) as stream:
            match = re.search(r"set top_routing_layer (\S+)", stream.read())
        if not match or match.group(1) != targets["top_layer"]:
            failures.append(f"{setup} routes up to {match.group(1) if match else 'nothing'}, target {targets['top_layer']}")
    limits = f"signoff/{level}.limits.toml"
    if os.path.exists(limits):
        with open(limits, "rb") as stream:
            routing = tomllib.load(stream).get("routing", {})
        if routing.get("top_layer") not in (None, targets["top_layer"]):
            failures.append(f"{limits} gives top layer {routing.get('top_layer')}, target {targets['top_layer']}")
    notes.append(f"pins and flow settings within {targets['top_layer']}")


def check_chains(path, targets, failures, notes):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"clock": words[3], "length": int(words[5]), "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0])
    if len(chains) != targets["chains"]:
        failures.append(f"{len(chains)} chains, expected {targets['chains']}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            failures.append(f"chain {index} lists {len(chain['flops'])} flops, its header {chain['length']}")
        if max(chain["length"], len(chain["flops"])) > MAX_CHAIN:
            failures.append(f"chain {index} has {max(chain['length'], len(chain['flops']))} flops, at most {MAX_CHAIN}")
        if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], SYNCHRONIZER_FIRST_STAGE):
            failures.append(f"chain {index} ends on synchronizer stage {chain['flops'][-1]}")
    if chains:
        notes.append(f"{len(chains)} chains of {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a floorplan or placement to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's cells and memories")
    parser.add_argument("--chains", help="scan chain list written by the scan stage")
    parser.add_argument("--floorplan", action="store_true", help="the DEF is the floorplan: judge the starting utilization")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef") and "tech" not in name]
    sizes = lef_sizes(lefs + args.lef)
    design = read_def(args.def_file)
    targets = TARGETS[args.level]
    failures, notes = [], []

    if args.floorplan:
        check_utilization(args.level, design, sizes, targets["utilization"], failures, notes)
    else:
        check_keepouts(design, sizes, failures, notes)
    check_orientations(args.level, design, targets, failures, notes)
    check_bank_pairs(design, sizes, failures, notes)
    if "channel_um" in targets:
        check_channels(design, sizes, targets, failures, notes)
    if "packer_notch_gap_um" in targets:
        check_packer(design, sizes, targets, failures, notes)
    if "outline" in targets:
        check_outline(design, targets, failures, notes)
    check_pins(design, targets, failures, notes)
    check_layers(args.level, design, targets, failures, notes)
    if args.chains:
        check_chains(args.chains, targets, failures, notes)

    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
