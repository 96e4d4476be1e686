#!/usr/bin/env python3
# Spare cell groups of a placed level

import argparse
import bisect
import os
import re
import sys

from check_layout import CELL_LEFS, PARTITIONS, LayoutError, read_text, section, statements

PREFIX = re.compile(r"^(spare_g\d+)_")
REACH_UM = 100.0
SAMPLE_UM = 5.0
GROUP_SPAN_UM = 30.0

# Kinds that every group must hold, by master
KINDS = (
    ("flop", re.compile(r"^SDFH")),
    ("nand", re.compile(r"^NAND2")),
    ("nor", re.compile(r"^NOR2")),
    ("aoi", re.compile(r"^(AOI22|OAI22)")),
    ("and", re.compile(r"^AND2")),
    ("inverter", re.compile(r"^INV")),
    ("buffer", re.compile(r"^BUFx")),
    ("hold", re.compile(r"^HB")),
    ("tie", re.compile(r"^TIE(LO|HI)")),
)


# Read sites, cell sizes and signal pin directions from the LEF files
def read_lefs(paths):
    cells = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise LayoutError(f"LEF macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M)
                pins[pin] = direction.group(1) if direction else "INPUT"
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return cells, sites


# Turn each row into its box, one site high for every step up
def row_boxes(design, sites):
    boxes = []
    for site, x, y, width, count_y, step_y in design["rows"]:
        if site not in sites:
            raise LayoutError(f"no LEF site {site}")
        height = sites[site][1]
        boxes.append((x, y, x + width, y + (count_y - 1) * step_y + height))
    design["rows"] = boxes


# Read rows, components, pins and net connections of a DEF
def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not design or not units:
        raise LayoutError("DEF has no DESIGN or UNITS")
    scale = float(units.group(1))

    rows = []
    for row in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", row)
        if not match:
            raise LayoutError(f"unread row: {row}")
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((site, x / scale, y / scale, count_x * step_x / scale, count_y, step_y / scale))
    if not rows:
        raise LayoutError("DEF has no rows")

    count, body = section(text, "COMPONENTS")
    components = {}
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise LayoutError(f"unread component: {statement[:80]}")
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        status, x, y, orientation = place.groups() if place else ("UNPLACED", 0, 0, "N")
        components[name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orientation)
    if len(components) != count:
        raise LayoutError(f"COMPONENTS announces {count} and holds {len(components)}")

    _, body = section(text, "PINS")
    inputs = set()
    for statement in statements(body):
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if net and direction and direction.group(1) in ("INPUT", "INOUT"):
            inputs.add(net.group(1).replace("\\", ""))

    _, body = section(text, "NETS")
    nets = {}
    for statement in statements(body):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(component.replace("\\", ""), pin) for component, pin in
                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return {"level": design.group(1), "rows": rows, "components": components, "inputs": inputs, "nets": nets}


def box_of(cells, component):
    master, _, x, y, orientation = component
    width, height = cells[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Find the groups by prefix and by place
def find_groups(design, cells):
    groups = {}
    for name, component in design["components"].items():
        match = PREFIX.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    problems = []
    found = {}
    for group in sorted(groups):
        members = groups[group]
        boxes = []
        for name in members:
            component = design["components"][name]
            if component[0] not in cells:
                raise LayoutError(f"no LEF view of {component[0]} ({name})")
            if component[1] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {component[1]}, not FIXED")
            boxes.append(box_of(cells, component))
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        if right - left + top - bottom > GROUP_SPAN_UM:
            problems.append(f"{group} spreads over {right - left:.1f} x {top - bottom:.1f} um")
        found[group] = {"members": sorted(members), "centre": ((left + right) / 2, (bottom + top) / 2),
                        "box": (left, bottom, right, top)}
    return found, problems


# Every group holds each kind, and buffers of two strengths
def check_kinds(design, groups):
    problems = []
    for group, data in groups.items():
        masters = [design["components"][name][0] for name in data["members"]]
        data["kinds"] = {kind: sorted(master for master in masters if pattern.match(master)) for kind, pattern in KINDS}
        for kind, members in data["kinds"].items():
            if not members:
                problems.append(f"{group} has no {kind}")
        if len(set(data["kinds"]["buffer"])) == 1:
            problems.append(f"{group} has buffers of one strength only, {data['kinds']['buffer'][0]}")
        data["complete"] = not any(problem.startswith(f"{group} ") for problem in problems)
    return problems


# Every spare input is on a net with a driver
def check_inputs(design, cells, groups):
    pin_nets = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component == "PIN":
                if pin.replace("\\", "") in design["inputs"]:
                    drivers[net] = True
                continue
            master = design["components"].get(component, (None,))[0]
            if master in cells and cells[master]["pins"].get(pin) in ("OUTPUT", "INOUT"):
                drivers[net] = True
    for net in design["inputs"]:
        drivers[net] = True
    problems = []
    checked = 0
    for group, data in groups.items():
        for name in data["members"]:
            master = design["components"][name][0]
            for pin, direction in sorted(cells[master]["pins"].items()):
                if direction != "INPUT":
                    continue
                checked += 1
                net = pin_nets.get((name, pin))
                if net is None:
                    problems.append(f"{name}/{pin} floats, it has no net")
                    data["complete"] = False
                elif not drivers.get(net):
                    problems.append(f"{name}/{pin} floats, net {net} has no driver")
                    data["complete"] = False
    print(f"check_spares: {checked} spare inputs checked")
    return problems


# Every row point lies within reach of a complete group
def check_reach(design, cells, groups, reach):
    macros = [box_of(cells, component) for component in design["components"].values()
              if component[0] in cells and (component[0].startswith("fakeram") or component[0] in PARTITIONS)]
    rows_at = {}
    for left, bottom, right, top in design["rows"]:
        rows_at.setdefault((bottom, top), []).append((left, right))
    bands = sorted(rows_at)
    starts = [bottom for bottom, _ in bands]
    centres = [data["centre"] for data in groups.values() if data["complete"]]
    if not centres:
        return ["no complete group"]
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    top = max(row[3] for row in design["rows"])
    points = 0
    worst = (-1.0, None)
    far = []
    y = bottom + SAMPLE_UM / 2
    while y < top:
        index = bisect.bisect_right(starts, y) - 1
        spans = rows_at[bands[index]] if index >= 0 and bands[index][0] <= y < bands[index][1] else []
        x = left + SAMPLE_UM / 2
        while x < right:
            if any(low <= x < high for low, high in spans) and \
                    not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in macros):
                points += 1
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                if distance > worst[0]:
                    worst = (distance, (x, y))
                if distance > reach:
                    far.append((distance, x, y))
            x += SAMPLE_UM
        y += SAMPLE_UM
    if points == 0:
        return ["no row point sampled"]
    distance, (x, y) = worst
    print(f"check_spares: {points} row points on a {SAMPLE_UM:.0f} um grid, the farthest ({x:.1f}, {y:.1f}) "
          f"{distance:.1f} um from a complete group (at most {reach:.0f} um)")
    return [f"row point ({x:.1f}, {y:.1f}) lies {distance:.1f} um from the nearest complete group"
            for distance, x, y in sorted(far, reverse=True)]


# Table of the groups for the integration notes
def write_table(design, groups, path):
    level = design["level"]
    rows = [f"   * - ``{group}``\n     - {data['centre'][0]:.1f}\n     - {data['centre'][1]:.1f}\n"
            f"     - {len(data['members'])}" for group, data in sorted(groups.items())]
    text = (f".. list-table:: Spare groups of ``{level}``, centres in um\n"
            "   :header-rows: 1\n   :widths: 16 12 12 10\n\n"
            "   * - Group\n     - x\n     - y\n     - Cells\n" + "\n".join(rows) + "\n")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"check_spares: table of {len(groups)} groups written to {path}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a placed or final level.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions, in place of the views beside the DEF")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="farthest a row point may lie from a group, um")
    parser.add_argument("--table", help="write the groups as a reStructuredText table to this file")
    args = parser.parse_args()

    print(f"check_spares: reading {args.def_file}")
    try:
        design = read_def(args.def_file)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in CELL_LEFS] + args.lef
        if design["level"] == "dde_top" and not args.lef:
            folder = os.path.dirname(os.path.abspath(args.def_file))
            lefs += [os.path.join(folder, "..", name, "views", f"{name}.lef") for name in PARTITIONS]
        cells, sites = read_lefs(lefs)
        row_boxes(design, sites)
        groups, problems = find_groups(design, cells)
    except (LayoutError, OSError, ValueError) as error:
        print(f"check_spares: cannot run: {error}")
        print("check_spares: FAIL")
        return 1
    spares = sum(len(data["members"]) for data in groups.values())
    print(f"check_spares: {design['level']}, {len(design['components'])} components, {len(design['rows'])} rows, "
          f"{len(groups)} spare groups of {spares} cells")
    if not groups:
        problems.append("no spare group")

    failed = 0
    steps = (
        ("placement", lambda: problems),
        ("kinds", lambda: check_kinds(design, groups)),
        ("inputs", lambda: check_inputs(design, cells, groups)),
        ("reach", lambda: check_reach(design, cells, groups, args.reach)),
    )
    for name, step in steps:
        try:
            found = step()
        except (LayoutError, KeyError, ValueError, IndexError) as error:
            found = [f"cannot run: {error!r}"]
        for problem in found[:10]:
            print(f"check_spares: FAIL {problem}")
        if len(found) > 10:
            print(f"check_spares: and {len(found) - 10} more")
        print(f"check_spares: {name} {'FAILED' if found else 'passed'}")
        failed += bool(found)
    complete = sum(1 for data in groups.values() if data.get("complete"))
    print(f"check_spares: {complete} of {len(groups)} groups complete")
    if args.table:
        write_table(design, groups, args.table)
    print(f"check_spares: {len(steps) - failed} passed, {failed} failed")
    print(f"check_spares: {'FAIL' if failed else 'PASS'} {design['level']} {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
