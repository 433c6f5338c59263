# Spare net routing with every other wire held

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage import fail, is_clock, setting, shape_layers, wire_shapes  # noqa: E402

started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(setting("SPARE_DB_IN"))
block = design.getBlock()
with open(setting("SPARE_NETS")) as handle:
    names = [line.strip() for line in handle if line.strip()]


# Find the nets to route, with the held nets that an earlier round let go,
# and take up their old wires.
released_file = setting("SPARE_RELEASED")
released = []
if os.path.exists(released_file):
    with open(released_file) as handle:
        released = [line.strip() for line in handle if line.strip()]
targets = []
for name in names + released:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    targets.append(net)
target_names = {net.getName() for net in targets}


# Hold every other routed signal net as special wiring. The detailed router
# neither rips up nor moves special wires and keeps its spacing to them.
# It destroys the regular wire of a special net, so each wire is detached
# from its net meanwhile, and attached again after. A special net with
# guides stops the router, so the guides are kept aside too.
def hold(net):
    wire = net.getWire()
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
               guide.isConnectedToTerm()) for guide in net.getGuides()]
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in wire_shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    return wire, guides


def release(net, kept):
    wire, guides = kept
    net.destroySWires()
    net.clearSpecial()
    if net.getWire() is not None:
        fail(f"the router gave held net {net.getName()} a wire")
    wire.attach(net)
    for layer, via_layer, box, congested, jumper, at_term in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(at_term)


# Run a command, and stop on its error.
def tcl(command):
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{puts \"eco: FAIL $message\"; exit 1}}")


# The router takes its thread count from the session, which -threads does
# not reach in a Python session.
tcl(f"set_thread_count {setting('SPARE_THREADS')}")

layers = setting("SPARE_LAYERS").split()
tcl(f"set_routing_layers -signal {layers[0]}-{layers[2]} -clock {layers[1]}-{layers[2]}")

# The spares stand where fill stood, under wires that the fill allowed. A
# wire on a layer where a spare has metal of its own (M1 and V1 in every
# spare, M2 in the flop) would short through it, so such a net is routed
# again with the spare nets, never held.
spare_boxes = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    master = inst.getMaster()
    layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer() is not None}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            layers |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer() is not None}
    box = inst.getBBox()
    for layer in layers:
        spare_boxes.setdefault(layer, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def over_spare(net):
    for shape in wire_shapes(net.getWire()):
        for layer in shape_layers(shape):
            for x0, y0, x1, y1 in spare_boxes.get(layer, ()):
                if shape.xMin() < x1 and x0 < shape.xMax() and shape.yMin() < y1 and y0 < shape.yMax():
                    return True
    return False


# The placement keeps the spares clear of clock wires on their layers
# (clock_shapes.py), so a clock net here means that it did not.
over = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in target_names or net.getWire() is None:
        continue
    if over_spare(net):
        if is_clock(net):
            fail(f"clock net {net.getName()} has a wire over a spare's own metal")
        over.append(net)
for net in over:
    odb.dbWire_destroy(net.getWire())
    targets.append(net)
    target_names.add(net.getName())
with open(setting("SPARE_OVER"), "w") as handle:
    handle.writelines(f"{net.getName()}\n" for net in over)
print(f"eco: {len(over)} nets with wires over the spares' own metal routed again "
      f"({time.time() - started:.0f} s)", flush=True)

held = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in target_names or net.getWire() is None:
        continue
    held[net.getName()] = (net, hold(net))
print(f"eco: {len(held)} nets held as special wiring, {len(targets)} nets to route "
      f"({time.time() - started:.0f} s)", flush=True)

# Route the spare nets alone, on the pin access that the database holds.
# The router keeps the design that it read until the session ends, so a
# held net that it finds in the way is let go in a session of its own: the
# stage runs this script again with the net among the ones to route.
last = os.environ.get("SPARE_LAST_ROUND", "0") == "1"
report = setting("SPARE_DRC")
if os.path.exists(report):
    os.remove(report)
tcl("global_route")
iterations = "" if last else "-droute_end_iter 5"
tcl(f"detailed_route -no_pin_access -output_drc {report} {iterations} -verbose 1")
# The held nets in the way of the spare nets. A held clock net is never let
# go: routed again, a leaf of the top's burst registers came out 7 um longer
# and broke the clock-pin slew limit. Where a clock net is in the way, the
# held nets that are not clock nets and have wires within NEAR of the
# violation are let go instead, so that the spare net finds room beside it.
NEAR = 1.0
units = block.getDbUnitsPerMicron()
violations = 0
in_way = set()
clock_boxes = []
if os.path.exists(report):
    with open(report) as handle:
        sources = None
        for line in handle:
            text = line.strip()
            if line.startswith("violation type:"):
                violations += 1
                sources = None
            elif text.startswith("srcs:"):
                sources = [source[4:] for source in text.split()[1:] if source.startswith("net:")]
            elif text.startswith("bbox"):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", text)
                if match is None or sources is None:
                    fail(f"unparsed violation in {report}: {text}")
                box = [round(float(value) * units) for value in match.groups()[:4]]
                for name in sources:
                    if name not in held:
                        continue
                    if is_clock(held[name][0]):
                        clock_boxes.append((name, box))
                    else:
                        in_way.add(name)
            elif text and not text.startswith(("violation type:", "srcs:", "bbox")):
                fail(f"unparsed line in {report}: {text}")
near = round(NEAR * units)
neighbours = set()
for name, (net, kept) in held.items():
    if is_clock(net) or name in in_way or not clock_boxes:
        continue
    boxes = [swire_box.getBox() for swire in net.getSWires() for swire_box in swire.getWires()]
    for clock_name, (x0, y0, x1, y1) in clock_boxes:
        if any(box.xMin() < x1 + near and x0 - near < box.xMax() and box.yMin() < y1 + near
               and y0 - near < box.yMax() for box in boxes):
            neighbours.add(name)
            break
in_way |= neighbours
clock_names = sorted({name for name, box in clock_boxes})
print(f"eco: route ends with {violations} violations, {len(in_way)} held nets in the way "
      f"({len(neighbours)} of them within {NEAR} um of the {len(clock_boxes)} violations with clock nets "
      f"{' '.join(clock_names) or '(none)'}) ({time.time() - started:.0f} s)", flush=True)
if violations:
    if last or not in_way:
        fail(f"routing violations remain, see {report}")
    with open(released_file, "w") as handle:
        handle.writelines(f"{name}\n" for name in released + sorted(in_way))
    print(f"eco: {len(in_way)} more held nets to let go, {len(released) + len(in_way)} in all", flush=True)
    sys.exit(3)

# Write the held wires back
for name, (net, kept) in held.items():
    release(net, kept)
for net in targets:
    if net.getWire() is None:
        fail(f"{net.getName()} has no wire after routing")
print(f"eco: {len(held)} held wires written back, {len(released)} held nets let go and routed again "
      f"({time.time() - started:.0f} s)", flush=True)

design.writeDb(setting("SPARE_DB_OUT"))
print(f"eco: wrote {os.path.basename(setting('SPARE_DB_OUT'))}", flush=True)
