#!/usr/bin/env python3
# Top clock distribution estimate

import gzip
import math
import os
import sys

library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
library_files = {
    "buffer": "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
}

# Wires in ohm and fF per um
# M6 and M7 from the platform's layer table, averaged, with the trunk's
# double width halving the resistance. The wider spacing is taken to offset
# the larger plate capacitance.
trunk_wire = (12.2 / 2, 0.162)

# Loads in fF
input_load = {"BUFx16f": 2.26, "BUFx16f": 2.27}
gate_clock_input = 2.13
flop_clock_input = 0.46
bank_clock_pin = 2.26
verify_clock_pin = 2.26

# Partition insertion at SS from the partitions' slow views (least, most)
view_insertion = {"dde_bank": (117.7, 208.3), "dde_verify": (171.4, 223.2)}

def read_cell(text, cell, pin, related):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        sys.exit("clock_plan: no cell %s in the library" % cell)
    end = text.find("\n  cell (", start + 10)
    body = text[start:end]
    pin_start = body.find("pin (%s)" % pin)
    arc = body[body.find('related_pin : "%s"' % related, pin_start):]
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        position = arc.find(kind + " (")
        block = arc[position:arc.find(");", arc.find("values", position)) + 2]
        slews = [float(v) for v in block.split('index_1 ("')[1].split('"')[0].split(",")]
        loads = [float(v) for v in block.split('index_2 ("')[1].split('"')[0].split(",")]
        rows = block.split("values (")[1].split(");")[0]
        values = [[float(v) for v in row.split(",")] for row in rows.replace("\\", "").split('"')[1::2]]
        tables[kind] = (slews, loads, values)
    return tables


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def open_library(name):
    path = os.path.join(library_dir, library_files[name])
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


buffer_text = open_library("buffer")
cells = {
    "BUFx16f": read_cell(buffer_text, "BUFx16f_ASAP7_75t_L", "Y", "A"),
}


def stage(cell, slew, wire_um, pin_load, wire=trunk_wire):
    ohms, farads = wire
    load = farads * wire_um + pin_load
    tables = cells[cell]
    delay = (lookup(tables["cell_rise"], slew, load) + lookup(tables["cell_fall"], slew, load)) / 2
    edge = (lookup(tables["rise_transition"], slew, load) + lookup(tables["fall_transition"], slew, load)) / 2
    elmore = ohms * wire_um * (farads * wire_um / 2 + pin_load) * 1e-3
    far_edge = math.hypot(edge, 2.2 * elmore)
    return delay + elmore, far_edge


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Distribution from the clk port
# Each buffer drives its loads through a shared run to a junction and a
# straight run to each. A load is another buffer or a partition's clock
# pin. A buffer without loads is a tap, whose leaf tree the tree builder
# makes, so the estimate ends at its input.
# The port's BUFx4 driver, as the constraints set it, gives 3.7 ps and a
# 15.8 ps edge at the first buffer.
port = (0.0, 225.0)
port_arrival = 3.7
port_edge = 15.8
pins = {
    "u_verify": ((127.44, 187.97), verify_clock_pin, "dde_verify"),
    "u_bank0": ((182.40, 329.67), bank_clock_pin, "dde_bank"),
    "u_bank1": ((182.40, 470.34), bank_clock_pin, "dde_bank"),
    "u_bank2": ((337.58, 128.71), bank_clock_pin, "dde_bank"),
    "u_bank3": ((337.58, 269.38), bank_clock_pin, "dde_bank"),
}
buffers = {
    "port": ((3.0, 225.0), "BUFx16f", (112.0, 240.0),
             ["west_south", "west", "west_bank3", "west_east", "west_north"]),
    "west_north": ((112.4, 252.0), "BUFx16f", (182.4, 322.0), ["north", "tap_north"]),
    "west_east": ((112.4, 250.0), "BUFx16f", None, ["east_verify"]),
    "west_bank3": ((112.4, 244.0), "BUFx16f", None, ["east"]),
    "west_south": ((112.4, 228.0), "BUFx16f", (198.0, 142.0), ["south", "tap_south"]),
    "west": ((112.4, 236.0), "BUFx16f", None, ["u_verify", "tap_csr"]),
    "north": ((182.4, 325.7), "BUFx16f", None, ["u_bank0", "north_channel"]),
    "north_channel": ((182.4, 464.3), "BUFx16f", None, ["u_bank1"]),
    "east_verify": ((178.6, 261.8), "BUFx16f", None, ["tap_strip"]),
    "east": ((264.0, 277.4), "BUFx16f", None, ["u_bank3"]),
    "south": ((199.7, 140.5), "BUFx16f", None, ["south_channel"]),
    "south_channel": ((337.6, 134.7), "BUFx16f", None, ["u_bank2"]),
    "tap_north": ((185.4, 319.7), "BUFx16f", None, []),
    "tap_strip": ((280.0, 292.0), "BUFx16f", None, []),
    "tap_south": ((195.7, 144.5), "BUFx16f", None, []),
    "tap_csr": ((32.0, 62.0), "BUFx16f", None, []),
}


def load_of(name):
    if name in pins:
        return pins[name][0], pins[name][1]
    return buffers[name][0], input_load[buffers[name][1]]


def walk(name, arrival, slew, levels, results):
    position, cell, junction, loads = buffers[name]
    if not loads:
        results["tap " + name[4:]] = (levels, arrival, slew)
        return
    if junction is None:
        junction = position
    ohms, per_um = trunk_wire
    shared = distance(position, junction)
    wire = shared
    pin_load = 0.0
    for load in loads:
        where, farads = load_of(load)
        wire += distance(junction, where)
        pin_load += farads
    delay, edge = stage(cell, slew, wire, pin_load)
    elmore_all = ohms * wire * (per_um * wire / 2 + pin_load) * 1e-3
    for load in loads:
        where, farads = load_of(load)
        run = distance(junction, where)
        # The shared run carries every load, the own run only this one
        elmore_own = (ohms * shared * (per_um * wire - per_um * shared / 2 + pin_load)
                      + ohms * run * (per_um * run / 2 + farads)) * 1e-3
        at = arrival + delay - elmore_all + elmore_own
        if load in pins:
            results["pin " + load] = (levels + 1, at, edge)
        else:
            walk(load, at, edge, levels + 1, results)


def main():
    results = {}
    walk("port", port_arrival, port_edge, 0, results)
    print("%-18s %6s %9s %9s" % ("end", "levels", "arrival", "edge"))
    for key, value in results.items():
        print("%-18s %6d %9.1f %9.1f" % (key, value[0], value[1], value[2]))
    print()
    print("%-18s %9s %9s" % ("partition regs", "least", "most"))
    for key, value in results.items():
        if key.startswith("pin"):
            level = pins[key[4:]][2]
            least, most = view_insertion[level]
            print("%-18s %9.1f %9.1f" % (key[4:], value[1] + least, value[1] + most))


main()
