#!/usr/bin/env python3
"""Registers' clock-pin power by bank against how often the bank's outputs change"""

import argparse
import collections
import csv
import os
import re

PIN = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\) \(TC (\d+)\)\)\s*$")


def pin_toggles(path):
    """CLK and QN (or Q) toggle counts of every instance, by full name"""
    found = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                if match.group(1) in ("CLK", "QN", "Q") and len(stack) > 3:
                    name = "/".join(stack[3:-1]).replace("\\", "")
                    found.setdefault(name, {})[match.group(1)] = int(match.group(2))
                continue
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split()[1])
            elif stripped == "(NET":
                stack.append("")
            elif stripped == ")" and stack:
                stack.pop()
    return found


def bank(name):
    """Register bank: the partition index and bit indices dropped"""
    name = re.sub(r"^u_tile\d/", "u_tileN/", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"_reg$", "", name)


def wide(row):
    """A bank of 8 bits or more in one instance; a partition bank counts
    the bits of all four partitions"""
    return row[2] >= (32 if row[1].startswith("u_tileN/") else 8)


def unit_of(bank_name):
    parts = re.split(r"[./]", bank_name)
    if parts[0] == "u_tileN":
        return "/".join(parts[:2]) if len(parts) > 2 else "u_tileN (own)"
    return parts[0] if len(parts) > 1 else "top (own)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="the window's pin SAIF written by checks/power.py")
    parser.add_argument("--tables", required=True)
    parser.add_argument("--window", default="workload")
    parser.add_argument("--cycles", type=float, required=True, help="clk cycles in the window")
    parser.add_argument("--top", type=int, default=30)
    parser.add_argument("--write-chosen", help="file for the banks loading on at most 20%% of clocked cycles")
    parser.add_argument("--chosen", help="banks chosen in another window, whose saving here is reported")
    args = parser.parse_args()

    toggles = pin_toggles(args.saif)
    with open(os.path.join(args.tables, args.window + "_clock_pins.tsv")) as handle:
        clock_pins = {row["instance"]: float(row["clock_pin_internal_w"])
                      for row in csv.DictReader(handle, delimiter="\t")}

    # The feed-through's registers stay clocked in every state, so they are
    # listed apart and never counted as a gating candidate
    with open(os.path.join(args.tables, args.window + "_registers.tsv")) as handle:
        classes = {row["instance"]: row["class"] for row in csv.DictReader(handle, delimiter="\t")}
    feed_power = sum(power for name, power in clock_pins.items() if classes.get(name, "").startswith("feed"))
    print("feed-through register clock pins %.3f mW, left out" % (1e3 * feed_power))
    clock_pins = {name: power for name, power in clock_pins.items() if classes.get(name) == "registers"}
    banks = collections.defaultdict(lambda: {"bits": 0, "power": 0.0, "edges": 0, "changes": 0, "rate": 0.0})
    unmatched = 0
    for name, power in clock_pins.items():
        pins = toggles.get(name)
        if pins is None or "CLK" not in pins:
            unmatched += 1
            continue
        edges = pins["CLK"] // 2
        changes = pins.get("QN", pins.get("Q", 0))
        entry = banks[bank(name)]
        entry["bits"] += 1
        entry["power"] += power
        entry["edges"] += edges
        entry["changes"] += changes
        if edges:
            entry["rate"] = max(entry["rate"], changes / edges)
    print("registers without CLK activity in the SAIF: %d" % unmatched)

    # A bank loads on at least its busiest bit's changes and at most on all
    # its bits' changes together, so a clock gate on the bank's enable
    # saves between these two shares of its clock-pin power
    total = sum(entry["power"] for entry in banks.values())
    low = high = 0.0
    rows = []
    for name, entry in banks.items():
        per_bit_edges = entry["edges"] / entry["bits"]
        upper_rate = min(1.0, entry["changes"] / per_bit_edges) if per_bit_edges else 0.0
        saving_low = entry["power"] * (1.0 - upper_rate)
        saving_high = entry["power"] * (1.0 - entry["rate"])
        low += saving_low
        high += saving_high
        rows.append((entry["power"], name, entry["bits"], per_bit_edges / args.cycles, entry["rate"], upper_rate,
                     saving_low, saving_high))
    rows.sort(reverse=True)
    print("register clock pins %.3f mW in %d banks; gating every bank on its enable saves %.3f to %.3f mW"
          % (1e3 * total, len(rows), 1e3 * low, 1e3 * high))
    print("%-60s %5s %8s %7s %7s %7s %8s %8s" % ("bank", "bits", "clk mW", "clocked", "busiest", "all", "save lo",
                                                "save hi"))
    for power, name, bits, clocked, rate, upper, saving_low, saving_high in rows[:args.top]:
        print("%-60s %5d %8.3f %7.3f %7.3f %7.3f %8.3f %8.3f" % (name[:60], bits, 1e3 * power, clocked, rate, upper,
                                                               1e3 * saving_low, 1e3 * saving_high))
    print("units: all banks, then the banks of 8 bits or more loading on at most 20% of clocked cycles")
    print("%-40s %6s %8s %6s %8s %8s %8s %5s" % ("unit", "bits", "clk mW", "bits", "clk mW", "save lo", "save hi",
                                                "gates"))
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0.0, 0])
    for power, name, bits, clocked, rate, upper, saving_low, saving_high in rows:
        unit = units[unit_of(name)]
        unit[0] += bits
        unit[1] += power
        if upper <= 0.2 and wide((power, name, bits)):
            unit[2] += bits
            unit[3] += power
            unit[4] += saving_low
            unit[5] += saving_high
            unit[6] += 4 if name.startswith("u_tileN/") else 1
    for name, unit in sorted(units.items(), key=lambda item: -item[1][1]):
        if unit[1] >= 1e-4:
            print("%-40s %6d %8.3f %6d %8.3f %8.3f %8.3f %5d" % (name, unit[0], 1e3 * unit[1], unit[2], 1e3 * unit[3],
                                                              1e3 * unit[4], 1e3 * unit[5], unit[6]))
    # Each partition bank takes a gate in each of the four instances. A
    # gate costs what the partitions' own root gates draw at this window.
    with open(os.path.join(args.tables, args.window + "_instances.tsv")) as handle:
        gates = [sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
                 for row in csv.DictReader(handle, delimiter="\t")
                 if row["cell"].startswith("ICG") and row["instance"].startswith("u_tile")]
    gate_power = sum(gates) / len(gates)
    print("one clock gate: %.3f uW (mean of the partitions' %d root gates)" % (1e6 * gate_power, len(gates)))
    if args.write_chosen:
        with open(args.write_chosen, "w") as handle:
            for row in rows:
                if row[5] <= 0.2 and wide(row):
                    handle.write(row[1] + "\n")
    if args.chosen:
        with open(args.chosen) as handle:
            names = set(handle.read().split())
        chosen = [row for row in rows if row[1] in names]
        count = sum(4 if row[1].startswith("u_tileN/") else 1 for row in chosen)
        print("banks chosen in %s: %d banks, %d bits, %.3f mW of clock pins, saving %.3f to %.3f mW, less %d gates "
              "at %.3f mW" % (args.chosen, len(chosen), sum(row[2] for row in chosen),
                              1e3 * sum(row[0] for row in chosen), 1e3 * sum(row[6] for row in chosen),
                              1e3 * sum(row[7] for row in chosen), count, 1e3 * count * gate_power))
    for threshold in (0.5, 0.2, 0.05):
        chosen = [row for row in rows if row[5] <= threshold and wide(row)]
        count = sum(4 if row[1].startswith("u_tileN/") else 1 for row in chosen)
        print("banks of 8 bits or more loading on at most %.0f%% of clocked cycles: %d banks, %d bits, %.3f mW of "
              "clock pins, saving %.3f to %.3f mW, less %d gates at %.3f mW"
              % (100 * threshold, len(chosen), sum(row[2] for row in chosen), 1e3 * sum(row[0] for row in chosen),
                 1e3 * sum(row[6] for row in chosen), 1e3 * sum(row[7] for row in chosen), count,
                 1e3 * count * gate_power))


if __name__ == "__main__":
    main()
