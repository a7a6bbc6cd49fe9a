#!/usr/bin/env python3
"""Standard-cell power of the bench's workloads on both levels' netlists"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import simulate

IDLE_LIMIT = 0.15
ONE_PARTITION_LIMIT = 0.40
PARTITIONS = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
SCOPE = "activity_tb/tb/dut"

# Window name, bench run, and the figures that open and close the window.
# The feed-through window is found by the activity wrapper in the stalls
# run, which begins with 300 cycles of full-rate feed-through traffic.
WINDOWS = [
    ("workload", "+test=workload", "workload_start_ns", "workload_end_ns"),
    ("one_partition", "+test=one_partition", "one_start_ns", "one_end_ns"),
    ("idle", "+test=idle", "idle_start_ns", "idle_end_ns"),
    ("feed", "+test=stalls", "feed_start_ns", "feed_end_ns"),
]


class CheckError(Exception):
    pass


def window_figures(output):
    found = simulate.figures(output)
    for match in re.finditer(r"^WINDOW (\w+) (\S+)", output, flags=re.M):
        found[match.group(1)] = float(match.group(2))
    return found


def sram_enables(output):
    """Enables of each SRAM: total, in the counting window, under BIST"""
    found = {}
    for match in re.finditer(r"^SRAM_ENABLES (\S+) (\d+) (\d+) (\d+)", output, flags=re.M):
        found[match.group(1)] = tuple(int(match.group(i)) for i in (2, 3, 4))
    return found


def partition_of(path):
    for partition in PARTITIONS:
        if "." + partition + "." in path:
            return partition
    return "top"


def saif_nets(path, scopes):
    """Each net's high time and toggle count in the given scopes of a
    Verilator SAIF, by scope and net name without escapes"""
    found = {scope: {} for scope in scopes}
    stack = []
    net = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    with open(path) as handle:
        for line in handle:
            match = net.match(line)
            if match:
                scope = "/".join(stack[:-1])
                if scope in found:
                    found[scope][match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
                continue
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split()[1])
            elif stripped == "(NET":
                stack.append("")
            elif stripped == ")" and stack:
                stack.pop()
    return found


def saif_name(name):
    """An instance name as OpenSTA keeps it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_saif(design, early, late, target, duration_ps):
    """Writes the window's activity on every leaf pin, which is what
    OpenSTA's read_saif annotates, from the nets of the two dumps of a run.
    The window is the later dump less the earlier one, because both count
    from time 0. Returns the pins written and the pins whose net the dumps
    lack."""
    top = SCOPE
    scopes = [top] + ["%s/%s" % (top, partition) for partition in PARTITIONS]
    first = saif_nets(early, scopes)
    second = saif_nets(late, scopes)
    written = 0
    missing = 0

    def activity(scope, bit):
        if bit not in second[scope] or bit not in first[scope]:
            return None
        high = second[scope][bit][0] - first[scope][bit][0]
        toggles = second[scope][bit][1] - first[scope][bit][1]
        return "(T0 %d) (T1 %d) (TC %d)" % (duration_ps - high, high, toggles)

    def cells(out, module, scope, indent):
        nonlocal written, missing
        for instance in module.instances:
            if instance.master in design.modules:
                continue
            lines = []
            for pin, bits in instance.pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                    value = activity(scope, bit)
                    if value is None:
                        missing += 1
                        continue
                    lines.append("%s  (%s %s)\n" % (indent, name, value))
            if lines:
                written += len(lines)
                out.write("%s(INSTANCE %s\n%s (NET\n" % (indent, saif_name(instance.name), indent))
                out.writelines(lines)
                out.write("%s )\n%s)\n" % (indent, indent))

    with open(target, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write("(TIMESCALE 1 ps)\n(DURATION %d)\n" % duration_ps)
        out.write("(INSTANCE activity_tb\n(INSTANCE tb\n(INSTANCE dut\n (NET\n")
        module = design.modules["manuka_rast"]
        for port in module.ports:
            for bit in module.bits(port):
                value = activity(top, bit)
                if value is not None:
                    out.write("  (%s %s)\n" % (bit, value))
        out.write(" )\n")
        cells(out, module, top, " ")
        for instance in module.instances:
            if instance.master == "tile_renderer":
                out.write(" (INSTANCE %s\n" % instance.name)
                cells(out, design.modules["tile_renderer"], "%s/%s" % (top, instance.name), "  ")
                out.write(" )\n")
        out.write(")\n)\n)\n)\n")
    return written, missing


def run_window(binary, folder, name, plusarg, start_name, end_name, reuse):
    """Three runs of the bench: whole, to the window's start, to its end.
    With reuse, runs whose logs and dumps are newer than the binary stand."""
    log = os.path.join(folder, name + ".log")
    early = os.path.join(folder, name + "_start.saif")
    late = os.path.join(folder, name + "_end.saif")
    kept = [log, early, late, os.path.join(folder, name + "_end.log")]
    if reuse and all(os.path.exists(p) and os.path.getmtime(p) > os.path.getmtime(binary) for p in kept):
        with open(log) as handle:
            output = handle.read()
        if not simulate.bench_passed(output):
            raise CheckError("%s: the bench does not pass on the netlists, see %s" % (name, log))
        found = window_figures(output)
        with open(kept[3]) as handle:
            enables = sram_enables(handle.read())
        return found[start_name], found[end_name], early, late, enables, found
    output = simulate.run(binary, [plusarg], log)
    if not simulate.bench_passed(output):
        raise CheckError("%s: the bench does not pass on the netlists, see %s/%s.log" % (name, folder, name))
    found = window_figures(output)
    if start_name not in found or end_name not in found:
        raise CheckError("%s: the run prints no %s and %s" % (name, start_name, end_name))
    start, end = found[start_name], found[end_name]
    if end <= start:
        raise CheckError("%s: the window %.0f to %.0f ns is empty" % (name, start, end))
    simulate.run(binary, [plusarg, "+dump_file=" + early, "+dump_end_ns=%.3f" % start],
                 os.path.join(folder, name + "_start.log"))
    output = simulate.run(binary, [plusarg, "+dump_file=" + late, "+dump_end_ns=%.3f" % end,
                                   "+count_start_ns=%.3f" % start, "+count_end_ns=%.3f" % end],
                          os.path.join(folder, name + "_end.log"))
    return start, end, early, late, sram_enables(output), found


def sta_power(args, saif, report, log):
    environment = dict(os.environ, POWER_CORNER="tt", POWER_TOP_NETLIST=args.top_netlist,
                       POWER_PARTITION_NETLIST=args.partition_netlist,
                       POWER_TOP_SPEF=args.top_spef or "", POWER_PARTITION_SPEF=args.partition_spef or "",
                       POWER_SAIF=saif, POWER_SCOPE=SCOPE, POWER_REPORT=report,
                       POWER_CLOCK_TREE_BUILT="0" if args.ideal_clocks else "1")
    here = os.path.dirname(os.path.abspath(__file__))
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(here, "power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(report):
        raise CheckError("the power session failed, see %s" % log)
    with open(log) as handle:
        text = handle.read()
    annotated = None
    saif = re.search(r"^saif\s+(\d+)", text, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, flags=re.M)
    if saif and unannotated:
        annotated = 100.0 * int(saif.group(1)) / (int(saif.group(1)) + int(unannotated.group(1)))
    with open(report) as handle:
        entries = json.loads(handle.read().replace("\\[", "[").replace("\\]", "]").replace("\\/", "/"))
    return {entry["name"]: entry["total"] for entry in entries}, annotated


def leaf_masters(design):
    """Each leaf instance of the flat design by its path, with its master"""
    masters = {}
    for instance in design.modules["manuka_rast"].instances:
        if instance.master == "tile_renderer":
            for inner in design.modules["tile_renderer"].instances:
                masters[instance.name + "/" + inner.name] = inner.master
        else:
            masters[instance.name] = instance.master
    return masters


def is_sequential(master):
    return bool(re.match(r"^(SDF|DFF|ICG|DLL|DHL|fakeram|tile_renderer)", master))


def feedthrough_cells(design):
    """The feed-through's cells at the top: everything that its input ports
    reach, through its registers too, up to its output ports, and clock
    buffers whose every sink is one of its registers. Nothing else at the
    top reads the feed-through's inputs."""
    module = design.modules["manuka_rast"]
    loads = design.loads["manuka_rast"]
    drivers = design.drivers["manuka_rast"]
    cells = set()
    pending = []
    for port in ("ftw_valid", "ftw_data", "fte_ready"):
        pending.extend(module.canonical(bit) for bit in module.bits(port))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, _ in loads.get(net, []):
            if instance.master in design.modules or instance.master.startswith("fakeram"):
                continue
            if instance.name in cells or (is_sequential(instance.master) and pin in ("CLK", "SE", "SI")):
                continue
            cells.add(instance.name)
            for output, bits in instance.pins.items():
                if design.is_output(instance.master, output):
                    pending.extend(bits)
    registers = {i.name for i in module.instances if i.name in cells and is_sequential(i.master)}

    # Clock buffers that serve the feed-through alone
    def sinks(net, found):
        for instance, pin, _ in loads.get(net, []):
            if netlist.is_buffer(instance.master) or netlist.is_inverter(instance.master):
                # A buffer whose output the netlist leaves unconnected has
                # no sinks
                for output in instance.pins.get("Y", []):
                    sinks(output, found)
            else:
                found.add(instance.name)
        return found

    clock_nets = set()
    for instance in module.instances:
        if instance.name in registers:
            clock_nets.add(instance.pins["CLK"][0])
    while clock_nets:
        net = clock_nets.pop()
        for instance, pin, _ in drivers.get(net, []):
            if (netlist.is_buffer(instance.master) or netlist.is_inverter(instance.master)) and instance.name not in cells:
                if sinks(net, set()) <= registers:
                    cells.add(instance.name)
                    clock_nets.add(instance.pins["A"][0])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", help="the top's parasitics at the typical corner")
    parser.add_argument("--partition-spef", help="the partition's parasitics, read for each instance")
    parser.add_argument("--ideal-clocks", action="store_true", help="for databases without a clock tree")
    parser.add_argument("--reuse-runs", action="store_true",
                        help="keep the simulations of an earlier call, for new parasitics on the same netlists")
    parser.add_argument("--only", action="append", choices=[w[0] for w in WINDOWS],
                        help="run these windows alone; the check then fails as incomplete")
    parser.add_argument("--out", default="build/checks/power")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Every input, ahead of the long simulations
    for path in (args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef):
        if path is not None and not os.path.exists(path):
            raise CheckError("no file %s" % path)

    design = netlist.Design(netlist.read_netlists([args.partition_netlist, args.top_netlist]),
                            netlist.model_outputs(netlist.kit_model_files() + simulate.SRAM_MODELS))
    masters = leaf_masters(design)
    feed_cells = feedthrough_cells(design)

    binary = simulate.build_flat(args.top_netlist, args.partition_netlist, os.path.join(args.out, "sim"))
    results = {}
    windows = [window for window in WINDOWS if not args.only or window[0] in args.only]
    for name, plusarg, start_name, end_name in windows:
        start, end, early, late, enables, found = run_window(binary, args.out, name, plusarg, start_name, end_name,
                                                             args.reuse_runs)
        saif = os.path.join(args.out, name + ".saif")
        written, lacking = pin_saif(design, early, late, saif, int(round((end - start) * 1000)))
        print("power: %s activity on %d pins, %d pins on nets that the dumps lack" % (name, written, lacking))
        power, annotated = sta_power(args, saif, os.path.join(args.out, name + "_power.json"),
                                     os.path.join(args.out, name + "_power.log"))
        missing = [path for path in masters if path not in power and not netlist.is_physical(masters[path])]
        if missing:
            raise CheckError("%s: %d instances have no power, such as %s" % (name, len(missing), missing[0]))
        groups = {"top": 0.0, "macro": 0.0, "feed": 0.0}
        for partition in PARTITIONS:
            groups[partition] = 0.0
        for path, master in masters.items():
            value = power.get(path, 0.0)
            if master.startswith("fakeram"):
                groups["macro"] += value
                continue
            groups[path.split("/")[0] if "/" in path else "top"] += value
            if path in feed_cells:
                groups["feed"] += value
        groups["cells"] = sum(groups[key] for key in ["top"] + PARTITIONS)
        results[name] = dict(start=start, end=end, groups=groups, enables=enables, annotated=annotated)
        print("power: %s window %.0f to %.0f ns, %.1f%% of pins annotated"
              % (name, start, end, annotated if annotated is not None else float("nan")))
        if annotated is None or annotated < 95.0:
            failures.append("%s: activity annotated on %s%% of pins, under 95%%" % (name, annotated))

    # Table of windows, in mW
    columns = ["cells", "top"] + PARTITIONS + ["feed", "macro"]
    print("power: standard-cell power in mW (macros apart), typical corner")
    print("%-14s %9s %9s %9s %9s %9s %9s %9s %9s" % tuple(["window"] + columns))
    for name, _, _, _ in windows:
        groups = results[name]["groups"]
        print("%-14s" % name + "".join(" %9.3f" % (1000 * groups[c]) for c in columns))
    left_out = [window[0] for window in WINDOWS if window[0] not in results]
    if left_out:
        failures.append("not run: %s" % ", ".join(left_out))
    if "one_partition" in results:
        failures += check_enables(results["one_partition"]["enables"])
    if "workload" not in results:
        return report(failures, results, args.out)

    full = results["workload"]["groups"]["cells"]
    print("power: full load %.3f mW" % (1000 * full))
    for name, limit in (("idle", IDLE_LIMIT), ("one_partition", ONE_PARTITION_LIMIT)):
        if name in results:
            share = results[name]["groups"]["cells"] / full
            print("power: %s / full load %.3f (limit %.2f)" % (name, share, limit))
            if share > limit:
                failures.append("%s power is %.1f%% of full load" % (name, 100 * share))

    if "feed" in results:
        feed = results["feed"]
        print("power: feed-through at full traffic %.3f mW over %.0f ns (its %d cells)"
              % (1000 * feed["groups"]["feed"], feed["end"] - feed["start"], len(feed_cells)))
        print("power: all standard cells with the feed-through at full traffic %.3f mW" % (1000 * feed["groups"]["cells"]))
    return report(failures, results, args.out)


def check_enables(enables):
    """SRAM enables in the one-partition window. The rendering partition is
    the one with the most enables; the other three wait."""
    failures = []
    if len(enables) != 28:
        failures.append("%d SRAMs counted in the one-partition run, not 28" % len(enables))
    by_partition = {partition: 0 for partition in PARTITIONS}
    for path, counts in enables.items():
        if partition_of(path) in by_partition:
            by_partition[partition_of(path)] += counts[1]
    rendering = max(PARTITIONS, key=lambda partition: by_partition[partition])
    for partition in PARTITIONS:
        role = "rendering" if partition == rendering else "waiting"
        print("power: %s %s, %d SRAM enables in the one-partition window" % (partition, role, by_partition[partition]))
        if partition != rendering and by_partition[partition]:
            failures.append("waiting partition %s enabled its SRAMs %d times" % (partition, by_partition[partition]))
    return failures


def report(failures, results, folder):
    with open(os.path.join(folder, "power.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    for failure in failures:
        print("power: FAIL " + failure)
    print("power: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, simulate.SimulationError, netlist.NetlistError, OSError) as error:
        print("power: FAIL " + str(error))
        print("power: FAIL")
        sys.exit(1)
