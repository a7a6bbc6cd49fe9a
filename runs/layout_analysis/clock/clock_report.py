#!/usr/bin/env python3
"""Tables of clock insertion delay by stage and of clock skew by path group"""
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["port", "mux", "root", "wire", "gate", "trunk", "tree", "slew", "balance", "leaf"]
# Tree, slew and wire buffers ahead of a clock gate are shown apart
SHOWN = ["port", "mux", "root", "to gate", "gate", "trunk", "wire", "tree", "slew", "balance", "leaf"]
DERATE = 0.05


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def mid(late, early):
    return (float(late) + float(early)) / 2


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines) + "\n"


def f1(value):
    return f"{value:.1f}"


class Sink:
    def __init__(self, row):
        self.clock = row["clock"]
        self.name = row["sink"]
        self.master = row["master"]
        self.late = float(row["arrival_late"])
        self.early = float(row["arrival_early"])
        self.mid = mid(self.late, self.early)
        self.cells = row["cells"].split(",") if row["cells"] else []
        self.stages = []
        for item in row["stages"].split(","):
            stage, late, early = item.split(":")
            if stage not in STAGES:
                sys.exit(f"clock_report: unknown stage {stage} at {self.name}")
            self.stages.append((stage, mid(late, early), float(late)))
        gates = [index for index, cell in enumerate(self.cells) if "_icg" in cell or "u_clock_gate" in cell]
        if gates:
            # stages[index + 1] belongs to cells[index]; stages[0] is the port
            last_gate = gates[-1] + 1
            self.stages = [("to gate" if index < last_gate and stage in ("tree", "slew", "wire") else stage,
                            delay, late) for index, (stage, delay, late) in enumerate(self.stages)]
        total = sum(delay for _, delay, _ in self.stages)
        if abs(total - self.mid) > 0.01:
            sys.exit(f"clock_report: stages of {self.name} add up to {total:.3f}, not {self.mid:.3f}")

    def by_stage(self):
        delays = defaultdict(float)
        counts = Counter()
        for stage, delay, _ in self.stages:
            delays[stage] += delay
            counts[stage] += 1
        counts["port"] = 0
        return delays, counts

    def is_block(self):
        return self.master == "tile_renderer"


def branch(sink):
    cells = " ".join(sink.cells)
    if sink.is_block():
        return "partition clock pins"
    if "fakeram" in sink.master:
        return "SRAMs"
    if "clkbuf_root_ctl_clk" in cells:
        return "ctl_clk registers"
    if "u_proj_clock_gate" in cells:
        return "proj, behind its gate"
    if "u_dispatch_clock_gate" in cells:
        return "dispatch, behind its gate"
    if re.match(r"(u_feed|fte_|ftw_)", sink.name):
        return "feed-through registers"
    if "u_clock_gate" in cells:
        return "gated registers"
    if any(cell.startswith("delaybuf_") for cell in sink.cells):
        return "ungated registers"
    return "other clk registers"


def load_sinks(data, level, mode):
    path = data / f"{level}_{mode}_sinks.tsv"
    if not path.exists():
        return None
    unique = {}
    for row in read_tsv(path):
        unique[(row["clock"], row["sink"])] = Sink(row)
    return list(unique.values())


def view_latency(build):
    text = (build / "tile_renderer/views/tile_renderer_ss.lib").read_text()
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', text)
        if not match:
            sys.exit(f"clock_report: no {kind}_clock_tree_path in the partition's view")
        found[kind] = float(match.group(1))
    return found


def stage_table(sinks, title, internal=None):
    registers = [sink for sink in sinks if not sink.is_block()]
    mean = statistics.mean(sink.mid for sink in registers)
    latest = max(registers, key=lambda sink: sink.mid)
    earliest = min(registers, key=lambda sink: sink.mid)
    typical = min(registers, key=lambda sink: abs(sink.mid - mean))
    picks = [("latest", latest), ("typical", typical), ("earliest", earliest)]
    totals = defaultdict(float)
    for sink in registers:
        for stage, delay in sink.by_stage()[0].items():
            totals[stage] += delay
    rows = []
    for stage in SHOWN:
        row = [stage]
        used = totals[stage] > 0
        for _, sink in picks:
            delays, counts = sink.by_stage()
            used = used or stage in delays
            cell = f1(delays[stage]) if stage in delays else "-"
            if counts[stage] > 1:
                cell += f" ({counts[stage]})"
            row.append(cell)
        row.append(f1(totals[stage] / len(registers)))
        if used:
            rows.append(row)
    rows.append(["total"] + [f1(sink.mid) for _, sink in picks] + [f1(mean)])
    rows.append(["late arrival"] + [f1(sink.late) for _, sink in picks] + ["-"])
    text = f"{title}: {len(registers)} register clock pins, mean {mean:.1f} ps (midway between early and late).\n\n"
    text += table(["stage"] + [f"{label} {sink.name}" for label, sink in picks] + ["mean of all"], rows)
    return text, mean


def branch_table(sinks):
    groups = defaultdict(list)
    for sink in sinks:
        groups[(sink.clock, branch(sink))].append(sink)
    rows = []
    for (clock, name), members in sorted(groups.items(), key=lambda item: -statistics.mean(s.mid for s in item[1])):
        balance = [sink.by_stage()[0].get("balance", 0.0) for sink in members]
        count = [sink.by_stage()[1].get("balance", 0) for sink in members]
        mids = [sink.mid for sink in members]
        distinct = {cell for sink in members for cell in sink.cells if re.match(r"(balance|delaybuf)_[0-9]", cell)}
        rows.append([clock, name, len(members), f1(min(mids)), f1(statistics.mean(mids)), f1(max(mids)),
                     f"{min(count)} to {max(count)}", len(distinct), f1(statistics.mean(balance)),
                     f1(statistics.mean(mids) - statistics.mean(balance))])
    return table(["clock", "branch", "sinks", "earliest", "mean", "latest", "delay buffers on a path",
                  "delay buffers in the branch", "balancing delay, mean", "mean without balancing"], rows)


def cell_table(data, level, mode):
    cells = read_tsv(data / f"{level}_{mode}_cells.tsv")
    rows = []
    for stage in STAGES:
        members = [cell for cell in cells if cell["stage"] == stage]
        if not members:
            continue
        masters = Counter(cell["master"] for cell in members)
        area = sum(float(cell["area_um2"]) for cell in members)
        rows.append([stage, len(members), f"{area:.2f}", ", ".join(f"{n} {m}" for m, n in masters.most_common())])
    return table(["stage", "cells", "area (um2)", "masters"], rows)


def end_figures(row):
    """Arrivals midway, uncommon branch lengths and the clock's OCV loss for one path."""
    launch_late, launch_early = float(row["launch_late"]), float(row["launch_early"])
    capture_late, capture_early = float(row["capture_late"]), float(row["capture_early"])
    common_late, common_early = float(row["common_late"]), float(row["common_early"])
    launch, capture, common = mid(launch_late, launch_early), mid(capture_late, capture_early), \
        mid(common_late, common_early)
    crpr = common_late - common_early
    if row["side"] == "max":
        timed = launch_late - capture_early - crpr
        loss = (launch_late - launch) + (capture - capture_early) - crpr
    else:
        timed = capture_late - launch_early - crpr
        loss = (launch - launch_early) + (capture_late - capture) - crpr
    return {
        "slack": float(row["slack"]), "launch": launch, "capture": capture, "common": common,
        "uncommon": (launch - common) + (capture - common), "crpr": crpr, "timed": timed, "loss": loss,
        "nominal": launch - capture if row["side"] == "max" else capture - launch,
        "common_pin": row["common"] or "(none)",
    }


GROUPS = [
    ("partition_reg_reg", "inside the partition, register to register"),
    ("top_reg_reg", "top, register to register"),
    ("top_to_partition", "top register to partition input"),
    ("partition_to_top", "partition output to top register"),
    ("clk_to_ctl_clk", "clk to ctl_clk"),
    ("ctl_clk_to_clk", "ctl_clk to clk"),
    ("gate_enable", "clock gate enables"),
]


def uncommon_balance(row, sinks):
    """Balancing delay on the launch and capture branches below the common point."""
    total = 0.0
    common_cell = row["common"].split("/")[0] if row["common"] else None
    level = "tile_renderer" if row["group"].startswith("partition") else "manuka_rast"
    for pin in (row["launch"], row["capture"]):
        sink = sinks.get((level, pin))
        if sink is None:
            return None
        start = sink.cells.index(common_cell) if common_cell in sink.cells else -1
        for index, (stage, delay, _) in enumerate(sink.stages):
            if stage == "balance" and index - 1 > start:
                total += delay
    return total


def group_rows(ends, group_filter):
    rows = []
    for group, label in GROUPS:
        for side in ("max", "min"):
            members = [row for row in ends if row["group"] == group and row["side"] == side
                       and row["launch_clock"] and group_filter(row)]
            if not members:
                continue
            figures = [end_figures(row) for row in members]
            worst = figures[0]
            near = figures[:100]
            rows.append([label, "setup" if side == "max" else "hold", len(members), f1(worst["slack"]),
                         f1(worst["nominal"]), f1(worst["loss"]), f1(worst["timed"]), f1(worst["uncommon"]),
                         worst["common_pin"],
                         f1(statistics.median(f["uncommon"] for f in near)),
                         f1(statistics.median(f["loss"] for f in near)),
                         f1(statistics.median(f["timed"] for f in near))])
    return rows


def group_table(ends):
    header = ["group", "check", "paths", "worst slack", "worst: skew nominal", "worst: OCV on uncommon",
              "worst: skew as timed", "worst: uncommon branches", "worst: common point",
              "worst 100: uncommon, median", "worst 100: OCV, median", "worst 100: skew as timed, median"]
    return table(header, group_rows(ends, lambda row: True))


def balance_share(ends, sinks, groups):
    rows = []
    for group, label in GROUPS:
        if group not in groups:
            continue
        for side in ("max", "min"):
            members = [row for row in ends if row["group"] == group and row["side"] == side and row["launch_clock"]]
            if not members:
                continue
            near = []
            for row in members[:100]:
                balance = uncommon_balance(row, sinks)
                if balance is None:
                    sys.exit(f"clock_report: no clock path for {row['launch']} or {row['capture']}")
                figures = end_figures(row)
                near.append((figures["uncommon"], balance, figures["loss"]))
            worst = near[0]
            rows.append([label, "setup" if side == "max" else "hold", f1(worst[0]), f1(worst[1]), f1(worst[2]),
                         f1(worst[2] * worst[1] / worst[0]) if worst[0] else "-",
                         f1(statistics.median(item[1] for item in near)),
                         f1(statistics.median(item[2] * item[1] / item[0] if item[0] else 0 for item in near))])
    return table(["group", "check", "worst: uncommon", "worst: balancing in it", "worst: OCV",
                  "worst: OCV on balancing", "worst 100: balancing in uncommon, median",
                  "worst 100: OCV on balancing, median"], rows)


def ocv_bins(ends, groups):
    bins = defaultdict(list)
    for row in ends:
        if row["group"] not in groups or not row["launch_clock"]:
            continue
        figures = end_figures(row)
        bins[int(figures["uncommon"] // 100) * 100].append(figures)
    rows = []
    for start in sorted(bins):
        members = bins[start]
        uncommon = statistics.mean(f["uncommon"] for f in members)
        loss = statistics.mean(f["loss"] for f in members)
        rows.append([f"{start} to {start + 100}", len(members), f1(uncommon), f1(loss),
                     f"{loss / uncommon:.3f}" if uncommon else "-"])
    return table(["uncommon branches (ps)", "paths", "mean uncommon", "mean OCV loss", "loss per ps"], rows)


def main():
    data = Path(sys.argv[1])
    build = Path(sys.argv[2])
    view = view_latency(build)
    out = []
    figures = {}
    for level in ("tile_renderer", "manuka_rast"):
        report = json.loads((build / "signoff" / level / "report.json").read_text())
        figures[level] = report["figures"]

    out.append("## Reproduction of sign-off's slacks at SS\n")
    rows = []
    for level in ("tile_renderer", "manuka_rast"):
        for mode in ("func", "shift"):
            if not (data / f"{level}_{mode}_sinks.tsv").exists():
                continue
            log = data.parent / "logs" / f"{data.name}_{level}_{mode}.log"
            if not log.exists():
                sys.exit(f"clock_report: no session log {log}")
            match = re.search(r"load: \S+ \S+ worst setup (\S+) ps, worst hold (\S+) ps", log.read_text())
            if not match:
                sys.exit(f"clock_report: no slacks in {log}")
            setup = figures[level][f"setup_slack_{mode}_SS_ns"] * 1000
            hold = figures[level][f"hold_slack_{mode}_SS_ns"] * 1000
            rows.append([level, mode, match.group(1), f"{setup:.3f}", match.group(2), f"{hold:.3f}"])
    out.append(table(["level", "mode", "setup here", "setup sign-off", "hold here", "hold sign-off"], rows))

    out.append("## Insertion delay by stage at SS\n")
    for level in ("tile_renderer", "manuka_rast"):
        for mode in ("func", "shift"):
            sinks = load_sinks(data, level, mode)
            if sinks is None:
                continue
            for clock in sorted({sink.clock for sink in sinks}):
                members = [sink for sink in sinks if sink.clock == clock]
                text, mean = stage_table(members, f"{level}, {mode}, {clock}")
                key = f"clock_arrival_{clock}_{mode}_SS_ns"
                if key in figures[level]:
                    text += f"\nSign-off's {key}: {figures[level][key] * 1000:.1f} ps.\n"
                out.append(f"### {level}, {mode}, {clock}\n\n" + text)
            if level == "manuka_rast":
                out.append(f"### Branches of the top's trees, {mode}\n\n" + branch_table(sinks))
                blocks = [sink for sink in sinks if sink.is_block()]
                rows = []
                for sink in sorted(blocks, key=lambda sink: sink.name):
                    rows.append([sink.name, f1(sink.early), f1(sink.mid), f1(sink.late),
                                 f1(sink.early + view["min"]), f1(sink.late + view["max"])])
                out.append(f"Partition clock pins, {mode}. The view's clock tree path is {view['min']:.1f} ps "
                           f"(min) to {view['max']:.1f} ps (max).\n\n" +
                           table(["pin", "early", "midway", "late", "earliest inside (early + min)",
                                  "latest inside (late + max)"], rows))
            else:
                out.append(f"### Branches of the partition's tree, {mode}\n\n" + branch_table(sinks))
            out.append(f"### Clock cells by stage, {level}, {mode}\n\n" + cell_table(data, level, mode))

    out.append("## Skew and OCV by path group at SS, func\n")
    ends = []
    for level in ("tile_renderer", "manuka_rast"):
        path = data / f"{level}_func_ends.tsv"
        if path.exists():
            ends += read_tsv(path)
    out.append("Skew as timed is the launch arrival less the capture arrival for setup (late less early), "
               "the capture arrival less the launch arrival for hold (late less early), less CRPR. "
               "Nominal is the same with arrivals midway. OCV is their difference, the derates on the "
               "branches below the common point.\n\n")
    out.append(group_table(ends))
    out.append("\n### OCV loss against uncommon branch length, register to register and across levels\n\n")
    out.append(ocv_bins(ends, {"partition_reg_reg", "top_reg_reg", "top_to_partition", "partition_to_top",
                               "clk_to_ctl_clk", "ctl_clk_to_clk"}))

    sinks = {}
    for level in ("tile_renderer", "manuka_rast"):
        found = load_sinks(data, level, "func")
        for sink in found or []:
            sinks[(level, sink.name)] = sink
    out.append("\n### Balancing delay on the uncommon branches\n\n")
    out.append("The OCV on balancing is the path's OCV in proportion to the balancing share of its uncommon "
               "branches.\n\n")
    out.append(balance_share(ends, sinks, {"partition_reg_reg", "top_reg_reg", "clk_to_ctl_clk", "ctl_clk_to_clk"}))

    # OCV inside the partition's view on its port registers
    inside = [row for row in ends if row["group"] in ("partition_input", "partition_output")]
    internal = {}
    if inside:
        rows = []
        for group in ("partition_input", "partition_output"):
            for side in ("max", "min"):
                members = [row for row in inside if row["group"] == group and row["side"] == side]
                if not members:
                    continue
                if group == "partition_input":
                    pairs = [(float(r["capture_late"]), float(r["capture_early"])) for r in members]
                else:
                    pairs = [(float(r["launch_late"]), float(r["launch_early"])) for r in members if r["launch_clock"]]
                spread = statistics.mean((late - early) / 2 for late, early in pairs)
                latency = statistics.mean(mid(late, early) for late, early in pairs)
                rows.append([group, side, len(pairs), f1(latency), f1(spread)])
                internal[(group, side)] = (latency, spread)
        out.append("\n### Derate on the partition's own branch to its port registers\n\n")
        out.append(table(["group", "check", "paths", "port register latency, mean", "half of late less early"],
                         rows))
    if internal:
        out.append("\n### Paths across the levels with the partition's own branch\n\n")
        out.append("The partition's view holds its own clock branch inside its arcs, so the mean latency of its "
                   "port registers and their derate from the partition's session are added to the pin's.\n\n")
        rows = []
        for group, inner, label in (("top_to_partition", "partition_input", "top register to partition input"),
                                    ("partition_to_top", "partition_output", "partition output to top register")):
            for side in ("max", "min"):
                members = [row for row in ends if row["group"] == group and row["side"] == side]
                if not members or (inner, side) not in internal:
                    continue
                latency, spread = internal[(inner, side)]
                worst = end_figures(members[0])
                if group == "top_to_partition":
                    nominal = worst["launch"] - (worst["capture"] + latency)
                else:
                    nominal = (worst["launch"] + latency) - worst["capture"]
                if side == "min":
                    nominal = -nominal
                loss = worst["loss"] + spread
                rows.append([label, "setup" if side == "max" else "hold", f1(worst["slack"]),
                             f1(worst["uncommon"]), f1(worst["uncommon"] + latency), f1(nominal),
                             f1(worst["loss"]), f1(spread), f1(loss), f1(nominal + loss)])
        out.append(table(["group", "check", "worst slack", "uncommon at the top", "uncommon with the partition's",
                          "skew nominal", "OCV at the top", "OCV inside", "OCV in all", "skew as timed"], rows))

    gates = [row for row in ends if row["group"] == "gate_enable"]
    if gates:
        rows = []
        for row in gates:
            figures = end_figures(row)
            rows.append([row["launch"].split("/")[0], row["capture"].split("/")[0],
                         "setup" if row["side"] == "max" else "hold", f1(figures["slack"]), f1(figures["launch"]),
                         f1(figures["capture"]), f1(figures["nominal"]), f1(figures["loss"]), f1(figures["timed"])])
        out.append("\n### Clock gate enables\n\n")
        out.append(table(["enable register", "clock gate", "check", "slack", "launch clock, midway",
                          "gate clock, midway", "skew nominal", "OCV", "skew as timed"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
