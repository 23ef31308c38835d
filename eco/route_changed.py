# Route the changed nets alone

"""Route the ECO's changed nets in a scratch database read from DEF, with
every other signal net held as special wiring, and write the new wiring for
eco/eco.tcl to splice back.

A detailed route over the kept wires takes a full pass of the router over
the die, because every net with wires joins each window's search. Held as
special wiring, the kept wires are plain obstacles, and only windows with a
changed net do any work.

Nets whose wires run over a new cell (ROUTE_CELLS, within ROUTE_MARGIN um,
on ROUTE_NEAR_LAYERS) stay ordinary nets with their wires. The router keeps
them unless a violation next to a new pin needs the room, and those it moves
are spliced back too.

Environment: ROUTE_DEF, ROUTE_GUIDES, ROUTE_NETS (one name a line),
ROUTE_WIRES (output), ROUTE_ARGS (detailed_route options), ROUTE_LEFS,
ROUTE_THREADS, ROUTE_LAYERS (bottom and top routing layer).
"""

import os
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech


def say(text):
    print(f"route_changed: {text}", flush=True)


OPCODES = {
    odb.dbWireDecoder.PATH: "path",
    odb.dbWireDecoder.JUNCTION: "junction",
    odb.dbWireDecoder.SHORT: "short",
    odb.dbWireDecoder.VWIRE: "virtual",
    odb.dbWireDecoder.POINT: "point",
    odb.dbWireDecoder.POINT_EXT: "point_ext",
    odb.dbWireDecoder.VIA: "via",
    odb.dbWireDecoder.TECH_VIA: "tech_via",
    odb.dbWireDecoder.RECT: "rect",
    odb.dbWireDecoder.ITERM: "iterm",
    odb.dbWireDecoder.BTERM: "bterm",
    odb.dbWireDecoder.RULE: "rule",
}


# One decoded wiring step as encoder fields
def step_fields(decoder, opcode):
    kind = OPCODES.get(opcode)
    if kind is None:
        say(f"FAIL, unknown wire opcode {opcode}")
        sys.exit(1)
    fields = [kind]
    if kind in ("path", "short", "virtual"):
        fields += [decoder.getLayer().getName(), str(decoder.getWireType())]
    if kind in ("junction", "short", "virtual"):
        fields.append(str(decoder.getJunctionValue()))
    if kind == "junction":
        fields.append(str(decoder.getWireType()))
    if kind == "point":
        x, y = decoder.getPoint()
        fields += [str(x), str(y), str(decoder.getJunctionId())]
    if kind == "point_ext":
        x, y, ext = decoder.getPoint_ext()
        fields += [str(x), str(y), str(ext), str(decoder.getJunctionId())]
    if kind == "via":
        fields += [decoder.getVia().getName(), str(decoder.getJunctionId())]
    if kind == "tech_via":
        fields += [decoder.getTechVia().getName(), str(decoder.getJunctionId())]
    if kind == "rect":
        fields += [str(value) for value in decoder.getRect()]
    if kind == "iterm":
        iterm = decoder.getITerm()
        fields += [iterm.getInst().getName(), iterm.getMTerm().getName()]
    if kind == "bterm":
        fields.append(decoder.getBTerm().getName())
    if kind == "rule":
        fields.append(decoder.getRule().getName())
    return fields


start = time.time()
tech = Tech()
for lef in os.environ["ROUTE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ROUTE_DEF"])
block = design.getBlock()
changed = set(open(os.environ["ROUTE_NETS"]).read().split("\n")) - {""}

# Find the nets whose wires run over a new cell
# They stay ordinary nets with their wires, which the router keeps unless a
# violation next to a new pin needs the room. Held over the new cells, they
# left the new pins without access.
margin = int(float(os.environ["ROUTE_MARGIN"]) * block.getDbUnitsPerMicron())
step = 5 * block.getDbUnitsPerMicron()
near = defaultdict(list)
for name in open(os.environ["ROUTE_CELLS"]).read().split("\n"):
    inst = block.findInst(name) if name else None
    if inst is None:
        continue
    box = inst.getBBox()
    area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for gx in range(area[0] // step, area[2] // step + 1):
        for gy in range(area[1] // step, area[3] // step + 1):
            near[(gx, gy)].append(area)
low_layers = set(os.environ["ROUTE_NEAR_LAYERS"].split())


def over_new_cell(x1, y1, x2, y2):
    for gx in range(x1 // step, x2 // step + 1):
        for gy in range(y1 // step, y2 // step + 1):
            for ax1, ay1, ax2, ay2 in near.get((gx, gy), ()):
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


def wire_steps(wire):
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        steps.append(step_fields(decoder, opcode))


# Hold every other routed signal net as special wiring
held = 0
shapes = 0
neighbours = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if net.getName() in changed:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    boxes = []
    close = False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes.append((via, x, y))
                layer = via.getBottomLayer().getName()
                box = shape.getBox()
            else:
                box = shape.getBox()
                layer = shape.getTechLayer().getName()
                boxes.append((shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if not close and layer in low_layers:
                close = over_new_cell(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if close:
        neighbours[net.getName()] = wire_steps(wire)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in boxes:
        if len(item) == 3:
            odb.dbSBox_create(swire, item[0], item[1], item[2], "NONE")
        else:
            odb.dbSBox_create(swire, *item, "NONE")
    shapes += len(boxes)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    say(f"FAIL, {len(missing)} changed nets are not in the DEF, first {missing[0]}")
    sys.exit(1)
say(f"{held} nets held as {shapes} special shapes, {len(neighbours)} kept with their wires "
    f"over new cells, {len(changed)} to route, {time.time() - start:.0f} s")

# Route the changed nets on their global routes
design.evalTclString(f"set_thread_count {os.environ['ROUTE_THREADS']}")
bottom, top = os.environ["ROUTE_LAYERS"].split()
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString(f"read_guides {os.environ['ROUTE_GUIDES']}")
design.evalTclString(f"detailed_route {os.environ['ROUTE_ARGS']}")
say(f"routed, {time.time() - start:.0f} s")

# Write the wiring of every changed net, and of every kept net the router moved
unrouted = 0
moved = 0
with open(os.environ["ROUTE_WIRES"], "w") as out:
    for name in sorted(changed) + sorted(neighbours):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            unrouted += 1
            say(f"no wiring for {name}")
            continue
        steps = wire_steps(wire)
        if name in neighbours:
            if steps == neighbours[name]:
                continue
            moved += 1
        out.write(f"net\t{name}\n")
        for fields in steps:
            out.write("\t".join(fields) + "\n")
if unrouted:
    say(f"FAIL, {unrouted} nets left unrouted")
    sys.exit(1)
say(f"{moved} kept nets moved by the router")
say(f"done, {time.time() - start:.0f} s")
