#!/usr/bin/env python3
# Layout targets of a routed level

import argparse
import gzip
import os
import re
import sys
import tomllib

from check_floorplan import PARTITION_UTILIZATION, TOP_UTILIZATION

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("dde_bank", "dde_verify", "dde_top")
PARTITIONS = ("dde_bank", "dde_verify")
SLVT_MAX_PCT = 35.0
CHANNEL_MAX_UM = 12.0
FILL = re.compile(r"^(FILLER|DECAP)")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")


class LayoutError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise LayoutError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Read cell sizes from the LEF files
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read_text(path), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise LayoutError(f"DEF has no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


# Read the outline, rows, components, pins and wires of a DEF
def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not design or not units or not die:
        raise LayoutError("DEF has no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(outline) < 4:
        raise LayoutError("DIEAREA has fewer than four corners")

    rows = []
    for row in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", row)
        if not match:
            raise LayoutError(f"unread row: {row}")
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * max(step_y, 1)) / scale))
    if not rows:
        raise LayoutError("DEF has no rows")

    count, body = section(text, "COMPONENTS")
    components = {}
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            raise LayoutError(f"unplaced or unread component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
    if len(components) != count:
        raise LayoutError(f"COMPONENTS announces {count} and holds {len(components)}")

    _, body = section(text, "PINS")
    pins = {}
    for statement in statements(body):
        supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) is not None
        pins[statement.split()[1]] = (supply, set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)))

    _, body = section(text, "NETS")
    wires = {}
    for statement in statements(body):
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)\s", statement))
        wires[statement.split()[1]] = layers
    _, body = section(text, "SPECIALNETS")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s", body))
    supply_layers |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body))
    return {"level": design.group(1), "outline": outline, "rows": rows, "components": components,
            "pins": pins, "wires": wires, "supply_layers": supply_layers}


# Area of a rectilinear polygon inside a box, by horizontal slabs
def area_in_box(points, box):
    left, bottom, right, top = box
    edges = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]) if x1 == x2]
    heights = sorted({y for _, y in points} | {bottom, top})
    total = 0.0
    for low, high in zip(heights, heights[1:]):
        low, high = max(low, bottom), min(high, top)
        if high <= low:
            continue
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in edges if y1 <= middle < y2)
        for start, end in zip(crossings[0::2], crossings[1::2]):
            width = min(end, right) - max(start, left)
            if width > 0:
                total += width * (high - low)
    return total


def box_of(design, sizes, name):
    master, x, y, orientation = design["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Checks

def check_utilization(design, sizes):
    """Cells, taps and macros over the core, which is the outline cut to the
    box of the rows and macros, so that an L keeps its notch"""
    problems = []
    area = 0.0
    macros = []
    for name, (master, *_rest) in design["components"].items():
        if FILL.match(master):
            continue
        if master not in sizes:
            problems.append(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        area += width * height
        if master.startswith("fakeram") or master in PARTITIONS:
            macros.append(name)
    boxes = design["rows"] + [box_of(design, sizes, name) for name in macros]
    core_box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core = area_in_box(design["outline"], core_box)
    if core <= 0:
        return problems + ["the core has no area"]
    low, high = TOP_UTILIZATION if design["level"] == "dde_top" else PARTITION_UTILIZATION
    utilization = 100.0 * area / core
    print(f"check_layout: utilization {utilization:.1f}% ({area:.0f} of {core:.0f} um2 of core, "
          f"{len(design['outline'])} corners), from {low:.0f}% to {high:.0f}%")
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1f}% lies outside {low:.0f}% to {high:.0f}%")
    return problems


def check_slvt(design):
    logic = slvt = 0
    for master, *_rest in design["components"].values():
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        logic += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    if logic == 0:
        return ["no logic cells"]
    share = 100.0 * slvt / logic
    print(f"check_layout: {logic} logic cells, {slvt} SLVT, share {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")
    if share > SLVT_MAX_PCT:
        return [f"SLVT share {share:.1f}% over {SLVT_MAX_PCT:.0f}%"]
    return []


def check_channels(design, sizes):
    """The gap between each arm's two banks is a channel. Other gaps between
    partitions are printed and not judged, since no limit applies to them."""
    if design["level"] != "dde_top":
        print("check_layout: a partition has no channels")
        return []
    partitions = sorted(name for name, (master, *_rest) in design["components"].items() if master in PARTITIONS)
    banks = [name for name in partitions if design["components"][name][0] == "dde_bank"]
    if len(banks) != 4:
        return [f"{len(banks)} banks, not 4"]
    boxes = {name: box_of(design, sizes, name) for name in partitions}
    problems = []
    seen = 0
    for index, first in enumerate(partitions):
        for second in partitions[index + 1:]:
            a, b = boxes[first], boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
            elif y_overlap > 0:
                gap = max(b[0] - a[2], a[0] - b[2])
            else:
                continue
            between = (max(a[0], b[0]) if y_overlap <= 0 else min(a[2], b[2]),
                       min(a[3], b[3]) if y_overlap <= 0 else max(a[1], b[1]),
                       min(a[2], b[2]) if y_overlap <= 0 else max(a[0], b[0]),
                       max(a[1], b[1]) if y_overlap <= 0 else min(a[3], b[3]))
            if any(overlaps(boxes[other], between) for other in partitions if other not in (first, second)):
                continue
            stacked = x_overlap > 0.9 * min(a[2] - a[0], b[2] - b[0]) or \
                y_overlap > 0.9 * min(a[3] - a[1], b[3] - b[1])
            same_arm = first in banks and second in banks and stacked
            kind = "channel" if same_arm else "gap"
            print(f"check_layout: {kind} {first} to {second} is {gap:.2f} um")
            if same_arm:
                seen += 1
                if gap > CHANNEL_MAX_UM + 1e-6:
                    problems.append(f"channel {first} to {second} is {gap:.2f} um, over {CHANNEL_MAX_UM:.0f} um")
    if seen != 2:
        problems.append(f"{seen} channels between banks, not 2")
    return problems


def check_layers(design, limits):
    def number(layer):
        match = re.fullmatch(r"M(\d+)", layer)
        if not match:
            raise LayoutError(f"unknown layer {layer}")
        return int(match.group(1))

    signal_top = number(limits["top_layer"])
    supply_top = number(limits["top_supply_layer"])
    problems = []
    routed = 0
    used = set()
    for net, layers in design["wires"].items():
        if layers:
            routed += 1
        used |= layers
        high = [layer for layer in layers if number(layer) > signal_top]
        if high:
            problems.append(f"net {net} is routed on {', '.join(sorted(high))}")
    for pin, (supply, layers) in design["pins"].items():
        ceiling = supply_top if supply else signal_top
        for layer in layers:
            if number(layer) > ceiling:
                problems.append(f"pin {pin} is on {layer}")
    for layer in design["supply_layers"]:
        if number(layer) > supply_top:
            problems.append(f"the supply grid uses {layer}")
    if routed == 0:
        problems.append("no net is routed")
    ordered = sorted(used, key=number)
    supply = sorted(design["supply_layers"], key=number)
    print(f"check_layout: {routed} of {len(design['wires'])} nets routed on {' '.join(ordered)}, "
          f"supply on {' '.join(supply)} (signals to {limits['top_layer']}, supply to {limits['top_supply_layer']})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check utilization, SLVT share, channels and layers of a routed level.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions, in place of the views beside the DEF")
    parser.add_argument("--limits", help="limits file with the [routing] layers; default signoff/LEVEL.limits.toml")
    args = parser.parse_args()

    print(f"check_layout: reading {args.def_file}")
    try:
        design = read_def(args.def_file)
        level = design["level"]
        if level not in LEVELS:
            raise LayoutError(f"unknown level {level}")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in CELL_LEFS] + args.lef
        if level == "dde_top" and not args.lef:
            folder = os.path.dirname(os.path.abspath(args.def_file))
            lefs += [os.path.join(folder, "..", name, "views", f"{name}.lef") for name in PARTITIONS]
        sizes = lef_sizes(lefs)
        limits = tomllib.loads(read_text(args.limits or os.path.join(ROOT, "signoff", f"{level}.limits.toml")))
        limits = limits.get("routing", {})
        if "top_layer" not in limits or "top_supply_layer" not in limits:
            raise LayoutError("the limits have no [routing] layers")
    except (LayoutError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_layout: cannot run: {error}")
        print("check_layout: FAIL")
        return 1

    failed = 0
    steps = (
        ("utilization", lambda: check_utilization(design, sizes)),
        ("SLVT share", lambda: check_slvt(design)),
        ("channels", lambda: check_channels(design, sizes)),
        ("routing layers", lambda: check_layers(design, limits)),
    )
    for name, step in steps:
        try:
            problems = step()
        except (LayoutError, KeyError, ValueError, IndexError) as error:
            problems = [f"cannot run: {error!r}"]
        for problem in problems[:10]:
            print(f"check_layout: FAIL {problem}")
        if len(problems) > 10:
            print(f"check_layout: and {len(problems) - 10} more")
        print(f"check_layout: {name} {'FAILED' if problems else 'passed'}")
        failed += bool(problems)
    print(f"check_layout: {len(steps) - failed} passed, {failed} failed")
    print(f"check_layout: {'FAIL' if failed else 'PASS'} {level} {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
