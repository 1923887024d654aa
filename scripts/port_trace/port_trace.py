#!/usr/bin/env python3
"""Port trace comparison"""

import argparse
import re
import shutil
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
    def __init__(self, path, scope, ports, clocks, watched=()):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise TraceError(f"cannot read {path}: {error.strerror}")
        self.ports = list(ports) + list(watched)
        self.scale_ps = 1.0
        self.codes = {}
        self.widths = {}
        self.read_header(scope)
        self.order = [self.codes[port] for port in self.ports]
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


# Case files

STIMULUS_KIND = 76
KIND_IDLE = 2
KIND_END = 3
KIND_RESET = 5
CONTROL = 1 << 67
CONTROL_CHOICE = 1
CONTROL_SKIP = 2
CONTROL_RESET_POINT = 3
CONTROL_END = 7
BEAT_MASK = (1 << 67) - 1
HEADER = "// generated by model/gen_cases.py"


def read_hex(path):
    """Read a case file as $readmemh does for the files that the model writes."""
    values = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                if not re.fullmatch(r"[0-9a-fA-F]+", line):
                    raise TraceError(f"{path}:{number}: unreadable line '{line}'")
                values.append(int(line, 16))
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    if not values:
        raise TraceError(f"{path} holds no lines")
    return values


def control_kind(line):
    return (line >> 64) & 7 if line & CONTROL else None


def stimulus_kind(line):
    return line >> STIMULUS_KIND


def common_expected(test, reference_stimulus, revision_stimulus, reference_expected, revision_expected):
    """Cut the revision's expected stream to the stimulus that both versions share."""
    if reference_stimulus == revision_stimulus:
        return revision_expected, "same stimulus"

    # Release 1.4's stimulus must be a prefix of the revision's, up to its closing idle and end lines
    shared = 0
    while (shared < min(len(reference_stimulus), len(revision_stimulus))
           and reference_stimulus[shared] == revision_stimulus[shared]):
        shared += 1
    rest = [stimulus_kind(line) for line in reference_stimulus[shared:]]
    if not rest or rest[-1] != KIND_END or any(kind not in (KIND_IDLE, KIND_END) for kind in rest):
        raise TraceError(f"{test}: the stimulus files part at line {shared + 1}, before the end of "
                         f"release 1.4's beats")
    following = revision_stimulus[shared] if shared < len(revision_stimulus) else 0
    if stimulus_kind(following) != KIND_RESET or following & 0xFFFF == 0:
        raise TraceError(f"{test}: the revision's stimulus goes on after line {shared} without a core reset, "
                         f"so its expected stream cannot be cut")

    # The added part starts at the reset point after release 1.4's last one
    if control_kind(reference_expected[-1]) != CONTROL_END:
        raise TraceError(f"{test}: release 1.4's expected stream does not close with its end line")
    points = sum(control_kind(line) == CONTROL_RESET_POINT for line in reference_expected)
    found = 0
    for index, line in enumerate(revision_expected):
        if control_kind(line) == CONTROL_RESET_POINT:
            found += 1
            if found == points + 1:
                cut = revision_expected[:index] + [reference_expected[-1]]
                return cut, (f"{shared} of {len(reference_stimulus)} stimulus lines shared, "
                             f"the rest idle and end; expected stream cut at line {index + 2}")
    raise TraceError(f"{test}: the revision's expected stream has no reset point for its added part")


def command_cases(arguments):
    for test in arguments.tests:
        stimulus = [read_hex(f"{folder}/{test}.stim.hex") for folder in (arguments.reference, arguments.revision)]
        expected = [read_hex(f"{folder}/{test}.exp.hex") for folder in (arguments.reference, arguments.revision)]
        cut, how = common_expected(test, stimulus[0], stimulus[1], expected[0], expected[1])

        # The cut stream must line up with release 1.4's, so only data lines may differ
        if len(cut) != len(expected[0]):
            raise TraceError(f"{test}: {len(cut)} expected lines in the revision, {len(expected[0])} in release 1.4")
        changed = 0
        for index, (old, new) in enumerate(zip(expected[0], cut)):
            if old == new:
                continue
            if old & CONTROL or new & CONTROL:
                raise TraceError(f"{test}: expected line {index + 2} is a control line that differs")
            changed += 1

        # Drive the revision with release 1.4's stimulus
        shutil.copyfile(f"{arguments.reference}/{test}.stim.hex", f"{arguments.out}/{test}.stim.hex")
        with open(f"{arguments.out}/{test}.exp.hex", "w") as handle:
            handle.write(HEADER + "\n")
            handle.writelines(f"{line:017x}\n" for line in cut)
        print(f"port_trace: {test:<14} {how}, {changed} of {len(cut)} expected lines differ")
    return 0


# Revision comparison

class ExpectedStream:
    """Follow an expected stream as the bench's check_beat does."""

    def __init__(self, path):
        self.path = path
        self.lines = read_hex(path)
        self.index = 0

    def line(self):
        if self.index >= len(self.lines):
            raise TraceError(f"{self.path}: ran past the last line")
        return self.lines[self.index]

    def take(self, beat):
        while True:
            line = self.line()
            kind = control_kind(line)
            if kind is None:
                break
            if kind == CONTROL_CHOICE:
                first = self.lines[self.index + 1] & BEAT_MASK == beat
                self.index += 1 if first else 1 + (line & 0xFFFFFFFF)
            elif kind == CONTROL_SKIP:
                self.index += 1 + (line & 0xFFFFFFFF)
            else:
                raise TraceError(f"{self.path}: beat {beat:017x} where line {self.index + 2} "
                                 f"expects control kind {kind}")
        self.index += 1
        return self.index + 1, line & BEAT_MASK

    def reset(self):
        while control_kind(self.line()) not in (CONTROL_RESET_POINT, CONTROL_END):
            self.index += 1
        if control_kind(self.line()) == CONTROL_END:
            raise TraceError(f"{self.path}: core reset with no reset point left")
        self.index += 1

    def finished(self):
        while control_kind(self.line()) == CONTROL_SKIP:
            self.index += 1 + (self.line() & 0xFFFFFFFF)
        return control_kind(self.line()) == CONTROL_END


ID_RELEASE = 0x4D4C5401
ID_REVISION = 0x4D4C5402
RESPONSE_ZERO = (0x3FFF << 48) | (0xFF << 32)


def cause(reference, candidate):
    """Name the allowed cause of a response payload that differs, or None."""
    reference &= (1 << 64) - 1
    candidate &= (1 << 64) - 1
    if (reference >> 32) != (candidate >> 32) or reference & RESPONSE_ZERO or reference >> 62 & 1:
        return None
    write = reference >> 63
    address = (reference >> 40) & 0xFF
    low = (reference & 0xFFFFFFFF, candidate & 0xFFFFFFFF)
    if address == 0x00 and not write and low == (ID_RELEASE, ID_REVISION):
        return "ID read"
    if address == 0x04 and low[0] ^ low[1] == 0x100 and low[1] & 0x100:
        return "LINE_ENABLE bit 8"
    return None


# The bench pulses rst_core_n twice before the stimulus starts. Only later pulses move the expected stream.
BENCH_START_RESETS = 2


def command_revision(arguments):
    ports = arguments.ports.split(",")
    clocks = arguments.clocks.split(",")
    watched = arguments.watch.split(",") if arguments.watch else []
    reference = Trace(arguments.reference, arguments.scope, ports, clocks)
    candidate = Trace(arguments.candidate, arguments.scope, ports, clocks, watched)
    for port in ports:
        if reference.widths[port] != candidate.widths[port]:
            raise TraceError(f"port {port} is {reference.widths[port]} bits wide in the reference "
                             f"and {candidate.widths[port]} in the candidate")
    if candidate.scale_ps != reference.scale_ps:
        raise TraceError("the two traces have different timescales")
    widths = [reference.widths[port] for port in ports]
    scale_ns = reference.scale_ps / 1000.0
    at = {port: ports.index(port) for port in
          ("clk_core", "rst_core_n", "label_valid", "label_ready", "label_last", "label_tag", "label_data")}
    core = clocks.index("clk_core")
    streams = (ExpectedStream(arguments.reference_expected), ExpectedStream(arguments.candidate_expected))

    # Walk both traces edge by edge
    core_edges = 0
    beats = 0
    resets = 0
    reset_low = False
    watched_high = [0] * len(watched)
    causes = {}
    beat_pairs = set()
    shown_pairs = {}
    idle_edges = 0
    unexplained = {}
    reported = set()
    problems = []
    time = 0
    reference_edges = reference.edges()
    candidate_edges = candidate.edges()
    while True:
        left = next(reference_edges, None)
        right = next(candidate_edges, None)
        if left is None and right is None:
            break
        if left is None or right is None or left[:2] != right[:2]:
            time = min(edge[0] for edge in (left, right) if edge is not None)
            problems.append((time, "the clock edges part here, so one run stopped early"))
            break
        time, rising, left_values = left
        right_values = right[2][:len(ports)]

        # Count the watched signals
        if rising[core]:
            core_edges += 1
            for index, value in enumerate(right[2][len(ports):]):
                watched_high[index] += value == 1

        # Move both expected streams past each reset that the stimulus asserts
        if rising[core]:
            low = left_values[at["rst_core_n"]] == 0
            if low and not reset_low:
                resets += 1
                if resets > BENCH_START_RESETS:
                    for stream in streams:
                        stream.reset()
            reset_low = low

        # Sort the port differences
        # label_data also shows the last packet while label_valid is low, so a revised response stays
        # visible after its beat. Such a payload passes if it was checked as a beat.
        for index, port in enumerate(ports):
            old, new = left_values[index], right_values[index]
            if old == new:
                continue
            if port == "label_data" and isinstance(old, int) and isinstance(new, int) and cause(old, new):
                shown_pairs.setdefault((old, new), time)
                idle_edges += left_values[at["label_valid"]] != 1
                continue
            first, count = unexplained.get((port, old, new), (time, 0))
            unexplained[(port, old, new)] = (first, count + 1)

        # Take the transferred beat
        transfer = (rising[core] and left_values[at["rst_core_n"]] == 1 and left_values[at["label_valid"]] == 1
                    and left_values[at["label_ready"]] == 1)
        if not transfer:
            continue
        beats += 1
        fields = [[values[at[port]] for port in ("label_last", "label_tag", "label_data")]
                  for values in (left_values, right_values)]
        if not all(isinstance(field, int) for field in fields[0] + fields[1]):
            problems.append((time, f"beat {beats} holds unknown bits"))
            continue
        old, new = ((last << 66) | (tag << 64) | data for last, tag, data in fields)

        # Check it against both models
        (line, old_model), (_, new_model) = streams[0].take(old), streams[1].take(new)
        reason = cause(old, new) if old >> 64 == new >> 64 == 0b110 else None
        faults = []
        if old != old_model:
            faults.append(f"release 1.4's model gives {old_model:017x}")
        if new != new_model:
            faults.append(f"the revision's model gives {new_model:017x}")
        if old != new and reason is None:
            faults.append("no allowed cause")
            reported.add((old & (1 << 64) - 1, new & (1 << 64) - 1))
        if faults:
            problems.append((time, f"beat {beats} line {line} reference {old:017x} candidate {new:017x}, "
                                   + ", ".join(faults)))
            continue
        if old == new:
            continue
        causes[reason] = causes.get(reason, 0) + 1
        beat_pairs.add((old & (1 << 64) - 1, new & (1 << 64) - 1))
        print(f"port_trace:   {time * scale_ns:12.3f} ns  beat {beats:<6} line {line:<6} {reason:<17} "
              f"reference {old:017x}  candidate {new:017x}")
    if core_edges == 0:
        raise TraceError("the traces hold no rising edge of clk_core")

    # Report each unexplained port difference once, unless its beat was reported
    for (port, old, new), (first, count) in unexplained.items():
        if port == "label_data" and (old, new) in reported:
            continue
        index = ports.index(port)
        problems.append((first, f"{port} reference {show(old, widths[index])} candidate "
                                f"{show(new, widths[index])} on {count} edges, no allowed cause"))

    # Every payload shown on label_data must have been checked as a beat
    for (old, new), first in shown_pairs.items():
        if (old, new) not in beat_pairs:
            problems.append((first, f"label_data reference {old:016x} candidate {new:016x}, never a beat"))
    if not problems:
        for stream, name in zip(streams, ("reference", "candidate")):
            if not stream.finished():
                problems.append((time, f"the {name} run ends before its model's last beat"))

    problems.sort(key=lambda problem: problem[0])
    for first, problem in problems[:MISMATCH_LINES]:
        print(f"port_trace:   {first * scale_ns:12.3f} ns  {problem}")
    if len(problems) > MISMATCH_LINES:
        print(f"port_trace:   {len(problems) - MISMATCH_LINES} more problems")
    split = ", ".join(f"{count} {reason}" for reason, count in sorted(causes.items())) or "none"
    high = ", ".join(f"{name} high on {count} edges" for name, count in zip(watched, watched_high))
    summary = (f"{beats} beats over {core_edges} clk_core edges, {sum(causes.values())} differ ({split}), "
               f"{idle_edges} idle edges hold one" + (f"; {high}" if high else ""))
    if problems:
        print(f"{len(problems)} problems; {summary}")
        return 1
    print(summary)
    return 0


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
    cases = commands.add_parser("cases", help="write the revision's cases for release 1.4's stimulus")
    cases.add_argument("--reference", required=True, help="release 1.4's case folder")
    cases.add_argument("--revision", required=True, help="the revision's case folder")
    cases.add_argument("--out", required=True)
    cases.add_argument("tests", nargs="+")
    revision = commands.add_parser("revision", help="compare two traces beat by beat against both models")
    revision.add_argument("--scope", required=True)
    revision.add_argument("--ports", required=True, help="comma-separated port names")
    revision.add_argument("--clocks", required=True, help="comma-separated clock ports, clk_core among them")
    revision.add_argument("--watch", default="", help="comma-separated candidate signals to count")
    revision.add_argument("--reference-expected", required=True)
    revision.add_argument("--candidate-expected", required=True)
    revision.add_argument("reference")
    revision.add_argument("candidate")
    arguments = parser.parse_args()
    try:
        if arguments.command == "ports":
            return command_ports(arguments)
        if arguments.command == "cases":
            return command_cases(arguments)
        if arguments.command == "revision":
            return command_revision(arguments)
        return command_compare(arguments)
    except (TraceError, ValueError) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
