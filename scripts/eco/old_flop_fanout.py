#!/usr/bin/env python3
"""old_flop_fanout.py NETLIST [--flop NAME] [--successor NAME] [--liberty DIR]

With scan_en and test_mode held at 0, the old flag flop may reach only its own D pin and the
SI pin of its chain successor, through gates that the held constants do not block.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

HELD_LOW = ("scan_en", "test_mode")


def fail(message):
    print(f"FAIL old_flop {message}")
    print("OLD FLOP FANOUT FAIL")
    sys.exit(1)


# liberty functions: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"cannot read '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                group = re.match(r"(\w+)\s*\(([^{]*)\)\s*\{", text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell())
                    elif kind == "pin" and len(stack) == 3:
                        pin, direction = name, None
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    continue
                if text.startswith("clock_gating_integrated_cell") and cell is not None:
                    cell.sequential = True
                if cell is not None and pin is not None and len(stack) == 3:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "direction":
                            direction = value
                            if value == "input" and pin not in cell.inputs:
                                cell.inputs.append(pin)
                        elif key == "function" and direction == "output":
                            cell.outputs[pin] = parse_function(value)
                if cell is not None and len(stack) == 3 and stack[-1] == "ff":
                    state = re.match(r"next_state\s*:\s*\"([^\"]*)\"", text)
                    if state:
                        cell.next_state = parse_function(state.group(1))
                opened = text.count("{") - (1 if group else 0)
                closed = text.count("}")
                for _ in range(max(opened, 0)):
                    stack.append("")
                for _ in range(closed):
                    kind = stack.pop() if stack else ""
                    if kind == "pin" and len(stack) == 2:
                        pin = None
                    elif kind == "cell":
                        cell = None
    return cells


# flat structural verilog as written by write_verilog
def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = []
        self.constants = {}


def read_netlist(path):
    with open(path) as source:
        tokens = tokenize(source.read())
    netlist = Netlist()
    statement = []
    for token in tokens:
        if token == ";":
            read_statement(netlist, statement)
            statement = []
        else:
            statement.append(token)
    return netlist


def bits(netlist, tokens):
    """nets of one connection expression, most significant first"""
    result = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            for bit in reversed(range(int(width))):
                if number is None:
                    result.append(None)
                else:
                    constant = f"1'b{(number >> bit) & 1}"
                    netlist.constants[constant] = (number >> bit) & 1
                    result.append(constant)
            index += 1
            continue
        name = name_of(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            result.append(f"{name}[{tokens[index + 2]}]")
            index += 4
            continue
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            result.append(name)
        index += 1
    return result


def read_statement(netlist, tokens):
    if not tokens:
        return
    keyword = tokens[0]
    if keyword == "module":
        tokens = tokens[tokens.index(")") + 1:] if ")" in tokens else []
        if not tokens:
            return
        keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if width:
                netlist.ranges[name] = width
            if keyword in ("input", "output"):
                ports = netlist.inputs if keyword == "input" else netlist.outputs
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    ports.update(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
                else:
                    ports.add(name)
        return
    if keyword == "assign":
        equals = tokens.index("=")
        left = bits(netlist, tokens[1:equals])
        right = bits(netlist, tokens[equals + 1:])
        netlist.aliases.extend(zip(right, left))
        return
    if keyword in ("endmodule",):
        return
    if len(tokens) >= 3 and tokens[2] == "(":
        master, instance = tokens[0], name_of(tokens[1])
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = bits(netlist, tokens[start:end])
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for position, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - position}]"] = net
                index = end + 1
            else:
                index += 1
        netlist.instances[instance] = (master, connections)


def depends(function, pin, values):
    """whether the function's value can change with pin, the constant inputs held"""
    free = sorted(variables(function) - set(values) - {pin})
    for choice in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(values)
        assignment.update(zip(free, choice))
        assignment[pin] = 0
        low = evaluate(function, assignment)
        assignment[pin] = 1
        if evaluate(function, assignment) != low:
            return True
    return False


def constant_value(function, values):
    free = sorted(variables(function) - set(values))
    results = set()
    for choice in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(values)
        assignment.update(zip(free, choice))
        results.add(evaluate(function, assignment))
        if len(results) > 1:
            return None
    return results.pop()


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--flop", default="u_event_log.wrapped_q$_SDFF_PN0_")
    parser.add_argument("--successor", default="u_event_log.write_index_q[0]$_SDFF_PN0_")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"{arguments.netlist} is missing")
    netlist = read_netlist(arguments.netlist)
    if not netlist.instances:
        fail(f"{arguments.netlist} holds no instances")

    # the SS libraries of the threshold voltages in use, as the functions are the same at every corner
    suffixes = {master.rsplit("_", 1)[-1] for master, _ in netlist.instances.values() if "_ASAP7_75t_" in master}
    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    paths = []
    for suffix in sorted(suffixes):
        if suffix not in flavours:
            fail(f"cells with suffix _{suffix} have no Liberty in the kit")
        paths += glob.glob(os.path.join(arguments.liberty, f"asap7sc7p5t_*_{flavours[suffix]}_SS_*.lib*"))
    if not paths:
        fail(f"no Liberty files in {arguments.liberty}")
    cells = read_liberty(sorted(paths))
    print(f"liberty: {len(cells)} cells from {len(paths)} files in {arguments.liberty}")

    # connectivity
    loads = {}
    drivers = {}
    for instance, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in connections.items():
            if net is None:
                continue
            if cell is not None and pin in cell.outputs:
                drivers.setdefault(net, []).append((instance, pin))
            elif cell is not None and pin in cell.inputs:
                loads.setdefault(net, []).append((instance, pin))
            elif cell is None:
                loads.setdefault(net, []).append((instance, pin))
    alias_loads = {}
    for source, target in netlist.aliases:
        alias_loads.setdefault(source, []).append(target)

    # constants from the held ports, the tie cells and literal connections
    constants = dict(netlist.constants)
    for port in HELD_LOW:
        if port not in netlist.inputs:
            fail(f"the netlist has no input {port}")
        constants[port] = 0
    pending = list(constants)
    for instance, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.sequential or cell.inputs:
            continue
        for pin, function in cell.outputs.items():
            value = constant_value(function, {})
            if value is not None and connections.get(pin):
                constants[connections[pin]] = value
                pending.append(connections[pin])

    def pin_values(connections, cell):
        return {pin: constants[connections[pin]] for pin in cell.inputs
                if connections.get(pin) in constants}

    while pending:
        net = pending.pop()
        for target in alias_loads.get(net, []):
            if target not in constants:
                constants[target] = constants[net]
                pending.append(target)
        for instance, _ in loads.get(net, []):
            master, connections = netlist.instances[instance]
            cell = cells.get(master)
            if cell is None or cell.sequential:
                continue
            values = pin_values(connections, cell)
            for pin, function in cell.outputs.items():
                output = connections.get(pin)
                if output is None or output in constants:
                    continue
                value = constant_value(function, values)
                if value is not None:
                    constants[output] = value
                    pending.append(output)
    print(f"constants: scan_en = 0 and test_mode = 0 with the tie cells hold {len(constants)} nets")

    # the old flop and its successor
    if arguments.flop not in netlist.instances:
        fail(f"no instance {arguments.flop}")
    flop_master, flop_connections = netlist.instances[arguments.flop]
    flop_cell = cells.get(flop_master)
    if flop_cell is None or not flop_cell.sequential:
        fail(f"{arguments.flop} is a {flop_master}, not a register of the kit")
    outputs = [pin for pin in flop_cell.outputs if flop_connections.get(pin)]
    if not outputs:
        fail(f"{arguments.flop} drives no net")
    if arguments.successor not in netlist.instances:
        fail(f"no instance {arguments.successor}")

    # breadth first, so that each path printed is a shortest one
    origin = {}
    queue = []
    for pin in outputs:
        net = flop_connections[pin]
        origin[net] = None
        queue.append(net)
        print(f"old flop: {arguments.flop} ({flop_master}) {pin} drives {net}")
    endpoints = []
    held = []
    while queue:
        net = queue.pop(0)
        if net in netlist.outputs:
            endpoints.append((net, "output port", net))
        for target in alias_loads.get(net, []):
            if target not in origin:
                origin[target] = (net, "assign", None, None)
                queue.append(target)
        for instance, pin in loads.get(net, []):
            master, connections = netlist.instances[instance]
            cell = cells.get(master)
            if cell is None:
                endpoints.append((f"{instance}/{pin}", f"macro pin of {master}", net))
                continue
            if cell.sequential:
                endpoints.append((f"{instance}/{pin}", f"register pin of {master}", net))
                continue
            values = pin_values(connections, cell)
            for output, function in cell.outputs.items():
                output_net = connections.get(output)
                if output_net is None:
                    continue
                if pin not in variables(function) or not depends(function, pin, values):
                    held.append(f"{instance} ({master}) {pin} to {output}")
                    continue
                if output_net not in origin:
                    origin[output_net] = (net, instance, pin, output)
                    queue.append(output_net)

    def path_to(net):
        steps = []
        while origin.get(net) is not None:
            previous, instance, pin, output = origin[net]
            if instance == "assign":
                steps.append(f"assign {net}")
            else:
                steps.append(f"{instance} ({netlist.instances[instance][0]}) {pin} to {output} on {net}")
            net = previous
        steps.append(f"{arguments.flop} QN on {net}")
        return " -> ".join(reversed(steps))

    for gate in held:
        print(f"held by the constants: {gate}")

    failed = 0
    successor_pin = f"{arguments.successor}/SI"
    reached_successor = False
    for endpoint, kind, net in endpoints:
        if endpoint == f"{arguments.flop}/D":
            print(f"PASS old_flop reaches its own D: {path_to(net)}")
            continue
        if endpoint == successor_pin:
            master, connections = netlist.instances[arguments.successor]
            cell = cells[master]
            values = pin_values(connections, cell)
            if cell.next_state is None or "SI" not in variables(cell.next_state):
                print(f"FAIL old_flop {successor_pin} is not a scan input of {master}")
                failed += 1
            elif depends(cell.next_state, "SI", values):
                print(f"FAIL old_flop {arguments.successor} takes SI with scan_en and test_mode low: {path_to(net)}")
                failed += 1
            else:
                print(f"PASS old_flop reaches {successor_pin}, which its next state ignores while SE is held: {path_to(net)}")
                reached_successor = True
            continue
        print(f"FAIL old_flop reaches {endpoint}, a {kind}: {path_to(net)}")
        failed += 1
    if not reached_successor:
        print(f"FAIL old_flop does not reach {successor_pin}, so its chain is broken")
        failed += 1
    print(f"trace: nets {len(origin)}, endpoints {len(endpoints)}, held gate inputs {len(held)}")
    print(f"OLD FLOP FANOUT {'PASS' if failed == 0 else f'FAIL ({failed})'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
