#!/usr/bin/env python3
"""Standard-cell power by class from the tables that power_split.tcl writes"""

import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(PROJECT, "checks"))
import netlist
import power
import simulate

CLASSES = ["clock tree", "register clock pins", "registers", "combinational", "repair buffers",
           "hold buffers", "port buffers", "feed-through clock pins", "feed-through registers",
           "feed-through logic"]
REPAIR = re.compile(r"^(place|load_slew|fanout|wire|max_length|split|rebuffer|block_output_)\d+")
PORT = re.compile(r"^(input|output)\d+$")


def classify(name, cell, clock, register, feed):
    leaf = name.split("/")[-1]
    if cell.startswith("HB") or leaf.startswith("hold"):
        return "hold buffers"
    if PORT.match(leaf):
        return "port buffers"
    if clock:
        return "clock tree"
    if name in feed:
        return "feed-through registers" if register else "feed-through logic"
    if register:
        return "registers"
    if REPAIR.match(leaf):
        return "repair buffers"
    return "combinational"


def read_tables(folder, window):
    instances = []
    with open(os.path.join(folder, window + "_instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instances.append(row)
    # Clock-pin share of each register's internal power. power_level.tcl
    # holds the data under the constraints and writes the register's own
    # internal power there too; power_split.tcl works in one state.
    internal = {row["instance"]: float(row["internal_w"]) for row in instances}
    clock_pins = {}
    with open(os.path.join(folder, window + "_clock_pins.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            pin = float(row["clock_pin_internal_w"])
            whole = float(row.get("constrained_internal_w") or internal[row["instance"]])
            clock_pins[row["instance"]] = pin / whole if whole > 0 else 0.0
    return instances, clock_pins


def split(instances, clock_pins, feed, registers, whole=None):
    """Internal, switching and leakage (W) by level and class. A register's
    clock-pin internal power moves from its class to the clock pins' class."""
    table = {}
    counts = {}
    for row in instances:
        name, cell = row["instance"], row["cell"]
        if cell.startswith(("fakeram", "tile_renderer")):
            continue
        level = whole or ("partition" if re.match(r"^u_tile\d/", name) else "top")
        register = name in clock_pins
        group = classify(name, cell, row["clock"] == "1", register, feed)
        internal = float(row["internal_w"])
        values = [internal, float(row["switching_w"]), float(row["leakage_w"])]
        if register:
            share = clock_pins[name]
            if share > 1.001:
                raise SystemExit("%s: clock pin %.4f of the register's internal power" % (name, share))
            pin = internal * min(share, 1.0)
            values[0] -= pin
            pin_group = "feed-through clock pins" if group.startswith("feed") else "register clock pins"
            if group in ("hold buffers", "port buffers"):
                raise SystemExit("register %s classed as %s" % (name, group))
            add(table, (level, pin_group), [pin, 0.0, 0.0])
            registers.write("%s\t%s\t%s\n" % (name, cell, group))
        add(table, (level, group), values)
        counts[(level, group)] = counts.get((level, group), 0) + 1
    return table, counts


def feed_by_class(instances, clock_pins, feed):
    """The cells of checks/power.py's feed-through group, by class here"""
    table = {}
    for row in instances:
        name = row["instance"]
        if name not in feed:
            continue
        group = classify(name, row["cell"], row["clock"] == "1", name in clock_pins, feed)
        add(table, group, [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])])
    return table


def by_partition(instances):
    table = {}
    for row in instances:
        match = re.match(r"^(u_tile\d)/", row["instance"])
        if match and not row["cell"].startswith("fakeram"):
            add(table, match.group(1), [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")])
    return table


def add(table, key, values):
    old = table.setdefault(key, [0.0, 0.0, 0.0])
    for index, value in enumerate(values):
        old[index] += value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the run's build whose checks/netlists the tables come from")
    parser.add_argument("--tables", required=True, help="folder of power_split.tcl's tables")
    parser.add_argument("--window", action="append", required=True,
                        help="a window of the flat tables, or a level (tile_renderer, manuka_rast) of power_level.tcl's")
    args = parser.parse_args()
    args.tables = os.path.abspath(args.tables)
    args.build = os.path.abspath(args.build)

    paths = [os.path.join(args.build, "checks/netlists/6_final", level + ".v")
             for level in ("tile_renderer", "manuka_rast")]
    os.chdir(PROJECT)
    design = netlist.Design(netlist.read_netlists(paths),
                            netlist.model_outputs(netlist.kit_model_files() + simulate.SRAM_MODELS))
    feed = power.feedthrough_cells(design)
    print("feed-through cells by checks/power.py: %d" % len(feed))

    for window in args.window:
        instances, clock_pins = read_tables(args.tables, window)
        with open(os.path.join(args.tables, window + "_registers.tsv"), "w") as registers:
            registers.write("instance\tcell\tclass\n")
            whole = {"tile_renderer": "partition", "manuka_rast": "top"}.get(window)
            table, counts = split(instances, clock_pins, feed if whole != "partition" else set(), registers, whole)
        print("\n%s, mW (internal, switching, leakage, total), cells" % window)
        totals = {}
        levels = [level for level in ("partition", "top") if any(key[0] == level for key in table)]
        for level in levels:
            for group in CLASSES:
                values = table.get((level, group))
                if values is None:
                    continue
                add(totals, level, values)
                print("%-9s %-24s %8.3f %8.3f %8.3f %8.3f %7d" % (level, group, *(1e3 * v for v in values),
                                                                    1e3 * sum(values), counts.get((level, group), 0)))
            values = totals[level]
            print("%-9s %-24s %8.3f %8.3f %8.3f %8.3f" % (level, "total", *(1e3 * v for v in values),
                                                         1e3 * sum(values)))
        for group in CLASSES:
            values = [a + b for a, b in zip(table.get(("partition", group), [0.0] * 3), table.get(("top", group), [0.0] * 3))]
            print("%-9s %-24s %8.3f %8.3f %8.3f %8.3f" % ("both", group, *(1e3 * v for v in values), 1e3 * sum(values)))
        values = [sum(totals[level][index] for level in levels) for index in range(3)]
        print("%-9s %-24s %8.3f %8.3f %8.3f %8.3f" % ("both", "standard cells", *(1e3 * v for v in values),
                                                     1e3 * sum(values)))
        if whole == "partition":
            continue
        print("feed-through group of checks/power.py by class")
        for group, values in sorted(feed_by_class(instances, clock_pins, feed).items()):
            print("%-34s %8.3f %8.3f %8.3f %8.3f" % (group, *(1e3 * v for v in values), 1e3 * sum(values)))
        print("partitions")
        for name, values in sorted(by_partition(instances).items()):
            print("%-34s %8.3f %8.3f %8.3f %8.3f" % (name, *(1e3 * v for v in values), 1e3 * sum(values)))


if __name__ == "__main__":
    main()
