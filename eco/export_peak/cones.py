#!/usr/bin/env python3
"""usage: cones.py RELEASED_SYNTH PATCHED_SYNTH FINAL_NETLIST PLAN SCOPE LIBERTY... -- LEF..."""

import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile|trc_slice$)")
TRANSPARENT = re.compile(r"^(BUFx|HB\dx)")
CONSTANT = {"1'h0": 0, "1'h1": 1, "1'b0": 0, "1'b1": 1}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_liberty(paths, wanted):
    """output pin functions of the wanted masters, as Liberty expressions"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in functions:
                continue
            depth, position = 1, match.end()
            while depth:
                character = text[position]
                depth += character == "{"
                depth -= character == "}"
                position += 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth, end = 1, pin.end()
                while depth:
                    depth += body[end] == "{"
                    depth -= body[end] == "}"
                    end += 1
                group = body[pin.end():end]
                own = re.sub(r"\{[^{}]*\}", "", group)
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", own)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def python_form(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Netlist:
    def __init__(self, path, outputs_of):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(path)
        for name, (master, connections) in self.cells.items():
            outputs = outputs_of(master, connections)
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    entry = (name, pin, len(bits) - 1 - index, len(bits))
                    if pin in outputs:
                        if bit in CONSTANT:
                            continue
                        if bit in self.driver:
                            raise SystemExit("cones: net %s has two drivers" % bit)
                        self.driver[bit] = entry
                    else:
                        self.loads[bit].append(entry)

    def bits(self, expression):
        expression = expression.strip()
        if expression in CONSTANT:
            return [expression]
        if expression.startswith("{"):
            parts = []
            for item in split_top(expression[1:-1]):
                parts.extend(self.bits(item))
            return parts
        literal = re.match(r"^(\d+)'[hb]([0-9a-fA-F]+)$", expression)
        if literal:
            base = 16 if "'h" in expression else 2
            value = int(literal.group(2), base)
            return ["1'h%d" % ((value >> bit) & 1) for bit in reversed(range(int(literal.group(1))))]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            raise SystemExit("cones: connection not understood: %s" % expression)
        name, high, low = unescape(match.group(1)), match.group(2), match.group(3)
        if high is not None and low is None:
            return ["%s[%s]" % (name, high)]
        if high is None and name in self.widths:
            high, low = self.widths[name]
        if high is not None:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def parse(self, path):
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        for statement in text.split(";"):
            line = " ".join(statement.split())
            if not line or line.startswith("module ") or line.startswith("endmodule"):
                continue
            declaration = re.match(r"^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)$", line)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = unescape(name)
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    (self.inputs if kind == "input" else self.outputs).update(self.bits(name))
                continue
            if line.startswith("assign "):
                left, right = line[len("assign "):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.cells["assign:%s" % target] = ("ASSIGN", {"A": [source], "Y": [target]})
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", line)
            if not instance:
                continue
            master, name, body = instance.groups()
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if expression.strip():
                    connections[pin] = self.bits(expression)
            self.cells[unescape(name)] = (master, connections)

    def leaf(self, net):
        """the simulation input behind a net, or None for a gate output"""
        if net in CONSTANT:
            return ("const", CONSTANT[net])
        if net not in self.driver:
            return ("port", net)
        name, pin, index, width = self.driver[net]
        master = self.cells[name][0]
        if master != "ASSIGN" and SEQUENTIAL.match(master):
            return ("state", name, pin if width == 1 else "%s[%d]" % (pin, index))
        return None


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Simulator:
    """bit-parallel values of every net from shared random leaf values"""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaves.value(leaf)
                stack.pop()
                continue
            name, pin, index, width = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = [bit for input_pin, bits in connections.items() if input_pin != pin for bit in bits]
            pending = [bit for bit in inputs if bit not in self.values]
            if pending:
                stack.extend(pending)
                continue
            if master == "ASSIGN" or TRANSPARENT.match(master):
                self.values[current] = self.values[connections["A"][0]]
            else:
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(python_form(self.functions[master][pin]), key[0], "eval")
                scope = {input_pin: self.values[bits[0]] for input_pin, bits in connections.items() if input_pin != pin}
                self.values[current] = eval(self.compiled[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


class Leaves:
    """random values with a mix of even, sparse and dense blocks"""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {}

    def value(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] else 0
        if leaf not in self.table:
            value = 0
            for block in range(WIDTH // 256):
                mode = self.random.randrange(3)
                word = self.random.getrandbits(256)
                if mode == 1:
                    word &= self.random.getrandbits(256) & self.random.getrandbits(256)
                elif mode == 2:
                    word |= self.random.getrandbits(256) | self.random.getrandbits(256)
                value |= word << (256 * block)
            self.table[leaf] = value
        return self.table[leaf]


def identifier(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x" % ord(m.group(0)), text)


def cone_verilog(netlist, functions, net, prefix, statements, inputs):
    """assignments of a net's combinational cone; returns the net's Verilog name"""
    done = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in done:
            continue
        done.add(current)
        leaf = netlist.leaf(current)
        name = prefix + identifier(current)
        if leaf is not None:
            if leaf[0] == "const":
                statements.append("  assign %s = 1'b%d;" % (name, leaf[1]))
            else:
                leaf_name = identifier("|".join(str(part) for part in leaf))
                inputs.add(leaf_name)
                statements.append("  assign %s = %s;" % (name, leaf_name))
            continue
        cell, pin, index, width = netlist.driver[current]
        master, connections = netlist.cells[cell]
        if master == "ASSIGN" or TRANSPARENT.match(master):
            source = connections["A"][0]
            statements.append("  assign %s = %s;" % (name, prefix + identifier(source)))
            stack.append(source)
            continue
        names = {}
        for input_pin, bits in connections.items():
            if input_pin == pin or input_pin in functions[master]:
                continue
            names[input_pin] = prefix + identifier(bits[0])
            stack.append(bits[0])
        expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda m: names.get(m.group(0), m.group(0)), functions[master][pin])
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        statements.append("  assign %s = %s;" % (name, expression))
    return prefix + identifier(net)


def prove(pairs, released, patched, functions, work):
    """proof of each (patched net, released net) pair, by a SAT run on its miter"""
    if not pairs:
        return []
    source = os.path.join(work, "miters.v")
    script = os.path.join(work, "miters.ys")
    with open(source, "w") as handle:
        for number, (patched_net, released_net) in enumerate(pairs):
            statements, inputs = [], set()
            left = cone_verilog(patched, functions, patched_net, "p_", statements, inputs)
            right = cone_verilog(released, functions, released_net, "r_", statements, inputs)
            wires = sorted({statement.split()[1] for statement in statements})
            ports = sorted(inputs)
            handle.write("module miter_%d(%s);\n" % (number, ", ".join(ports + ["difference"])))
            for port in ports:
                handle.write("  input %s;\n" % port)
            handle.write("  output difference;\n")
            for wire in wires:
                handle.write("  wire %s;\n" % wire)
            handle.write("\n".join(statements) + "\n")
            handle.write("  assign difference = %s ^ %s;\nendmodule\n" % (left, right))
    with open(script, "w") as handle:
        handle.write("read_verilog %s\n" % source)
        for number in range(len(pairs)):
            handle.write("log MITER %d\nsat -prove difference 0 miter_%d\n" % (number, number))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miters.log"), "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        raise SystemExit("cones: yosys failed on the miters: %s" % result.stderr[-2000:])
    verdicts = {}
    current = None
    for line in open(os.path.join(work, "miters.log")):
        marker = re.match(r"^MITER (\d+)$", line.strip())
        if marker:
            current = int(marker.group(1))
        elif "SUCCESS!" in line and current is not None:
            verdicts[current] = True
        elif "FAIL!" in line and current is not None:
            verdicts[current] = False
    if len(verdicts) != len(pairs):
        raise SystemExit("cones: %d of %d proofs gave no verdict" % (len(pairs) - len(verdicts), len(pairs)))
    return [verdicts[number] for number in range(len(pairs))]


def sinks(netlist):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if master == "ASSIGN" or not SEQUENTIAL.match(master):
            continue
        for pin, bits in connections.items():
            if bits[0] in netlist.driver and netlist.driver[bits[0]][:2] == (name, pin):
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                found[(name, label)] = bit
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def final_instances(path):
    names = set()
    for line in open(path):
        match = re.match(r"^\s*[A-Za-z]\w*\s+(\\\S+|[\w$]+)\s*\(", line)
        if match:
            names.add(unescape(match.group(1)))
    return names


def tcl(value):
    value = str(value)
    if "{" in value or "}" in value:
        raise SystemExit("cones: name with a brace: %s" % value)
    return "{" + value + "}"


def db_name(name):
    """an instance name as the database holds it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    arguments = sys.argv[1:]
    separator = arguments.index("--")
    released_path, patched_path, final_path, plan_path, scope = arguments[:5]
    liberty_paths = arguments[5:separator]
    lef_outputs = read_lef_outputs(arguments[separator + 1:])

    def outputs_of(master, connections):
        if master == "ASSIGN":
            return {"Y"}
        if master in lef_outputs:
            return lef_outputs[master]
        return set(functions_all.get(master, {})) | ({"QN", "Q", "GCLK"} & set(connections))

    masters = set()
    for path in (released_path, patched_path):
        masters.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_\w+)\s", open(path).read(), flags=re.M))
    functions_all = read_liberty(liberty_paths, masters)
    released = Netlist(released_path, outputs_of)
    patched = Netlist(patched_path, outputs_of)
    functions = {master: pins for master, pins in functions_all.items()
                 if not SEQUENTIAL.match(master)}
    kept = final_instances(final_path)
    work = tempfile.mkdtemp(prefix="cones_")

    leaves = Leaves(1)
    released_values = Simulator(released, functions, leaves)
    patched_values = Simulator(patched, functions, leaves)

    # changed sinks
    released_sinks = sinks(released)
    patched_sinks = sinks(patched)
    changed = []
    checks = []
    for sink, bit in sorted(patched_sinks.items()):
        if sink not in released_sinks:
            changed.append(sink)
        elif patched_values.value(bit) != released_values.value(released_sinks[sink]):
            changed.append(sink)
        elif sink[0].startswith(scope + "."):
            checks.append(sink)
    verdicts = prove([(patched_sinks[sink], released_sinks[sink]) for sink in checks], released, patched, functions, work)
    changed.extend(sink for sink, equal in zip(checks, verdicts) if not equal)
    changed.sort()
    new_flops = sorted(name for name, (master, _) in patched.cells.items()
                       if master != "ASSIGN" and SEQUENTIAL.match(master) and name not in released.cells)
    removed = sorted(set(released_sinks) - set(patched_sinks))

    # released nets that can be reused, by value
    candidates = defaultdict(list)
    for net, (name, pin, index, width) in released.driver.items():
        master = released.cells[name][0]
        if master == "ASSIGN" or TRANSPARENT.match(master) or name not in kept:
            continue
        candidates[released_values.value(net)].append(net)
    for port in sorted(released.inputs):
        candidates[released_values.value(port)].append(port)

    def anchor_of(net):
        if net in CONSTANT:
            return "const %d" % CONSTANT[net]
        if net not in released.driver:
            return "port %s" % tcl(net)
        name, pin, index, width = released.driver[net]
        return "cell %s %s" % (tcl(db_name(name)), tcl(pin if width == 1 else "%s[%d]" % (pin, index)))

    # cones, a level at a time, each level's matches proved together
    reused = {}
    copied = {}
    frontier = []
    for sink in changed:
        if sink[0] in new_flops:
            continue
        frontier.append(patched_sinks[sink])
    for name in new_flops:
        for pin, bits in patched.cells[name][1].items():
            if pin not in ("CLK", "QN", "Q"):
                frontier.extend(bits)
    rounds = 0
    while frontier:
        rounds += 1
        level = []
        for net in dict.fromkeys(frontier):
            if net in reused or net in copied:
                continue
            level.append(net)
        frontier = []
        pairs = []
        owners = []
        for net in level:
            leaf = patched.leaf(net)
            if leaf is not None:
                if leaf[0] == "state" and leaf[1] in new_flops:
                    reused[net] = "flop %s %s" % (tcl(db_name(leaf[1])), tcl(leaf[2]))
                elif leaf[0] == "const":
                    reused[net] = "const %d" % leaf[1]
                elif leaf[0] == "port":
                    reused[net] = "port %s" % tcl(net)
                elif leaf[1] in kept:
                    reused[net] = "cell %s %s" % (tcl(db_name(leaf[1])), tcl(leaf[2]))
                else:
                    raise SystemExit("cones: %s comes from %s, which the final netlist lacks" % (net, leaf[1]))
                continue
            for candidate in candidates.get(patched_values.value(net), [])[:4]:
                pairs.append((net, candidate))
                owners.append(net)
        verdicts = prove(pairs, released, patched, functions, work)
        for (net, candidate), equal in zip(pairs, verdicts):
            if equal and net not in reused:
                reused[net] = anchor_of(candidate)
        for net in level:
            if net in reused:
                continue
            name, pin, index, width = patched.driver[net]
            master, connections = patched.cells[name]
            copied[net] = name
            for input_pin, bits in connections.items():
                if input_pin != pin:
                    frontier.extend(bits)

    def source_of(net):
        while net in copied and TRANSPARENT.match(patched.cells[copied[net]][0]):
            net = patched.cells[copied[net]][1]["A"][0]
        if net in reused:
            return reused[net]
        return "new %s" % tcl(net)

    cells = sorted(set(name for net, name in copied.items() if not TRANSPARENT.match(patched.cells[name][0])))
    with open(plan_path, "w") as plan:
        plan.write("# generated by eco/export_peak/cones.py from %s and %s; do not edit\n"
                   % (os.path.basename(released_path), os.path.basename(patched_path)))
        plan.write("set plan_flops {\n")
        clocks = {}
        for name in new_flops:
            master, connections = patched.cells[name]
            clock = connections["CLK"][0]
            clocks[clock] = 1
            plan.write("    {%s %s {%s} %s}\n" % (tcl(db_name(name)), master, source_of(connections["D"][0]), tcl(clock)))
        plan.write("}\n")
        plan.write("set plan_clock_peers {\n")
        for clock in clocks:
            peers = sorted(cell for cell, (peer_master, peer_connections) in released.cells.items()
                           if re.match(r"^DFF", peer_master) and peer_connections.get("CLK", [None])[0] == clock
                           and cell in kept)
            plan.write("    %s {%s}\n" % (tcl(clock), " ".join(tcl(db_name(peer)) for peer in peers)))
        plan.write("}\n")
        plan.write("set plan_cells {\n")
        for name in cells:
            master, connections = patched.cells[name]
            pins = []
            for pin, bits in sorted(connections.items()):
                if len(bits) != 1:
                    raise SystemExit("cones: %s/%s of a copied cell is a bus" % (name, pin))
                net = bits[0]
                driver = patched.driver.get(net)
                if driver and driver[:2] == (name, pin):
                    pins.append("%s {out %s}" % (pin, tcl(net)))
                else:
                    pins.append("%s {%s}" % (pin, source_of(net)))
            plan.write("    {%s %s {%s}}\n" % (tcl(name), master, " ".join(pins)))
        plan.write("}\n")
        plan.write("set plan_sinks {\n")
        for cell, pin in changed:
            if cell in new_flops:
                continue
            plan.write("    {%s %s {%s}}\n" % (tcl(db_name(cell)), tcl(pin), source_of(patched_sinks[(cell, pin)])))
        plan.write("}\n")
        plan.write("set plan_removed_sinks {%s}\n" % " ".join(tcl("%s/%s" % sink) for sink in removed))

    print("cones: %d sinks changed, %d sinks of %s proved unchanged, %d new flops, %d cells copied, %d nets reused, %d rounds"
          % (len(changed), len(checks) - len([sink for sink in changed if sink in checks]), scope,
             len(new_flops), len(cells), len(reused), rounds))
    for cell, pin in changed:
        print("cones: changed %s/%s" % (cell, pin))
    if removed:
        print("cones: %d sinks of the released netlist are gone: %s" % (len(removed), removed))


if __name__ == "__main__":
    main()
