"""Puts the wires that route.py found into the patched database, then compares every
net's wire with release 2.0's final database."""

import json
import os
import sys

import odb

def fail(message):
    print("splice: " + message)
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def encode(tech, net, steps):
    existing = net.getWire()
    if existing is not None:
        odb.dbWire_destroy(existing)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for step in steps:
        if step[0] == "PATH":
            encoder.newPath(tech.findLayer(step[1]), step[2])
        elif step[0] == "POINT":
            encoder.addPoint(*step[1:])
        elif step[0] == "VIA":
            via = tech.findVia(step[1])
            if via is None:
                fail("net %s: no via %s in the technology" % (net.getName(), step[1]))
            encoder.addTechVia(via)
        elif step[0] == "RECT":
            encoder.addRect(*step[1:])
        else:
            fail("net %s: %s is not copied" % (net.getName(), step[0]))
    encoder.end()


def raw(net):
    """a wire's opcodes and data, which are equal where the wire was kept"""
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def geometry(net):
    """a wire's shapes as layer and box, the boxes of its vias included"""
    if net.getWire() is None:
        return set()
    found = set()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                for part in shape.getTechVia().getBoxes():
                    found.add((part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                               part.xMax() + x, part.yMax() + y))
            else:
                found.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


patched = load(os.environ["ECO_PATCHED"])
block = patched.getChip().getBlock()
tech = patched.getTech()
wires = json.load(open(os.environ["ECO_WIRES"]))
for name, steps in sorted(wires.items()):
    net = block.findNet(name)
    if net is None:
        fail("no net %s in the patched database" % name)
    encode(tech, net, steps)
odb.write_db(patched, os.environ["ECO_OUTPUT"])

# every wire against the start, and the layers that the new wires use
start = load(os.environ["ECO_START"]).getChip().getBlock()
rerouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    before = start.findNet(net.getName())
    if (raw(before) if before is not None else None) != raw(net):
        rerouted.append(net.getName())
missing = [net.getName() for net in start.getNets() if not net.isSpecial() and block.findNet(net.getName()) is None]
layers = set()
for name in rerouted:
    before = start.findNet(name)
    old = geometry(before) if before is not None else set()
    layers.update(shape[0] for shape in old ^ geometry(block.findNet(name)))
unexpected = sorted(set(rerouted) - set(wires))
with open(os.environ["ECO_SUMMARY"], "w") as summary:
    summary.write("nets rerouted: %d\n" % len(rerouted))
    for name in sorted(rerouted):
        summary.write("  %s\n" % name)
    summary.write("nets of the start that are gone: %s\n" % (" ".join(missing) or "none"))
    summary.write("layers on which wires or vias differ from the start: %s\n" % " ".join(sorted(layers)))
print(open(os.environ["ECO_SUMMARY"]).read(), end="")
if unexpected:
    fail("wires changed on nets that were not routed: %s" % " ".join(unexpected))
