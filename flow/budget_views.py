#!/usr/bin/env python3
# Budget-bound partition views

import argparse
import re
import sys

BUDGET_LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -max (\d+) \[get_ports \{([^}]+)\}\]$")
CLOCK_LINE = re.compile(r"insertion min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) ps")
PIN_START = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE_START = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def read_budgets(path):
    budgets = []
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = BUDGET_LINE.match(line)
        if not match:
            raise Unreadable(f"{path} line {number} is not understood: {line}")
        regex = re.compile("^" + re.escape(match.group(3)).replace(r"\*", ".*") + "$")
        budgets.append((match.group(1), match.group(3), regex, float(match.group(2))))
    if not budgets:
        raise Unreadable(f"{path} has no budget")
    return budgets


def read_clock(path):
    text = read_text(path)
    match = CLOCK_LINE.search(text)
    if not match:
        raise Unreadable(f"{path} gives no mean insertion")
    return float(match.group(2))


def read_late_derate(path):
    match = re.search(r"^set_timing_derate -late ([\d.]+) -cell_delay\s*$", read_text(path), re.M)
    if not match:
        raise Unreadable(f"{path} gives no late cell derate")
    return float(match.group(1))


def read_clock_figures(path):
    text = read_text(path)
    period = re.search(r"^set period ([\d.]+)\s*$", text, re.M)
    uncertainty = re.search(r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks clk\]\s*$", text, re.M)
    if not period or not uncertainty:
        raise Unreadable(f"{path} gives no period or setup uncertainty of clk")
    return float(period.group(1)), float(uncertainty.group(1))


def budget_of(budgets, pin, direction):
    port = re.sub(r"\[\d+\]$", "", pin)
    found = [(pattern, delay) for kind, pattern, regex, delay in budgets
             if kind == direction and (regex.match(pin) or regex.match(port))]
    if len(found) > 1:
        raise Unreadable(f"pin {pin} matches the budgets of {' and '.join(pattern for pattern, _ in found)}")
    return found[0] if found else None


def constant_table(lines, value):
    # Keep the table's shape and give every entry the same value
    text = "".join(lines)
    head, _, rest = text.partition("values(")
    body, _, tail = rest.partition(");")
    body = NUMBER.sub(f"{value:.2f}", body)
    return head + "values(" + body + ");" + tail


def bind_view(text, budgets, period, uncertainty, insertion, derate):
    lines = text.splitlines(keepends=True)
    out = []
    pin = None
    direction = None
    timing_type = None
    budget = None
    bound = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        start = PIN_START.match(line)
        if start:
            pin = start.group(1)
            direction = None
            budget = None
        if pin is not None and direction is None:
            match = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if match:
                direction = match.group(1)
                budget = budget_of(budgets, pin, direction)
        kind = TIMING_TYPE.match(line)
        if kind:
            timing_type = kind.group(1)
        table = TABLE_START.match(line)
        if table and budget is not None:
            wanted = {"input": ("setup_rising", ("rise_constraint", "fall_constraint")),
                      "output": ("rising_edge", ("cell_rise", "cell_fall"))}[direction]
            if timing_type == wanted[0] and table.group(1) in wanted[1]:
                end = index
                while ");" not in lines[end]:
                    end += 1
                    if end >= len(lines):
                        raise Unreadable(f"table of pin {pin} does not end")
                pattern, delay = budget
                if direction == "input":
                    value = period - uncertainty - insertion - delay
                else:
                    # The top derates the view's delays, so the arc is
                    # divided by the late derate to land on the budget.
                    value = (insertion + period - delay) / derate
                out.append(constant_table(lines[index:end + 1], value))
                bound.setdefault(pattern, set()).add(pin)
                index = end + 1
                continue
        out.append(line)
        index += 1
    return "".join(out), bound


def main():
    parser = argparse.ArgumentParser(description="Write a partition's slow view with every budgeted port held to its budget.")
    parser.add_argument("view", help="the partition's slow Liberty view")
    parser.add_argument("clock", help="the view's clock insertion report")
    parser.add_argument("constraints", help="the partition's functional SDC, for the period and uncertainty")
    parser.add_argument("budgets", help="the partition's budget SDC")
    parser.add_argument("derates", help="the SDC of the on-chip variation derates")
    parser.add_argument("output", help="the budget-bound view to write")
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.budgets)
        insertion = read_clock(args.clock)
        period, uncertainty = read_clock_figures(args.constraints)
        derate = read_late_derate(args.derates)
        text = read_text(args.view)
        library = re.search(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
        if not library:
            raise Unreadable(f"{args.view} names no library")
        bound_text, bound = bind_view(text, budgets, period, uncertainty, insertion, derate)
    except Unreadable as error:
        print(f"budget view: cannot run, {error}")
        print("budget view: FAIL")
        return 1

    missing = [pattern for _, pattern, _, _ in budgets if pattern not in bound]
    if missing:
        print(f"budget view: no arc found for {' '.join(missing)}")
        print("budget view: FAIL")
        return 1

    name = library.group(1)
    bound_text = bound_text.replace(library.group(0), library.group(0).replace(name, name + "_budget"), 1)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(bound_text)
    pins = sum(len(names) for names in bound.values())
    print(f"budget view: {args.output} holds {pins} pins of {len(bound)} budgets, "
          f"period {period} ps, uncertainty {uncertainty} ps, mean insertion {insertion} ps, late derate {derate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
