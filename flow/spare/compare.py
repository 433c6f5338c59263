# Spare stage wires and cells against the start

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage import fail, setting  # noqa: E402

def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# A wire as its raw opcodes and values, which equal exactly when the wire does
def wire_key(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.count()))


start = load(setting("SPARE_START_DB"))
result = load(setting("SPARE_DB"))
records = setting("SPARE_RECORDS")


def names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


routed = names(os.path.join(records, "route_nets.txt"))
released = names(os.path.join(records, "released.txt"))
over = names(os.path.join(records, "over_spares.txt"))

# Nets whose wires differ, and nets left without one
changed = []
for net in start.getNets():
    if net.isSpecial():
        continue
    other = result.findNet(net.getName())
    if other is None:
        fail(f"net {net.getName()} is gone")
    if wire_key(net) != wire_key(other):
        changed.append(net.getName())
unrouted = []
for net in result.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    pins = len(net.getITerms()) + len(net.getBTerms())
    if pins > 1 and net.getWire() is None:
        unrouted.append(net.getName())
new_nets = [net.getName() for net in result.getNets() if start.findNet(net.getName()) is None]
cleanup = sorted(set(changed) - routed - released - over)
print(f"eco: {len(changed)} start nets rerouted: {len(set(changed) & routed)} leaf nets that take a spare flop, "
      f"{len(set(changed) & over)} over the spares' own metal, {len(set(changed) & released)} held nets in the way, "
      f"{len(cleanup)} moved by the clean-up route; {len(new_nets)} new nets", flush=True)
# Clock nets rerouted beyond the leaf nets that take a spare flop: each one
# moves the clock arrival of the registers below it.
clock_moved = sorted(name for name in changed if name not in routed and start.findNet(name).getSigType() == "CLOCK")
print(f"eco: {len(clock_moved)} clock nets rerouted beyond the leaf nets that take a spare flop"
      + (f": {' '.join(clock_moved[:20])}" if clock_moved else ""), flush=True)
if unrouted:
    fail(f"{len(unrouted)} nets without a wire: {unrouted[:10]}")

# Cells: no start cell moved, resized or removed but fill
start_cells = {inst.getName(): inst for inst in start.getInsts()}
moved = resized = removed_logic = 0
removed_fill = 0
for name, inst in start_cells.items():
    other = result.findInst(name)
    if other is None:
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            removed_fill += 1
        else:
            removed_logic += 1
        continue
    if other.getMaster().getName() != inst.getMaster().getName():
        resized += 1
    if other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
        moved += 1
added = [inst for inst in result.getInsts() if inst.getName() not in start_cells]
added_spares = [inst for inst in added if inst.getName().startswith("spare_")]
added_fill = len(added) - len(added_spares)
print(f"eco: start cells moved {moved}, resized {resized}, removed {removed_logic} (fill {removed_fill}); "
      f"added {len(added_spares)} spares and ties, {added_fill} fillers", flush=True)
if moved or resized or removed_logic:
    fail("start cells changed")
if any(not inst.getMaster().getName().startswith(("FILLER", "DECAP")) for inst in added
       if not inst.getName().startswith("spare_")):
    fail("cells added beyond spares, ties and fill")

with open(os.path.join(records, "compare_counts.tsv"), "w") as handle:
    handle.write(f"nets_rerouted\t{len(changed)}\n")
    handle.write(f"leaf_nets_rerouted\t{len(set(changed) & routed)}\n")
    handle.write(f"over_spares\t{len(set(changed) & over)}\n")
    handle.write(f"router_moved\t{len(set(changed) & released)}\n")
    handle.write(f"cleanup_moved\t{len(cleanup)}\n")
    handle.write(f"clock_nets_moved\t{len(clock_moved)}\n")
    handle.write(f"new_nets\t{len(new_nets)}\n")
    handle.write(f"cells_added\t{len(added_spares)}\n")
    handle.write(f"fill_added\t{added_fill}\n")
    handle.write(f"fill_removed\t{removed_fill}\n")
with open(os.path.join(records, "rerouted.txt"), "w") as handle:
    handle.writelines(f"{name}\n" for name in sorted(changed))
