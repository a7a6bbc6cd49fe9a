#!/usr/bin/env python3
"""Feed-through stage enables in the top's synthesized netlist: per-bit D logic and enable fanout."""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STAGES = {
    "west": r"\u_feed.u_east.in_data[{}]_reg",
    "east": r"\fte_data[{}]_reg",
    "skid": r"\u_feed.u_east.skid_data[{}]_reg",
}
HANDSHAKE = ["ftw_ready_reg", "fte_valid_reg", r"\u_feed.u_east.in_valid_reg", r"\u_feed.u_east.skid_valid_reg"]
WIDTH = 512

instance_re = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
pin_re = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = instance_re.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2)
                cells[current] = {"master": match.group(1), "pins": {}}
                continue
            if current is None:
                continue
            match = pin_re.match(line)
            if match:
                cells[current]["pins"][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                current = None
    return cells


def main(path):
    cells = read_netlist(path)
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if not net or net.startswith("1'"):
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    print(f"netlist {path}: {len(cells)} instances")

    # Handshake registers
    handshake_nets = {}
    for reg in HANDSHAKE:
        qn = cells[reg]["pins"]["QN"]
        handshake_nets[qn] = reg
        masters = collections.Counter(cells[c]["master"] for c, _ in loads[qn])
        print(f"handshake {reg}: QN net {qn}, {len(loads[qn])} loads {dict(masters)}")

    # Per stage: the cells between D and the shared signals
    for stage, pattern in STAGES.items():
        shapes = collections.Counter()
        shared = collections.Counter()
        odd = []
        for bit in range(WIDTH):
            reg = pattern.format(bit)
            gates, inputs = bit_cone(cells[reg]["pins"]["D"], cells, driver, loads)
            shape = " + ".join(f"{n} {m}" for m, n in sorted(collections.Counter(gates).items()))
            shapes[shape] += 1
            for net in inputs:
                shared[net] += 1
            if len(shapes) > 1 and shapes[shape] == 1:
                odd.append(f"{reg}: {shape}")
        print(f"\nstage {stage}: gates between D and the shared nets, per bit")
        for shape, count in shapes.most_common():
            print(f"  {count:4d} bits: {shape}")
        for line in odd:
            print(f"  odd bit {line}")
        print(f"  shared nets feeding those gates:")
        for net, count in sorted(shared.items(), key=lambda item: (-item[1], item[0])):
            source, pin = driver[net]
            masters = collections.Counter(cells[c]["master"].replace("_ASAP7_75t_L", "") for c, _ in loads[net])
            label = handshake_nets.get(net, "")
            print(f"    {net}: {count} bits, driven by {cells[source]['master']} {source}/{pin} {label},"
                  f" {len(loads[net])} loads {dict(masters)}")
            trace_back(net, cells, driver, handshake_nets, depth=0)


def bit_cone(d_net, cells, driver, loads):
    """Gates private to one bit (single load) and the shared nets or flops that feed them."""
    gates, inputs = [], set()
    stack = [d_net]
    while stack:
        net = stack.pop()
        if net not in driver:
            continue
        source, _ = driver[net]
        master = cells[source]["master"]
        if master.startswith("DFF"):
            if len(loads[net]) > 4:
                inputs.add(net)
            continue
        if len(loads[net]) > 4:
            inputs.add(net)
            continue
        gates.append(master.replace("_ASAP7_75t_L", ""))
        stack.extend(n for p, n in cells[source]["pins"].items() if p not in OUTPUT_PINS)
    return gates, inputs


def trace_back(net, cells, driver, handshake_nets, depth):
    if depth > 6 or net not in driver or net in handshake_nets:
        return
    source, _ = driver[net]
    cell = cells[source]
    if cell["master"].startswith("DFF"):
        return
    inputs = {p: n for p, n in cell["pins"].items() if p not in OUTPUT_PINS}
    names = []
    for pin, inner in inputs.items():
        label = handshake_nets.get(inner)
        if label is None and inner in driver and cells[driver[inner][0]]["master"].startswith("DFF"):
            label = driver[inner][0]
        names.append(f"{pin}={inner}" + (f" ({label}.QN)" if label else ""))
    print("      " + "  " * depth + f"{net} = {cell['master']} {source}({', '.join(names)})")
    for inner in inputs.values():
        trace_back(inner, cells, driver, handshake_nets, depth + 1)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "1_synth.v")
