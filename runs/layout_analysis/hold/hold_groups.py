#!/usr/bin/env python3
"""Hold paths and hold buffers by cause, from the reports of hold_paths.tcl and flat_hold.tcl"""

import argparse
import collections
import glob
import os
import re
import statistics
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])?\s*(.*?)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
SCAN_PORT = re.compile(r"^scan_(in|out)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
GROUPS = [
    "scan path across the partition boundary",
    "functional ports at the partition boundary",
    "top's own I/O ports",
    "skew between trees",
    "register to SRAM input",
    "short path, same tree: scan hop to SI",
    "short path, same tree: functional",
]
LEVEL = {"partition": "partition", "top10": "top", "top11": "top", "flat10": "flat", "flat11": "flat"}


class Path:
    pass


def parse_report(text):
    """Yield paths of one report, each with its three sections."""
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        path = Path()
        head = re.match(r"Startpoint: (\S+)\s*\(([^)]*)\)\s*Endpoint: (\S+)\s*\(([^)]*)\)", block, re.S)
        if not head:
            raise ValueError("unparsed path head: " + block[:200])
        path.start, path.start_kind, path.end, path.end_kind = head.groups()
        sections = [[]]
        slack = None
        for raw in block.splitlines():
            found = LINE.match(raw)
            if raw.strip().endswith("data arrival time") and sections[-1]:
                sections.append([])
                continue
            if not found:
                single = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", raw)
                if single:
                    slack = float(single.group(1))
                continue
            delay, time, edge, text_ = found.groups()
            sections[-1].append((float(delay), float(time), text_))
        if slack is None or len(sections) < 2:
            raise ValueError("unparsed path: " + block[:200])
        path.slack = slack
        launch_data, capture = sections[0], sections[1]
        split_path(path, launch_data, capture)
        yield path


def pin_of(text):
    found = PIN.match(text)
    return found.groups() if found else (None, None)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def split_path(path, launch_data, capture):
    # Launch clock: up to the start register's clock pin or the reference
    # pin ahead of an input delay
    boundary = None
    for index, (_, _, text) in enumerate(launch_data):
        if text == "input external delay":
            boundary = index - 1
            break
        pin, cell = pin_of(text)
        if pin and instance(pin) == path.start and "/" in pin:
            boundary = index
            break
    if boundary is None:
        raise ValueError("no launch clock pin for %s in: %s" % (path.start, launch_data[:3]))
    path.launch_clock = [pin_of(text) for _, _, text in launch_data[: boundary + 1] if pin_of(text)[0]]
    path.launch_latency = launch_data[boundary][1]
    data = launch_data[boundary + 1 :]
    path.arrival = launch_data[-1][1]
    path.data_delay = path.arrival - path.launch_latency
    path.data_cells = [pin_of(text) for _, _, text in data if pin_of(text)[0]]
    path.clock = re.search(r"clocked by (\S+)", path.end_kind)
    path.clock = path.clock.group(1) if path.clock else ""
    path.launch_clock_name = re.search(r"clocked by (\S+)", path.start_kind)
    path.launch_clock_name = path.launch_clock_name.group(1) if path.launch_clock_name else ""

    clock_lines, extras = [], {}
    for delay, time, text in capture:
        if text in ("clock uncertainty", "clock reconvergence pessimism", "library hold time",
                    "output external delay", "time borrowed from endpoint", "data required time"):
            extras[text] = delay
            continue
        clock_lines.append((delay, time, text))
    path.capture_clock = [pin_of(text) for _, _, text in clock_lines if pin_of(text)[0]]
    path.capture_times = [time for _, time, text in clock_lines if pin_of(text)[0]]
    path.capture_latency = clock_lines[-1][1] if clock_lines else 0.0
    path.uncertainty = extras.get("clock uncertainty", 0.0)
    path.crpr = extras.get("clock reconvergence pessimism", 0.0)
    path.hold_time = extras.get("library hold time", 0.0)
    path.output_delay = extras.get("output external delay", None)
    path.skew = path.capture_latency - path.launch_latency
    path.end_pin = path.end
    if path.data_cells:
        path.end_pin = path.data_cells[-1][0]
    path.hold_buffers = sum(1 for pin, cell in path.data_cells[:-1]
                            if pin and (HOLD_NAME.search(instance(pin)) or cell.startswith("HB")))
    path.logic_cells = len({instance(pin) for pin, _ in path.data_cells[:-1] if "/" in pin})


def tree(clock_path):
    """The last gating cell above a clock pin (clock gate, mux or partition
    pin), or the clock port where buffers alone lead to it."""
    cells = [(instance(pin), cell) for pin, cell in clock_path[:-1]]
    for name, cell in reversed(cells):
        if cell in ("in", "out"):
            return name
        if not BUFFER_CELL.match(cell):
            return name
    return cells[0][0] if cells else ""


def hierarchy(pin, cell):
    if cell in ("in", "out"):
        return "port"
    match = re.match(r"^(u_tile\d)/", pin)
    return match.group(1) if match else "top"


def classify(path, level):
    start_pin, start_cell = (path.data_cells[0] if path.data_cells else (path.start, ""))
    end_pin, end_cell = path.data_cells[-1] if path.data_cells else (path.end, "")
    crossing = None
    if level == "partition":
        if start_cell == "in":
            crossing = start_pin
        elif end_cell == "out":
            crossing = end_pin
    elif level == "top":
        for pin, cell in (path.data_cells[0], path.data_cells[-1]):
            if cell == "tile_renderer":
                crossing = pin.split("/", 1)[1]
        if crossing is None and (start_cell == "in" or end_cell == "out"):
            return GROUPS[2]
    else:
        start_side = hierarchy(start_pin, start_cell)
        end_side = hierarchy(end_pin, end_cell)
        if start_side != end_side and "u_tile" in start_side + end_side:
            scan = (end_pin.endswith("/SI") or end_cell.startswith("DLL")
                    or SCAN_PORT.match(end_pin) or SCAN_PORT.match(start_pin))
            return GROUPS[0] if scan else GROUPS[1]
        if start_side == "port" or end_side == "port":
            return GROUPS[2]
    if crossing is not None:
        return GROUPS[0] if SCAN_PORT.match(crossing) else GROUPS[1]
    if path.launch_clock_name != path.clock or tree(path.launch_clock) != tree(path.capture_clock):
        return GROUPS[3]
    if end_cell.startswith("fakeram"):
        return GROUPS[4]
    if end_pin.endswith("/SI"):
        return GROUPS[5]
    return GROUPS[6]


def detail(path):
    """A port's bus name for the port groups, the pair of trees for tree skew."""
    if path.group in GROUPS[:3]:
        pins = [pin for pin, cell in (path.data_cells[0], path.data_cells[-1]) if cell in ("in", "out", "tile_renderer")]
        if path.level == "flat" and not pins:
            pins = [path.data_cells[0][0]]
        name = pins[0].split("/", 1)[-1] if pins else path.start
        return re.sub(r"\[\d+\]$", "", name)
    if path.group == GROUPS[3]:
        return "%s %s -> %s %s" % (path.launch_clock_name, tree(path.launch_clock), path.clock, tree(path.capture_clock))
    return ""


def common_point(path):
    """The last cell that both clock paths pass, the capture clock's arrival
    there, and the balance buffers below it on each side."""
    launch = [instance(pin) for pin, _ in path.launch_clock]
    capture = [instance(pin) for pin, _ in path.capture_clock]
    shared, depth = "", 0
    for a, b in zip(launch, capture):
        if a != b:
            break
        shared, depth = a, depth + 1
    time = path.capture_times[depth - 1] if depth else 0.0
    balance = [sum(1 for name in side[depth:] if name.startswith("balance_")) for side in (launch, capture)]
    return shared, time, balance


def load(directory):
    paths, buffers = [], []
    for file in sorted(glob.glob(os.path.join(directory, "*.paths.rpt"))):
        name, mode = os.path.basename(file)[: -len(".paths.rpt")].rsplit("_", 1)
        for path in parse_report(open(file).read()):
            path.design, path.mode, path.level = name, mode, LEVEL[name]
            path.group = classify(path, path.level)
            paths.append(path)
    for file in sorted(glob.glob(os.path.join(directory, "*.buffers.rpt"))):
        name, mode = os.path.basename(file)[: -len(".buffers.rpt")].rsplit("_", 1)
        text = open(file).read()
        for chunk in re.split(r"^hold_buffer: ", text, flags=re.M)[1:]:
            head, _, body = chunk.partition("\n")
            buffer, master = head.split()
            found = list(parse_report(body))
            if not found:
                buffers.append((name, mode, buffer, master, None))
                continue
            path = found[0]
            path.design, path.mode, path.level = name, mode, LEVEL[name]
            path.group = classify(path, path.level)
            buffers.append((name, mode, buffer, master, path))
    return paths, buffers


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("--stages", help="hold_buffers.tcl's table")
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()
    paths, buffers = load(args.reports)

    with open(os.path.join(args.reports, "groups.tsv"), "w") as out:
        out.write("design\tmode\tgroup\tslack\tstart\tend\tlaunch_latency\tcapture_latency\tskew\tcrpr\t"
                  "uncertainty\thold_time\tdata_delay\tlogic_cells\thold_buffers\tlaunch_tree\tcapture_tree\tcommon\t"
                  "common_arrival\tbalance_buffers\n")
        for path in paths:
            out.write("\t".join(str(value) for value in (
                path.design, path.mode, path.group, path.slack, path.start, path.end_pin,
                path.launch_latency, path.capture_latency, round(path.skew, 3), path.crpr, path.uncertainty,
                path.hold_time, round(path.data_delay, 3), path.logic_cells, path.hold_buffers,
                tree(path.launch_clock), tree(path.capture_clock), *common_point(path))) + "\n")

    # Worst slack of each session, then the groups
    print("## Worst hold slack by session (ps)\n")
    print("| design | mode | endpoints under %g ps | worst slack | worst endpoint |" % args.limit)
    print("|---|---|---:|---:|---|")
    sessions = collections.OrderedDict()
    for path in paths:
        sessions.setdefault((path.design, path.mode), []).append(path)
    for (design, mode), group in sessions.items():
        worst = min(group, key=lambda p: p.slack)
        print("| %s | %s | %d | %.3f | %s |" % (design, mode, len(group), worst.slack, worst.end_pin))

    print("\n## Paths under %g ps by cause (ps)\n" % args.limit)
    print("| design | mode | cause | count | worst slack | median skew | median data delay | median hold buffers |")
    print("|---|---|---|---:|---:|---:|---:|---:|")
    for (design, mode), group in sessions.items():
        for name in GROUPS:
            members = [p for p in group if p.group == name]
            if not members:
                continue
            print("| %s | %s | %s | %d | %.2f | %.1f | %.1f | %.0f |" % (
                design, mode, name, len(members), min(p.slack for p in members),
                median([p.skew for p in members]), median([p.data_delay for p in members]),
                median([p.hold_buffers for p in members])))

    print("\n## Paths under %g ps by port or pair of trees\n" % args.limit)
    print("| design | mode | cause | port or trees | count | worst slack |")
    print("|---|---|---|---|---:|---:|")
    for (design, mode), group in sessions.items():
        counts = collections.defaultdict(list)
        for path in group:
            if path.group in GROUPS[:4]:
                counts[(path.group, detail(path))].append(path.slack)
        for (name, key), slacks in sorted(counts.items(), key=lambda item: min(item[1])):
            print("| %s | %s | %s | %s | %d | %.2f |" % (design, mode, name, key, len(slacks), min(slacks)))

    if not buffers:
        return
    # A buffer counts with the mode whose path through it is the worst
    by_buffer = {}
    for design, mode, buffer, master, path in buffers:
        key = (design, buffer)
        if path is None:
            by_buffer.setdefault(key, (master, None))
            continue
        if key not in by_buffer or by_buffer[key][1] is None or path.slack < by_buffer[key][1].slack:
            by_buffer[key] = (master, path)
    # The stage that inserted each buffer: the first database that holds it.
    # The ECO'd top keeps release 1.0's names, so its buffers take the
    # stages of release 1.0's top, and a buffer new in the ECO counts as ECO.
    order = ["4_cts", "5_grt", "5_route", "5_eco", "6_final"]
    names = collections.defaultdict(lambda: collections.defaultdict(set))
    areas = {}
    if args.stages:
        for line in list(open(args.stages))[1:]:
            label, kind, name, master, area = line.rstrip("\n").split("\t")
            design, stage = label.split(":")
            if kind == "buffer":
                names[design][stage].add(name)
            else:
                areas[(design, stage)] = (int(name), float(area))

    def inserted(design, buffer):
        source = "top10" if design == "top11" else design
        for stage in order:
            if buffer in names[source].get(stage, ()):
                return stage
        return "ECO" if design == "top11" else "?"

    with open(os.path.join(args.reports, "buffers.tsv"), "w") as out:
        out.write("design\tbuffer\tmaster\tstage\tmode\tgroup\tslack\tend\tskew\tdata_delay\tcommon_arrival\t"
                  "balance_buffers\n")
        for (design, buffer), (master, path) in sorted(by_buffer.items()):
            if path is None:
                out.write("%s\t%s\t%s\t%s\t-\tno path\t\t\t\t\n" % (design, buffer, master, inserted(design, buffer)))
                continue
            shared, time, balance = common_point(path)
            out.write("%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s\t%.3f\t%.3f\t%.3f\t%s\n" % (
                design, buffer, master, inserted(design, buffer), path.mode, path.group, path.slack, path.end_pin,
                path.skew, path.data_delay, time, balance))

    print("\n## Hold buffers of the final databases by the cause of their worst path\n")
    print("| design | cause | buffers | worst slack through them (ps) | median skew (ps) |")
    print("|---|---|---:|---:|---:|")
    designs = sorted({design for design, _ in by_buffer})
    for design in designs:
        entries = [(master, path) for (d, _), (master, path) in by_buffer.items() if d == design]
        for name in GROUPS + ["no path"]:
            members = [path for master, path in entries if (path.group if path else "no path") == name]
            if not members:
                continue
            if name == "no path":
                print("| %s | %s | %d | | |" % (design, name, len(members)))
                continue
            print("| %s | %s | %d | %.2f | %.1f |" % (design, name, len(members), min(p.slack for p in members),
                                                     median([p.skew for p in members])))

    if args.stages:
        print("\n## Hold buffers and cell area by stage\n")
        print("| design | stage | hold buffers | their area (um2) | cell area (um2) | share |")
        print("|---|---|---:|---:|---:|---:|")
        for (design, stage), (cells, area) in areas.items():
            count = len(names[design][stage])
            buffer_area = sum(float(line.split("\t")[4]) for line in open(args.stages)
                              if line.startswith(design + ":" + stage + "\tbuffer"))
            print("| %s | %s | %d | %.2f | %.1f | %.2f%% |" % (design, stage, count, buffer_area, area,
                                                               100 * buffer_area / area))
        print("\n## Final hold buffers by the stage that inserted them and the cause of their worst path\n")
        print("| design | stage | " + " | ".join(GROUPS) + " | no path |")
        print("|---|---|" + "---:|" * (len(GROUPS) + 1))
        for design in designs:
            table = collections.Counter()
            for (d, buffer), (master, path) in by_buffer.items():
                if d == design:
                    table[(inserted(design, buffer), path.group if path else "no path")] += 1
            for stage in order + ["ECO", "?"]:
                row = [table[(stage, name)] for name in GROUPS + ["no path"]]
                if sum(row):
                    print("| %s | %s | %s |" % (design, stage, " | ".join(str(value) for value in row)))

    print("\n## Hold buffers by port or pair of trees (the ten largest of each design)\n")
    print("| design | cause | port or trees | buffers |")
    print("|---|---|---|---:|")
    for design in designs:
        counts = collections.Counter((path.group, detail(path)) for (d, _), (master, path) in by_buffer.items()
                                     if d == design and path is not None and path.group in GROUPS[:4])
        for (group, name), count in counts.most_common(10):
            print("| %s | %s | %s | %d |" % (design, group, name, count))


if __name__ == "__main__":
    sys.exit(main())
