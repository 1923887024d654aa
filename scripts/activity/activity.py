#!/usr/bin/env python3
# Register and clock gate activity

import argparse
import json
import math
import re
import sys
from pathlib import Path

BENCH_SCOPE = "mlt_tracker_tb.dut"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
BANDS = [("0", 0.0, 0.0), ("under 1%", 0.0, 0.01), ("1 to 5%", 0.01, 0.05), ("5 to 20%", 0.05, 0.20),
         ("20 to 50%", 0.20, 0.50), ("over 50%", 0.50, 1.01)]


def fail(message):
    print(f"activity: FAIL, {message}")
    sys.exit(1)


def join(*parts):
    return ".".join(part for part in parts if part)


def base_name(module):
    return module.split("$")[0]


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    """Design hierarchy as Yosys writes it with write_json after read_slang --keep-hierarchy and proc"""

    def __init__(self, path):
        design = json.loads(Path(path).read_text())
        self.modules = design["modules"]
        tops = [name for name, module in self.modules.items() if number(module["attributes"].get("top", "0"))]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules")
        self.instances = {}
        self.parents = {}
        self.walk("", tops[0])
        self.drivers = {path: self.index_drivers(module) for path, module in self.instances.items()}
        self.inputs = {path: self.index_inputs(module) for path, module in self.instances.items()}

    def walk(self, path, module):
        self.instances[path] = module
        for cell_name, cell in self.modules[module]["cells"].items():
            child_module = self.modules.get(cell["type"])
            if child_module is not None and not number(child_module["attributes"].get("blackbox", "0")):
                child = join(path, cell_name)
                self.parents[child] = (path, cell_name)
                self.walk(child, cell["type"])

    def index_drivers(self, module):
        drivers = {}
        for cell_name, cell in self.modules[module]["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for position, bit in enumerate(bits):
                        drivers[bit] = (cell_name, port, position)
        return drivers

    def index_inputs(self, module):
        inputs = {}
        for port, description in self.modules[module]["ports"].items():
            if description["direction"] == "input":
                for position, bit in enumerate(description["bits"]):
                    inputs[bit] = (port, position)
        return inputs

    def trace(self, path, bit):
        """Follow a net back through buffers and ports to a top port, a clock gate or another cell"""
        for _ in range(1000):
            if isinstance(bit, str):
                return ("constant", bit)
            module = self.instances[path]
            if bit in self.drivers[path]:
                cell_name, port, position = self.drivers[path][bit]
                cell = self.modules[module]["cells"][cell_name]
                kind = cell["type"]
                if base_name(kind) == "clock_gate" and port == "gated_clk":
                    return ("gate", join(path, cell_name))
                if kind in ("$buf", "$pos") and port == "Y":
                    bit = cell["connections"]["A"][position]
                    continue
                if kind in self.modules and join(path, cell_name) in self.instances:
                    path = join(path, cell_name)
                    bit = self.modules[kind]["ports"][port]["bits"][position]
                    continue
                return ("cell", join(path, cell_name), kind)
            if bit in self.inputs[path]:
                port, position = self.inputs[path][bit]
                if path == "":
                    return ("port", port)
                parent, cell_name = self.parents[path]
                bit = self.modules[self.instances[parent]]["cells"][cell_name]["connections"][port][position]
                path = parent
                continue
            return ("undriven", path)
        fail(f"net loop while tracing from {path}")

    def gates(self):
        found = {}
        for path, module in self.instances.items():
            if base_name(module) == "clock_gate":
                ports = self.modules[module]["ports"]
                for port in ("clk", "enable", "gated_clk"):
                    if port not in ports or len(ports[port]["bits"]) != 1:
                        fail(f"clock gate {path} has no one-bit {port} port")
                found[path] = self.trace(path, ports["clk"]["bits"][0])
        return found

    def public_names(self, module):
        names = {}
        for net_name, net in self.modules[module]["netnames"].items():
            if net["hide_name"]:
                continue
            for position, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    names.setdefault(bit, []).append((net_name, position))
        return names

    def registers(self):
        found = []
        for path, module in self.instances.items():
            cells = self.modules[module]["cells"]
            names = None
            for cell_name, cell in cells.items():
                kind = cell["type"]
                if kind == "$mem_v2":
                    found.extend(self.memory_words(path, cell_name, cell))
                elif kind in FLOPS:
                    if names is None:
                        names = self.public_names(module)
                    found.append(self.flop(path, module, cell_name, cell, names))
                elif re.fullmatch(r"\$(.*ff.*|.*latch.*|sr|mem.*)", kind):
                    fail(f"{join(path, cell_name)} is a {kind}, which this script cannot count")
        return found

    def flop(self, path, module, cell_name, cell, names):
        parameters = cell["parameters"]
        connections = cell["connections"]
        width = number(parameters["WIDTH"])
        clock = self.trace(path, connections["CLK"][0])
        if not number(parameters.get("CLK_POLARITY", "1")):
            fail(f"{join(path, cell_name)} is clocked on the falling edge")

        # Name the reset
        kind = cell["type"]
        if "ARST" in connections:
            reset = self.reset_name(path, connections["ARST"][0], number(parameters["ARST_POLARITY"]))
        elif "ALOAD" in connections:
            constant = all(isinstance(bit, str) for bit in connections["AD"])
            reset = self.reset_name(path, connections["ALOAD"][0], number(parameters["ALOAD_POLARITY"]))
            if not constant:
                reset = reset.replace("async", "async load")
        elif "CLR" in connections:
            reset = self.reset_name(path, connections["CLR"][0], number(parameters["CLR_POLARITY"]))
        elif "SRST" in connections:
            reset = "sync"
        else:
            reset = "none"

        # Find the Q wire, in one or more named parts
        parts = []
        for bit in connections["Q"]:
            if isinstance(bit, str) or bit not in names:
                fail(f"{join(path, cell_name)} drives a Q bit with no public name")
            net_name, position = names[bit][0]
            if parts and parts[-1][0] == net_name:
                parts[-1][1].append(position)
            else:
                parts.append((net_name, [position]))
        name = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name.lstrip("\\$")
        net = self.modules[module]["netnames"]
        wires = [(net[net_name]["attributes"].get("hdlname", net_name).split(" "), positions)
                 for net_name, positions in parts]
        return {"path": path, "name": name, "bits": width, "clock": clock, "reset": reset, "kind": kind,
                "wires": wires}

    def memory_words(self, path, cell_name, cell):
        parameters = cell["parameters"]
        width = number(parameters["WIDTH"])
        size = number(parameters["SIZE"])
        offset = number(parameters["OFFSET"])
        ports = number(parameters["WR_PORTS"])
        if ports == 0 or not all(ch == "1" for ch in parameters["WR_CLK_ENABLE"][-ports:]):
            fail(f"memory {join(path, cell_name)} has a write port without a clock")
        clock_bits = cell["connections"]["WR_CLK"]
        clocks = {self.trace(path, bit) for bit in clock_bits}
        if len(clocks) != 1:
            fail(f"memory {join(path, cell_name)} is written on {len(clocks)} clocks")
        clock = clocks.pop()
        memory = parameters["MEMID"].lstrip("\\")
        return [{"path": path, "name": f"{memory}[{word}]", "bits": width, "clock": clock, "reset": "none",
                 "kind": "$mem_v2", "wires": [([f"{memory}[{word}]"], list(range(width)))]}
                for word in range(offset, offset + size)]

    def reset_name(self, path, bit, polarity):
        source = self.trace(path, bit)
        level = "high" if polarity else "low"
        if source[0] == "port":
            return f"async {level} from {source[1]}"
        if source[0] == "cell":
            instance = source[1].rsplit(".", 1)[0] if "." in source[1] else source[1]
            return f"async {level} from {instance}"
        return f"async {level} from {source[0]}"


def read_window(log):
    text = Path(log).read_text(errors="replace")
    figures = {}
    for match in re.finditer(r"^FIGURE (power_start_ns|power_end_ns) (\d+)\s*$", text, re.M):
        if match.group(1) in figures:
            fail(f"{log} gives {match.group(1)} twice")
        figures[match.group(1)] = int(match.group(2))
    for name in ("power_start_ns", "power_end_ns"):
        if name not in figures:
            fail(f"{log} has no FIGURE {name} line")
    if figures["power_end_ns"] <= figures["power_start_ns"]:
        fail(f"{log} gives an empty window")
    return figures["power_start_ns"], figures["power_end_ns"]


def read_header(stream):
    scale = None
    variables = {}
    scopes = []
    tokens = []
    for line in stream:
        tokens.extend(line.split())
        if "$end" not in tokens:
            continue
        keyword = tokens[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(tokens[1:-1]))
            if not match:
                fail(f"unreadable timescale {' '.join(tokens)}")
            exponent = {"s": 0, "ms": -3, "us": -6, "ns": -9, "ps": -12, "fs": -15}[match.group(2)]
            scale = int(match.group(1)) * 10.0 ** (exponent + 9)
        elif keyword == "$scope":
            scopes.append(tokens[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            variables[join(*scopes, name)] = (code, width)
        elif keyword == "$enddefinitions":
            if scale is None:
                fail("the trace has no timescale")
            return scale, variables
        tokens = []
    fail("the trace ends inside its header")


def slices(width, positions):
    """Turn bit positions (0 is the LSB) into string slices of a VCD value written MSB first"""
    ordered = sorted(positions)
    runs = []
    start = previous = ordered[0]
    for position in ordered[1:]:
        if position != previous + 1:
            runs.append((start, previous))
            start = position
        previous = position
    runs.append((start, previous))
    return [(width - 1 - high, width - low) for low, high in runs]


def measure(netlist, trace, window_ns):
    gates = netlist.gates()
    registers = netlist.registers()
    if not registers:
        fail("Yosys found no registers")

    with open(trace) as stream:
        scale, variables = read_header(stream)

        # Find every traced net
        def code(name, width=None):
            if name not in variables:
                fail(f"the trace has no {name}")
            found, found_width = variables[name]
            if width is not None and found_width != width:
                fail(f"{name} is {found_width} bits wide in the trace, not {width}")
            return found, found_width

        clocks = {}
        for port in ("clk_core", "clk_pose"):
            clocks[("port", port)] = code(join(BENCH_SCOPE, port), 1)[0]
        for gate in gates:
            clocks[("gate", gate)] = code(join(BENCH_SCOPE, gate, "gated_clk"), 1)[0]
        gate_rows = []
        for gate, source in sorted(gates.items(), key=lambda item: natural(item[0])):
            if source[0] not in ("port", "gate"):
                fail(f"clock gate {gate} is fed from {source}")
            gate_rows.append({"path": gate, "source": source, "edges": 0, "high": 0, "opened": 0,
                              "output": clocks[("gate", gate)],
                              "clock": code(join(BENCH_SCOPE, gate, "clk"), 1)[0],
                              "enable": code(join(BENCH_SCOPE, gate, "enable"), 1)[0]})
        watch = {}
        for number_, register in enumerate(registers):
            if register["clock"] not in clocks:
                fail(f"{join(register['path'], register['name'])} is clocked from {register['clock']}")
            register["clock_code"] = clocks[register["clock"]]
            register["changes"] = 0
            register["off_edge"] = 0
            for hierarchy, positions in register["wires"]:
                found, width = code(join(BENCH_SCOPE, register["path"], *hierarchy))
                if max(positions) >= width:
                    fail(f"{join(register['path'], *hierarchy)} is narrower in the trace than in Yosys")
                watch.setdefault(found, []).append((number_, width, slices(width, positions)))
        widths = {}
        for name, (found, width) in variables.items():
            widths[found] = width
        watched = set(watch) | set(clocks.values()) | {row["enable"] for row in gate_rows} | \
            {row["clock"] for row in gate_rows}

        # Read value changes, one time step at a time
        start = round(window_ns[0] / scale)
        end = round(window_ns[1] / scale)
        values = {}
        pending = {}
        edges = {("port", "clk_core"): 0, ("port", "clk_pose"): 0}
        nearest = {"clk_core": [math.inf, math.inf]}
        time = None
        margin = round(1.0 / scale)
        clock_codes = set(clocks.values()) | {row["clock"] for row in gate_rows}

        # Compare each step's values with those before it, because the flops that drive an enable or a register
        # switch in the same time step as the clock edge that loads them.
        def settle(now):
            rising = set()
            for found in clock_codes.intersection(pending):
                if values.get(found) == "0" and pending[found] == "1":
                    rising.add(found)
            if clocks[("port", "clk_core")] in rising:
                distances = nearest["clk_core"]
                distances[0] = min(distances[0], abs(now - start))
                distances[1] = min(distances[1], abs(now - end))
            if start <= now < end:
                for port in ("clk_core", "clk_pose"):
                    if clocks[("port", port)] in rising:
                        edges[("port", port)] += 1
                for row in gate_rows:
                    if row["clock"] in rising:
                        row["edges"] += 1
                        if values.get(row["enable"]) == "1":
                            row["high"] += 1
                    if row["output"] in rising:
                        row["opened"] += 1
                changed = set()
                for found, new in pending.items():
                    if found not in watch:
                        continue
                    old = values.get(found)
                    if old is None:
                        continue
                    for number_, width, runs in watch[found]:
                        if number_ in changed:
                            continue
                        if any(old[low:high] != new[low:high] for low, high in runs):
                            changed.add(number_)
                for number_ in changed:
                    register = registers[number_]
                    if register["clock_code"] in rising:
                        register["changes"] += 1
                    else:
                        register["off_edge"] += 1
            values.update(pending)
            pending.clear()

        for line in stream:
            head = line[0:1]
            if head == "#":
                if time is not None:
                    settle(time)
                time = int(line[1:])
                if time > end + margin:
                    pending.clear()
                    break
            elif head in ("b", "B"):
                value, found = line[1:].split()
                if found in watched:
                    width = widths[found]
                    pending[found] = value.rjust(width, "0" if value[0] == "1" else value[0])[-width:]
            elif head in ("0", "1", "x", "X", "z", "Z"):
                found = line[1:].strip()
                if found in watched:
                    pending[found] = head.lower()
            elif head in ("$", "\n", " ", "r", "R", ""):
                continue
            else:
                fail(f"unreadable trace line {line.strip()[:60]}")
        if time is None:
            fail("the trace holds no time steps")
        settle(time)
        if time < end:
            fail(f"the trace ends at {time * scale:.0f} ns, before the window closes")

    # Cross-check the enable samples against the gated clock
    for row in gate_rows:
        if row["opened"] != row["high"]:
            fail(f"{row['path']} passed {row['opened']} edges but its enable was high before {row['high']}")

    # Refuse a bound that the bench's rounding to whole nanoseconds could move across an edge
    distances = [distance * scale for distance in nearest["clk_core"]]
    print(f"activity: nearest clk_core rising edges {distances[0]:.3f} ns from the start, "
          f"{distances[1]:.3f} ns from the end")
    if min(distances) < 0.5:
        fail("a clk_core rising edge lies within 0.5 ns of a window bound")
    return registers, gate_rows, edges


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def clock_label(source):
    return source[1]


def write_tables(folder, registers, gate_rows, edges):
    folder = Path(folder)
    for register in registers:
        root = root_clock(register["clock"], gate_rows)
        register["root"] = root
        register["edges"] = edges[("port", root)]
        if register["edges"] == 0:
            fail(f"no {root} edge in the window")
        register["fraction"] = register["changes"] / register["edges"]

    lines = ["path\tregister\tbits\tclock\treset\tedges_in_window\tedges_with_new_value\tfraction"]
    for register in sorted(registers, key=lambda item: (natural(item["path"]), natural(item["name"]))):
        lines.append("\t".join([register["path"] or "(top)", register["name"], str(register["bits"]),
                                clock_label(register["clock"]), register["reset"], str(register["edges"]),
                                str(register["changes"]), f"{register['fraction']:.5f}"]))
    (folder / "registers.tsv").write_text("\n".join(lines) + "\n")

    lines = ["path\tclock\tedges_in_window\tenable_high\tfraction"]
    for row in gate_rows:
        row["fraction"] = row["high"] / row["edges"] if row["edges"] else math.nan
        lines.append("\t".join([row["path"], clock_label(row["source"]), str(row["edges"]), str(row["high"]),
                                f"{row['fraction']:.5f}"]))
    (folder / "gates.tsv").write_text("\n".join(lines) + "\n")

    units = {}
    for register in registers:
        unit = register["path"].split(".")[0] if register["path"] else "(top)"
        total = units.setdefault(unit, [0, 0, 0.0])
        total[0] += register["bits"]
        if register["clock"][0] == "gate":
            total[1] += register["bits"]
        total[2] += register["bits"] * register["fraction"]
    lines = ["unit\tbits\tgated_bits\tmean_fraction"]
    for unit, (bits, gated, weighted) in sorted(units.items()):
        lines.append(f"{unit}\t{bits}\t{gated}\t{weighted / bits:.5f}")
    bits = sum(total[0] for total in units.values())
    gated = sum(total[1] for total in units.values())
    weighted = sum(total[2] for total in units.values())
    lines.append(f"all\t{bits}\t{gated}\t{weighted / bits:.5f}")
    (folder / "units.tsv").write_text("\n".join(lines) + "\n")
    return lines


def root_clock(source, gate_rows):
    sources = {row["path"]: row["source"] for row in gate_rows}
    for _ in range(100):
        if source[0] == "port":
            return source[1]
        source = sources[source[1]]
    fail("clock gates feed each other in a loop")


def read_bounds(path):
    bounds = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["gate", "bound", "reason"]:
        fail(f"{path} does not begin with the header gate, bound, reason")
    for number_, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].strip():
            fail(f"{path} line {number_} is not a gate, a bound and a reason")
        try:
            bound = float(fields[1])
        except ValueError:
            fail(f"{path} line {number_} has no number as its bound")
        if not 0.0 <= bound <= 1.0:
            fail(f"{path} line {number_} has a bound outside 0 to 1")
        if fields[0] in bounds:
            fail(f"{path} names {fields[0]} twice")
        bounds[fields[0]] = (bound, fields[1].strip())
    return bounds


def check(bounds, gate_rows):
    bounds = dict(bounds)
    failed = 0
    passed = 0
    print(f"{'gate':<44} {'measured':>9} {'bound':>7}  result")
    for row in gate_rows:
        bound, shown = bounds.pop(row["path"], (None, "-"))
        if bound is None:
            verdict = "FAIL (no bound)"
        elif math.isnan(row["fraction"]) or row["fraction"] > bound:
            verdict = "FAIL"
        else:
            verdict = "PASS"
        print(f"{row['path']:<44} {row['fraction']:>9.4f} {shown:>7}  {verdict}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    for path, (bound, shown) in bounds.items():
        print(f"{path:<44} {'-':>9} {shown:>7}  FAIL (no such gate)")
        failed += 1
    print(f"gate-activity: {passed} passed, {failed} failed")
    return failed == 0


def write_bounds(path, netlist, gate_rows):
    lines = ["gate\tbound\treason"]
    for row in gate_rows:
        bound = math.ceil(round(row["fraction"] * 100, 6)) / 100 + 0.01
        *_, expression, conditions = find_enable(netlist, row["path"], None)
        for genvar, index in conditions:
            expression = re.sub(rf"\b{genvar}\b", index, expression)
        expression = " ".join(expression.split())
        lines.append(f"{row['path']}\t{bound:.2f}\tloads on {expression}")
    Path(path).write_text("\n".join(lines) + "\n")


def find_enable(netlist, gate, folder):
    """Locate the enable connection of one clock gate instance in its parent's source"""
    if gate not in netlist.gates():
        fail(f"{gate} is not a clock gate instance of the RTL")
    parent, cell_name = netlist.parents[gate]
    cell = netlist.modules[netlist.instances[parent]]["cells"][cell_name]
    match = re.fullmatch(r"(.*):(\d+)\.(\d+)(-.*)?", cell["attributes"].get("src", ""))
    if not match:
        fail(f"Yosys gives no source line for {gate}")
    file_name = Path(match.group(1)) if folder is None else Path(folder) / Path(match.group(1)).name
    if not file_name.is_file():
        fail(f"cannot find {file_name}")
    text = file_name.read_text()
    lines = text.split("\n")
    where = sum(len(line) + 1 for line in lines[:int(match.group(2)) - 1]) + int(match.group(3)) - 1
    local = cell_name.split(".")[-1]
    if not text.startswith(local, where):
        fail(f"{file_name} does not name {local} where Yosys says it does")

    # Find the enable connection inside the port list
    opening = text.index("(", where)
    closing = matching(text, opening)
    connection = re.search(r"\.enable\s*\(", text[opening:closing])
    if not connection:
        fail(f"{file_name} connects no enable on {local}")
    expression_start = opening + connection.end()
    expression_end = matching(text, expression_start - 1)
    expression = text[expression_start:expression_end].strip()

    # Name the iteration of each generate loop around the instance
    conditions = []
    for block in cell_name.split(".")[:-1]:
        loop = re.fullmatch(r"(\w+)\[(\d+)\]", block)
        if not loop:
            fail(f"cannot read the generate block {block} of {gate}")
        header = re.search(r"for\s*\(\s*genvar\s+(\w+)[^;]*;[^;]*;[^)]*\)\s*begin\s*:\s*" + loop.group(1) + r"\b",
                           text[:where])
        if not header:
            fail(f"{file_name} has no generate loop {loop.group(1)} around {local}")
        conditions.append((header.group(1), loop.group(2)))
    return file_name, text, expression_start, expression_end, expression, conditions


def matching(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position
    fail("unbalanced parentheses in the RTL")


def hold_enable(netlist, gate, folder):
    """Tie the enable of one clock gate instance to 1 in a copy of the RTL"""
    if folder is None or Path(folder).resolve() == Path("rtl").resolve():
        fail("the held enable needs a copy of the RTL")
    file_name, text, start, end, expression, conditions = find_enable(netlist, gate, folder)
    if conditions:
        held = " && ".join(f"{genvar} == {index}" for genvar, index in conditions)
        held = f"({held}) ? 1'b1 : ({expression})"
    else:
        held = "1'b1"
    file_name.write_text(text[:start] + held + text[end:])
    print(f"activity: {file_name.name}: enable of {gate} changed from {expression} to {held}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hold-enable")
    parser.add_argument("--target")
    parser.add_argument("--trace")
    parser.add_argument("--log")
    parser.add_argument("--out")
    parser.add_argument("--check")
    parser.add_argument("--write-bounds")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)

    # Patch a copy of the RTL and stop
    if arguments.hold_enable:
        hold_enable(netlist, arguments.hold_enable, arguments.target)
        return 0

    # Measure the window
    bounds = read_bounds(arguments.check) if arguments.check else None
    window = read_window(arguments.log)
    print(f"activity: window {window[0]} to {window[1]} ns from {arguments.log}")
    registers, gate_rows, edges = measure(netlist, arguments.trace, window)
    print(f"activity: {edges[('port', 'clk_core')]} clk_core and {edges[('port', 'clk_pose')]} clk_pose rising edges "
          f"in the window")
    lines = write_tables(arguments.out, registers, gate_rows, edges)
    print(f"activity: {len(registers)} registers and {len(gate_rows)} clock gates written to {arguments.out}")

    # Count spare registers apart
    # The flow adds the spare modules after synthesis, so the RTL's registers hold none and none loads a gate.
    spares = [register for register in registers if join(register["path"], register["name"]).startswith("spare_")]
    print(f"activity: {len(spares)} spare registers in the RTL, since the spare modules are added at scan stitch")
    off_edge = [register for register in registers if register["off_edge"]]
    for register in off_edge:
        print(f"activity: {join(register['path'], register['name'])} changed {register['off_edge']} times "
              f"off its clock edge")
    for line in lines:
        print("activity: " + line.replace("\t", "  "))

    # Count free clk_core bits by band
    free = [register for register in registers if register["clock"] == ("port", "clk_core")]
    for name, low, high in BANDS:
        if name == "0":
            bits = sum(register["bits"] for register in free if register["changes"] == 0)
        else:
            bits = sum(register["bits"] for register in free
                       if register["changes"] > 0 and low <= register["fraction"] < high)
        print(f"activity: free clk_core bits loading {name}: {bits}")

    if arguments.write_bounds:
        write_bounds(arguments.write_bounds, netlist, gate_rows)
        print(f"activity: bounds written to {arguments.write_bounds}")
    if off_edge:
        fail("registers changed off their clock edges")
    if arguments.check:
        return 0 if check(bounds, gate_rows) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
