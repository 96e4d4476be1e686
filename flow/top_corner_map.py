# Congestion maps of the inside corner

import os
import re
import struct
import sys
import zlib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
PARTITION_LEFS = ["build/dde_bank/views/dde_bank.lef", "build/dde_verify/views/dde_verify.lef"]

# Area drawn, in um, and pixels per um
AREA = (120.0, 180.0, 400.0, 340.0)
SCALE = 4
BIN = 2.0

NOTCH = (0, 0, 0)
CORE = (28, 32, 44)
PARTITION = (150, 175, 200)
FENCE = (90, 160, 90)
HORIZONTAL = (255, 60, 40)
VERTICAL = (255, 220, 40)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = []
    components = []
    regions = []
    section = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith(("COMPONENTS", "REGIONS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
            elif section == "REGIONS":
                for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    regions.append([float(value) / units for value in box])
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die, components, regions


def read_markers(path):
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion\n.*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
               r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = []
    for match in re.finditer(pattern, text):
        direction, _, _, congestion, x0, y0, x1, y1 = match.groups()
        markers.append((direction, int(congestion), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    return markers


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def draw(build, out):
    report = os.path.join(build, "reports", "route_congestion_eco.rpt")
    die, components, regions = read_def(os.path.join(build, "route.def"))
    markers = read_markers(report)
    sizes = macro_sizes([os.path.join(PLATFORM, name) for name in CELL_LEFS] + PARTITION_LEFS)
    left, bottom, right, top = AREA
    width = int((right - left) * SCALE)
    height = int((top - bottom) * SCALE)

    def pixel(x, y):
        return int((x - left) * SCALE), int((top - y) * SCALE)

    # Paint the die and the notch
    pixels = bytearray(width * height * 3)
    for row in range(height):
        y = top - (row + 0.5) / SCALE
        for column in range(width):
            x = left + (column + 0.5) / SCALE
            colour = CORE if inside(die, x, y) else NOTCH
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def fill(x0, y0, x1, y1, colour, blend=1.0):
        column0, row1 = pixel(x0, y0)
        column1, row0 = pixel(x1, y1)
        for row in range(max(row0, 0), min(row1, height)):
            for column in range(max(column0, 0), min(column1, width)):
                index = (row * width + column) * 3
                for channel in range(3):
                    pixels[index + channel] = int(pixels[index + channel] * (1 - blend) + colour[channel] * blend)

    def outline(x0, y0, x1, y1, colour):
        fill(x0, y0, x1, y0 + 1 / SCALE, colour)
        fill(x0, y1 - 1 / SCALE, x1, y1, colour)
        fill(x0, y0, x0 + 1 / SCALE, y1, colour)
        fill(x1 - 1 / SCALE, y0, x1, y1, colour)

    # Shade the standard cells by their density in small bins
    density = {}
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")) or master.startswith("dde_"):
            continue
        cell_width, cell_height = sizes[master]
        key = (int(x // BIN), int(y // BIN))
        density[key] = density.get(key, 0.0) + cell_width * cell_height / (BIN * BIN)
    for (column, row), share in density.items():
        level = min(share, 1.0)
        fill(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN, (255, 255, 255), 0.75 * level)

    # Draw the partitions and the fences
    for name, master, x, y, orient in components:
        if master in ("dde_bank", "dde_verify"):
            macro_width, macro_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            fill(x, y, x + macro_width, y + macro_height, PARTITION, 0.85)
            outline(x, y, x + macro_width, y + macro_height, (230, 230, 230))
    for box in regions:
        outline(*box, FENCE)

    # Mark each overflowed edge, larger for a larger overflow
    for direction, congestion, x, y in markers:
        colour = HORIZONTAL if direction == "Horizontal" else VERTICAL
        reach = 0.6 + 0.4 * congestion
        fill(x - reach, y - reach, x + reach, y + reach, colour)

    write_png(out, width, height, pixels)
    near = sum(1 for marker in markers if 215 <= marker[2] <= 285 and 250 <= marker[3] <= 330)
    print(f"map: {out} from {report}, {len(markers)} markers, {near} around C")


# Write doc/images/top_corner_before.png and top_corner_after.png
# Each build folder needs its route.def and the route stage's last congestion
# report, reports/route_congestion_eco.rpt.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: top_corner_map.py BEFORE_BUILD AFTER_BUILD")
    os.makedirs("doc/images", exist_ok=True)
    draw(sys.argv[1], "doc/images/top_corner_before.png")
    draw(sys.argv[2], "doc/images/top_corner_after.png")


if __name__ == "__main__":
    main()
