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


def hold(net, blocked):
    """the net's wire as special wires, so that the router leaves it; the shapes on the routing
    layers are also listed in blocked"""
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
                odb.dbSBox_create(swire, layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
                if layer.getName() in ROUTING_LAYERS:
                    blocked.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    odb.dbWire_destroy(wire)
    net.setSpecial()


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
    """nets named in the router's violation report, and the number of violations"""
    text = open(report).read() if os.path.exists(report) else ""
    count = len(re.findall(r"^\s*bbox = ", text, flags=re.M))
    nets = set(re.findall(r"net:(\S+)", text))
    return count, nets


ROUTING_LAYERS = ("M2", "M3", "M4")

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

# every other routed net is held
held = 0
blocked = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getWire() is None:
        continue
    hold(net, blocked)
    held += 1
print("route: %d nets held as special wires, %d to route, in %.0f s" % (held, len(changed), time.time() - started))

# The change stays on M2 to M4 and the vias from the M1 pins. The slice edge strips are
# closed to global route as in the flow's own route.
design.evalTclString("set_thread_count %s" % os.environ.get("ECO_THREADS", "4"))
design.evalTclString("set_routing_layers -signal %s-%s" % (ROUTING_LAYERS[0], ROUTING_LAYERS[-1]))
design.evalTclString("source %s" % os.environ["ECO_ROUTE_TCL"])
report = os.environ["ECO_REPORT"]
routed = list(changed)
for attempt in range(1, 4):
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
    count, nets = markers(report)
    print("route: attempt %d, %d violations" % (attempt, count))
    if count == 0:
        break

    # A held neighbour in a marker is released and routed again beside the changed nets.
    neighbours = sorted(name for name in nets if name not in routed and block.findNet(name) is not None
                        and block.findNet(name).isSpecial() and block.findNet(name).getSigType() == "SIGNAL")
    if not neighbours:
        fail("%d violations against held or power shapes, see %s" % (count, report))
    print("route: neighbours routed again: %s" % " ".join(neighbours))
    for name in neighbours:
        release(block.findNet(name))
        routed.append(name)
else:
    fail("violations left after three attempts, see %s" % report)

unrouted = [name for name in routed if block.findNet(name).getWire() is None]
if unrouted:
    fail("nets left without a wire: %s" % " ".join(unrouted))
routed_def = os.path.splitext(os.environ["ECO_WIRES"])[0] + ".def"
design.writeDef(routed_def)
wires = routes(routed_def, routed)
if sorted(wires) != sorted(routed):
    fail("no routing in %s for %s" % (routed_def, " ".join(sorted(set(routed) - set(wires)))))
with open(os.environ["ECO_WIRES"], "w") as output:
    json.dump(wires, output, indent=0)
print("route: %d nets routed (%d changed, %d neighbours) in %.0f s"
      % (len(routed), len(changed), len(routed) - len(changed), time.time() - started))
