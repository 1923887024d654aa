# Cell models from Liberty

import argparse
import re
import sys


def fail(message):
    print(f"cell_models: FAIL, {message}")
    sys.exit(1)


# Parse Liberty into nested groups
# Each group is (kind, arguments, attributes, children); complex attributes such as
# index_1 or values are skipped, since no model needs them.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1][2][token] = value
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        position += 1
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


# Translate a Liberty expression into Verilog
def expression(text, state_names):
    text = text.strip()
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
        fail(f"cannot translate the expression '{text}'")
    for name, replacement in state_names.items():
        text = re.sub(rf"\b{name}\b", replacement, text)
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


# Return the edge and the active condition of a single-pin control such as !RESET_B
def control(text, pins):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match or match.group(2) not in pins:
        fail(f"cannot model the control '{text}'")
    inverted, pin = match.groups()
    return ("negedge" if inverted else "posedge"), pin, (f"~{pin}" if inverted else pin)


def write_model(cell):
    name = cell[1][0]
    pins = {}
    for pin in children(cell, "pin"):
        direction = pin[2].get("direction", "")
        if direction in ("input", "output"):
            pins[pin[1][0]] = pin
    if children(cell, "statetable") or children(cell, "bus") or children(cell, "bundle"):
        fail(f"{name} needs a hand-written model")
    if any("three_state" in pin[2] for pin in pins.values()):
        fail(f"{name} is a tri-state cell, which the models do not cover")

    lines = [f"module {name} ("]
    ports = [f"  {pin[2]['direction']} {pin_name}" for pin_name, pin in pins.items()]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Add the storage of a flop or latch
    flops = children(cell, "ff")
    latches = children(cell, "latch")
    state_names = {}
    if len(flops) + len(latches) > 1:
        fail(f"{name} has more than one storage group")
    for storage in flops + latches:
        true_name, inverse_name = storage[1][:2]
        state_names = {true_name: "state", inverse_name: "~state"}
        attributes = storage[2]
        lines.append("  reg state;")
        clear = control(attributes["clear"], pins) if "clear" in attributes else None
        preset = control(attributes["preset"], pins) if "preset" in attributes else None
        both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1", "L"))
        if both is None:
            fail(f"{name} has an unsupported clear_preset_var1")
        if storage in flops:
            clock_edge, clock_pin, _ = control(attributes["clocked_on"], pins)
            events = [f"{clock_edge} {clock_pin}"]
            events += [f"{item[0]} {item[1]}" for item in (clear, preset) if item]
            lines.append(f"  always @({' or '.join(events)}) begin")
            assign = "<="
            update = expression(attributes["next_state"], {})
        else:
            lines.append("  always @* begin")
            assign = "="
            update = None
        branches = []
        if clear and preset:
            branches.append((f"{clear[2]} & {preset[2]}", both))
        if clear:
            branches.append((clear[2], "1'b0"))
        if preset:
            branches.append((preset[2], "1'b1"))
        if update is not None:
            branches.append((None, update))
        else:
            branches.append((expression(attributes["enable"], {}), expression(attributes["data_in"], {})))
        for index, (condition, value) in enumerate(branches):
            keyword = "if" if index == 0 else "else if"
            if condition is None:
                lines.append(f"    else state {assign} {value};")
            else:
                lines.append(f"    {keyword} ({condition}) state {assign} {value};")
        lines.append("  end")

    # Drive the outputs
    for pin_name, pin in pins.items():
        if pin[2]["direction"] != "output":
            continue
        if "function" not in pin[2]:
            fail(f"{name}.{pin_name} has no function")
        lines.append(f"  assign {pin_name} = {expression(pin[2]['function'], state_names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="cells modelled by hand")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Collect the masters that the netlist instantiates
    try:
        netlist = open(arguments.netlist).read()
        liberty = open(arguments.liberty).read()
    except OSError as error:
        fail(str(error))
    used = set(re.findall(r"^[ \t]*(\w+)[ \t]+\\?\S+[ \t]*\(", netlist, flags=re.M))
    used -= {"module", "input", "output", "wire", "assign", "endmodule"}
    used -= set(arguments.exclude)

    # Write a model for each used cell
    library = parse_liberty(liberty)
    cells = {}
    for group in library[3]:
        for cell in children(group, "cell"):
            cells[cell[1][0]] = cell
    missing = sorted(name for name in used if name not in cells)
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    with open(arguments.out, "w") as out:
        out.write(f"// Generated by scripts/scan_shift/cell_models.py from {arguments.liberty}\n\n")
        for name in sorted(used):
            out.write(write_model(cells[name]) + "\n")
    print(f"cell_models: wrote {len(used)} cell models to {arguments.out}")


if __name__ == "__main__":
    main()
