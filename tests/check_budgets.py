#!/usr/bin/env python3
# Partition port budgets against flat timing

import argparse
import os
import re
import sys

PARTITIONS = {"u_bank*": "dde_bank", "u_verify*": "dde_verify"}
BUDGET_LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -max (\d+) \[get_ports \{([^}]+)\}\]$")


class Unreadable(Exception):
    pass


# Read the budgets of a generated file, every line of which is one, or the
# budget lines of a level's own constraints, which hold other lines too
def read_budgets(path, every_line=True):
    budgets = []
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = BUDGET_LINE.match(line)
            if not match:
                if every_line:
                    raise Unreadable(f"{path} line {number} is not understood: {line}")
                continue
            for pattern in match.group(3).split():
                regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                budgets.append((match.group(1), pattern, regex, float(match.group(2))))
    if every_line and not budgets:
        raise Unreadable(f"{path} has no budget")
    return budgets


def read_level_budgets(folder, partition):
    budgets = read_budgets(f"{folder}/{partition}_budgets.sdc")
    own = f"{folder}/{partition}.sdc"
    if os.path.exists(own):
        budgets += read_budgets(own, every_line=False)
    return budgets


def read_table(path):
    rows = []
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().split()
        if header != ["partition", "port", "direction", "outside_ps"]:
            raise Unreadable(f"{path} has no header of partition, port, direction, outside_ps")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in PARTITIONS or fields[2] not in ("input", "output"):
                raise Unreadable(f"{path} line {number} is not understood: {line.strip()}")
            try:
                outside = float(fields[3])
            except ValueError:
                raise Unreadable(f"{path} line {number} has no time: {line.strip()}")
            rows.append((PARTITIONS[fields[0]], fields[1], fields[2], outside))
    if not rows:
        raise Unreadable(f"{path} has no port")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold every partition port's time outside to its budget.")
    parser.add_argument("table_in", metavar="table", help="budgets.txt of a flat timing run")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL_budgets.sdc and LEVEL.sdc")
    parser.add_argument("--before", help="folder of the budgets before, for the table")
    parser.add_argument("--table", help="write a table of every port to this reStructuredText file")
    parser.add_argument("--pending", help="the project's list of open items, whose budget- rows excuse ports")
    args = parser.parse_args()

    try:
        rows = read_table(args.table_in)
        budgets = {partition: read_level_budgets(args.constraints, partition)
                   for partition in sorted(set(PARTITIONS.values()))}
        before = {partition: read_level_budgets(args.before, partition)
                  for partition in sorted(set(PARTITIONS.values()))} if args.before else None
    except Unreadable as error:
        print(f"budgets: cannot run, {error}")
        print("budgets: FAIL")
        return 1

    def budget_of(entries, port, direction):
        matches = [entry for entry in entries
                   if entry[0] == direction and (entry[2].match(port) or entry[2].match(port + "[0]"))]
        return min(entry[3] for entry in matches) if matches else None

    # Rows of the project's own list that excuse a port over its budget
    pending = {}
    if args.pending:
        try:
            with open(args.pending, encoding="utf-8") as listing:
                for line in listing:
                    fields = line.split(None, 1)
                    if fields and fields[0].startswith("budget-"):
                        pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
        except OSError as error:
            print(f"budgets: cannot run, cannot read {args.pending}: {error}")
            print("budgets: FAIL")
            return 1
    for key, reason in pending.items():
        if not reason:
            print(f"budgets: FAIL pending row {key} gives no reason")
            return 1
    excused = set()

    misses = 0
    unmatched = 0
    worst = {}
    table = []
    for partition, port, direction, outside in rows:
        budget = budget_of(budgets[partition], port, direction)
        if budget is None:
            print(f"budgets: FAIL {partition} {direction} {port} has no budget")
            unmatched += 1
            continue
        old = budget_of(before[partition], port, direction) if before else None
        table.append((partition, port, direction, old, budget, outside))
        margin = budget - outside
        if partition not in worst or margin < worst[partition][0]:
            worst[partition] = (margin, port, outside, budget)
        if outside > budget:
            key = f"budget-{partition}-{port}"
            if key in pending:
                print(f"budgets: pending {partition} {direction} {port} takes {outside:.1f} ps outside, "
                      f"over its {budget:.0f} ps ({key})")
                excused.add(key)
                continue
            print(f"budgets: FAIL {partition} {direction} {port} takes {outside:.1f} ps outside, over its {budget:.0f} ps")
            misses += 1
    for partition, (margin, port, outside, budget) in sorted(worst.items()):
        print(f"budgets: {partition} least margin {margin:.1f} ps at {port} ({outside:.1f} of {budget:.0f} ps)")
    stale = sorted(set(pending) - excused)
    for key in stale:
        print(f"budgets: FAIL pending row {key} excuses no port over its budget")
    print(f"budgets: {len(rows)} ports, {misses} over their budgets, {len(excused)} more pending, "
          f"{unmatched} without a budget")
    if args.table:
        lines = [
            ".. list-table:: Partition port budgets at SS (ps)",
            "   :header-rows: 1",
            "   :widths: 14 26 12 12 12 12 12",
            "",
            "   * - Partition",
            "     - Port",
            "     - Direction",
            "     - Before",
            "     - Budget",
            "     - Outside",
            "     - Within",
        ]
        for partition, port, direction, old, budget, outside in sorted(table):
            lines += [
                f"   * - ``{partition}``",
                f"     - ``{port}``",
                f"     - {direction}",
                f"     - {old:.0f}" if old is not None else "     - none",
                f"     - {budget:.0f}",
                f"     - {outside:.1f}",
                f"     - {'yes' if outside <= budget else 'no'}",
            ]
        with open(args.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"budgets: table of {len(table)} ports in {args.table}")
    if misses or unmatched or stale:
        print("budgets: FAIL")
        return 1
    if excused:
        print(f"budgets: PASS with {len(excused)} ports pending in {args.pending}")
        return 0
    print("budgets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
