#!/usr/bin/env python3
"""usage: plan.py RELEASED_SYNTH PATCHED_SYNTH RELEASED_FINAL PLAN LIBERTY... -- LEF..."""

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


def register(name):
    """a register's name without the cell-type suffix that synthesis appends"""
    return name.split("$")[0]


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
                            raise SystemExit("plan: net %s has two drivers" % bit)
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
            raise SystemExit("plan: connection not understood: %s" % expression)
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
            return ("state", register(name), pin if width == 1 else "%s[%d]" % (pin, index))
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
                    function = self.functions[master][pin].strip()
                    if function in ("0", "1"):
                        function = "MASK" if function == "1" else "0"
                    self.compiled[key] = compile(python_form(function), key[0], "eval")
                scope = {input_pin: self.values[bits[0]] for input_pin, bits in connections.items() if input_pin != pin}
                self.values[current] = eval(self.compiled[key], {"MASK": MASK}, scope) & MASK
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


def prove(miters, work):
    """a SAT proof of each miter, given as (statements, inputs, left, right)"""
    if not miters:
        return []
    source = os.path.join(work, "miters.v")
    script = os.path.join(work, "miters.ys")
    with open(source, "w") as handle:
        for number, (statements, inputs, left, right) in enumerate(miters):
            wires = sorted({statement.split()[1] for statement in statements})
            ports = sorted(inputs)
            handle.write("module miter_%d(%s);\n" % (number, ", ".join(ports + ["difference"])))
            for port in ports:
                handle.write("  input %s;\n" % port)
            handle.write("  output difference;\n")
            for wire in wires:
                handle.write("  wire %s;\n" % wire)
            handle.write("\n".join(statements) + "\n")
            handle.write("  assign difference = (%s) ^ (%s);\nendmodule\n" % (left, right))
    with open(script, "w") as handle:
        handle.write("read_verilog %s\n" % source)
        for number in range(len(miters)):
            handle.write("log MITER %d\nsat -prove difference 0 miter_%d\n" % (number, number))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miters.log"), "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        raise SystemExit("plan: yosys failed on the miters: %s" % result.stderr[-2000:])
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
    if len(verdicts) != len(miters):
        raise SystemExit("plan: %d of %d proofs gave no verdict" % (len(miters) - len(verdicts), len(miters)))
    return [verdicts[number] for number in range(len(miters))]


class Formula:
    """a function of register values, as a bit-parallel value and as Verilog"""

    def __init__(self, value, verilog):
        self.value = value
        self.verilog = verilog

    def __and__(self, other):
        return Formula(self.value & other.value, "(%s & %s)" % (self.verilog, other.verilog))

    def __or__(self, other):
        return Formula(self.value | other.value, "(%s | %s)" % (self.verilog, other.verilog))

    def __invert__(self):
        return Formula(MASK ^ self.value, "~%s" % self.verilog)


def all_of(formulas):
    result = formulas[0]
    for formula in formulas[1:]:
        result = result & formula
    return result


class Plan:
    def __init__(self, leaves, work):
        self.leaves = leaves
        self.work = work
        self.inputs = set()

    def state(self, name):
        """a register's value: its QN leaf inverted"""
        leaf = ("state", name, "QN")
        verilog = identifier("|".join(leaf))
        self.inputs.add(verilog)
        return Formula(MASK ^ self.leaves.value(leaf), "~" + verilog)


def biased_leaves(seed):
    """random leaves, with the register-core decode and the write index driven so that a
    LOG_STATUS read and a full index come up in about a quarter of the patterns"""
    leaves = Leaves(seed)
    choice = random.Random(seed + 1)

    def bits():
        return choice.getrandbits(WIDTH)

    def force(name, value):
        leaves.table[("state", name, "QN")] = MASK ^ (value & MASK)

    own, status, decode, read, full = bits(), bits(), bits(), bits(), bits()
    for bit in range(4, 14):
        force("u_register_core.command_address_q[%d]" % bit, bits() & ~own)
    for bit in range(3):
        force("u_register_core.command_address_q[%d]" % bit, bits() | status)
    force("u_register_core.command_address_q[3]", bits() & ~status)
    force("u_register_core.busy_q", bits() | decode)
    force("u_register_core.step_q[0]", bits() & ~decode)
    force("u_register_core.step_q[1]", bits() & ~decode)
    force("u_register_core.command_write_q", bits() & ~read)
    for bit in range(8):
        force("u_event_log.write_index_q[%d]" % bit, bits() | full)
    return leaves


def sinks(netlist):
    """register, clock-gate and macro inputs and output ports, by register name and pin"""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if master == "ASSIGN" or not SEQUENTIAL.match(master):
            continue
        for pin, bits in connections.items():
            if pin in ("CLK", "clk", "SE", "SI") or (bits[0] in netlist.driver and netlist.driver[bits[0]][:2] == (name, pin)):
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                found[(register(name), label)] = bit
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def find_register(netlist, name):
    for cell, (master, connections) in netlist.cells.items():
        if master != "ASSIGN" and SEQUENTIAL.match(master) and register(cell) == name:
            return cell, master, connections
    raise SystemExit("plan: no register %s" % name)


def tcl(value):
    value = str(value)
    if "{" in value or "}" in value:
        raise SystemExit("plan: name with a brace: %s" % value)
    return "{" + value + "}"


def db_name(name):
    """a name as the database holds it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


EXPECTED_CHANGES = {("u_event_log.wrapped_q", "D"), ("u_register_core.core_read_data[0]", "D")}
FLAG = "u_event_log.wrapped_q"


def main():
    arguments = sys.argv[1:]
    separator = arguments.index("--")
    released_path, reference_path, final_path, plan_path = arguments[:4]
    liberty_paths = arguments[4:separator]
    lef_outputs = read_lef_outputs(arguments[separator + 1:])

    def outputs_of(master, connections):
        if master == "ASSIGN":
            return {"Y"}
        if master in lef_outputs:
            return lef_outputs[master]
        return set(functions_all.get(master, {})) | ({"QN", "Q", "GCLK"} & set(connections))

    masters = set()
    for path in (released_path, reference_path, final_path):
        masters.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_\w+)\s", open(path).read(), flags=re.M))
    functions_all = read_liberty(liberty_paths, masters)
    functions = {master: pins for master, pins in functions_all.items() if not SEQUENTIAL.match(master)}
    released = Netlist(released_path, outputs_of)
    reference = Netlist(reference_path, outputs_of)
    final = Netlist(final_path, outputs_of)
    work = tempfile.mkdtemp(prefix="plan_")
    leaves = biased_leaves(1)
    values = {"released": Simulator(released, functions, leaves), "reference": Simulator(reference, functions, leaves),
              "final": Simulator(final, functions, leaves)}
    plan = Plan(leaves, work)

    # changed sinks between the released and the patched RTL's synthesis
    released_sinks = sinks(released)
    reference_sinks = sinks(reference)
    changed = sorted(sink for sink, bit in reference_sinks.items()
                     if sink not in released_sinks
                     or values["reference"].value(bit) != values["released"].value(released_sinks[sink]))
    gone = sorted(set(released_sinks) - set(reference_sinks))
    for sink in changed:
        print("plan: changed sink %s/%s" % sink)
    if set(changed) != EXPECTED_CHANGES or gone:
        raise SystemExit("plan: the patched RTL changes %s and removes %s, where the metal change covers %s"
                         % (changed, gone, sorted(EXPECTED_CHANGES)))
    print("plan: %d sinks of the two syntheses compared, %d changed" % (len(reference_sinks), len(changed)))

    # the taps, as functions of registers
    def state(name):
        return plan.state(name)

    address = [state("u_register_core.command_address_q[%d]" % bit) for bit in range(14)]
    decode = state("u_register_core.busy_q") & ~state("u_register_core.step_q[0]") & ~state("u_register_core.step_q[1]")
    own_read = all_of([~address[bit] for bit in range(4, 14)]) & ~state("u_register_core.command_write_q")
    roles = {
        "reset": ~state("core_reset_n"),
        "index_not_full": ~all_of([state("u_event_log.write_index_q[%d]" % bit) for bit in range(8)]),
        "decode_own_read": decode & own_read,
        "word_not_status": ~(address[0] & address[1] & address[2] & ~address[3]),
    }

    # serve, the event log's write strobe, is taken from the patched synthesis's entry gate
    entry_gate = reference.cells.get("u_event_log.u_entry_gate.u_icg")
    if entry_gate is None:
        raise SystemExit("plan: the patched synthesis has no u_event_log.u_entry_gate.u_icg")
    serve_net = entry_gate[1]["ENA"][0]
    serve_statements, serve_inputs = [], set()
    serve_verilog = cone_verilog(reference, functions, serve_net, "s_", serve_statements, serve_inputs)
    roles["serve"] = Formula(values["reference"].value(serve_net), serve_verilog)

    # candidate nets of the released layout for each tap, each proved
    spare = re.compile(r"^(spare_|u_register_core\.g_revision)")
    by_value = defaultdict(list)
    for net, (name, pin, index, width) in sorted(final.driver.items()):
        master = final.cells[name][0]
        if master == "ASSIGN" or SEQUENTIAL.match(master) or spare.match(name) or master.startswith("TIE"):
            continue
        by_value[values["final"].value(net)].append(net)
    candidates = {}
    miters = []
    owners = []
    for role, formula in sorted(roles.items()):
        found = by_value.get(formula.value, [])[:40]
        if not found:
            raise SystemExit("plan: no net of the released layout gives %s" % role)
        for net in found:
            statements, inputs = [], set()
            left = cone_verilog(final, functions, net, "f_", statements, inputs)
            if role == "serve":
                statements += serve_statements
                inputs |= serve_inputs
            miters.append((statements, inputs | plan.inputs, left, formula.verilog))
            owners.append((role, net))
    for (role, net), proved in zip(owners, prove(miters, work)):
        if proved:
            candidates.setdefault(role, []).append(net)
    for role in sorted(roles):
        if role not in candidates:
            raise SystemExit("plan: no candidate for %s is proved" % role)
        print("plan: %s from %s" % (role, " ".join(candidates[role])))

    # The spare gates build the flag's next state from the taps:
    #   next = ~(reset | ~(serve & ~index_not_full | flag & ~(decode_own_read & ~word_not_status)))
    # in one group: an inverter and a NAND2 for the clear, a NAND2 as inverter for the full
    # index, an inverter for the flag, the AOI22 and a NOR2.
    _, flag_master, flag_connections = find_register(reference, FLAG)
    flag = plan.state(FLAG)
    full = ~roles["index_not_full"]
    clear = roles["decode_own_read"] & ~roles["word_not_status"]
    template = ~(roles["reset"] | ~((roles["serve"] & full) | (flag & ~clear)))
    statements, inputs = list(serve_statements), set(serve_inputs)
    next_state = cone_verilog(reference, functions, flag_connections["D"][0], "r_", statements, inputs)
    next_value = values["reference"].value(flag_connections["D"][0])
    clock = flag_connections["CLK"][0]
    if clock in reference.driver and reference.cells[reference.driver[clock][0]][0].startswith("ICG"):
        gate = reference.cells[reference.driver[clock][0]][1]
        enable = cone_verilog(reference, functions, gate["ENA"][0], "r_", statements, inputs)
        next_state = "((%s & %s) | (~%s & %s))" % (enable, next_state, enable, flag.verilog)
        enable_value = values["reference"].value(gate["ENA"][0])
        next_value = (enable_value & next_value) | (~enable_value & flag.value & MASK)
        print("plan: the patched flag is behind %s" % reference.driver[clock][0])
    if template.value != next_value:
        raise SystemExit("plan: the spare gates do not give the patched flag's next state in simulation")
    if not prove([(statements, inputs | plan.inputs, template.verilog, next_state)], work)[0]:
        raise SystemExit("plan: the spare gates do not give the patched flag's next state")
    print("plan: the spare gates give the patched flag's next state, proved")

    # the old flag's output: its chain successor and its own next-state gate keep it, and
    # every other load moves to the spare flop
    old_name, _, old_connections = find_register(final, FLAG)
    old_output = old_connections["QN"][0]
    cone = set()
    stack = [old_connections["D"][0]]
    while stack:
        net = stack.pop()
        if net in cone or final.leaf(net) is not None:
            continue
        cone.add(net)
        driver = final.driver[net][0]
        for pin, bits in final.cells[driver][1].items():
            if pin != final.driver[net][1]:
                stack.extend(bits)
    kept, moved = [], []
    for name, pin, index, width in final.loads[old_output]:
        master, connections = final.cells[name]
        outputs = [bits[0] for output_pin, bits in connections.items() if output_pin in outputs_of(master, connections)]
        if SEQUENTIAL.match(master) and pin == "SI":
            kept.append((name, pin, "chain successor"))
        elif any(net in cone for net in outputs):
            kept.append((name, pin, "next-state gate of the old flag"))
        else:
            moved.append((name, pin))
    for name, pin, why in kept:
        print("plan: %s/%s stays on the old flag (%s)" % (name, pin, why))
    for name, pin in moved:
        print("plan: %s/%s moves to the spare flop" % (name, pin))
    if not moved:
        raise SystemExit("plan: the old flag has no load to move")

    # revision bit 0
    ties = {}
    for side, pin in (("high", "H"), ("low", "L")):
        name = "u_register_core.g_revision[0].u_revision_bit.u_tie_%s" % side
        if name not in final.cells:
            raise SystemExit("plan: no %s" % name)
        ties[side] = name

    with open(plan_path, "w") as output:
        output.write("# generated by eco/log_wrap_clear/plan.py from %s, %s and %s; do not edit\n"
                     % (os.path.basename(released_path), os.path.basename(reference_path), os.path.basename(final_path)))
        output.write("set plan_taps {\n")
        for role in sorted(candidates):
            output.write("    %s {%s}\n" % (role, " ".join(tcl(db_name(net)) for net in candidates[role])))
        output.write("}\n")
        output.write("set plan_old_flop %s\n" % tcl(db_name(old_name)))
        output.write("set plan_moved_pins {%s}\n" % " ".join("{%s %s}" % (tcl(db_name(name)), pin) for name, pin in moved))
        output.write("set plan_revision_ties {%s %s}\n" % (tcl(db_name(ties["high"])), tcl(db_name(ties["low"]))))


if __name__ == "__main__":
    main()
