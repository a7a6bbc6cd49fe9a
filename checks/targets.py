#!/usr/bin/env python3
"""Targets of the final layouts that sign-off does not measure"""

import argparse
import os
import re
import subprocess
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SLVT_LIMIT = 0.32
LEVELS = ("tile_renderer", "manuka_rast")


def vt_counts(path, level):
    """Standard cells of one level's own netlist by threshold flavour.
    Taps, fillers and decaps are left out, and so are macros and partitions."""
    modules = netlist.read_netlists([path])
    if level not in modules:
        raise netlist.NetlistError("%s defines no module %s" % (path, level))
    counts = {}
    for instance in modules[level].instances:
        flavour = netlist.flavour(instance.master)
        if flavour is None or netlist.is_physical(instance.master):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def top_layer(level):
    """The highest routing layer that the level's limits allow"""
    with open(os.path.join("signoff", "%s.limits.toml" % level), "rb") as handle:
        return tomllib.load(handle)["routing"]["top_layer"]


def layout(level, database, limit, folder):
    """Routing layers of the routed database, and a copy of it without fill.
    Returns the failures, the report's lines and the copy."""
    log = os.path.join(folder, "layout_%s.log" % level)
    unfilled = os.path.join(folder, "%s_unfilled.odb" % level)
    if os.path.exists(unfilled):
        os.remove(unfilled)
    environment = dict(os.environ, LAYOUT_DB=database, LAYOUT_TOP_LAYER=limit, LAYOUT_UNFILLED=unfilled)
    here = os.path.dirname(os.path.abspath(__file__))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(here, "layout_targets.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.startswith("layout_targets:")]
    if result.returncode != 0 or "layout_targets: done" not in text or not os.path.exists(unfilled):
        return ["%s: the layout session failed, see %s" % (level, log)], lines, None
    failures = []
    routed = [int(count) for count in re.findall(r"^layout_targets: (?:signal|clock) nets (\d+) routed", text, flags=re.M)]
    above = re.search(r"^layout_targets: nets above \S+ (\d+)", text, flags=re.M)
    if len(routed) != 2 or above is None:
        failures.append("%s: the layout session printed no layer figures, see %s" % (level, log))
    elif not routed[0] or not routed[1]:
        failures.append("%s: the database holds no routed signal or clock net" % level)
    elif int(above.group(1)):
        failures.append("%s: %s nets have wires above %s" % (level, above.group(1), limit))
    return failures, lines, unfilled


def floorplan(level, database, level_folder, folder):
    """The flow's own floorplan and scan check, run on a final database. It
    reads the partition's views beside the level's own build folder."""
    log = os.path.join(folder, "check_floorplan_%s.log" % level)
    environment = dict(os.environ, FLOW_LEVEL=level, FLOW_OUT=level_folder, FLOW_THREADS="4",
                       FLOW_CORNERS="ss", FLOW_CHECK_DB=database, FLOW_CHECK_LEGAL="1")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/check_floorplan.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("check_floorplan:")]
    passed = result.returncode == 0 and lines and lines[-1].endswith("PASS")
    return passed, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-odb", required=True, help="routed database of the partition")
    parser.add_argument("--top-odb", required=True, help="routed database of the top")
    parser.add_argument("--out", default="build/checks/targets")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Threshold flavours
    totals = {}
    level_counts = {}
    for level, path in zip(LEVELS, (args.partition_netlist, args.top_netlist)):
        try:
            counts = vt_counts(path, level)
        except (OSError, netlist.NetlistError) as error:
            failures.append("%s: %s" % (level, error))
            continue
        level_counts[level] = counts
        cells = sum(counts.values())
        share = counts.get("SL", 0) / cells if cells else 1.0
        print("targets: %s %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)"
              % (level, cells, counts.get("L", 0), counts.get("R", 0), counts.get("SL", 0),
                 100 * share, 100 * SLVT_LIMIT))
        if not cells:
            failures.append("%s has no standard cells" % level)
        elif share > SLVT_LIMIT:
            failures.append("%s has %.1f%% SLVT cells" % (level, 100 * share))
    if len(level_counts) == 2:
        for flavour in ("L", "R", "SL"):
            totals[flavour] = level_counts["manuka_rast"].get(flavour, 0) + 4 * level_counts["tile_renderer"].get(flavour, 0)
        cells = sum(totals.values())
        print("targets: whole block %d cells, SLVT %.1f%%" % (cells, 100 * totals["SL"] / cells))

    # Routing layers, then floorplan, pins and chains by the flow's check,
    # which counts every instance towards utilization and so gets the
    # database without its fill
    for level, database in zip(LEVELS, (args.partition_odb, args.top_odb)):
        if not os.path.exists(database):
            failures.append("%s: no database %s" % (level, database))
            continue
        try:
            limit = top_layer(level)
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            failures.append("%s: no routing top layer in its limits (%s)" % (level, error))
            continue
        found, lines, unfilled = layout(level, database, limit, args.out)
        for line in lines:
            if line != "layout_targets: done":
                print("targets: %s %s" % (level, line[len("layout_targets: "):]))
        failures += found
        if unfilled is None:
            continue
        passed, lines, log = floorplan(level, unfilled, os.path.dirname(database), args.out)
        for line in lines:
            print("targets: %s %s" % (level, line))
        if not passed:
            failures.append("%s: the floorplan check failed, see %s" % (level, log))

    for failure in failures:
        print("targets: FAIL " + failure)
    print("targets: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
