# Route the changed nets alone

"""Route the ECO's changed nets in a scratch database read from DEF, with
every other signal net held as special wiring, and write the new wiring for
eco/eco.tcl to splice back.

A detailed route over the kept wires takes a full pass of the router over
the die, because every net with wires joins each window's search. Held as
special wiring, the kept wires are plain obstacles, and only windows with a
changed net do any work.

Environment: ROUTE_DEF, ROUTE_GUIDES, ROUTE_NETS (one name a line),
ROUTE_WIRES (output), ROUTE_ARGS (detailed_route options), ROUTE_LEFS,
ROUTE_THREADS, ROUTE_LAYERS (bottom and top routing layer).
"""

import os
import sys
import time

import odb
from openroad import Design, Tech


def say(text):
    print(f"route_changed: {text}", flush=True)


start = time.time()
tech = Tech()
for lef in os.environ["ROUTE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ROUTE_DEF"])
block = design.getBlock()
changed = set(open(os.environ["ROUTE_NETS"]).read().split("\n")) - {""}

# Hold every other routed signal net as special wiring
held = 0
shapes = 0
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
    swire = odb.dbSWire_create(net, "ROUTED")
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
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    say(f"FAIL, {len(missing)} changed nets are not in the DEF, first {missing[0]}")
    sys.exit(1)
say(f"{held} nets held as {shapes} special shapes, {len(changed)} to route, "
    f"{time.time() - start:.0f} s")

# Route the changed nets on their global routes
design.evalTclString(f"set_thread_count {os.environ['ROUTE_THREADS']}")
bottom, top = os.environ["ROUTE_LAYERS"].split()
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString(f"read_guides {os.environ['ROUTE_GUIDES']}")
design.evalTclString(f"detailed_route {os.environ['ROUTE_ARGS']}")
say(f"routed, {time.time() - start:.0f} s")

# Write each changed net's wiring as encoder steps
opcodes = {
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
unrouted = 0
with open(os.environ["ROUTE_WIRES"], "w") as out:
    for name in sorted(changed):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            unrouted += 1
            say(f"no wiring for {name}")
            continue
        out.write(f"net\t{name}\n")
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            kind = opcodes.get(opcode)
            if kind is None:
                say(f"FAIL, unknown wire opcode {opcode} on {name}")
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
            out.write("\t".join(fields) + "\n")
if unrouted:
    say(f"FAIL, {unrouted} changed nets left unrouted")
    sys.exit(1)
say(f"done, {time.time() - start:.0f} s")
