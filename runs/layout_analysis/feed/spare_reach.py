#!/usr/bin/env python3
"""Spare reach of the top's registers and the partition's, and spare groups planned for the partition."""
import argparse
import collections
import math

import numpy as np

GROUP = {"INVx2_ASAP7_75t_L": 2, "NAND2x1_ASAP7_75t_L": 2, "NOR2x1_ASAP7_75t_L": 2, "AOI22x1_ASAP7_75t_L": 1,
         "AO22x1_ASAP7_75t_L": 1, "DFFHQNx1_ASAP7_75t_L": 2, "TIELOx1_ASAP7_75t_L": 1}


def read_dump(path):
    dump = {"register": [], "spare": [], "block": [], "area": {}, "master": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            kind = words[0]
            if kind == "register":
                dump["register"].append((float(words[3]), float(words[4])))
            elif kind == "spare":
                dump["spare"].append((words[1], float(words[3]), float(words[4])))
            elif kind == "block":
                dump["block"].append((words[1], words[2], *map(float, words[3:7]), words[7]))
            elif kind == "area":
                dump["area"][words[1]] = float(words[2])
            elif kind == "master":
                dump["master"][words[1]] = float(words[2])
            elif kind in ("die", "core"):
                dump[kind] = tuple(map(float, words[1:5]))
    return dump


def nearest(points, groups):
    points = np.asarray(points)
    groups = np.asarray(groups)
    euclid = np.full(len(points), np.inf)
    manhattan = np.full(len(points), np.inf)
    for gx, gy in groups:
        dx = np.abs(points[:, 0] - gx)
        dy = np.abs(points[:, 1] - gy)
        euclid = np.minimum(euclid, np.hypot(dx, dy))
        manhattan = np.minimum(manhattan, dx + dy)
    return euclid, manhattan


def stats(label, euclid, manhattan, reach):
    print(f"{label}: {len(euclid)} registers, Euclidean max {euclid.max():.1f} um, 95th percentile"
          f" {np.percentile(euclid, 95):.1f} um, mean {euclid.mean():.1f} um, {np.mean(euclid <= reach) * 100:.1f}%"
          f" within {reach:g} um; Manhattan max {manhattan.max():.1f}, 95th percentile"
          f" {np.percentile(manhattan, 95):.1f}, mean {manhattan.mean():.1f} um")


def plan(registers, pitch, reach):
    """The release 1.1 rule: mean register place in each pitch square, then any register beyond the reach."""
    squares = collections.defaultdict(list)
    for x, y in registers:
        squares[(math.floor(x / pitch), math.floor(y / pitch))].append((x, y))
    groups = [tuple(np.mean(points, axis=0)) for _, points in sorted(squares.items())]
    for x, y in sorted(registers, key=lambda point: point[0]):
        if min(math.hypot(x - gx, y - gy) for gx, gy in groups) > reach:
            groups.append((x, y))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="spare_dump.tcl output of the ECO'd top")
    parser.add_argument("partition", help="spare_dump.tcl output of the partition")
    parser.add_argument("--reach", type=float, default=30.0)
    args = parser.parse_args()
    top = read_dump(args.top)
    tile = read_dump(args.partition)

    # Groups of the top: the mean place of each group's cells
    members = collections.defaultdict(list)
    for name, x, y in top["spare"]:
        members[name.split("_")[1]].append((x, y))
    groups = [tuple(np.mean(points, axis=0)) for points in members.values()]
    spread = max(max(math.hypot(x - gx, y - gy) for x, y in points)
                 for (gx, gy), points in zip(groups, members.values()))
    print(f"top: {len(groups)} spare groups of {sorted({len(p) for p in members.values()})} cells,"
          f" cells at most {spread:.1f} um from their group's mean place")
    euclid, manhattan = nearest(top["register"], groups)
    stats("top registers to the top's groups", euclid, manhattan, args.reach)

    # The partition's registers where its four instances stand in the top
    instances = [block for block in top["block"] if block[1] == "tile_renderer"]
    placed = []
    for name, _, x0, y0, _, _, orient in instances:
        if orient != "R0":
            raise SystemExit(f"spare_reach: {name} has orientation {orient}, only R0 is handled")
        placed += [(x0 + x, y0 + y) for x, y in tile["register"]]
    euclid, manhattan = nearest(placed, groups)
    stats(f"partition registers ({len(instances)} instances) to the top's groups", euclid, manhattan, args.reach)

    # Groups planned inside the partition
    core = tile["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = tile["area"]["cell"] + tile["area"]["tap"] + tile["area"]["macro"]
    group_area = sum(tile["master"][master] * count for master, count in GROUP.items())
    top_core = top["core"]
    top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])
    print(f"partition: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_area:.0f} um2),"
          f" {len(tile['register'])} registers, {len(tile['register']) / core_area * 1000:.0f} a 1,000 um2 of core,"
          f" utilization {used / core_area * 100:.2f}%, group {group_area:.4f} um2 of {sum(GROUP.values())} cells")
    print(f"top: {len(top['register'])} registers, {len(top['register']) / top_core_area * 1000:.0f} a 1,000 um2 of core")
    macros = [block for block in tile["block"]]
    for pitch, reach in ((40, 30), (30, 20), (25, 15)):
        planned = plan(tile["register"], pitch, reach)
        euclid, manhattan = nearest(tile["register"], planned)
        on_macro = sum(1 for gx, gy in planned if any(b[2] <= gx <= b[4] and b[3] <= gy <= b[5] for b in macros))
        area = len(planned) * group_area
        print(f"plan pitch {pitch} um, reach {reach} um: {len(planned)} groups ({on_macro} on an SRAM's outline),"
              f" {area:.1f} um2, utilization {used / core_area * 100:.2f}% to {(used + area) / core_area * 100:.2f}%,"
              f" {4 * area:.1f} um2 over four instances")
        stats(f"  partition registers to the planned groups", euclid, manhattan, reach)
        print("  points " + " ".join(f"({x:.1f}, {y:.1f})" for x, y in planned))


if __name__ == "__main__":
    main()
