# Spare net routing with every other wire held

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage import fail, setting  # noqa: E402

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
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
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
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                layers = [box.getTechLayer().getName() for box in via.getBoxes()]
            else:
                layers = [shape.getTechLayer().getName()]
            for layer in set(layers):
                for x0, y0, x1, y1 in spare_boxes.get(layer, ()):
                    if shape.xMin() < x1 and x0 < shape.xMax() and shape.yMin() < y1 and y0 < shape.yMax():
                        return True
    return False


over = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in target_names or net.getWire() is None:
        continue
    if over_spare(net):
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
violations = 0
in_way = set()
if os.path.exists(report):
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                violations += 1
            elif line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:") and source[4:] in held:
                        in_way.add(source[4:])
print(f"eco: route ends with {violations} violations, {len(in_way)} held nets in the way "
      f"({time.time() - started:.0f} s)", flush=True)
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
