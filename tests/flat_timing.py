#!/usr/bin/env python3
# Flat timing summary and verdict

import argparse
import math
import os
import re
import sys

SECTIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
FIGURE = re.compile(r"^(setup|hold)_(wns|tns)_ps (-?\d+(?:\.\d+)?)$")
UNANNOTATED = re.compile(r"^unannotated_nets (\d+)(.*)$")
CLOCK = re.compile(r"^clock (\S+) (-?\d+(?:\.\d+)?)$")
PERIOD = re.compile(r"^period_ps (\d+(?:\.\d+)?)$")
PORT = re.compile(r"^port (\S+) (\S+) (input|output|inout) (setup|hold) "
                  r"(?:none|(-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?|nan) (\S+) (\S+))$")


class SummaryError(Exception):
    pass


# Read one session's summary
def read_section(path, mode, corner):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path, encoding="utf-8") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0] != f"section {mode} {corner}":
        raise SummaryError(f"{path} does not begin with 'section {mode} {corner}'")
    if lines[-1] != f"end {mode} {corner}":
        raise SummaryError(f"{path} does not end with 'end {mode} {corner}'")
    figures = {}
    ports = []
    for number, line in enumerate(lines[1:-1], start=2):
        figure = FIGURE.match(line)
        port = PORT.match(line)
        unannotated = UNANNOTATED.match(line)
        clock = CLOCK.match(line)
        period = PERIOD.match(line)
        if clock:
            figures.setdefault("clocks", {})[clock.group(1)] = float(clock.group(2))
        elif period:
            figures["period"] = float(period.group(1))
        elif unannotated:
            figures["unannotated"] = int(unannotated.group(1))
            figures["unannotated_names"] = unannotated.group(2).strip()
        elif figure:
            figures[f"{figure.group(1)}_{figure.group(2)}"] = float(figure.group(3))
        elif port:
            instance, name, direction, check, slack, edge, start, end = port.groups()
            if slack is not None:
                ports.append({"instance": instance, "port": name, "direction": direction, "check": check,
                              "slack": float(slack), "edge": float(edge) if edge != "nan" else math.nan,
                              "start": start, "end": end, "mode": mode, "corner": corner})
        else:
            raise SummaryError(f"{path} line {number} is not understood: {line[:100]}")
    missing = {"setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "clocks", "period"} - figures.keys()
    if missing:
        raise SummaryError(f"{path} has no {', '.join(sorted(missing))}")
    if not ports:
        raise SummaryError(f"{path} has no path through a partition port")
    return figures, ports


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing summaries of every corner and mode.")
    parser.add_argument("folder")
    parser.add_argument("--worst", type=int, default=15, help="crossing paths to print")
    args = parser.parse_args()

    failures = []
    figures = {}
    ports = []
    for mode, corner in SECTIONS:
        try:
            figures[(mode, corner)], found = read_section(os.path.join(args.folder, f"{mode}_{corner}.txt"), mode, corner)
            ports += found
        except (SummaryError, OSError, ValueError) as error:
            failures.append(f"cannot read {mode} {corner}: {error}")

    # Print the worst slack of every corner and mode
    print(f"flat: {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>9} {'hold TNS':>10}  (ps)")
    for (mode, corner), values in figures.items():
        print(f"flat: {mode:6} {corner:6} {values['setup_wns']:10.1f} {values['setup_tns']:12.1f} "
              f"{values['hold_wns']:9.1f} {values['hold_tns']:10.1f}")
        if values["unannotated"]:
            failures.append(f"{values['unannotated']} nets with loads have no parasitics in {mode} at {corner}, "
                            f"such as {values['unannotated_names']}")
        for check in ("setup", "hold"):
            if values[f"{check}_wns"] < 0:
                failures.append(f"{check} misses by {-values[f'{check}_wns']:.1f} ps in {mode} at {corner}")

    # Keep the worst path of each partition port over its instances
    worst = {}
    for path in ports:
        module_port = (path["instance"].rstrip("0123456789"), path["port"], path["check"])
        if module_port not in worst or path["slack"] < worst[module_port]["slack"]:
            worst[module_port] = path
    table = os.path.join(args.folder, "ports.txt")
    with open(table, "w", encoding="utf-8") as handle:
        handle.write("instance port direction check slack_ps edge_ps mode corner startpoint endpoint\n")
        for path in sorted(worst.values(), key=lambda item: (item["check"], item["slack"])):
            handle.write(f"{path['instance']} {path['port']} {path['direction']} {path['check']} {path['slack']:.1f} "
                         f"{path['edge']:.1f} {path['mode']} {path['corner']} {path['start']} {path['end']}\n")
    crossing = sorted((path for path in worst.values() if path["check"] == "setup"), key=lambda item: item["slack"])
    print(f"flat: worst setup across a partition edge, one line a port, worst instance ({table})")
    for path in crossing[:args.worst]:
        print(f"flat: {path['slack']:8.1f} ps  {path['instance']}/{path['port']} ({path['direction']}, "
              f"{path['mode']} {path['corner']}, at the edge {path['edge']:.1f} ps) {path['start']} -> {path['end']}")
    crossing = sorted((path for path in worst.values() if path["check"] == "hold"), key=lambda item: item["slack"])
    print("flat: worst hold across a partition edge")
    for path in crossing[:5]:
        print(f"flat: {path['slack']:8.1f} ps  {path['instance']}/{path['port']} ({path['mode']} {path['corner']}) "
              f"{path['start']} -> {path['end']}")

    # Measure the time that the top takes at each partition port
    # An input's delay outside is its arrival at the edge after the
    # partition's mean register clock. An output's is what is left of the
    # period after its time at the edge, less the slack that the flat path
    # has. Both are the largest over the instances, at SS in func.
    budgets = {}
    for path in ports:
        if path["mode"] != "func" or path["corner"] != "slow" or path["check"] != "setup" or math.isnan(path["edge"]):
            continue
        section = figures[("func", "slow")]
        mean = section["clocks"].get(path["instance"])
        if mean is None:
            failures.append(f"no mean register clock for {path['instance']}")
            continue
        if path["direction"] == "input":
            outside = path["edge"] - mean
        else:
            outside = mean + section["period"] - path["edge"] - path["slack"]
        key = (path["instance"].rstrip("0123456789") + "*", path["port"], path["direction"])
        budgets[key] = max(outside, budgets.get(key, -math.inf))
    budget_table = os.path.join(args.folder, "budgets.txt")
    with open(budget_table, "w", encoding="utf-8") as handle:
        handle.write("partition port direction outside_ps\n")
        for (module, port, direction), outside in sorted(budgets.items()):
            handle.write(f"{module} {port} {direction} {outside:.1f}\n")
    print(f"flat: time outside each partition port at SS in {budget_table}")

    for failure in failures:
        print(f"flat: FAIL {failure}")
    print(f"flat: {len(SECTIONS) - len([f for f in failures if f.startswith('cannot')])} of {len(SECTIONS)} "
          f"corners and modes read, {len(failures)} failures")
    print("flat: FAIL" if failures else "flat: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
