#!/usr/bin/env python3
# Clock gates as load enables

import re
import sys


class RewriteError(Exception):
    pass


# Blank out comments and strings, keeping every offset
def code_only(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.S)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# Split the code into words and single symbols with their offsets
def tokens(code):
    return [(m.group(0), m.start(), m.end())
            for m in re.finditer(r"\w+(?:'\w+)?|'\w+|\S", code)]


# Find where a statement ends, for the statements that always_ff bodies use
class Statements:

    def __init__(self, code, where):
        self.toks = tokens(code)
        self.where = where
        self.starts = {start: index for index, (_, start, _) in enumerate(self.toks)}

    def word(self, index):
        if index >= len(self.toks):
            raise RewriteError(f"{self.where}: the file ends inside a statement")
        return self.toks[index][0]

    def index_at(self, offset):
        if offset not in self.starts:
            raise RewriteError(f"{self.where}: no token starts at offset {offset}")
        return self.starts[offset]

    # Return the index after the bracket group that opens at index
    def group(self, index):
        pairs = {"(": ")", "[": "]", "{": "}"}
        opening = self.word(index)
        if opening not in pairs:
            raise RewriteError(f"{self.where}: expected a bracket, found '{opening}'")
        depth = 0
        while True:
            word = self.word(index)
            if word in pairs:
                depth += 1
            elif word in pairs.values():
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1

    # Return the index after the statement that starts at index
    def statement(self, index):
        word = self.word(index)
        if word in ("unique", "unique0", "priority"):
            return self.statement(index + 1)
        if word == "begin":
            index += 1
            if self.word(index) == ":":
                index += 2
            while self.word(index) != "end":
                index = self.statement(index)
            index += 1
            if index < len(self.toks) and self.word(index) == ":":
                index += 2
            return index
        if word == "if":
            index = self.statement(self.group(index + 1))
            if index < len(self.toks) and self.word(index) == "else":
                index = self.statement(index + 1)
            return index
        if word in ("for", "while", "repeat"):
            return self.statement(self.group(index + 1))
        if word in ("case", "casez", "casex"):
            depth = 0
            while True:
                word = self.word(index)
                if word in ("case", "casez", "casex"):
                    depth += 1
                elif word == "endcase":
                    depth -= 1
                    if depth == 0:
                        return index + 1
                index += 1
        if word in ("end", "endmodule", "else", "always_ff", "always_comb", "assign"):
            raise RewriteError(f"{self.where}: expected a statement, found '{word}'")
        while self.word(index) != ";":
            if self.word(index) in ("(", "[", "{"):
                index = self.group(index)
            else:
                index += 1
        return index + 1


# Read the named connections of an instance, with bracket-balanced expressions
def connections(code, start, end, where):
    ports = {}
    position = start
    pattern = re.compile(r"\s*\.(\w+)\s*\(")
    while True:
        match = pattern.match(code, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise RewriteError(f"{where}: unbalanced connection of .{match.group(1)}")
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            index += 1
        ports[match.group(1)] = code[match.end():index - 1].strip()
        position = index
        comma = re.compile(r"\s*,").match(code, position)
        if not comma:
            break
        position = comma.end()
    if code[position:end].strip() != "":
        raise RewriteError(f"{where}: unexpected text in the connections: '{code[position:end].strip()}'")
    return ports


# Rewrite one file in place
# A gated register takes D exactly in the cycles in which the gate's enable is high at the rising edge of
# clk. The gate's latch is open while clk is low and holds the enable through the high phase, so with
# scan_en low (the functional mode) gated_clk rises in exactly those cycles and in no other. Writing the
# register on clk with the enable as its load condition therefore loads it in the same cycles, and a proof
# on the rewritten copy needs one clock only. An asynchronous reset reaches the flop past the gate, so the
# reset branch is kept ahead of the enable and still runs whenever the reset is asserted.
# read_slang accepts an asynchronous reset only as a plain if-else on the reset, so the enable goes on the
# else branch ("if (!rst_n) ... else if (enable) ...") rather than beside the reset test.
def rewrite(path):
    text = open(path).read()
    code = code_only(text)
    name = path.rsplit("/", 1)[-1]
    edits = []

    # Find the gates
    gates = []
    for match in re.finditer(r"\bclock_gate\b", code):
        where = f"{name}:{line_of(text, match.start())}"
        if re.search(r"\bmodule\s+$", code[:match.start()]):
            continue
        head = re.compile(r"clock_gate\s+(\w+)\s*\(").match(code, match.start())
        if not head:
            raise RewriteError(f"{where}: clock_gate used in a form that is not a plain instance")
        depth = 1
        index = head.end()
        while depth:
            if index >= len(code):
                raise RewriteError(f"{where}: unterminated instance {head.group(1)}")
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            index += 1
        close = re.compile(r"\s*;").match(code, index)
        if not close:
            raise RewriteError(f"{where}: no ';' after instance {head.group(1)}")
        ports = connections(code, head.end(), index - 1, where)
        if sorted(ports) != ["clk", "enable", "gated_clk", "test_enable"]:
            raise RewriteError(f"{where}: {head.group(1)} connects {sorted(ports)}")
        for port in ("clk", "gated_clk"):
            if not re.fullmatch(r"\w+", ports[port]):
                raise RewriteError(f"{where}: .{port} of {head.group(1)} is not a plain signal: {ports[port]}")
        gates.append((head.group(1), ports, match.start(), close.end(), where))

    clocks = [ports["gated_clk"] for _, ports, _, _, _ in gates]
    for clock in set(clocks):
        if clocks.count(clock) > 1:
            raise RewriteError(f"{name}: gated clock {clock} is driven by {clocks.count(clock)} gates")

    statements = Statements(code, name)
    rewritten = 0
    for instance, ports, start, end, where in gates:
        clock = ports["gated_clk"]
        enable = ports["enable"]
        loads = 0

        # Remove the gate with its indentation and line end
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "" and text[end:end + 1] == "\n":
            edits.append((line_start, end + 1, ""))
        else:
            edits.append((start, end, ""))

        # Classify every use of the gated clock
        for use in re.finditer(rf"\b{clock}\b", code):
            at = f"{name}:{line_of(text, use.start())}"
            if start <= use.start() < end:
                continue
            line_begin = code.rfind("\n", 0, use.start()) + 1
            line_end = code.find("\n", use.start())
            line = code[line_begin:line_end]
            if re.fullmatch(rf"\s*logic\s+{clock}\s*;\s*", line):
                continue
            header = re.compile(rf"always_ff\s*@\s*\(\s*posedge\s+{clock}\s*(?:or\s+negedge\s+(\w+)\s*)?\)")
            found = None
            for candidate in re.finditer(r"\balways_ff\b", line):
                match = header.match(code, line_begin + candidate.start())
                if match and match.start() <= use.start() < match.end():
                    found = match
            if not found:
                raise RewriteError(f"{at}: gated clock {clock} of {instance} is used in a form not handled: "
                                   f"'{line.strip()}'")
            reset = found.group(1)
            body = statements.index_at(re.compile(r"\s*").match(code, found.end()).end())
            if reset is None:
                # Load on clk in the enabled cycles
                edits.append((found.start(), found.end(), f"always_ff @(posedge {ports['clk']}) if ({enable})"))
            else:
                # Keep the reset branch first and load in the enabled cycles after it
                top = body
                if statements.word(top) == "begin":
                    inner = top + 1
                    if statements.word(inner) == ":":
                        inner += 2
                    after = statements.statement(inner)
                    if statements.word(after) != "end":
                        raise RewriteError(f"{at}: the reset block of {clock} holds more than one statement")
                    top = inner
                if statements.word(top) != "if":
                    raise RewriteError(f"{at}: the block on {clock} does not begin with its reset test")
                condition_end = statements.group(top + 1)
                condition = "".join(word for word, _, _ in statements.toks[top + 2:condition_end - 1])
                if condition != f"!{reset}":
                    raise RewriteError(f"{at}: the block on {clock} tests '{condition}', not '!{reset}' first")
                branch_end = statements.statement(condition_end)
                if branch_end >= len(statements.toks) or statements.word(branch_end) != "else":
                    raise RewriteError(f"{at}: the reset test on {clock} has no else branch")
                load_start = branch_end + 1
                load_end = statements.statement(load_start)
                first = statements.toks[load_start][1]
                last = statements.toks[load_end - 1][2]
                edits.append((found.start(), found.end(),
                               f"always_ff @(posedge {ports['clk']} or negedge {reset})"))
                if statements.word(load_start) == "begin":
                    edits.append((first, first, f"if ({enable}) "))
                else:
                    edits.append((first, first, f"if ({enable}) begin "))
                    edits.append((last, last, " end"))
            loads += 1

        if loads == 0:
            raise RewriteError(f"{where}: gate {instance} drives no always_ff")
        rewritten += loads

    # Apply the edits from the end of the file
    edits.sort(key=lambda edit: (edit[0], edit[1]), reverse=True)
    for previous, current in zip(edits, edits[1:]):
        if current[1] > previous[0]:
            raise RewriteError(f"{name}: overlapping edits at offset {previous[0]}")
    for start, end, new in edits:
        text = text[:start] + new + text[end:]
    open(path, "w").write(text)
    return len(gates), rewritten


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gates_as_enables.py FILE...")
    for path in sys.argv[1:]:
        try:
            gates, blocks = rewrite(path)
        except (OSError, RewriteError) as error:
            sys.exit(f"FAIL: gates as enables: {error}")
        print(f"gates as enables: {path.rsplit('/', 1)[-1]}: {gates} gates, {blocks} always_ff blocks rewritten")


if __name__ == "__main__":
    main()
