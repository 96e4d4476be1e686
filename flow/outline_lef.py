#!/usr/bin/env python3
# Abstract with the die outline

import argparse
import re
import sys


# Read the die outline from the DEF in microns
def read_outline(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        raise SystemExit(f"outline: {path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise SystemExit(f"outline: {path} has a DIEAREA of {len(points)} points")
    return points


def main():
    parser = argparse.ArgumentParser(description="Replace the abstract's whole-block obstructions by the die outline.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    points = read_outline(args.def_file)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    polygon = "POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in points) + " ;"

    # Swap each obstruction that spans the bounding box for the outline
    # The abstract covers the whole bounding box on every layer it uses,
    # which would close the notch of an L-shaped die.
    replaced = 0
    lines = []
    in_obs = False
    with open(args.lef, encoding="utf-8") as handle:
        for line in handle:
            stripped = line.split()
            if stripped[:1] == ["OBS"]:
                in_obs = True
            elif stripped[:1] == ["END"] and in_obs:
                in_obs = False
            if in_obs and stripped[:1] == ["RECT"] and len(stripped) == 6:
                x0, y0, x1, y1 = map(float, stripped[1:5])
                if x0 <= min(xs) + 0.05 and y0 <= min(ys) + 0.05 and x1 >= max(xs) - 0.05 and y1 >= max(ys) - 0.05:
                    lines.append(line[:len(line) - len(line.lstrip())] + polygon + "\n")
                    replaced += 1
                    continue
            lines.append(line)
    if replaced == 0:
        raise SystemExit(f"outline: {args.lef} has no obstruction over the whole block")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    print(f"outline: {args.out}, {len(points)} corners, {replaced} obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
