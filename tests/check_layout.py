#!/usr/bin/env python3
# Layout targets of a hardened level

import argparse
import gzip
import os
import re
import sys

SLVT_MAX_PCT = 35.0
UTILIZATION_PCT = (60.0, 75.0)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Read cell sizes from the LEF files
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.S | re.M
        ):
            sizes[name] = (float(width), float(height))
    return sizes


# Read the core and the placed components of a DEF
# The core is the box around the rows and the macros, since rows are cut
# where macros stand.
def read_def(path, sizes):
    text = read_text(path)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = [tuple(int(value) for value in row) for row in re.findall(
        r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise ValueError("no rows")
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    left = min(x for x, _, _, _ in rows)
    bottom = heights[0]
    right = max(x + count * step for x, _, count, step in rows)
    top = heights[-1] + pitch
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = []
    for master, x, y, orientation in re.findall(
        r"^\s*-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
        section.group(1), re.M
    ):
        components.append(master)
        if master.startswith("fakeram") and master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = min(left, int(x))
            bottom = min(bottom, int(y))
            right = max(right, int(x) + round(width * units))
            top = max(top, int(y) + round(height * units))
    placed = len(components)
    total = len(re.findall(r"^\s*-\s+\S+\s+\S+", section.group(1), re.M))
    if placed != total:
        raise ValueError(f"{total - placed} components are not placed")
    core = (right - left) * (top - bottom) / units / units
    return core, components


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share and utilization of a layout.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [
        os.path.join(platform, name)
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")
    ]
    print(f"check_layout: reading {args.def_file}")
    sizes = lef_sizes(lefs)
    core, components = read_def(args.def_file, sizes)

    # Count cells and area
    logic = slvt = 0
    area = 0.0
    unknown = set()
    for master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL.match(master) and not master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        logic += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} masters without a LEF size, such as {sorted(unknown)[0]}")
    if logic == 0:
        failures.append("no logic cells")
    else:
        share = 100.0 * slvt / logic
        print(f"check_layout: {logic} logic cells, {slvt} SLVT, share {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")
        if share > SLVT_MAX_PCT:
            failures.append(f"SLVT share {share:.1f}% over {SLVT_MAX_PCT:.0f}%")
    utilization = 100.0 * area / core
    low, high = UTILIZATION_PCT
    print(f"check_layout: utilization {utilization:.1f}% of {core:.1f} um2 (from {low:.0f}% to {high:.0f}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:.0f}% to {high:.0f}%")

    for failure in failures:
        print(f"check_layout: FAIL {failure}")
    print(f"check_layout: {'FAIL' if failures else 'PASS'} {args.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"check_layout: FAIL cannot read the layout: {error}")
        sys.exit(1)
