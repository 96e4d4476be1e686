#!/usr/bin/env python3
# Flow against sign-off on the worst endpoints

import argparse
import sys


def read(path):
    slacks = {}
    order = []
    try:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    raise SystemExit(f"correlate: {path} line {number} is not understood")
                slacks[fields[0]] = float(fields[1])
                order.append(fields[0])
    except OSError as error:
        raise SystemExit(f"correlate: cannot run, {error}")
    if not order:
        raise SystemExit(f"correlate: {path} has no endpoint")
    return slacks, order


# Take sign-off's worst endpoints from its timing table
# A row reads: slack, max or min, the check, a count, the slack in ns, the
# endpoint and the startpoint.
def worst_from_table(path, check, count, out):
    rows = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise SystemExit(f"correlate: cannot run, {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[2] != check:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit(f"correlate: {path} has a slack that is not a number: {line.strip()}")
            endpoint = fields[5]
            rows[endpoint] = min(slack, rows.get(endpoint, slack))
    if not rows:
        raise SystemExit(f"correlate: {path} has no {check} slack")
    worst = sorted(rows.items(), key=lambda item: item[1])[:count]
    with open(out, "w", encoding="utf-8") as handle:
        for endpoint, slack in worst:
            handle.write(f"{endpoint} {slack:.1f}\n")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "worst":
        parser = argparse.ArgumentParser(description="Write sign-off's worst endpoints from its timing table.")
        parser.add_argument("command")
        parser.add_argument("table")
        parser.add_argument("--check", choices=["setup", "hold"], required=True)
        parser.add_argument("--count", type=int, default=20)
        parser.add_argument("--out", required=True)
        args = parser.parse_args()
        return worst_from_table(args.table, args.check, args.count, args.out)

    parser = argparse.ArgumentParser(description="Compare the flow's and sign-off's slack on sign-off's worst endpoints.")
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--label", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--within", type=float, default=5.0)
    args = parser.parse_args()

    flow, _ = read(args.flow)
    signoff, order = read(args.signoff)
    worst = 0.0
    apart = 0
    for endpoint in order[:args.count]:
        if endpoint not in flow:
            print(f"correlate: {args.label} {endpoint} sign-off {signoff[endpoint]:.1f} ps, not among the flow's worst")
            apart += 1
            continue
        gap = flow[endpoint] - signoff[endpoint]
        worst = max(worst, abs(gap))
        mark = "" if abs(gap) <= args.within else "  APART"
        if mark:
            apart += 1
        print(f"correlate: {args.label} {endpoint} flow {flow[endpoint]:.1f} ps, sign-off {signoff[endpoint]:.1f} ps, "
              f"{gap:+.1f}{mark}")
    print(f"correlate: {args.label}, {min(args.count, len(order))} endpoints, largest gap {worst:.1f} ps, "
          f"{apart} beyond {args.within:.0f} ps or missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
