#!/usr/bin/env python3
"""Worst setup paths of a full_clock_expanded report split into units, depth, cell and wire delay, skew and slack"""

import argparse
import collections
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])?\s*(.*?)\s*$")
TIME_ONLY = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
CLOSING = ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
           "output external delay", "data required time", "max_delay", "library recovery time")


def rtl_drivers(rtl_dir, level):
    """Map each net of the level's RTL to the instance whose output drives it."""
    top = next(rtl_dir.rglob(f"{level}.sv")).read_text()
    outputs = {}
    for path in rtl_dir.rglob("*.sv"):
        text = path.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if module:
            outputs[module.group(1)] = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", text))
    drivers = {}
    for module, instance, body in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);",
                                             top, re.M | re.S):
        for port, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = re.sub(r"\[.*$", "", net)
            if port in outputs.get(module, ()) and re.fullmatch(r"\w+", net):
                drivers[net] = instance
    if not drivers:
        sys.exit(f"split_paths: no instance outputs found in the RTL of {level}")
    return drivers


def unit_of(name, drivers):
    """The RTL unit of a start or end point: register, SRAM, partition pin or port."""
    if name.startswith("port "):
        return re.sub(r"\[\d+\]$", "", name)
    instance = name.split("/")[0]
    if re.fullmatch(r"u_tile\d", instance):
        return f"{instance} (partition)"
    if instance.startswith("u_"):
        parts = instance.split(".")
        if parts[0] == "u_table":
            return "u_table (SRAM)"
        if parts[0] == "u_dispatch" and len(parts) > 2 and parts[1].startswith("u_"):
            return f"u_dispatch.{parts[1]}"
        if parts[0] == "u_composite" and len(parts) > 2 and parts[1].startswith("g_lane"):
            return f"u_composite.{parts[1]}"
        return parts[0]
    base = re.sub(r"(\[\d+\])*_reg$", "", instance)
    if base in drivers:
        return drivers[base]
    return "(level's own register)" if instance.endswith("_reg") else instance


def parse_paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        lines = block.splitlines()
        header = " ".join(line.strip() for line in lines[:8])
        start = re.match(r"Startpoint: (\S+)( \(input port)?", header)
        end = re.search(r"Endpoint: (\S+)( \(output port)?", header)
        group = re.search(r"Path Group: (.+?) Path Type", header)
        if not (start and end and group):
            raise ValueError(f"unparsed path header: {header[:120]}")
        rows = []
        marks = {}
        for line in lines:
            time_only = TIME_ONLY.match(line)
            if time_only:
                key = time_only.group(2).split(" (")[0]
                marks.setdefault(key, len(rows))
                if key == "slack":
                    slack = float(time_only.group(1))
                continue
            row = ROW.match(line)
            if row and not line.lstrip().startswith("Fanout"):
                fanout, increment, time, edge, description = row.groups()
                rows.append((fanout is not None, float(increment), float(time), description))
        yield split(start, end, group.group(1), rows, marks, slack)


def split(start, end, group, rows, marks, slack):
    launch_rows = rows[:marks["data arrival time"]]
    capture_rows = rows[marks["data arrival time"]:]
    start_name = start.group(1)
    start_port = bool(start.group(2))
    edge = next((r for r in launch_rows if r[3].startswith("clock ") and "edge" in r[3]), None)
    launch_edge = edge[2] if edge else 0.0
    if start_port:
        at = next(i for i, r in enumerate(launch_rows) if r[3].startswith("input external delay"))
        launch_clock = launch_rows[at - 1][2] if at else 0.0
        external = launch_rows[at][1]
        data = launch_rows[at + 1:]
    else:
        at = next(i for i, r in enumerate(launch_rows) if r[3].split(" ")[0].startswith(start_name + "/"))
        launch_clock = launch_rows[at][2]
        external = 0.0
        data = launch_rows[at + 1:]
    cells = [r for r in data if r[0]]
    wires = [r for r in data if not r[0]]
    names = [r[3].split(" ")[0] for r in cells]
    masters = [re.search(r"\((\S+)\)", r[3]).group(1) if "(" in r[3] else "" for r in cells]
    logic = [(n, m) for n, m in zip(names, masters)
             if not n.startswith(start_name + "/") and m not in ("in", "out")]
    buffers = [n for n, m in logic if re.match(r"(BUF|HB)", m)]

    capture_edge = capture_rows[0][2] if capture_rows and "edge" in capture_rows[0][3] else None
    clock_rows = []
    closing = {}
    for r in capture_rows:
        if r[3].startswith(CLOSING):
            closing.setdefault(r[3].split(" (")[0], 0.0)
            closing[r[3].split(" (")[0]] += r[1]
        elif not closing:
            clock_rows.append(r)
    if capture_edge is None:
        capture_clock = skew = None
    else:
        capture_clock = clock_rows[-1][2]
        skew = (capture_clock - capture_edge) + closing.get("clock reconvergence pessimism", 0.0) \
            - (launch_clock - launch_edge)
    end_name = end.group(1)
    # The parts must add up to the tool's slack
    if capture_edge is not None:
        required = capture_clock + sum(closing.values())
        arrival = launch_clock + external + sum(r[1] for r in data)
        if abs(required - arrival - slack) > 0.05:
            raise ValueError(f"parts of {start_name} to {end_name} give {required - arrival:.3f}, tool {slack:.3f}")
    return {
        "start": f"port {start_name}" if start_port else start_name,
        "end": f"port {end_name}" if end.group(2) else data[-1][3].split(" ")[0] if data else end_name,
        "group": group,
        "depth": len(logic),
        "buffers": len(buffers),
        "cell": sum(r[1] for r in cells),
        "wire": sum(r[1] for r in wires),
        "external": external,
        "launch_clock": launch_clock - launch_edge,
        "capture_clock": None if capture_clock is None else capture_clock - capture_edge,
        "crpr": closing.get("clock reconvergence pessimism", 0.0),
        "skew": skew,
        "setup": closing.get("library setup time", 0.0) + closing.get("output external delay", 0.0),
        "uncertainty": closing.get("clock uncertainty", 0.0),
        "slack": slack,
        "masters": masters,
    }


def compare(before, after):
    """Makeup of each endpoint's worst path in both reports, side by side."""
    later = {p["end"]: p for p in after}
    keys = ("depth", "cell", "wire", "launch_clock", "capture_clock", "crpr", "skew", "slack")
    print("| endpoint | launch | " + " | ".join(keys) + " |")
    print("|---|---|" + "---|" * len(keys))
    for first in before:
        second = later.get(first["end"])
        if second is None or first["capture_clock"] is None:
            continue
        if second["start"] != first["start"]:
            print(f"| {first['end']} | {first['start']}, then {second['start']} |" + " |" * len(keys))
            continue
        cells = " | ".join(f"{first[key]:.1f} / {second[key]:.1f} ({second[key] - first[key]:+.1f})" for key in keys)
        print(f"| {first['end']} | {first['start']} | {cells} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--rtl", type=Path, default=Path(__file__).resolve().parents[3] / "rtl")
    parser.add_argument("--level", default="manuka_rast")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--endpoints", type=Path, help="endpoint slacks (end, start, slack) to count by unit")
    parser.add_argument("--compare", type=Path, help="an earlier report of the same design: the same endpoints, side by side")
    parser.add_argument("--map", action="store_true", help="print the register-name map of the level's RTL and stop")
    parser.add_argument("--names", action="store_true", help="list the endpoint pins of the report and stop")
    parser.add_argument("--tsv", type=Path, help="write every parsed path here")
    args = parser.parse_args()

    if args.map:
        for net, instance in sorted(rtl_drivers(args.rtl, args.level).items()):
            print(f"{net}\t{instance}")
        return
    paths = list(parse_paths(args.report.read_text()))
    if not paths:
        sys.exit(f"split_paths: no path in {args.report}")
    if args.names:
        for path in paths:
            if path["group"] in ("clk", "ctl_clk") and not path["end"].startswith("port "):
                print(path["end"])
        return
    if args.compare:
        compare(list(parse_paths(args.compare.read_text())), paths)
        return
    drivers = rtl_drivers(args.rtl, args.level)
    worst = {}
    for path in paths:
        if path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]:
            worst[path["end"]] = path
    ranked = sorted(worst.values(), key=lambda p: p["slack"])[:args.count]

    print("| # | launch | unit | capture | unit | depth (buffers) | cell ps | wire ps | skew ps | slack ps |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    groups = collections.OrderedDict()
    for index, path in enumerate(ranked, 1):
        launch_unit = unit_of(path["start"], drivers)
        capture_unit = unit_of(path["end"], drivers)
        skew = "" if path["skew"] is None else f"{path['skew']:.1f}"
        print(f"| {index} | {path['start']} | {launch_unit} | {path['end']} | {capture_unit} | "
              f"{path['depth']} ({path['buffers']}) | {path['cell']:.1f} | {path['wire']:.1f} | {skew} | "
              f"{path['slack']:.1f} |")
        groups.setdefault((launch_unit, capture_unit), []).append(path["slack"])
    print()
    print("| launch unit | capture unit | endpoints | worst slack ps |")
    print("|---|---|---|---|")
    for (launch_unit, capture_unit), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"| {launch_unit} | {capture_unit} | {len(slacks)} | {min(slacks):.1f} |")

    if args.endpoints:
        counts = collections.defaultdict(lambda: [0, 0, float("inf")])
        for line in args.endpoints.read_text().splitlines():
            end, start, slack = line.split("\t")
            slack = float(slack)
            start, end = (name if "/" in name else f"port {name}" for name in (start, end))
            key = (unit_of(start, drivers), unit_of(end, drivers))
            count = counts[key]
            count[0] += slack < 0
            count[1] += slack < 20
            count[2] = min(count[2], slack)
        print()
        print("| launch unit | capture unit | endpoints below 0 | below +20 ps | worst slack ps |")
        print("|---|---|---|---|---|")
        total = [0, 0]
        for (launch_unit, capture_unit), (below_zero, below_margin, least) in sorted(counts.items(),
                                                                                    key=lambda item: item[1][2]):
            if below_margin:
                print(f"| {launch_unit} | {capture_unit} | {below_zero} | {below_margin} | {least:.1f} |")
                total[0] += below_zero
                total[1] += below_margin
        print(f"| all | | {total[0]} | {total[1]} | |")

    if args.tsv:
        with args.tsv.open("w") as out:
            out.write("start\tend\tgroup\tlaunch_unit\tcapture_unit\tdepth\tbuffers\tcell\twire\texternal\t"
                      "launch_clock\tcapture_clock\tcrpr\tskew\tsetup\tuncertainty\tslack\n")
            for path in sorted(worst.values(), key=lambda p: p["slack"]):
                out.write("\t".join(str(v) for v in (
                    path["start"], path["end"], path["group"], unit_of(path["start"], drivers),
                    unit_of(path["end"], drivers), path["depth"], path["buffers"], round(path["cell"], 2),
                    round(path["wire"], 2), path["external"], round(path["launch_clock"], 2),
                    "" if path["capture_clock"] is None else round(path["capture_clock"], 2),
                    round(path["crpr"], 2), "" if path["skew"] is None else round(path["skew"], 2),
                    round(path["setup"], 2), path["uncertainty"], path["slack"])) + "\n")


if __name__ == "__main__":
    main()
