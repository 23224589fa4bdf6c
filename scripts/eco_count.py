import argparse
import sys

import odb

# usage: openroad -python -no_init -no_splash -exit scripts/eco_count.py BASE.odb ECO.odb [--limit N] [--list FILE]
parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--limit", type=int, default=200)
parser.add_argument("--list", help="file for the names of added, moved and removed cells")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print("FAIL  cannot read %s" % path)
        sys.exit(1)
    return db.getChip().getBlock()


def place(inst):
    x, y = inst.getLocation()
    return (x, y, inst.getOrient(), inst.getMaster().getName())


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return (bterm.getIoType(), bterm.getSigType(), sorted(shapes))


def clock_cells(block):
    # cells that drive a clock net: the tree's buffers and the clock gates
    names = set()
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                names.add(iterm.getInst().getName())
    return names


def clock_sinks(block):
    sinks = {}
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            sinks[net.getName()] = {(iterm.getInst().getName(), iterm.getMTerm().getName())
                                    for iterm in net.getITerms() if iterm.isInputSignal()}
    return sinks


base = load(args.base)
eco = load(args.eco)
base_cells = cells(base)
eco_cells = cells(eco)

added = sorted(set(eco_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(eco_cells))
moved = sorted(name for name in set(base_cells) & set(eco_cells)
               if place(base_cells[name]) != place(eco_cells[name]))
failures = []

# macros: name, master, place and status
base_macros = {name: place(inst) + (inst.getPlacementStatus(),) for name, inst in base_cells.items()
               if inst.isBlock()}
eco_macros = {name: place(inst) + (inst.getPlacementStatus(),) for name, inst in eco_cells.items()
              if inst.isBlock()}
changed_macros = sorted(name for name in set(base_macros) | set(eco_macros)
                        if base_macros.get(name) != eco_macros.get(name))
if changed_macros:
    failures.append("macros changed: %s" % ", ".join(changed_macros[:10]))

# block pins: direction, kind and every shape, in the same order along each edge
base_pins = {bterm.getName(): pin_shapes(bterm) for bterm in base.getBTerms()}
eco_pins = {bterm.getName(): pin_shapes(bterm) for bterm in eco.getBTerms()}
changed_pins = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
if changed_pins:
    failures.append("block pins changed: %s" % ", ".join(changed_pins[:10]))

# outline
def outline(block):
    return [(area.xMin(), area.yMin(), area.xMax(), area.yMax()) for area in (block.getDieArea(), block.getCoreArea())]


if outline(base) != outline(eco):
    failures.append("outline changed")

# clock tree: no tree cell added, moved or removed, and every base sink on the leaf it had
base_tree = clock_cells(base)
eco_tree = clock_cells(eco)
tree_changes = sorted((base_tree ^ eco_tree) | (base_tree & set(moved)))
if tree_changes:
    failures.append("clock tree cells added, moved or removed: %s" % ", ".join(tree_changes[:10]))
base_sinks = clock_sinks(base)
eco_sinks = clock_sinks(eco)
new_sinks = []
for net, sinks in base_sinks.items():
    now = eco_sinks.get(net, set())
    lost = sorted(sink for sink in sinks - now if sink[0] in eco_cells)
    if lost:
        failures.append("clock net %s lost the base sinks %s" % (net, ", ".join("/".join(sink) for sink in lost[:5])))
    for sink in sorted(now - sinks):
        if sink[0] in base_cells:
            failures.append("clock net %s gained the base sink %s" % (net, "/".join(sink)))
        else:
            new_sinks.append("%s on %s" % ("/".join(sink), net))

changed = len(added) + len(moved)
print("cells in the base  %d" % len(base_cells))
print("cells added        %d" % len(added))
print("cells moved        %d" % len(moved))
print("cells removed      %d" % len(removed))
print("macros             %d, %d changed" % (len(base_macros), len(changed_macros)))
print("block pins         %d, %d changed" % (len(base_pins), len(changed_pins)))
print("clock tree cells   %d, %d changed" % (len(base_tree), len(tree_changes)))
for sink in new_sinks:
    print("new clock sink     %s" % sink)

if args.list:
    with open(args.list, "w") as listing:
        for label, names in (("added", added), ("moved", moved), ("removed", removed)):
            for name in names:
                inst = eco_cells.get(name) or base_cells.get(name)
                listing.write("%-8s %-40s %s\n" % (label, name, inst.getMaster().getName()))

if changed > args.limit:
    failures.append("%d cells added and moved, over the limit of %d" % (changed, args.limit))
for failure in failures:
    print("FAIL  %s" % failure)
if failures:
    sys.exit(1)
print("PASS  %d cells added and moved (limit %d); macros, block pins, outline and clock tree unchanged"
      % (changed, args.limit))
