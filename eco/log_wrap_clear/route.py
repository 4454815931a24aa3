"""Routes the nets that the metal-only change touches, with every other wire held.

Runs in openroad -python. The patched design is read from its DEF, because the held nets
are made special, with their shapes as special wires, and this is done on a design read
from DEF (on one read from the database the router crashed). The router then sees the held
wires as fixed shapes and routes only the changed nets. Their wires are written out as
paths for splice.py, which puts them into the patched database.
"""

import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

def fail(message):
    print("route: " + message)
    sys.exit(1)


def hold(net, blocked, keep_out=None):
    """the net's wire as special wires, so that the router leaves it; the shapes on the routing
    layers are also listed in blocked, and a shape equal to keep_out is left out"""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                odb.dbSBox_create(swire, via if via is not None else shape.getVia(), x, y, "NONE")
            else:
                layer = shape.getTechLayer()
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if keep_out == (layer.getName(),) + box:
                    continue
                sbox = odb.dbSBox_create(swire, layer, *box, "NONE")
                if layer.getName() in ROUTING_LAYERS:
                    blocked.append((layer,) + box)
                    held_boxes.append([layer.getName(), box, swire, sbox])
    odb.dbWire_destroy(wire)
    net.setSpecial()


def inst_center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def wire_boxes(net, vias=True):
    """the boxes of a regular net's wire on the routing layers, as layer and box, with the metal
    boxes of its vias unless vias is false"""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                if not vias:
                    continue
                x, y = shape.getViaXY()
                for part in shape.getTechVia().getBoxes():
                    found.append((part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                                  part.xMax() + x, part.yMax() + y))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return [box for box in found if box[0] in ROUTING_LAYERS]


def corner_misses(names):
    """(net, held box entry) pairs where a box of the net's new wire and a held box of another
    net face each other diagonally closer than CORNER"""
    cell = 1000
    grid = {}
    for entry in held_boxes:
        layer, box = entry[0], entry[1]
        for column in range(box[0] // cell, box[2] // cell + 1):
            for row in range(box[1] // cell, box[3] // cell + 1):
                grid.setdefault((layer, column, row), []).append(entry)
    found = {}
    for name in names:
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        own = branch_parent.get(name)
        for layer, x_min, y_min, x_max, y_max in wire_boxes(net):
            for column in range((x_min - CORNER) // cell, (x_max + CORNER) // cell + 1):
                for row in range((y_min - CORNER) // cell, (y_max + CORNER) // cell + 1):
                    for entry in grid.get((layer, column, row), []):
                        if entry[2].getNet().getName() == own:
                            continue
                        box = entry[1]
                        dx = max(box[0] - x_max, x_min - box[2], 0)
                        dy = max(box[1] - y_max, y_min - box[3], 0)
                        if dx > 0 and dy > 0 and dx * dx + dy * dy < CORNER * CORNER:
                            found[(name, id(entry))] = (name, entry)
    return list(found.values())


def release(net):
    """a held net back to a regular net without wires, to be routed again"""
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()


def routes(path, names):
    """the routing of the named nets in a DEF, as steps that splice.py encodes"""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wanted = set(names)
    found = {}
    for statement in section.split(";")[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in wanted:
            continue
        if "ROUTED" not in tokens:
            continue
        position = tokens.index("ROUTED")
        steps = []
        x = y = None
        while position < len(tokens) and tokens[position] != "+":
            token = tokens[position]
            if token in ("ROUTED", "NEW"):
                steps.append(["PATH", tokens[position + 1], "ROUTED"])
                position += 2
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                steps.append(["POINT", x, y] + [int(value) for value in values[2:]])
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                steps.append(["RECT"] + [int(value) for value in tokens[position + 2:close]])
                position = close + 1
            elif token in ("VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                fail("net %s has %s in its routing, which splice.py does not copy" % (tokens[1], token))
            else:
                steps.append(["VIA", token])
                position += 1
        found[tokens[1]] = steps
    return found


def markers(report):
    """the router's violations, each as the set of nets that it names; a short between a branch
    and the tapped net that it joins is left out, since both are one net in the design"""
    text = open(report).read() if os.path.exists(report) else ""
    found = []
    for block_text in re.split(r"(?=violation type:)", text):
        if "bbox = " not in block_text:
            continue
        nets = set(re.findall(r"net:(\S+)", block_text))
        if len(nets) == 2 and any(branch_parent.get(name) in nets for name in nets):
            continue
        found.append(nets)
    return found


ROUTING_LAYERS = ("M2", "M3", "M4")

# A corner of a new wire is kept 0.020 um from a held corner on the routing layers (the convex
# corner spacing of M2 and M3), since the router checks corner spacing against regular wires
# only: in the development route sign-off found new wires 0.018 to 0.020 um from held ones.
CORNER = 20

tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
started = time.time()
design.readDef(os.environ["ECO_DEF"])
block = design.getBlock()

changed = [line.strip() for line in open(os.environ["ECO_CHANGED"]) if line.strip()]
for name in changed:
    if block.findNet(name) is None:
        fail("no net %s in the patched design" % name)

# A tapped net keeps its wire, held like the others, and its new loads go to a branch net that
# is routed to a pin laid over the tapped net's segment on M2 to M4 nearest to them. The
# segment is left out of the held shapes, so that the branch lands on its own pin.
branches = {}
for line in open(os.environ["ECO_TAPPED"]):
    words = line.rstrip("\n").split("\t")
    if len(words) < 2:
        continue
    net = block.findNet(words[0])
    loads = []
    for pin in words[1:]:
        inst_name, terminal = pin.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None or inst.findITerm(terminal) is None:
            fail("no pin %s for the branch of %s" % (pin, words[0]))
        loads.append(inst.findITerm(terminal))
    x = sum(inst_center(iterm.getInst())[0] for iterm in loads) / len(loads)
    y = sum(inst_center(iterm.getInst())[1] for iterm in loads) / len(loads)
    segments = [box for box in wire_boxes(net, vias=False) if max(box[3] - box[1], box[4] - box[2]) >= 300]
    if not segments:
        fail("net %s has no segment of 0.3 um on %s to branch from" % (words[0], " ".join(ROUTING_LAYERS)))
    target = min(segments, key=lambda box: abs((box[1] + box[3]) / 2 - x) + abs((box[2] + box[4]) / 2 - y))
    branch = odb.dbNet_create(block, words[0] + "_branch")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(branch)
    terminal = odb.dbBTerm_create(branch, words[0] + "_branch")
    terminal.setIoType("INOUT")
    pin = odb.dbBPin_create(terminal)
    # the pin is the middle third of the segment, clear of the held vias at its ends
    layer_name, x_min, y_min, x_max, y_max = target
    if x_max - x_min >= y_max - y_min:
        third = (x_max - x_min) // 3
        x_min, x_max = x_min + third, x_max - third
    else:
        third = (y_max - y_min) // 3
        y_min, y_max = y_min + third, y_max - third
    odb.dbBox_create(pin, block.getDb().getTech().findLayer(layer_name), x_min, y_min, x_max, y_max)
    pin.setPlacementStatus("FIRM")
    branches[words[0]] = (branch.getName(), target)
    print("route: %s branches at %s (%d, %d) to %d loads" % (words[0], target[0], target[1], target[2], len(loads)))
routed_names = [branches[name][0] if name in branches else name for name in changed]
branch_parent = {branch: name for name, (branch, target) in branches.items()}
regular = set(routed_names)

# every other routed net is held, the tapped nets without their branch segment
held = 0
blocked = []
held_boxes = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in regular or net.getWire() is None:
        continue
    hold(net, blocked, branches[net.getName()][1] if net.getName() in branches else None)
    held += 1
print("route: %d nets held as special wires, %d to route (%d of them branches of tapped nets), in %.0f s"
      % (held, len(routed_names), len(branches), time.time() - started))

# The change stays on M2 to M4 and the vias from the M1 pins. The slice edge strips are
# closed to global route as in the flow's own route.
design.evalTclString("set_thread_count %s" % os.environ.get("ECO_THREADS", "4"))
design.evalTclString("set_routing_layers -signal %s-%s" % (ROUTING_LAYERS[0], ROUTING_LAYERS[-1]))
design.evalTclString("source %s" % os.environ["ECO_ROUTE_TCL"])
report = os.environ["ECO_REPORT"]
routed = list(routed_names)
for attempt in range(1, 6):
    # Global route counts special wires of signal nets as free capacity, so the held wires are
    # also given to it as obstructions while it runs. Without them its guides crossed full
    # tracks and detailed routing began with over a hundred shorts.
    obstructions = [odb.dbObstruction_create(block, *box) for box in blocked]
    design.evalTclString("global_route -verbose")
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString("detailed_route -output_drc %s -verbose 1" % report)
    violations = markers(report)
    count = len(violations)
    nets = set().union(*violations) if violations else set()
    print("route: attempt %d, %d violations" % (attempt, count))
    if count == 0:
        corners = corner_misses(routed)
        if not corners:
            break

        # Each held box at a corner is widened by 3 nm and its new neighbour routed again, so that
        # the router's plain spacing check keeps the corner clear.
        print("route: %d corners of new wires closer than %d nm to held corners, routed again: %s"
              % (len(corners), CORNER, " ".join(sorted({name for name, _ in corners}))))
        widened = {}
        for name, entry in corners:
            widened[id(entry)] = entry
            wire = block.findNet(name).getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
        for entry in widened.values():
            layer, box, swire, sbox = entry
            odb.dbSBox_destroy(sbox)
            entry[1] = (box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3)
            entry[3] = odb.dbSBox_create(swire, block.getDb().getTech().findLayer(layer), *entry[1], "NONE")
        continue

    # A held neighbour in a marker is released and routed again beside the changed nets.
    neighbours = sorted(name for name in nets if name not in routed and name not in branches
                        and block.findNet(name) is not None and block.findNet(name).isSpecial()
                        and block.findNet(name).getSigType() == "SIGNAL")
    if not neighbours:
        fail("%d violations against held or power shapes, see %s" % (count, report))
    print("route: neighbours routed again: %s" % " ".join(neighbours))
    for name in neighbours:
        held_boxes[:] = [entry for entry in held_boxes if entry[2].getNet().getName() != name]
        release(block.findNet(name))
        routed.append(name)
else:
    fail("violations or close corners left after five attempts, see %s" % report)

unrouted = [name for name in routed if block.findNet(name).getWire() is None]
if unrouted:
    fail("nets left without a wire: %s" % " ".join(unrouted))
routed_def = os.path.splitext(os.environ["ECO_WIRES"])[0] + ".def"
design.writeDef(routed_def)
wires = routes(routed_def, routed)
if sorted(wires) != sorted(routed):
    fail("no routing in %s for %s" % (routed_def, " ".join(sorted(set(routed) - set(wires)))))

# each tapped net's wire of release 2.0 with its branch appended
kept = routes(os.environ["ECO_DEF"], list(branches))
for name, (branch, target) in branches.items():
    if name not in kept:
        fail("no routing of %s in %s" % (name, os.environ["ECO_DEF"]))
    wires[name] = kept[name] + wires.pop(branch)
with open(os.environ["ECO_WIRES"], "w") as output:
    json.dump(wires, output, indent=0)
print("route: %d nets routed (%d of them branches of tapped nets, %d neighbours) in %.0f s"
      % (len(routed), len(branches), len(routed) - len(routed_names), time.time() - started))

# The session ends here without tearing down the design: OpenROAD aborted in its exit after the
# branch pins were made (double free), although every output was written.
sys.stdout.flush()
os._exit(0)
