#!/usr/bin/env python3
# Constraints of one mode in one file

import re
import sys


# Put each sourced constraints file in place of its source line
# Files outside constraints/, such as the clock-arrival procs of the
# sign-off command, stay sourced.
def inline(path, out, depth=0):
    if depth > 8:
        raise SystemExit(f"inline_sdc: {path} sources itself")
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^\s*source\s+(constraints/\S+\.sdc)\s*$", line)
            if match:
                out.append(f"# {match.group(1)}\n")
                inline(match.group(1), out, depth + 1)
                out.append(f"# end of {match.group(1)}\n")
            else:
                out.append(line)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: inline_sdc.py SDC OUT")
    lines = []
    inline(sys.argv[1], lines)
    with open(sys.argv[2], "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    print(f"inline_sdc: {sys.argv[2]}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
