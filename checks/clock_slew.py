#!/usr/bin/env python3
"""Slew on every pin of a level's clock trees, in every mode at every corner"""

import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "mbist")
CORNERS = ("ss", "tt", "ff")
WORST_SHOWN = 10


def corner_path(template, corner):
    return template.replace("{CORNER}", corner.upper()).replace("{corner}", corner)


def session(args, mode, corner):
    """One sta session; returns its figures (None if it stopped) and its log"""
    name = "%s_%s_%s" % (args.level, mode, corner)
    log = os.path.join(args.out, name + ".log")
    environment = dict(os.environ, SLEW_LEVEL=args.level, SLEW_MODE=mode, SLEW_CORNER=corner,
                       SLEW_NETLIST=args.netlist, SLEW_SPEF=corner_path(args.spef, corner),
                       SLEW_BLOCK_LIB=corner_path(args.block_lib, corner) if args.block_lib else "",
                       SLEW_LIMIT=str(args.limit), SLEW_REPORT=os.path.join(args.out, name + ".txt"),
                       SLEW_LIBERTY=os.path.join(args.out, "liberty"))
    here = os.path.dirname(os.path.abspath(__file__))
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(here, "clock_slew.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        match = re.search(r"^clock_slew: result (\d+) (\S+) (\d+) (\d+) (\S+) (\w+) (\S+)$", handle.read(), flags=re.M)
    if result.returncode != 0 or not match:
        return None, log
    pins, worst, misses, unclocked, limit, source, pin = match.groups()
    return dict(pins=int(pins), worst=float(worst), misses=int(misses), unclocked=int(unclocked),
                limit=float(limit), source=source, pin=pin, report=os.path.join(args.out, name + ".txt")), log


def worst_pins(results):
    """The worst pins over all sessions, each pin once, from the reports"""
    worst = {}
    for (mode, corner), result in results.items():
        with open(result["report"]) as handle:
            next(handle)
            for count, line in enumerate(handle):
                if count == WORST_SHOWN:
                    break
                slew, kind, _, pin = line.split()
                if pin not in worst or float(slew) > worst[pin][0]:
                    worst[pin] = (float(slew), kind, mode, corner)
    return sorted(worst.items(), key=lambda item: -item[1][0])[:WORST_SHOWN]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile_renderer", "manuka_rast"])
    parser.add_argument("--netlist", required=True, help="the level's netlist, partitions as black boxes")
    parser.add_argument("--spef", required=True, help="the level's parasitics; {CORNER} stands for SS, TT or FF")
    parser.add_argument("--block-lib", help="at the top, the partition's timing view; {corner} stands for ss, tt or ff")
    parser.add_argument("--limit", type=float, default=60.0,
                        help="slew limit in ps, unless the constraints set a clock-path limit")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    args.out = args.out or os.path.join("build", "checks", "clock_slew_" + args.level)
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Every file, ahead of any session
    needed = [args.netlist] + [corner_path(args.spef, corner) for corner in args.corners]
    if args.block_lib:
        needed += [corner_path(args.block_lib, corner) for corner in args.corners]
    for path in dict.fromkeys(needed):
        if not os.path.exists(path):
            failures.append("no file %s" % path)
    if failures:
        for failure in failures:
            print("clock_slew: FAIL " + failure)
        print("clock_slew: %s FAIL" % args.level)
        return 1

    results = {}
    for mode in args.modes:
        for corner in args.corners:
            result, log = session(args, mode, corner)
            if result is None:
                failures.append("%s %s: the session stopped, see %s" % (mode, corner, log))
                continue
            results[(mode, corner)] = result
            if result["misses"]:
                failures.append("%s %s: %d pins over %.0f ps or without a slew, worst %.1f ps at %s"
                                % (mode, corner, result["misses"], result["limit"], result["worst"], result["pin"]))
            if result["unclocked"]:
                failures.append("%s %s: %d pins of the trees see no clock, see %s"
                                % (mode, corner, result["unclocked"], result["report"]))
            if not result["pins"]:
                failures.append("%s %s: no clock tree found" % (mode, corner))

    print("clock_slew: %s, slew in ps on every pin of the clock trees" % args.level)
    print("%-6s %-6s %7s %9s %6s %7s  %s" % ("mode", "corner", "pins", "worst", "over", "limit", "worst pin"))
    for (mode, corner), result in results.items():
        limit = "%.0f%s" % (result["limit"], "*" if result["source"] == "sdc" else "")
        print("%-6s %-6s %7d %9.1f %6d %7s  %s" % (mode, corner, result["pins"], result["worst"], result["misses"],
                                                 limit, result["pin"]))
    if any(result["source"] == "sdc" for result in results.values()):
        print("clock_slew: * the constraints' clock-path limit, which replaces --limit")
    if results:
        print("clock_slew: worst pins")
        for pin, (slew, kind, mode, corner) in worst_pins(results):
            print("  %7.1f  %-6s %-6s %-6s %s" % (slew, mode, corner, kind, pin))

    for failure in failures:
        print("clock_slew: FAIL " + failure)
    print("clock_slew: %s %s" % (args.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
