#!/usr/bin/env python3
# Partition port budgets against flat timing

import argparse
import re
import sys

PARTITIONS = {"u_bank*": "dde_bank", "u_verify*": "dde_verify"}
BUDGET_LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -max (\d+) \[get_ports \{([^}]+)\}\]$")


class Unreadable(Exception):
    pass


def read_budgets(path):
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
                raise Unreadable(f"{path} line {number} is not understood: {line}")
            pattern = match.group(3)
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            budgets.append((match.group(1), pattern, regex, float(match.group(2))))
    if not budgets:
        raise Unreadable(f"{path} has no budget")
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
    parser.add_argument("table", help="budgets.txt of a flat timing run")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL_budgets.sdc")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        budgets = {partition: read_budgets(f"{args.constraints}/{partition}_budgets.sdc")
                   for partition in sorted(set(PARTITIONS.values()))}
    except Unreadable as error:
        print(f"budgets: cannot run, {error}")
        print("budgets: FAIL")
        return 1

    misses = 0
    unmatched = 0
    worst = {}
    for partition, port, direction, outside in rows:
        matches = [entry for entry in budgets[partition]
                   if entry[0] == direction and (entry[2].match(port) or entry[2].match(port + "[0]"))]
        if not matches:
            print(f"budgets: FAIL {partition} {direction} {port} has no budget")
            unmatched += 1
            continue
        budget = min(entry[3] for entry in matches)
        margin = budget - outside
        if partition not in worst or margin < worst[partition][0]:
            worst[partition] = (margin, port, outside, budget)
        if outside > budget:
            print(f"budgets: FAIL {partition} {direction} {port} takes {outside:.1f} ps outside, over its {budget:.0f} ps")
            misses += 1
    for partition, (margin, port, outside, budget) in sorted(worst.items()):
        print(f"budgets: {partition} least margin {margin:.1f} ps at {port} ({outside:.1f} of {budget:.0f} ps)")
    print(f"budgets: {len(rows)} ports, {misses} over their budgets, {unmatched} without a budget")
    if misses or unmatched:
        print("budgets: FAIL")
        return 1
    print("budgets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
