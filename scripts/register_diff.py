#!/usr/bin/env python3
"""Register comparison of two synthesized netlists."""
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\S+)\s+(\\\S+|\S+)\s*\(")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")


def registers(path):
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and REGISTER.match(match.group(1)):
                found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        sys.exit(f"register diff: FAIL, {path} holds no register")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: register_diff.py BEFORE.v AFTER.v")
    before = registers(sys.argv[1])
    after = registers(sys.argv[2])
    print(f"register diff: {len(before)} registers in {sys.argv[1]}, {len(after)} in {sys.argv[2]}")
    for name in sorted(set(before) - set(after)):
        print(f"register diff: removed {name} ({before[name]})")
    for name in sorted(set(after) - set(before)):
        print(f"register diff: added {name} ({after[name]})")
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            print(f"register diff: changed {name} from {before[name]} to {after[name]}")


if __name__ == "__main__":
    main()
