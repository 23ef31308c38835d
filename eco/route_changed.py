# Route the changed nets alone

# The kept wires are held as special wiring, so they are plain obstacles
# and only windows with a changed net do any work. Nets whose wires run over
# a new cell (ROUTE_CELLS, within ROUTE_MARGIN um, on ROUTE_NEAR_LAYERS) are
# kept as ordinary nets or routed again (ROUTE_NEIGHBOURS).
# Environment: ROUTE_DEF, ROUTE_GUIDES, ROUTE_NETS, ROUTE_WIRES, ROUTE_ARGS,
# ROUTE_LEFS, ROUTE_THREADS, ROUTE_LAYERS.

import os
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech


def say(text):
    print(f"route_changed: {text}", flush=True)


# Leave the outcome for the stage, which cannot read this session's exit code
def finish(outcome, text=""):
    with open(os.environ["ROUTE_WIRES"] + ".status", "w") as out:
        out.write(outcome + "\n")
    if outcome != "routed":
        say(f"FAIL, {text}")
        sys.exit(1)


# Wiring of some nets in a DEF file, as encoder steps and as shapes
def def_wiring(path, names, widths):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    result = {}
    for entry in section.split(";"):
        tokens = entry.split()
        if "-" not in tokens:
            continue
        name = tokens[tokens.index("-") + 1]
        if name not in names:
            continue
        steps = []
        shapes = set()
        rects = []
        i = 0
        layer = None
        last = None
        kind = "ROUTED"
        starts = [index for index in range(1, len(tokens))
                  if tokens[index] in ("ROUTED", "FIXED", "COVER") and tokens[index - 1] == "+"]
        i = starts[0] if starts else len(tokens)
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and i > 0 and tokens[i - 1] in ("+", "NEW"):
                kind = token
                i += 1
                continue
            if token == "NEW" or (token in ("ROUTED", "FIXED", "COVER")):
                i += 1
                continue
            if i > 0 and tokens[i - 1] in ("ROUTED", "FIXED", "COVER", "NEW") and token in widths:
                layer = token
                steps.append(["path", layer, kind])
                last = None
                i += 1
                continue
            if token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                half = widths[layer] // 2
                if len(values) > 2:
                    steps.append(["point_ext", str(x), str(y), values[2], "-"])
                    extension = int(values[2])
                else:
                    steps.append(["point", str(x), str(y), "-"])
                    extension = half
                if last is not None:
                    x1, x2 = sorted((last[0], x))
                    y1, y2 = sorted((last[1], y))
                    grow_x = extension if x1 != x2 else half
                    grow_y = extension if y1 != y2 else half
                    shapes.add((layer, x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y))
                last = (x, y)
                i = end + 1
                continue
            if token == "RECT":
                values = [int(value) for value in tokens[i + 2:i + 6]]
                steps.append(["rect"] + [str(value) for value in values])
                shapes.add((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                rects.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                i += 7
                continue
            if token in ("+", "USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "NETLIST", "DIST", "USER",
                         "WEIGHT", "NONDEFAULTRULE", "TAPER"):
                i += 1
                continue
            if layer is not None and last is not None and token not in widths and token != ")":
                steps.append(["via", token, "-"])
                shapes.add((token, last[0], last[1]))
                i += 1
                continue
            i += 1
        result[name] = (steps, shapes, rects)
    return result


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


# Hold every other routed signal net as special wiring
held = 0
shapes = 0
held_names = set()
neighbours = {}
rerouted_neighbours = 0
held_clocks = 0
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
    # Clock nets stay held, since a new route moves the arrival at every sink
    if close and net.getSigType() == "CLOCK":
        close = False
        held_clocks += 1
    if close and os.environ["ROUTE_NEIGHBOURS"] == "route":
        odb.dbWire_destroy(wire)
        changed.add(net.getName())
        rerouted_neighbours += 1
        continue
    if close:
        neighbours[net.getName()] = None
        continue
    held_names.add(net.getName())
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
widths = {layer.getName(): layer.getWidth() for layer in tech.getDB().getTech().getLayers()
          if layer.getType() == "ROUTING"}

# Hold the router's patches too
# The wire path iterator leaves out the patch rectangles of the base's route,
# so they come from the DEF. Without them the router routed over them (shorts
# and corner spacing at sign-off).
patches = 0
for name, (_, _, rects) in def_wiring(os.environ["ROUTE_DEF"], held_names, widths).items():
    swire = block.findNet(name).getSWires()[0]
    for layer, x1, y1, x2, y2 in rects:
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        patches += 1
shapes += patches
before = def_wiring(os.environ["ROUTE_DEF"], set(neighbours), widths)
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    finish("error", f"{len(missing)} changed nets are not in the DEF, first {missing[0]}")
say(f"{held} nets held as {shapes} special shapes ({patches} patches), {len(neighbours)} kept with their wires "
    f"and {rerouted_neighbours} taken off over new cells, {held_clocks} clock nets over new cells held, "
    f"{len(changed)} to route, "
    f"{time.time() - start:.0f} s")

# Route the changed nets on their global routes
design.evalTclString(f"set_thread_count {os.environ['ROUTE_THREADS']}")
bottom, top = os.environ["ROUTE_LAYERS"].split()
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString(f"read_guides {os.environ['ROUTE_GUIDES']}")

# Route, and report a pin without an access point to the stage
# The router keeps a kept net's wires in its first passes, and on r24's and
# r25's bases it stopped in the third pass with DRT-1231 on a kept net's pin
# that pin_access, run beforehand in this session, gave an access point.
design.evalTclString(f"set ::route_status [catch {{detailed_route {os.environ['ROUTE_ARGS']}}} ::route_message]")
if design.evalTclString("set ::route_status") != "0":
    message = design.evalTclString("set ::route_message")
    finish("access" if "DRT-1231" in message else "error", f"the router stopped: {message}")
say(f"routed, {time.time() - start:.0f} s")

# Write the wiring of every changed net, and of every kept net the router moved
# The router's DEF carries its patches, which its Python decoder cannot read.
routed_def = os.environ["ROUTE_WIRES"] + ".def"
design.evalTclString(f"write_def {routed_def}")
after = def_wiring(routed_def, changed | set(neighbours), widths)
unrouted = [name for name in changed if not after.get(name, ([], set()))[0]]
if unrouted:
    finish("error", f"{len(unrouted)} changed nets left unrouted, first {unrouted[0]}")
moved = 0
with open(os.environ["ROUTE_WIRES"], "w") as out:
    for name in sorted(changed) + sorted(neighbours):
        steps, shapes, _ = after[name]
        if name in neighbours:
            if shapes == before[name][1]:
                continue
            moved += 1
        out.write(f"net\t{name}\n")
        for fields in steps:
            out.write("\t".join(fields) + "\n")
say(f"{moved} kept nets moved by the router")
say(f"done, {time.time() - start:.0f} s")
finish("routed")
