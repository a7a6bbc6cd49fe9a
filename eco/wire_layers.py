#!/usr/bin/env python3
"""Routed signal wire by layer in two DEFs, and the nets whose wires differ"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)|([A-Za-z_][A-Za-z0-9_]*)")


def read_def(path):
    """Per net: wire length by layer and the routing text, in microns"""
    units = 1000
    nets = {}
    section = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = collections.Counter()
                text = [stripped]
            elif current is not None:
                text.append(stripped)
            if current is not None and stripped.endswith(";"):
                body = " ".join(text)
                nets[current] = (wire_lengths(body, units), routing_text(body))
                current = None
    return nets


def routing_text(body):
    start = body.find("+ ROUTED")
    return body[start:] if start >= 0 else ""


def wire_lengths(body, units):
    lengths = collections.Counter()
    for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        tokens = POINT.findall(segment)
        if not tokens or not tokens[0][2]:
            continue
        layer = tokens[0][2]
        last = None
        for x, y, word in tokens[1:]:
            if word:
                continue
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_def(args.before)
    after = read_def(args.after)
    if not before or not after:
        print("wire_layers: FAIL, no NETS section read")
        return 1
    totals_before = collections.Counter()
    totals_after = collections.Counter()
    for lengths, _ in before.values():
        totals_before.update(lengths)
    for lengths, _ in after.values():
        totals_after.update(lengths)
    changed = [name for name in after if name in before and after[name][1] != before[name][1]]
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    print("layer  before_um  after_um  change_um")
    for layer in sorted(set(totals_before) | set(totals_after)):
        print("%-5s  %9.1f  %8.1f  %+9.1f" % (layer, totals_before[layer], totals_after[layer],
                                             totals_after[layer] - totals_before[layer]))
    print("total  %9.1f  %8.1f  %+9.1f" % (sum(totals_before.values()), sum(totals_after.values()),
                                          sum(totals_after.values()) - sum(totals_before.values())))
    print("nets: %d with other wires, %d added, %d removed" % (len(changed), len(added), len(removed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
