#!/usr/bin/env python3
# Flow gate verdict

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAMES = r"((?: \S+)*)"
LINES = {
    "level": re.compile(r"^level (\w+)$"),
    "database": re.compile(r"^database (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "modes": re.compile(r"^modes ((?:func|shift)(?: (?:func|shift))*)$"),
    "slack": re.compile(r"^(setup|hold) (func|shift) (slow|fast) (-?\d+\.\d+) (\S+)$"),
    "unconstrained": re.compile(r"^unconstrained (func|shift|every) (\d+)" + NAMES + "$"),
    "unread": re.compile(r"^unread (\d+)" + NAMES + "$"),
    "unmatched": re.compile(r"^unmatched (\d+)$"),
    "unrouted": re.compile(r"^unrouted (\d+)" + NAMES + "$"),
    "supply": re.compile(r"^supply (\d+)" + NAMES + "$"),
    "drc": re.compile(r"^drc (database|route_report) (\d+)$"),
    "end": re.compile(r"^end$"),
}


class ReportError(Exception):
    pass


# Read the report line by line
# Every line must be understood and every item given once, so a report cut
# short or written by a changed script fails here.
def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}, the gate did not finish")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    items = {}
    for number, line in enumerate(lines, start=1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"line {number} is not understood: {line[:120]}")
        if ("end",) in items:
            raise ReportError(f"line {number} follows the end line")
        key = (kind,) + match.groups()[:{"slack": 3, "unconstrained": 1, "drc": 1}.get(kind, 0)]
        if key in items:
            raise ReportError(f"line {number} repeats {' '.join(key)}")
        items[key] = match.groups()
    if ("end",) not in items:
        raise ReportError("the report has no end line, the gate stopped early")
    return items


# List the items that the level's constraints call for
def expected_items(level, constraints):
    if not os.path.isfile(os.path.join(constraints, f"{level}.sdc")):
        raise ReportError(f"no constraints of {level} in {constraints}")
    modes = ["func"]
    if os.path.isfile(os.path.join(constraints, f"{level}_shift.sdc")):
        modes.append("shift")
    keys = [("level",), ("database",), ("parasitics",), ("modes",)]
    for mode in modes:
        keys += [("slack", "setup", mode, "slow"), ("slack", "hold", mode, "fast"), ("unconstrained", mode)]
    keys += [("unconstrained", "every"), ("unread",), ("unmatched",), ("unrouted",), ("supply",),
             ("drc", "database"), ("drc", "route_report")]
    return modes, keys


# Read the open misses of the pending list
def read_pending(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows.append(fields[0])
    return rows


def judge(items, modes):
    misses = []

    for mode in modes:
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            slack, endpoint = items[("slack", check, mode, corner)][3:5]
            figure = f"{float(slack):.1f} ps at {corner}, {endpoint}"
            misses.append((f"{check}_{mode}", float(slack) < 0, figure))

    for mode in modes:
        count, names = items[("unconstrained", mode)][1:3]
        print(f"flow: {mode} leaves {count} endpoints unconstrained{names}")
    count, names = items[("unread",)]
    print(f"flow: {count} input ports drive nothing and end no path{names}")
    count, names = items[("unconstrained", "every")][1:3]
    misses.append(("unconstrained", int(count) > 0, f"{count} endpoints in every mode{names}"))

    count = items[("unmatched",)][0]
    misses.append(("unmatched", int(count) > 0, f"{count} constraint warnings of objects not found"))

    count, names = items[("unrouted",)]
    misses.append(("unrouted", int(count) > 0, f"{count} nets{names}"))

    count, names = items[("supply",)]
    misses.append(("supply", int(count) > 0, f"{count} supply pins{names}"))

    database = int(items[("drc", "database")][1])
    reported = int(items[("drc", "route_report")][1])
    misses.append(("drc", max(database, reported) > 0,
                   f"{database} markers in the database, {reported} in the route report"))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Judge the flow gate's report of one level")
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    args = parser.parse_args()

    try:
        modes, keys = expected_items(args.level, args.constraints)
        items = read_report(args.report)
        missing = [" ".join(key) for key in keys if key not in items]
        if missing:
            raise ReportError(f"the report has no {', '.join(missing)}")
        if items[("level",)][0] != args.level:
            raise ReportError(f"the report is of {items[('level',)][0]}, not {args.level}")
        if items[("modes",)][0].split() != modes:
            raise ReportError(f"the report times {items[('modes',)][0]}, the constraints give {' '.join(modes)}")
        pending = read_pending(args.pending)
    except (ReportError, OSError) as error:
        print(f"flow: {args.level} cannot be judged, {error}")
        print("FAIL")
        return 1

    print(f"flow: {args.level} from {items[('database',)][0]}")
    failed = 0
    open_items = 0
    listed = set()
    for item, missed, figure in judge(items, modes):
        key = f"flow_{args.level}_{item}"
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if not missed:
            verdict = "pass"
        elif rows:
            verdict = "PENDING"
            open_items += 1
            listed.update(rows)
        else:
            verdict = "FAIL"
            failed += 1
        print(f"flow: {verdict} {key} {figure}")

    for row in pending:
        parts = row.split(":")
        if len(parts) == 3 and parts[1] == "flow" and fnmatch.fnmatchcase(args.level, parts[0]) and row not in listed:
            print(f"flow: note, the pending row {row} has no miss under it and can go")

    print(f"flow: {args.level}: {failed} misses not pending, {open_items} pending")
    print("PASS" if failed == 0 else "FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
