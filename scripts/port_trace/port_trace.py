#!/usr/bin/env python3
"""Port trace comparison"""

import argparse
import re
import sys

MISMATCH_LINES = 20


class TraceError(Exception):
    pass


# Header ports

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def balanced(text, start):
    """Return the end index of the parenthesis group that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise TraceError("unbalanced parentheses in the module header")


def split_top_level(text):
    items = []
    depth = 0
    current = []
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    items.append("".join(current))
    return [item.strip() for item in items if item.strip()]


def header_ports(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not found:
        raise TraceError(f"no module {top} in {path}")
    position = found.end()

    # Skip the parameter list
    rest = text[position:]
    parameters = re.match(r"\s*#\s*\(", rest)
    if parameters:
        position = balanced(text, position + parameters.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise TraceError(f"module {top} in {path} has no port list")
    start = position + opening.end() - 1
    end = balanced(text, start)

    # Take direction and name of each ANSI port
    ports = []
    direction = None
    for item in split_top_level(text[start + 1:end]):
        declared = re.match(r"(input|output|inout)\b", item)
        if declared:
            direction = declared.group(1)
        elif direction is None:
            raise TraceError(f"port '{item}' of {top} has no direction (non-ANSI header)")
        name = re.search(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)*$", item)
        if not name:
            raise TraceError(f"cannot read the port '{item}' of {top}")
        ports.append((direction, name.group(1)))
    if not ports:
        raise TraceError(f"module {top} in {path} has no ports")
    return ports


def command_ports(arguments):
    reference = header_ports(arguments.reference, arguments.top)
    candidate = header_ports(arguments.candidate, arguments.top)
    if reference != candidate:
        print("port_trace: the two versions declare different ports", file=sys.stderr)
        print(f"port_trace:   reference {' '.join(d + ':' + n for d, n in reference)}", file=sys.stderr)
        print(f"port_trace:   candidate {' '.join(d + ':' + n for d, n in candidate)}", file=sys.stderr)
        return 1
    for direction, name in reference:
        print(direction, name)
    return 0


# Trace reading

class Trace:
    def __init__(self, path, scope, ports, clocks):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise TraceError(f"cannot read {path}: {error.strerror}")
        self.ports = ports
        self.scale_ps = 1.0
        self.codes = {}
        self.widths = {}
        self.read_header(scope)
        self.order = [self.codes[port] for port in ports]
        self.clock_codes = [self.codes[clock] for clock in clocks]

    def read_header(self, scope):
        stack = []
        units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
        timescale = ""
        in_timescale = False
        for line in self.handle:
            words = line.split()
            if not words:
                continue
            if in_timescale or words[0] == "$timescale":
                in_timescale = "$end" not in words
                timescale += " ".join(w for w in words if w not in ("$timescale", "$end"))
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                if ".".join(stack) == scope and name in self.ports:
                    if name in self.codes:
                        raise TraceError(f"{self.path} declares the port {name} twice")
                    self.codes[name] = code
                    self.widths[name] = width
            elif words[0] == "$enddefinitions":
                break
        else:
            raise TraceError(f"{self.path} has no complete header")
        found = re.fullmatch(r"(\d+)\s*([a-z]+)", timescale.strip())
        if not found or found.group(2) not in units:
            raise TraceError(f"{self.path} has an unreadable timescale '{timescale}'")
        self.scale_ps = int(found.group(1)) * units[found.group(2)]
        missing = [port for port in self.ports if port not in self.widths]
        if missing:
            raise TraceError(f"{self.path} lacks the ports {' '.join(missing)}")

    def edges(self):
        """Yield (time, rising clocks, values) with the values held just before each rising edge."""
        current = {code: None for code in self.codes.values()}
        order = self.order
        time = None
        changes = {}
        for line in self.handle:
            if line[0] == "#":
                if time is not None:
                    edge = self.edge(time, current, changes, order)
                    if edge:
                        yield edge
                time = int(line[1:])
                changes = {}
            elif line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in current:
                    changes[code] = int(line[0]) if line[0] in "01" else line[0].lower()
            elif line[0] in "bB":
                value, code = line[1:].split()
                if code in current:
                    changes[code] = int(value, 2) if set(value) <= {"0", "1"} else value.lower()
            elif line[0] == "$" or not line.strip():
                continue
            else:
                raise TraceError(f"{self.path}: unreadable line '{line.strip()}'")
        if time is not None:
            edge = self.edge(time, current, changes, order)
            if edge:
                yield edge

    def edge(self, time, current, changes, order):
        # Sample before taking this time slot's changes
        rising = tuple(current[code] == 0 and changes.get(code) == 1 for code in self.clock_codes)
        edge = (time, rising, tuple(current[code] for code in order)) if any(rising) else None
        current.update(changes)
        return edge


def show(value, width):
    if value is None:
        return "none"
    if isinstance(value, str):
        return value
    if width == 1:
        return str(value)
    return f"{width}'h{value:0{(width + 3) // 4}x}"


def command_compare(arguments):
    ports = arguments.ports.split(",")
    clocks = arguments.clocks.split(",")
    for clock in clocks:
        if clock not in ports:
            raise TraceError(f"clock {clock} is not a port")
    reference = Trace(arguments.reference, arguments.scope, ports, clocks)
    candidate = Trace(arguments.candidate, arguments.scope, ports, clocks)
    for port in ports:
        if reference.widths[port] != candidate.widths[port]:
            raise TraceError(f"port {port} is {reference.widths[port]} bits wide in the reference "
                             f"and {candidate.widths[port]} in the candidate")
    widths = [reference.widths[port] for port in ports]
    scale_ns = reference.scale_ps / 1000.0
    if candidate.scale_ps != reference.scale_ps:
        raise TraceError("the two traces have different timescales")

    # Walk both traces edge by edge
    edge_counts = [0] * len(clocks)
    mismatching = [0] * len(clocks)
    mismatching_edges = 0
    parted = 0
    printed = 0
    reference_edges = reference.edges()
    candidate_edges = candidate.edges()
    while True:
        left = next(reference_edges, None)
        right = next(candidate_edges, None)
        if left is None and right is None:
            break
        if left is None or right is None or left[:2] != right[:2]:
            # The clocks come from the bench, so their edges part only where one run stops early
            left_rest = (left is not None) + sum(1 for _ in reference_edges)
            right_rest = (right is not None) + sum(1 for _ in candidate_edges)
            rest = max(left_rest, right_rest)
            where = min(edge[0] for edge in (left, right) if edge is not None) * scale_ns
            print(f"port_trace:   the clock edges part at {where:.3f} ns "
                  f"(reference {left_rest}, candidate {right_rest} edges left), all count as mismatches")
            mismatching_edges += rest
            parted = rest
            break
        time, rising, left_values = left
        right_values = right[2]
        for index, risen in enumerate(rising):
            edge_counts[index] += risen
        if left_values == right_values:
            continue
        mismatching_edges += 1
        for index, risen in enumerate(rising):
            mismatching[index] += risen
        for index, port in enumerate(ports):
            if left_values[index] != right_values[index] and printed < MISMATCH_LINES:
                edge = "+".join(clock for clock, risen in zip(clocks, rising) if risen)
                print(f"port_trace:   {time * scale_ns:12.3f} ns  {edge:<17} {port:<12} "
                      f"reference {show(left_values[index], widths[index])}  "
                      f"candidate {show(right_values[index], widths[index])}")
                printed += 1

    if edge_counts[0] == 0 and not parted:
        raise TraceError(f"the traces hold no rising edge of {clocks[0]}")
    extra = ", ".join(f"{count} {clock}" for count, clock in zip(edge_counts[1:], clocks[1:]))
    if mismatching_edges == 0:
        print(f"identical over {edge_counts[0]} {clocks[0]} edges ({extra} edges, {len(ports)} ports)")
        return 0
    split = ", ".join(f"{bad} of {count} {clock} edges"
                      for bad, count, clock in zip(mismatching, edge_counts, clocks))
    if parted:
        split += f", {parted} edges after the clock edges part"
    print(f"{mismatching_edges} mismatching edges ({split})")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two RTL versions")
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="list the top module's ports, equal in both versions")
    ports.add_argument("--top", required=True)
    ports.add_argument("reference")
    ports.add_argument("candidate")
    compare = commands.add_parser("compare", help="compare two traces at every rising clock edge")
    compare.add_argument("--scope", required=True)
    compare.add_argument("--ports", required=True, help="comma-separated port names")
    compare.add_argument("--clocks", required=True, help="comma-separated clock ports, first one counted")
    compare.add_argument("reference")
    compare.add_argument("candidate")
    arguments = parser.parse_args()
    try:
        if arguments.command == "ports":
            return command_ports(arguments)
        return command_compare(arguments)
    except (TraceError, ValueError) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
