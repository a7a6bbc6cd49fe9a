#!/usr/bin/env python3
"""Tables of feed_fanout.tcl logs: slack, nets over the limit and enable trees by stage."""
import re
import sys

over_re = re.compile(r"^feed: over (\w+) (\S+) loads (\d+) driver (.+?) loads box .* \((\S+) x (\S+) um\)$")
tree_re = re.compile(r"^feed: tree (\S+) (\S+) buffers (\d+) levels (\d+) leaves (\d+) widest (\d+) "
                     r"worst slew (\S+) ps worst wire (\S+) ps root to leaf (\S+) ps unread (\d+)$")
TREES = 7
count_re = re.compile(r"^feed: over the limit of (\d+): (\d+) signal nets, (\d+) clock nets$")


def main(logs):
    stages = []
    for path in logs:
        stage = {"log": path, "over": [], "trees": [], "slack": None, "count": None}
        with open(path) as handle:
            for line in handle:
                line = line.rstrip()
                if line.startswith("worst slack max") and stage["slack"] is None:
                    stage["slack"] = line.split()[-1]
                elif match := over_re.match(line):
                    stage["over"].append(match.groups())
                elif match := tree_re.match(line):
                    stage["trees"].append(match.groups())
                elif match := count_re.match(line):
                    stage["count"] = match.groups()
        if any(tree[-1] != "0" for tree in stage["trees"]):
            raise SystemExit(f"fanout_table: {path} has enable-tree pins without a timing value")
        if stage["count"] is None or stage["slack"] is None or len(stage["trees"]) != TREES:
            raise SystemExit(f"fanout_table: {path} lacks the slack, the count of nets over the limit or one of"
                             f" the {TREES} enable trees")
        stages.append(stage)

    print("| Database | setup WNS (ps) | signal nets over 64 | clock nets over 64 | signal nets (loads, driver, load box um) |")
    print("|---|---|---|---|---|")
    for stage in stages:
        nets = "; ".join(f"{name} ({loads}, {driver.split()[0]} {driver.split()[1].replace('_ASAP7_75t', '')}, {dx} x {dy})"
                         for kind, name, loads, driver, dx, dy in stage["over"] if kind == "signal")
        print(f"| {stage['log']} | {stage['slack']} | {stage['count'][1]} | {stage['count'][2]} | {nets} |")
    print()
    print("| Database | enable root | buffers | levels | leaf pins | widest net | worst slew (ps) | worst wire (ps) | root to leaf (ps) |")
    print("|---|---|---|---|---|---|---|---|---|")
    for stage in stages:
        for root, master, buffers, levels, leaves, widest, slew, wire, delay, _ in stage["trees"]:
            print(f"| {stage['log']} | {root} ({master.replace('_ASAP7_75t', '')}) | {buffers} | {levels} | {leaves} |"
                  f" {widest} | {slew} | {wire} | {delay} |")


if __name__ == "__main__":
    main(sys.argv[1:])
