#!/usr/bin/env python3
# Clock distribution verdict

import argparse
import sys

# Release 1.1 targets
INSERTION_MAX_PS = 420.0
SPREAD_MAX_PS = 120.0
BANK_TREE_MAX_PS = 150.0

# Release 1.0 reference
# Measured by this check on the release 1.0 layout (commit 8b5b26e, the
# release run's dde_top eco.odb and eco.spef with the partitions' views).
REFERENCE_CLOCK_CELLS = 563
REFERENCE_CLOCK_POWER_W = 8.7421e-03

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("clk", "axil_clk")
PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_verify")


class Unreadable(Exception):
    pass


def pairs(tokens):
    if len(tokens) % 2:
        raise Unreadable(f"odd fields in '{' '.join(tokens)}'")
    return {key: value for key, value in zip(tokens[0::2], tokens[1::2])}


def number(fields, key, where):
    try:
        return float(fields[key])
    except (KeyError, ValueError):
        raise Unreadable(f"no figure {key} in {where}")


def read_sections(path):
    sections = {}
    current = None
    with open(path) as report:
        for line in report:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "section":
                current = {"mode": tokens[1], "corner": tokens[2], "lines": [], "ended": False}
                sections[(tokens[1], tokens[2])] = current
            elif tokens[0] == "end" and current is not None:
                current["ended"] = True
                current = None
            elif current is not None:
                current["lines"].append(tokens)
    return sections


def parse_section(section):
    where = f"{section['mode']} {section['corner']}"
    if not section["ended"]:
        raise Unreadable(f"section {where} has no end, the session stopped early")
    parsed = {"registers": {}, "spares": {}, "gates": {}, "cells": {}, "levels": {}, "partitions": {},
              "boundaries": {}, "power": {}, "latches": []}
    for tokens in section["lines"]:
        kind = tokens[0]
        if kind in ("registers", "spares", "gates") and len(tokens) > 2:
            fields = pairs(tokens[2:])
            parsed[kind][tokens[1]] = fields
        elif kind == "cells":
            parsed["cells"][tokens[1]] = pairs(tokens[2:])
        elif kind == "levels":
            parsed["levels"][(tokens[1], tokens[2])] = pairs(tokens[3:])
        elif kind == "partition":
            parsed["partitions"][tokens[1]] = pairs(tokens[2:])
        elif kind == "boundary":
            parsed["boundaries"][tokens[1]] = pairs(tokens[2:])
        elif kind == "power":
            parsed["power"][tokens[1]] = pairs(tokens[2:])
        elif kind == "latch":
            parsed["latches"].append(tokens[1:])
        elif kind == "unknown_sinks":
            parsed["unknown_sinks"] = tokens[1:]
        elif kind == "registers_reached":
            parsed["reached"] = tokens[1:]
        elif kind == "power_activity":
            parsed["activity"] = " ".join(tokens[1:])

    # Refuse a section that misses a figure
    for clock in CLOCKS:
        registers = parsed["registers"].get(clock)
        if registers is None or number(registers, "count", where) == 0:
            raise Unreadable(f"no {clock} registers found in {where}")
        if number(registers, "untimed", where):
            raise Unreadable(f"{registers['untimed']} {clock} registers without a clock arrival in {where}")
        for kind in ("least", "mean", "most", "spread"):
            number(registers, kind, f"{where} registers {clock}")
        if clock not in parsed["gates"]:
            raise Unreadable(f"no {clock} gates in {where}")
        if clock not in parsed["spares"]:
            raise Unreadable(f"no line of {clock} spare flops in {where}")
        if number(parsed["spares"][clock], "untimed", where):
            raise Unreadable(f"{parsed['spares'][clock]['untimed']} {clock} spare flops without a clock arrival in {where}")
        if (clock, "register") not in parsed["levels"]:
            raise Unreadable(f"no levels of {clock} in {where}")
    for kind in ("buffer", "inverter", "gate"):
        if kind not in parsed["cells"]:
            raise Unreadable(f"no count of clock {kind}s in {where}")
        number(parsed["cells"][kind], "count", where)
        number(parsed["cells"][kind], "area_um2", where)
    if parsed.get("unknown_sinks", ["1"])[0] != "0":
        raise Unreadable(f"the clock reaches cells of no known kind in {where}: {' '.join(parsed['unknown_sinks'][1:])}")
    reached = parsed.get("reached")
    if not reached or reached[0] != reached[1] or reached[0] == "0":
        raise Unreadable(f"the clock walk reached {reached[1] if reached else 0} of "
                         f"{reached[0] if reached else 0} registers in {where}")
    for partition in PARTITIONS:
        if partition not in parsed["partitions"]:
            raise Unreadable(f"no clock pin of {partition} in {where}")
        for key in ("pin_early", "pin_late", "view_least", "view_most", "registers_least", "registers_most"):
            number(parsed["partitions"][partition], key, f"{where} {partition}")
        boundary = parsed["boundaries"].get(partition)
        if boundary is None or number(boundary, "registers", where) == 0:
            raise Unreadable(f"no top registers on the boundary of {partition} in {where}")
        number(boundary, "skew", f"{where} boundary {partition}")
    if section["corner"] == "typical":
        if "clock" not in parsed["power"]:
            raise Unreadable(f"no clock group in the power report of {where}")
        number(parsed["power"]["clock"], "total_w", f"{where} power")
    return parsed


def print_tables(results):
    print("clock: insertion in ps, early least, midway mean, late most (5% derates)")
    header = f"{'mode':6} {'corner':7} {'level':22} {'least':>7} {'mean':>7} {'most':>7} {'spread':>7}"
    print(header)
    for (mode, corner), parsed in results.items():
        for clock in CLOCKS:
            for kind in ("registers", "spares", "gates"):
                fields = parsed[kind][clock]
                if fields.get("count", "0") == "0":
                    continue
                print(f"{mode:6} {CORNER_NAMES[corner]:7} {'top ' + kind + ' ' + clock:22} {float(fields['least']):7.1f} "
                      f"{float(fields['mean']):7.1f} {float(fields['most']):7.1f} {float(fields['spread']):7.1f}")
        for partition in PARTITIONS:
            fields = parsed["partitions"][partition]
            print(f"{mode:6} {CORNER_NAMES[corner]:7} {partition + ' pin':22} {float(fields['pin_early']):7.1f} "
                  f"{'':7} {float(fields['pin_late']):7.1f}")
            print(f"{mode:6} {CORNER_NAMES[corner]:7} {partition + ' view':22} {float(fields['view_least']):7.1f} "
                  f"{'':7} {float(fields['view_most']):7.1f} "
                  f"{float(fields['view_most']) - float(fields['view_least']):7.1f}")
            print(f"{mode:6} {CORNER_NAMES[corner]:7} {partition + ' registers':22} "
                  f"{float(fields['registers_least']):7.1f} {'':7} {float(fields['registers_most']):7.1f} "
                  f"{float(fields['registers_most']) - float(fields['registers_least']):7.1f}")
        for latch in parsed["latches"]:
            print(f"{mode:6} {CORNER_NAMES[corner]:7} latch {' '.join(latch)}")
    print()
    print("clock: skew across each partition boundary in ps, the top's registers against the view's range")
    print(f"{'mode':6} {'corner':7} {'partition':10} {'registers':>9} {'top':>15} {'partition':>15} {'skew':>7}")
    for (mode, corner), parsed in results.items():
        for partition in PARTITIONS:
            fields = parsed["boundaries"][partition]
            top = f"{float(fields['top_least']):.1f}-{float(fields['top_most']):.1f}"
            inside = f"{float(fields['partition_least']):.1f}-{float(fields['partition_most']):.1f}"
            print(f"{mode:6} {CORNER_NAMES[corner]:7} {partition:10} {fields['registers']:>9} {top:>15} "
                  f"{inside:>15} {float(fields['skew']):7.1f}")
    print()
    parsed = results[("func", "typical")]
    print("clock: levels from the port (buffers, inverters and gates)")
    for (clock, kind), fields in parsed["levels"].items():
        print(f"  {clock:8} {kind:9} {fields['least']} to {fields['most']}, histogram {fields['histogram']}")
    print("clock: cells on the top's clock network")
    for kind, fields in parsed["cells"].items():
        print(f"  {kind + 's':9} {int(fields['count']):5d} {float(fields['area_um2']):9.3f} um2")
    for mode in MODES:
        power = results[(mode, "typical")]["power"]
        activity = results[(mode, "typical")].get("activity", "unknown")
        print(f"clock: power at TT in {mode}, clock group {float(power['clock']['total_w']) * 1e3:.3f} mW of "
              f"{float(power['total']['total_w']) * 1e3:.3f} mW, activity {activity}")


def judge(results, arguments):
    misses = []
    for mode in MODES:
        parsed = results[(mode, "slow")]
        for clock in CLOCKS:
            most = float(parsed["registers"][clock]["most"])
            if most > arguments.insertion_max:
                misses.append((f"clock-insertion-top-{clock}",
                               f"insertion at SS in {mode}: the top's {clock} registers reach {most:.1f} ps "
                               f"({parsed['registers'][clock]['most_pin']}), over {arguments.insertion_max:.0f} ps"))
        for partition in PARTITIONS:
            most = float(parsed["partitions"][partition]["registers_most"])
            if most > arguments.insertion_max:
                misses.append((f"clock-insertion-{partition}",
                               f"insertion at SS in {mode}: the registers of {partition} reach {most:.1f} ps "
                               f"through its pin and view, over {arguments.insertion_max:.0f} ps"))
    parsed = results[("func", "slow")]
    for partition in PARTITIONS:
        if not partition.startswith("u_bank"):
            continue
        behind = float(parsed["partitions"][partition]["view_most"])
        if behind > arguments.bank_tree_max:
            misses.append((f"clock-tree-{partition}",
                           f"tree at SS: the latest register of {partition} sees the clock {behind:.1f} ps "
                           f"after its pin, over {arguments.bank_tree_max:.0f} ps"))
    spread = float(results[("func", "slow")]["registers"]["clk"]["spread"])
    if spread > arguments.spread_max:
        misses.append(("clock-spread",
                       f"spread at SS in func: the top's clk registers lie {spread:.1f} ps apart, "
                       f"over {arguments.spread_max:.0f} ps"))
    cells = results[("func", "typical")]["cells"]
    count = int(float(cells["buffer"]["count"]) + float(cells["inverter"]["count"]))
    if count >= arguments.reference_cells:
        misses.append(("clock-cells",
                       f"clock cells: {count} buffers and inverters at the top, "
                       f"not fewer than release 1.0's {arguments.reference_cells}"))
    power = float(results[("func", "typical")]["power"]["clock"]["total_w"])
    if power >= arguments.reference_power:
        misses.append(("clock-power",
                       f"clock power at TT in func: {power * 1e3:.3f} mW, "
                       f"not less than release 1.0's {arguments.reference_power * 1e3:.3f} mW"))
    return misses


def read_pending(path):
    # Rows of the project's own list whose key names a target of this check
    rows = {}
    if path is None:
        return rows
    with open(path) as listing:
        for line in listing:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("clock-"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge the clock report of the top")
    parser.add_argument("report")
    parser.add_argument("--insertion-max", type=float, default=INSERTION_MAX_PS)
    parser.add_argument("--spread-max", type=float, default=SPREAD_MAX_PS)
    parser.add_argument("--bank-tree-max", type=float, default=BANK_TREE_MAX_PS)
    parser.add_argument("--reference-cells", type=int, default=REFERENCE_CLOCK_CELLS)
    parser.add_argument("--reference-power", type=float, default=REFERENCE_CLOCK_POWER_W)
    parser.add_argument("--pending", help="the project's list of open items")
    arguments = parser.parse_args()

    # Read every corner and mode
    try:
        sections = read_sections(arguments.report)
    except OSError as error:
        print(f"clock: cannot run, {error}")
        print("clock: FAIL")
        return 2
    results = {}
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in sections:
                problems.append(f"FAIL cannot read {mode} {corner}: no section in {arguments.report}")
                continue
            try:
                results[(mode, corner)] = parse_section(sections[(mode, corner)])
            except Unreadable as error:
                problems.append(f"FAIL cannot read {mode} {corner}: {error}")
    if problems:
        print("\n".join(problems))
        print("clock: cannot run, the report is incomplete")
        print("clock: FAIL")
        return 2

    print_tables(results)
    print()
    try:
        pending = read_pending(arguments.pending)
    except OSError as error:
        print(f"clock: cannot run, {error}")
        print("clock: FAIL")
        return 2
    failed = 0
    excused = set()
    for key, message in judge(results, arguments):
        if key in pending:
            print(f"PENDING {message} ({key}: {pending[key]})")
            excused.add(key)
        else:
            print(f"FAIL {message}")
            failed += 1

    # Refuse a pending row that excuses nothing
    for key in sorted(set(pending) - excused):
        print(f"FAIL pending row {key} excuses no missed target; remove it")
        failed += 1
    if failed:
        print(f"clock: FAIL, {failed} targets missed")
        return 1
    if excused:
        print(f"clock: PASS with {len(excused)} pending targets")
        return 0
    print("clock: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
