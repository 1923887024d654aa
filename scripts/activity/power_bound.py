#!/usr/bin/env python3
"""Power bound from register activity"""

import argparse
import csv
import sys


def fail(message):
    print(f"power bound: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no number in column {key} of {row}")


# Registers that run in every cycle whatever their data
# Memory capture flops load DOUT in every cycle on their memory's branch, synchronizers and the reset
# synchronizers must see every edge, and the input stream's first stage loads on a port input.
ALWAYS = [
    ("memory capture", lambda path, name: path.startswith(("u_point_sram_", "u_gate_sram_"))),
    ("reset synchronizer", lambda path, name: path.startswith(("u_reset_core", "u_reset_pose"))),
    ("synchronizer and handshake", lambda path, name: path.startswith("u_pose_sync") and not name.startswith("held_pose")),
    ("input stream first stage", lambda path, name: path == "u_peak_parser" and name.split("[")[0] in ("in_valid", "in_tag", "in_last", "in_data")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="registers.tsv of the activity measurement")
    parser.add_argument("--split", required=True, help="folder of the power split tables")
    parser.add_argument("--window-mw", type=float, required=True, help="the window's total power")
    parser.add_argument("--plan", nargs=2, metavar=("REGISTERS", "GATES"),
                        help="registers.tsv and gates.tsv of the gated RTL, to estimate its power with the same prices")
    arguments = parser.parse_args()

    registers = read_table(arguments.registers)
    groups_path = f"{arguments.split}/groups.tsv"
    levels_path = f"{arguments.split}/levels.tsv"
    price_path = f"{arguments.split}/gate_price.tsv"
    units_path = f"{arguments.split}/units.tsv"
    groups = {row["group"]: row for row in read_table(groups_path)}
    prices = [row for row in read_table(price_path) if not row["gate"].startswith("mean of")]
    read_table(units_path)
    read_table(levels_path)

    # Price a free flop of clk_core with its share of the free tree
    if "free, clk_core" not in groups:
        fail(f"{groups_path} has no free clk_core group")
    free = groups["free, clk_core"]
    free_mw = number(free, "flop_mw", groups_path) + number(free, "tree_mw", groups_path)

    # Price a gate that stays closed: its clock pin and its feed buffer switch in every cycle
    closed = [row for row in prices if row["clock"] == "clk_core" and number(row, "open_share", price_path) == 0.0]
    core = [row for row in prices if row["clock"] == "clk_core"]
    if not closed or not core:
        fail(f"{price_path} has no closed clk_core gate to price")
    gate_pin_uw = sum(number(row, "gate_uw", price_path) for row in closed) / len(closed)
    feed_uw = sum(number(row, "feed_uw", price_path) + number(row, "feed_chain_uw", price_path) for row in core) / len(core)
    gate_uw = gate_pin_uw + feed_uw

    # Split the registers of the measurement
    free_bits = 0
    always = {}
    candidates = []
    for row in registers:
        if row["clock"] != "clk_core":
            continue
        path = row["path"]
        name = row["register"]
        bits = int(number(row, "bits", arguments.registers))
        fraction = number(row, "fraction", arguments.registers)
        kind = next((label for label, test in ALWAYS if test(path, name)), None)
        if kind == "memory capture":
            continue
        free_bits += bits
        if kind:
            always[kind] = always.get(kind, 0) + bits
        else:
            candidates.append((path, name, bits, fraction))
    if free_bits == 0:
        fail(f"{arguments.registers} has no free clk_core register")
    bit_uw = free_mw * 1000.0 / free_bits

    # Find the smallest group that pays for a gate that never opens
    smallest = 1
    while smallest * bit_uw <= gate_uw:
        smallest += 1

    # Fixed part: everything that is not a free clk_core flop or its tree
    fixed_mw = arguments.window_mw - free_mw

    # Clock each candidate only in its load cycles, behind a gate where the gate pays
    gated_mw = 0.0
    gated_bits = 0
    gates = 0
    left_mw = 0.0
    left_bits = 0
    for path, name, bits, fraction in candidates:
        saving = bits * bit_uw * (1.0 - fraction) - gate_uw
        if saving > 0.0:
            gated_mw += (bits * bit_uw * fraction + gate_uw) / 1000.0
            gated_bits += bits
            gates += 1
        else:
            left_mw += bits * bit_uw / 1000.0
            left_bits += bits
    always_bits = sum(always.values())
    always_mw = always_bits * bit_uw / 1000.0
    bound_mw = fixed_mw + always_mw + gated_mw + left_mw

    # Report
    print(f"power bound: window power {arguments.window_mw:.3f} mW, of which free clk_core flops and their tree {free_mw:.3f} mW")
    print(f"power bound: {free_bits} free clk_core register bits in the RTL (memory capture flops apart), {bit_uw:.3f} uW a bit with its tree")
    print(f"power bound: a closed gate costs {gate_uw:.3f} uW (clock pin {gate_pin_uw:.3f}, feed {feed_uw:.3f}); the smallest group it pays for is {smallest} bits")
    print(f"power bound: fixed part (logic, memories, memory branches and capture flops, existing gates, tree above the groups, clk_pose) {fixed_mw:.3f} mW")
    for kind, bits in sorted(always.items()):
        print(f"power bound: always clocked, {kind}: {bits} bits, {bits * bit_uw / 1000.0:.3f} mW")
    print(f"power bound: gated at their load fraction: {gated_bits} bits in {gates} groups, {gated_mw:.3f} mW with the gates")
    print(f"power bound: groups too small to pay for a gate: {left_bits} bits, {left_mw:.3f} mW")
    print(f"power bound: BOUND {bound_mw:.3f} mW")
    print(f"power bound: unit\tfree bits\tmean fraction\tnow mW\tbound mW")
    by_unit = {}
    for path, name, bits, fraction in candidates:
        unit = path.split(".")[0]
        entry = by_unit.setdefault(unit, [0, 0.0])
        entry[0] += bits
        entry[1] += bits * fraction
    for unit, (bits, weighted) in sorted(by_unit.items()):
        mean = weighted / bits
        now = bits * bit_uw / 1000.0
        print(f"power bound: {unit}\t{bits}\t{mean:.4f}\t{now:.3f}\t{now * mean:.3f}")

    if arguments.plan:
        estimate_plan(arguments, registers, fixed_mw, bit_uw, gate_uw)


def estimate_plan(arguments, baseline, fixed_mw, bit_uw, gate_uw):
    registers_path, gates_path = arguments.plan
    registers = read_table(registers_path)
    gates = {row["path"]: number(row, "fraction", gates_path) for row in read_table(gates_path)}
    old_gates = {row["clock"] for row in baseline if row["clock"] not in ("clk_core", "clk_pose")}

    # Price each new gate at its enable's fraction, and every register left free in full
    # The gates of release 1.1 stay in the fixed part at their measured power.
    behind = {}
    free_bits = 0
    for row in registers:
        clock = row["clock"]
        path = row["path"]
        bits = int(number(row, "bits", registers_path))
        if path.startswith(("u_point_sram_", "u_gate_sram_")) or clock == "clk_pose":
            continue
        if clock == "clk_core":
            free_bits += bits
        elif clock not in old_gates:
            if clock not in gates:
                fail(f"{registers_path}: register {path}.{row['register']} is clocked by {clock}, which {gates_path} does not list")
            behind[clock] = behind.get(clock, 0) + bits
    new_mw = 0.0
    print("power bound: plan\tgate\tbits\tenable fraction\tsaving uW")
    for gate, bits in sorted(behind.items()):
        fraction = gates[gate]
        cost = bits * bit_uw * fraction + gate_uw
        new_mw += cost / 1000.0
        print(f"power bound: plan\t{gate}\t{bits}\t{fraction:.5f}\t{bits * bit_uw - cost:.1f}")
    free_mw = free_bits * bit_uw / 1000.0
    print(f"power bound: plan: {len(behind)} new gates over {sum(behind.values())} bits, {new_mw:.3f} mW with the gates")
    print(f"power bound: plan: {free_bits} bits left free, {free_mw:.3f} mW")
    print(f"power bound: plan: ESTIMATE {fixed_mw + new_mw + free_mw:.3f} mW")


if __name__ == "__main__":
    main()
