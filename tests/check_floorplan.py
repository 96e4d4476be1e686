#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

LEVELS = ("dde_bank", "dde_verify", "dde_top")
CHAINS = 8
START_UTILIZATION = 0.63
PARTITION_UTILIZATION = (60.0, 78.0)
TOP_UTILIZATION = (57.0, 65.0)
NEAR_CORNER_UM = 80.0
REPEATERS = ("BUF", "INV", "HB", "TAPCELL")
CELL_LEFS = (
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
)


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


# Settings

def read_settings(path):
    """Read the 'set NAME VALUE' lines of a Tcl settings file, braces and all"""
    text = read_text(path)
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            value = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise CheckError(f"{path} sets no {name}")
    return settings[name]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


# Layout views

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if not re.search(r"^ROW ", text, re.M):
        raise CheckError("DEF has no rows")

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            raise CheckError(f"unplaced component: {statement.split()[1]}")
        name, master, _, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = unescape(statement.split()[1])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        supply = "+ USE POWER" in statement or "+ USE GROUND" in statement
        if not place and not supply:
            raise CheckError(f"unplaced pin {name}")
        location = (int(place[0][0]) / scale, int(place[0][1]) / scale) if place else None
        pins[name] = {"layers": layers, "location": location, "supply": supply}

    nets = {}
    wire_layers = {}
    for statement in statements(section(text, "NETS")):
        name = unescape(statement.split()[1])
        head = statement.split("+", 1)[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))
    return {"die": points, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers}


# Geometry

def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def inner_corner(points):
    """The concave corner of an L: the vertex on neither bounding edge"""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    for x, y in points:
        if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys)):
            return x, y
    return None


def box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second, tolerance=0.001):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


# Checks

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems):
        if problems:
            self.failed += 1
            print(f"check: {name} FAILED")
            for problem in problems[:10]:
                print(f"  {problem}")
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"check: {name} passed")


def check_utilization(level, design, sizes, settings, settings_path):
    problems = []
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in sizes:
            problems.append(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        area += width * height
    if level == "dde_top":
        core = polygon_area(design["die"])
        low, high = TOP_UTILIZATION
        label = "over the L"
    else:
        start = float(setting(settings, "utilization", settings_path))
        if abs(start - START_UTILIZATION) > 1e-9:
            problems.append(f"start utilization {start} is not {START_UTILIZATION}")
        margin = float(setting(settings, "core_margin", settings_path))
        xs = [x for x, _ in design["die"]]
        ys = [y for _, y in design["die"]]
        core = (max(xs) - min(xs) - 2 * margin) * (max(ys) - min(ys) - 2 * margin)
        low, high = PARTITION_UTILIZATION
        label = "over the core"
    utilization = 100.0 * area / core
    print(f"check: utilization {utilization:.1f}% {label} ({area:.0f} of {core:.0f} um2)")
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1f}% lies outside {low} to {high}%")
    return problems


def check_keepouts(level, design, sizes, settings, settings_path):
    problems = []
    components = design["components"]
    macros = [name for name, (master, *_rest) in components.items() if master in sizes and
              (master.startswith("dde_") or master.startswith("fakeram"))]
    if level == "dde_top":
        halo = [float(value) for value in setting(settings, "partition_halo", settings_path).split()]
    elif macros:
        halo = [float(value) for value in setting(settings, "macro_halo", settings_path).split()]
    else:
        halo = [0.0, 0.0]
    keepouts = []
    for name in macros:
        x1, y1, x2, y2 = box(design, sizes, name)
        keepouts.append((name, (x1 - halo[0], y1 - halo[1], x2 + halo[0], y2 + halo[1])))
    corner = inner_corner(design["die"])
    if corner:
        xs = [x for x, _ in design["die"]]
        ys = [y for _, y in design["die"]]
        keepouts.append(("the notch", (corner[0], corner[1], max(xs), max(ys))))
    for name, (master, *_rest) in components.items():
        if name in macros or master not in sizes:
            continue
        cell = box(design, sizes, name)
        for owner, area in keepouts:
            if overlaps(cell, area):
                problems.append(f"{name} ({master}) lies in the keep-out of {owner}")
                break
    for name in macros:
        for owner, area in keepouts:
            if owner == "the notch" and overlaps(box(design, sizes, name), area):
                problems.append(f"{name} lies in the notch")

    # Measure the channels between banks
    # The far banks' link registers and the logic beside them stand in the
    # channels by design, so cells there are counted, not judged.
    if level == "dde_top":
        banks = sorted(name for name in macros if components[name][0] == "dde_bank")
        for lower, upper in zip(banks[0::2], banks[1::2]):
            low = box(design, sizes, lower)
            high = box(design, sizes, upper)
            channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
            width = channel[3] - channel[1]
            print(f"check: channel {lower} to {upper} is {width:.2f} um wide")
            if width > 12.0 + 1e-6:
                problems.append(f"channel {lower} to {upper} is {width:.2f} um wide, over 12 um")
            logic = 0
            for name, (master, *_rest) in components.items():
                if name in macros or master not in sizes:
                    continue
                if overlaps(box(design, sizes, name), channel) and not master.startswith(REPEATERS):
                    logic += 1
            print(f"check: channel {lower} to {upper} holds {logic} cells other than repeaters")
    return problems


def on_segment(point, start, end, tolerance=1.0):
    x, y = point
    (x1, y1), (x2, y2) = start, end
    if abs(x1 - x2) < 1e-6:
        return abs(x - x1) <= tolerance and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance
    return abs(y - y1) <= tolerance and min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance


def check_pins(level, design):
    problems = []
    points = design["die"]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}

    if level == "dde_top":
        corner = inner_corner(points)
        if not corner:
            return ["the top's die is not an L"]
        cx, cy = corner
        edges = {
            "west": ((west, south), (west, cy)),
            "south": ((west, south), (cx, south)),
            "notch": [((cx, cy), (east, cy)), ((cx, cy), (cx, north))],
        }
        rules = (("ingest_", "west"), ("csr_", "west"), ("pass_", "south"), ("desc_", "south"),
                 ("place_", "south"), ("rb_", "notch"))
        for name, pin in signal.items():
            for prefix, edge in rules:
                if not name.startswith(prefix):
                    continue
                segments = edges[edge] if isinstance(edges[edge], list) else [edges[edge]]
                if not any(on_segment(pin["location"], *segment) for segment in segments):
                    problems.append(f"{name} at {pin['location']} is off the {edge} edge")
                elif edge == "notch" and abs(pin["location"][0] - cx) + abs(pin["location"][1] - cy) > NEAR_CORNER_UM:
                    problems.append(f"{name} is over {NEAR_CORNER_UM} um from the inside corner")
    elif level == "dde_bank":
        # The clock pin stands below the middle of the registers, where the
        # bank's clock tree starts, and every other port at the east end.
        for name, pin in signal.items():
            x, y = pin["location"]
            if abs(y - south) > 1.0:
                problems.append(f"{name} is off the port edge (south)")
            elif name == "clk":
                if abs(x - (west + east) / 2) > 0.1 * (east - west):
                    problems.append(f"clk at x {x:.2f} is not within 10% of the bank's width of its middle")
            elif x < (west + east) / 2:
                problems.append(f"{name} at x {x:.2f} is off the port edge's east end")
    else:
        for name, pin in signal.items():
            if not name.startswith("rb_"):
                continue
            x, y = pin["location"]
            if abs(y - north) > 1.0 and abs(x - east) > 1.0:
                problems.append(f"{name} is on neither the north nor the east edge")
            elif x < (west + east) / 2 or y < (south + north) / 2:
                problems.append(f"{name} at ({x:.2f}, {y:.2f}) is outside the north-east quarter")
    return problems


def check_orientation(level, design):
    problems = []
    components = design["components"]
    if level == "dde_top":
        corner = inner_corner(design["die"])
        banks = {name: value for name, value in components.items() if value[0] == "dde_bank"}
        if len(banks) != 4:
            problems.append(f"{len(banks)} banks, not 4")
        for name, (_master, x, y, orient) in sorted(banks.items()):
            if y >= corner[1] - 1e-6:
                arm, wanted = "north", "N"
            elif x >= corner[0] - 1e-6:
                arm, wanted = "east", "S"
            else:
                problems.append(f"{name} is in neither arm")
                continue
            if orient != wanted:
                problems.append(f"{name} in the {arm} arm is {orient}, not {wanted}")
        for name, (master, _x, _y, orient) in components.items():
            if master == "dde_verify" and orient != "N":
                problems.append(f"{name} is {orient}, not N")
    elif level == "dde_bank":
        rams = [(y, x, orient, name) for name, (master, x, y, orient) in components.items()
                if master.startswith("fakeram")]
        rows = {}
        for y, x, orient, name in rams:
            rows.setdefault(round(y, 3), []).append((x, orient, name))
        for row in rows.values():
            row.sort()
            if len(row) % 2:
                problems.append(f"an SRAM row of {len(row)} has one without a pair")
            # Face both pin edges into the channel, the pair upright or upside down
            for (_x1, left, first), (_x2, right, second) in zip(row[0::2], row[1::2]):
                if (left, right) not in (("FN", "N"), ("S", "FS")):
                    problems.append(f"pair {first} and {second} is {left} and {right}, not FN and N or S and FS")
        print(f"check: {len(rams)} SRAMs in {len(rows)} row(s)")
    return problems


def trace_chain(design, chain, partitions):
    """Follow chain i from scan_in[i] to scan_out[i] through flops, latches,
    buffers and partitions"""
    nets = design["nets"]
    components = design["components"]
    by_pin = {}
    for net, members in nets.items():
        for member in members:
            by_pin[member] = net
    start = by_pin.get(("PIN", f"scan_in[{chain}]"))
    if start is None:
        return None, [f"scan_in[{chain}] drives no net"]
    flops = []
    net = start
    seen = set()
    while True:
        if net in seen:
            return flops, [f"chain {chain} loops at net {net}"]
        seen.add(net)
        frontier = [net]
        found = []
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("end", pin, None))
                    continue
                master = components[inst][0]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst, "QN" if (inst, "QN") in by_pin else "Q"))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", inst, "Q"))
                elif master in partitions and pin == f"scan_in[{chain}]":
                    found.append(("partition", inst, f"scan_out[{chain}]"))
                elif master in partitions and pin.startswith("scan_in["):
                    return flops, [f"chain {chain} enters {inst} at {pin}"]
                elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                    following = by_pin.get((inst, "Y"))
                    if following:
                        frontier.append(following)
        if len(found) != 1:
            return flops, [f"chain {chain} forks or stops after {len(flops)} links at net {net}: {found[:3]}"]
        kind, inst, output = found[0]
        if kind == "end":
            if inst != f"scan_out[{chain}]":
                return flops, [f"chain {chain} ends at {inst}"]
            return flops, []
        flops.append((kind, inst))
        net = by_pin.get((inst, output))
        if net is None:
            return flops, [f"chain {chain} stops at {inst}/{output}"]


def check_scan(level, design, settings, settings_path):
    problems = []
    count = int(setting(settings, "scan_chains", settings_path))
    sync = setting(settings, "scan_sync_pattern", settings_path)
    if count != CHAINS:
        problems.append(f"{count} scan chains set, not {CHAINS}")
    for direction in ("scan_in", "scan_out"):
        ports = [name for name in design["pins"] if name.startswith(direction + "[")]
        if len(ports) != CHAINS:
            problems.append(f"{len(ports)} {direction} ports, not {CHAINS}")
    partitions = {"dde_bank", "dde_verify"} if level == "dde_top" else set()
    on_chains = set()
    for chain in range(CHAINS):
        links, errors = trace_chain(design, chain, partitions)
        problems.extend(errors)
        if links is None:
            continue
        flops = [inst for kind, inst in links if kind == "flop"]
        blocks = [inst for kind, inst in links if kind == "partition"]
        print(f"check: chain {chain} has {len(flops)} flops and {len(blocks)} partitions")
        for inst in flops:
            if inst in on_chains:
                problems.append(f"{inst} is on two chains")
            on_chains.add(inst)
        if level == "dde_top" and len(blocks) != 5:
            problems.append(f"chain {chain} passes {len(blocks)} partitions, not 5")
        if not errors and flops and fnmatch.fnmatchcase(flops[-1], sync):
            problems.append(f"chain {chain} ends on {flops[-1]}, a synchronizer's first stage")
    # Spare flops stay off the chains by design
    scan_flops = {name for name, (master, *_rest) in design["components"].items()
                  if master.startswith("SDF") and not name.startswith("spare_g")}
    missing = scan_flops - on_chains
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return problems


def check_layers(design, settings, settings_path, limits):
    problems = []
    top = layer_number(limits["top_layer"])
    supply = layer_number(limits["top_supply_layer"])
    for name in ("signal_layers", "clock_layers"):
        upper = setting(settings, name, settings_path).split("-")[-1]
        if layer_number(upper) > top:
            problems.append(f"{name} reach {upper}, above {limits['top_layer']}")
    for name, pin in design["pins"].items():
        ceiling = supply if pin["supply"] else top
        for layer in pin["layers"]:
            if layer_number(layer) > ceiling:
                problems.append(f"pin {name} is on {layer}")
    for name, layers in design["wire_layers"].items():
        for layer in layers:
            if layer_number(layer) > top:
                problems.append(f"net {name} is routed on {layer}")
    for layer in design["special_layers"]:
        if layer_number(layer) > supply:
            problems.append(f"the supply grid uses {layer}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_path", help="placed DEF; default build/LEVEL/place.def")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    os.chdir(arguments.root)
    level = arguments.level
    def_path = arguments.def_path or f"build/{level}/place.def"
    settings_path = f"flow/{level}.tcl"
    limits_path = f"signoff/{level}.limits.toml"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

    checker = Checker()
    try:
        print(f"check: reading {def_path}")
        settings = read_settings(settings_path)
        limits = tomllib.loads(read_text(limits_path)).get("routing")
        if not limits or "top_layer" not in limits or "top_supply_layer" not in limits:
            raise CheckError(f"{limits_path} has no [routing] layers")
        lefs = [os.path.join(platform, path) for path in CELL_LEFS]
        if level == "dde_top":
            lefs += [f"build/{partition}/views/{partition}.lef" for partition in ("dde_bank", "dde_verify")]
        sizes = read_lef_sizes(lefs)
        design = read_def(def_path)
    except (CheckError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    steps = (
        ("utilization", lambda: check_utilization(level, design, sizes, settings, settings_path)),
        ("keep-outs", lambda: check_keepouts(level, design, sizes, settings, settings_path)),
        ("pin sides", lambda: check_pins(level, design)),
        ("macro orientation", lambda: check_orientation(level, design)),
        ("scan chains", lambda: check_scan(level, design, settings, settings_path)),
        ("routing layers", lambda: check_layers(design, settings, settings_path, limits)),
    )
    for name, step in steps:
        try:
            checker.check(name, step())
        except (CheckError, KeyError, ValueError, IndexError, TypeError) as error:
            checker.check(name, [f"cannot run: {error!r}"])
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 0 if checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
