"""Gate-level simulation of routed netlists in Verilator, with the kit's cell models"""

import os
import re
import subprocess

from netlist import CELL_MODELS

# The kit's combinational models and its own Verilator models of the plain
# flops; the other sequential cells come from cell_models.v
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "dff.v",
    "empty.v",
]
SEQUENTIAL_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_models.v")
SRAM_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v"]
THREADS = 4


class SimulationError(Exception):
    pass


def kit_models():
    paths = [os.path.join(CELL_MODELS, name) for name in KIT_MODELS]
    for path in paths:
        if not os.path.exists(path):
            raise SimulationError("kit model %s is missing" % path)
    return paths


def simulation_netlists(paths, folder):
    """Copies of the netlists for simulation, and notes on what changed.

    The kit ships functional models for RVT alone, and the three flavours
    share their functions, so LVT and SLVT cells are renamed to their RVT
    twins. An instance that shares its name with a net, which Verilog does
    not allow and Verilator refuses, gets a suffix."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    notes = []
    for path in paths:
        target = os.path.join(folder, os.path.basename(path))
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
        nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\?\S+?)\s*;", text, flags=re.M))

        def rename(match):
            if match.group(3) not in nets:
                return match.group(0)
            notes.append("%s: instance %s renamed, a net has its name" % (path, match.group(3)))
            return "%s%s%s_instance%s" % (match.group(1), match.group(2), match.group(3), match.group(4))

        text = re.sub(r"^(\s*)(\w+\s+)(\\?\S+?)(\s*\()", rename, text, flags=re.M)
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(target)
    return copies, notes


def verilate(top, sources, folder, log, options=()):
    """Builds a Verilator binary; models and wrappers are not traced"""
    os.makedirs(folder, exist_ok=True)
    config = os.path.join(folder, "models.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        untraced = kit_models() + [SEQUENTIAL_MODELS] + SRAM_MODELS
        for path in untraced:
            handle.write('tracing_off -file "%s"\n' % os.path.abspath(path))
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
        "--top-module", top, "-Mdir", folder, "-o", top,
        "-j", str(THREADS), "--build-jobs", str(THREADS),
    ] + list(options) + [config] + kit_models() + [SEQUENTIAL_MODELS] + SRAM_MODELS + list(sources)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, top)
    if result.returncode != 0 or not os.path.exists(binary):
        raise SimulationError("Verilator failed to build %s, see %s" % (top, log))
    return binary


def run(binary, plusargs, log, timeout=3600):
    """Runs a simulation from the project's root and returns its output"""
    command = [binary] + list(plusargs)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError("%s timed out after %d s" % (" ".join(command), timeout))
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.write(result.stdout)
    if result.returncode != 0:
        raise SimulationError("%s exited with %d, see %s" % (" ".join(command), result.returncode, log))
    return result.stdout


def figures(output):
    """The FIGURE lines of a bench run"""
    found = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)", output, flags=re.M):
        found[match.group(1)] = float(match.group(2))
    return found


def bench_passed(output):
    """The bench's own verdict, ahead of the wrapper's final reports"""
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "SRAM_ENABLES ", "WINDOW "))]
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output


def build_flat(top_netlist, partition_netlist, folder):
    """The bench on both levels' netlists under the activity wrapper. The
    binary is kept while it is newer than every source."""
    here = os.path.dirname(os.path.abspath(__file__))
    bench = [os.path.join(here, "sram_enable_counter.sv"), os.path.join(here, "activity_tb.sv"), "tb/manuka_tb.sv"]
    binary = os.path.join(folder, "obj", "activity_tb")
    inputs = [top_netlist, partition_netlist, os.path.join(here, "simulate.py"), SEQUENTIAL_MODELS] + bench + SRAM_MODELS
    if os.path.exists(binary) and all(os.path.getmtime(binary) > os.path.getmtime(p) for p in inputs):
        return binary
    sources, notes = simulation_netlists([partition_netlist, top_netlist], os.path.join(folder, "netlists"))
    for note in notes:
        print("note: " + note)
    # Most netlist nets are named _N_, which Verilator leaves out of a
    # trace unless asked
    return verilate("activity_tb", sources + bench, os.path.join(folder, "obj"),
                    os.path.join(folder, "build.log"), ["--trace-saif", "--trace-underscore"])
