#!/usr/bin/env python3
"""Abstract comparison of two LEF views of the block."""
import re
import sys


def read_view(path):
    """Return the macro's lines outside pins and obstructions, each pin's block and the obstruction lines."""
    with open(path) as view:
        lines = [line.rstrip() for line in view]
    header = []
    pins = {}
    obstructions = []
    current = None
    block = None
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start and current is None:
            current = start.group(1)
            block = [line]
            continue
        if current is not None:
            block.append(line)
            if re.match(r"\s*END\s+" + re.escape(current) + r"\s*$", line):
                if current in pins:
                    sys.exit(f"lef compare: FAIL, {path} holds pin {current} twice")
                pins[current] = block
                current = None
            continue
        if re.match(r"\s*OBS\b", line):
            block = "obs"
            continue
        if block == "obs":
            if re.match(r"\s*END\s*$", line):
                block = None
            else:
                obstructions.append(line.strip())
            continue
        header.append(line)
    if current is not None:
        sys.exit(f"lef compare: FAIL, {path} ends inside pin {current}")
    if not pins:
        sys.exit(f"lef compare: FAIL, {path} holds no pin")
    return header, pins, obstructions


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py FIRST.lef SECOND.lef")
    first = read_view(sys.argv[1])
    second = read_view(sys.argv[2])
    failed = False
    if first[0] != second[0]:
        print("lef compare: the macro lines outside pins and obstructions differ")
        failed = True
    for name in sorted(set(first[1]) | set(second[1])):
        if first[1].get(name) != second[1].get(name):
            print(f"lef compare: pin {name} differs")
            failed = True
    if sorted(first[2]) != sorted(second[2]):
        print("lef compare: the obstructions differ")
        failed = True
    if failed:
        sys.exit("lef compare: FAIL")
    print(f"lef compare: PASS, {len(first[1])} pins and {len(first[2])} obstruction lines alike, in any order")


if __name__ == "__main__":
    main()
