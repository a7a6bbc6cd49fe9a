#!/usr/bin/env python3
"""Functional difference of two synthesized netlists, as a patch of cones.

Every sink of the new netlist (a register's data input, a macro or clock
gate input, an output port) whose function of the registers, ports and
macro outputs differs from the old netlist's is a changed sink, found by
bit-parallel random simulation of both netlists. Each changed sink's
fan-in cone, back to registers, ports, macros and constants, is written as
a patch for flow/eco_apply11.tcl: the cells to create, the nets that join
them, the leaves they read and the sinks they drive. Equivalence of the
patched layout with the new netlist is sign-off's proof, not this script's.
"""

import argparse
import gzip
import os
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
PATTERNS = 16384
ROUNDS = 8


class Cell:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def read_netlist(path, top):
    """Cells, port directions and net aliases of the top module"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = bare(tokens[position + 1])
        end = tokens.index("endmodule", position)
        modules[name] = tokens[position + 2:end]
        position = end + 1
    if top not in modules:
        raise SystemExit("eco_diff: no module %s in %s" % (top, path))
    return parse_module(modules[top])


def bare(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens, ranges):
    """A connection expression as a list of bit names, most significant first"""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += expand(item, ranges)
                item = []
            else:
                item.append(token)
        return bits + expand(item, ranges)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(format(int(d, 16), "04b") for d in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.zfill(int(width))[-int(width):]
        return ["1'b" + bit for bit in binary]
    name = bare(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return ["%s[%s]" % (name, tokens[2])]
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
    return [name]


def parse_module(tokens):
    ranges = {}
    direction = {}
    cells = []
    aliases = []
    statements = []
    item = []
    for token in tokens:
        item.append(token)
        if token == ";":
            statements.append(item)
            item = []
    for statement in statements:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            body = statement[1:-1]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for token in body:
                if token == ",":
                    continue
                name = bare(token)
                if width:
                    ranges[name] = width
                if keyword != "wire":
                    direction[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            left = expand(statement[1:equal], ranges)
            right = expand(statement[equal + 1:-1], ranges)
            aliases += list(zip(left, right))
        elif keyword == "(" or keyword == ")":
            continue
        else:
            master = statement[0]
            name = bare(statement[1])
            pins = {}
            position = statement.index("(") + 1
            while position < len(statement) - 2:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    bits = expand(statement[start:end], ranges)
                    pins[pin] = bits
                    position = end + 1
                else:
                    position += 1
            cells.append(Cell(master, name, pins))
    ports = {}
    for name, kind in direction.items():
        for bit in expand([name], ranges):
            ports[bit] = kind
    return cells, ports, aliases


def read_liberty(paths):
    """Per cell: output pin -> function, input pins, and whether it is sequential"""
    library = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                kind = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                kind = kind.group(1) if kind else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if kind == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif kind == "input":
                    inputs.append(pin.group(1))
            library[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return library


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise SystemExit("eco_diff: unbalanced Liberty group")


def compile_function(function, inputs):
    """A Liberty function as a Python expression over pin words"""
    def word(match):
        name = match.group(0)
        if name in inputs:
            return "v[%r]" % name
        if name == "1":
            return "MASK"
        if name == "0":
            return "0"
        raise SystemExit("eco_diff: unknown name %s in function %s" % (name, function))
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|\d+", word, function)
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile("(%s) & MASK" % expression, "<liberty>", "eval")


class Netlist:
    """One netlist as drivers and sinks, evaluated over random leaf words"""

    def __init__(self, path, top, library, macros):
        self.cells, self.ports, aliases = read_netlist(path, top)
        self.library = library
        self.macros = macros
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.leaves = {}
        self.logic = {}
        for cell in self.cells:
            kind = self.kind(cell)
            for pin, bits in cell.pins.items():
                if self.is_output(cell, pin):
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (cell, pin)
                        if kind == "tie":
                            self.leaves[bit] = "tie:" + ("1" if cell.master.startswith("TIEHI") else "0")
                        elif kind != "logic":
                            self.leaves[bit] = "%s:%s:%s" % (kind, cell.name, pin)
            if kind == "logic":
                self.logic[cell.name] = cell
        for bit, kind in self.ports.items():
            if kind == "input":
                self.leaves[bit] = "port:%s" % bit

    def kind(self, cell):
        entry = self.library.get(cell.master)
        if entry is None:
            if cell.master in self.macros:
                return "macro"
            raise SystemExit("eco_diff: no Liberty view of %s (%s)" % (cell.master, cell.name))
        if entry["sequential"]:
            return "register" if cell.master.startswith(("DFF", "SDF")) else "sequential"
        if cell.master.startswith("TIE"):
            return "tie"
        return "logic"

    def is_output(self, cell, pin):
        entry = self.library.get(cell.master)
        if entry is None:
            return pin in self.macros[cell.master]
        return pin in entry["outputs"]

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and bit not in self.driver:
            bit = self.alias[bit]
            seen += 1
            if seen > 100:
                raise SystemExit("eco_diff: alias loop at %s" % bit)
        return bit

    def sinks(self):
        """Sink name -> net bit: register and macro inputs, output ports"""
        result = {}
        for cell in self.cells:
            kind = self.kind(cell)
            if kind == "logic" or kind == "tie":
                continue
            for pin, bits in cell.pins.items():
                if self.is_output(cell, pin):
                    continue
                for index, bit in enumerate(bits):
                    suffix = "[%d]" % (len(bits) - 1 - index) if len(bits) > 1 else ""
                    result["%s:%s:%s%s" % (kind, cell.name, pin, suffix)] = bit
        for bit, kind in self.ports.items():
            if kind == "output":
                result["port:%s" % bit] = bit
        return result

    def evaluate(self, words, mask=None):
        """Net bit -> word for every net reached from the leaves"""
        mask = MASK if mask is None else mask
        values = {"1'b0": 0, "1'b1": mask, "1'bx": 0, "1'bz": 0}
        functions = {}
        order = []
        state = {}

        def visit(bit):
            stack = [(bit, False)]
            while stack:
                net, done = stack.pop()
                net = self.resolve(net)
                if net in values:
                    continue
                if done:
                    cell, pin = self.driver[net]
                    v = {name: values[self.resolve(bits[0])] for name, bits in cell.pins.items()
                         if name not in self.library[cell.master]["outputs"]}
                    key = (cell.master, pin)
                    if key not in functions:
                        entry = self.library[cell.master]
                        functions[key] = compile_function(entry["outputs"][pin], entry["inputs"])
                    values[net] = eval(functions[key], {"MASK": mask}, {"v": v})
                    continue
                if net in self.leaves:
                    leaf = self.leaves[net]
                    if leaf.startswith("tie:"):
                        cell, pin = self.driver[net]
                        values[net] = mask if cell.master.startswith("TIEHI") else 0
                    else:
                        if leaf not in words:
                            words[leaf] = biased_word()
                        values[net] = words[leaf]
                    continue
                if net not in self.driver:
                    values[net] = 0
                    continue
                if state.get(net) == "open":
                    raise SystemExit("eco_diff: combinational loop through %s" % net)
                state[net] = "open"
                stack.append((net, True))
                cell, pin = self.driver[net]
                for name, bits in cell.pins.items():
                    if name in self.library[cell.master]["outputs"]:
                        continue
                    stack.append((bits[0], False))
        return values, visit

    def support(self, bit, limit):
        """Leaves of a net's cone, or None past the limit"""
        found = set()
        seen = set()
        stack = [self.resolve(bit)]
        while stack:
            net = self.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net in self.leaves:
                found.add(self.leaves[net])
                if len(found) > limit:
                    return None
                continue
            if net not in self.driver or net.startswith("1'b"):
                continue
            cell, pin = self.driver[net]
            for name, bits in cell.pins.items():
                if name not in self.library[cell.master]["outputs"]:
                    stack.append(bits[0])
        return found

    def cone(self, bit):
        """Logic cells in a net's fan-in cone, back to the leaves"""
        cells = {}
        stack = [self.resolve(bit)]
        while stack:
            net = self.resolve(stack.pop())
            if net in self.leaves or net not in self.driver or net.startswith("1'b"):
                continue
            cell, pin = self.driver[net]
            if cell.name in cells:
                continue
            cells[cell.name] = cell
            for name, bits in cell.pins.items():
                if name not in self.library[cell.master]["outputs"]:
                    stack.append(bits[0])
        return cells


MASK = (1 << PATTERNS) - 1
EXHAUSTIVE = 22
SUPPORT_LIMIT = 5000


def variable_word(index, count):
    """Bit j of the word is bit index of j, over 2**count patterns"""
    if index < 3:
        unit = bytes([(0xAA, 0xCC, 0xF0)[index]])
    else:
        half = 1 << (index - 3)
        unit = b"\x00" * half + b"\xff" * half
    return int.from_bytes(unit * ((1 << count) // (8 * len(unit))), "little")


def biased_word():
    """Random patterns whose ones come with a probability of 1/32 to 31/32,
    so that a wide compare or decode also meets its rare values"""
    depth = random.choice([0, 1, 2, 4, -1, -2, -4])
    word = random.getrandbits(PATTERNS)
    for _ in range(abs(depth)):
        if depth > 0:
            word &= random.getrandbits(PATTERNS)
        else:
            word |= random.getrandbits(PATTERNS)
    return word


def macro_outputs(paths):
    """Macro master -> its output pins, from their Liberty views"""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    pins.add(pin.group(2))
            outputs[match.group(1)] = pins
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    random.seed(args.seed)

    library = read_liberty(args.liberty)
    macros = macro_outputs(args.macro_liberty)
    old = Netlist(args.old, args.top, library, macros)
    new = Netlist(args.new, args.top, library, macros)

    # Sinks whose cones read at most EXHAUSTIVE leaves in either netlist are
    # compared over every input combination, the others over random words
    # with new biases each round; leaves by name get the same word in both
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    added = sorted(set(new_sinks) - set(old_sinks))
    changed = set()
    sampled = []
    by_support = []
    old_known = set(old.leaves.values())
    exhaustive = 0
    for sink, bit in sorted(new_sinks.items()):
        if sink not in old_sinks:
            continue
        new_leaves = new.support(bit, SUPPORT_LIMIT)
        old_leaves = old.support(old_sinks[sink], SUPPORT_LIMIT)
        if new_leaves is None or old_leaves is None:
            sampled.append(sink)
            continue
        leaves = sorted(new_leaves | old_leaves)
        if len(leaves) > EXHAUSTIVE:
            if new_leaves - old_known:
                changed.add(sink)
                by_support.append(sink)
            else:
                sampled.append(sink)
            continue
        count = max(3, len(leaves))
        words = {leaf: variable_word(index, count) for index, leaf in enumerate(leaves)}
        mask = (1 << (1 << count)) - 1
        new_values, new_visit = new.evaluate(words, mask)
        old_values, old_visit = old.evaluate(words, mask)
        new_visit(bit)
        old_visit(old_sinks[sink])
        exhaustive += 1
        if old_values[old.resolve(old_sinks[sink])] != new_values[new.resolve(bit)]:
            changed.add(sink)
    for _ in range(ROUNDS if sampled else 0):
        words = {}
        old_values, old_visit = old.evaluate(words)
        new_values, new_visit = new.evaluate(words)
        for sink in sampled:
            if sink in changed:
                continue
            bit = new_sinks[sink]
            new_visit(bit)
            old_bit = old_sinks[sink]
            old_visit(old_bit)
            if old_values[old.resolve(old_bit)] != new_values[new.resolve(bit)]:
                changed.add(sink)
    changed = sorted(changed)
    # A wide cone that reads a leaf which the old netlist lacks (an added
    # register) is taken as changed without a comparison
    removed = sorted(set(old_sinks) - set(new_sinks))
    new_leaves = sorted(set(new.leaves.values()) - set(old.leaves.values()))
    print("eco_diff: %d sinks, %d compared over every input combination (at most %d leaves), "
          "%d over %d rounds of %d random patterns" % (len(new_sinks), exhaustive, EXHAUSTIVE,
                                                      len(sampled), ROUNDS, PATTERNS))
    print("eco_diff: %d changed, %d added, %d removed" % (len(changed), len(added), len(removed)))
    for sink in changed:
        print("eco_diff:   changed %s%s" % (sink, " (reads an added leaf)" if sink in by_support else ""))
    for sink in added:
        print("eco_diff:   added %s" % sink)
    for sink in removed:
        print("eco_diff:   removed %s" % sink)

    # Registers of the new netlist that the old one lacks
    old_names = {cell.name for cell in old.cells}
    registers = []
    for cell in new.cells:
        if cell.name not in old_names:
            kind = new.kind(cell)
            if kind != "register":
                if kind not in ("logic", "tie"):
                    raise SystemExit("eco_diff: added %s %s is no register" % (kind, cell.name))
                continue
            pins = {pin: new.resolve(bits[0]) for pin, bits in cell.pins.items()}
            registers.append({"name": cell.name, "master": cell.master, "pins": pins})

    # Cones of the changed and added sinks whose inputs are driven here
    cone_cells = {}
    targets = []
    for sink in changed + added:
        kind, name, pin = sink.split(":", 2) if not sink.startswith("port:") else ("port", sink[5:], "")
        if kind == "register" and pin == "CLK":
            continue
        bit = new.resolve(new_sinks[sink])
        cone_cells.update(new.cone(bit))
        targets.append({"sink": sink, "net": bit})
    nets = set()
    cells = []
    for name in sorted(cone_cells):
        cell = cone_cells[name]
        pins = {}
        for pin, bits in cell.pins.items():
            net = new.resolve(bits[0])
            pins[pin] = net
            nets.add(net)
        cells.append({"name": cell.name, "master": cell.master, "pins": pins})
    for register in registers:
        nets.update(register["pins"].values())
    for target in targets:
        nets.add(target["net"])
    leaves = {}
    for net in sorted(nets):
        if net.startswith("1'b"):
            leaves[net] = "constant:" + net[-1]
        elif net in new.leaves:
            leaves[net] = new.leaves[net]
    # Each added register takes its clock from an old register on the same
    # clock net, the one whose name shares the longest prefix
    for register in registers:
        clock = register["pins"]["CLK"]
        best = None
        for cell in new.cells:
            if cell.name in old_names and new.kind(cell) == "register" \
                    and new.resolve(cell.pins["CLK"][0]) == clock:
                shared = len(os.path.commonprefix([cell.name, register["name"]]))
                if best is None or shared > best[0]:
                    best = (shared, cell.name)
        if best is None:
            raise SystemExit("eco_diff: no old register shares the clock of %s" % register["name"])
        register["clock_like"] = best[1]

    # The patch as Tcl lists, one record a line
    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/eco_diff.py from %s and %s\n" % (args.old, args.new))
        for sink in changed + added:
            handle.write("# %s %s\n" % ("changed" if sink in changed else "added", sink))
        for net, leaf in sorted(leaves.items()):
            handle.write("leaf {%s} {%s}\n" % (net, leaf))
        for register in registers:
            pins = " ".join("{%s} {%s}" % item for item in sorted(register["pins"].items()))
            handle.write("register {%s} {%s} {%s} {%s}\n"
                         % (register["name"], register["master"], register["clock_like"], pins))
        for cell in cells:
            pins = " ".join("{%s} {%s}" % item for item in sorted(cell["pins"].items()))
            handle.write("cell {%s} {%s} {%s}\n" % (cell["name"], cell["master"], pins))
        for target in targets:
            handle.write("sink {%s} {%s}\n" % (target["sink"], target["net"]))
    print("eco_diff: %d cells in %d cones, %d new registers, %d leaf nets"
          % (len(cells), len(targets), len(registers), len(leaves)))
    if removed:
        print("eco_diff: FAIL, sinks removed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
