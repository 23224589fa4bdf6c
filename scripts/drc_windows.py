# usage: drc_windows.py clip layout.gds top windows halo folder
#        drc_windows.py merge folder report.lyrdb seconds
import json
import math
import sys

import klayout.db as db
import klayout.rdb as rdb

# Rules that look further than the halo, with the layers they act on. They are judged in the
# windows only when the whole layout holds no shape on any of those layers.
FAR_RULES = [
    ("Pad.a1", "Passiv sized by 75 um", ["9/0"]),
    ("LBE.*", "50 um spacing and areas up to 250000 um2", ["157/0"]),
    ("MIM.g", "area of a whole MIM up to 5625 um2", ["36/0"]),
    ("Seal.*", "seal ring found by the hole it leaves around the die", ["39/0", "9/0"]),
]


def clip(gds, top, count, halo, folder):
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top):
        sys.exit(f"{gds} holds no cell {top}")
    cell = layout.cell(top)
    bbox = cell.bbox()
    if bbox.empty():
        sys.exit(f"{top} in {gds} is empty")
    margin = int(round(halo / layout.dbu))

    # vertical strips of equal width, each widened by the halo
    edges = [bbox.left + (bbox.width() * index) // count for index in range(count + 1)]
    boxes = [db.Box(edges[index] - margin, bbox.bottom - margin, edges[index + 1] + margin, bbox.top + margin)
             for index in range(count)]
    clipped = layout.multi_clip(cell.cell_index(), boxes)

    windows = []
    for index, cell_index in enumerate(clipped):
        name = f"{top}_window{index}"
        if layout.has_cell(name):
            sys.exit(f"{gds} already holds a cell {name}")
        layout.cell(cell_index).name = name
        options = db.SaveLayoutOptions()
        options.select_cell(cell_index)
        layout.write(f"{folder}/{name}.gds", options)
        left = None if index == 0 else edges[index] * layout.dbu
        right = None if index == count - 1 else edges[index + 1] * layout.dbu
        windows.append({"name": name, "left": left, "right": right})

    outlines = [inst.dbbox() for inst in cell.each_inst() if inst.cell.name.startswith("RM_IHPSG13")]
    macros = [[box.left, box.bottom, box.right, box.top] for box in outlines]
    present = {}
    for _, _, layers in FAR_RULES:
        for layer in layers:
            number, datatype = (int(part) for part in layer.split("/"))
            index = layout.find_layer(number, datatype)
            present[layer] = index is not None and not cell.begin_shapes_rec(index).at_end()

    plan = {"gds": gds, "top": top, "halo": halo, "windows": windows, "macros": macros, "present": present}
    with open(f"{folder}/windows.json", "w") as file:
        json.dump(plan, file, indent=1)
    for window in windows:
        print(window["name"])


# top-level transformations of the cells that a deep-mode report names, found in one pass
class Placements:
    def __init__(self, gds, top, names):
        self.gds = gds
        self.by_cell = {top: [db.DCplxTrans()]}
        self.cache = {}
        names = set(names) - {top}
        if not names:
            return
        layout = db.Layout()
        layout.read(gds)
        missing = [name for name in names if not layout.has_cell(name)]
        if missing:
            sys.exit(f"{gds} holds no cell {missing[0]}, which its report names")
        instances = db.RecursiveInstanceIterator(layout, layout.cell(top))
        instances.targets = [layout.cell(name).cell_index() for name in names]
        while not instances.at_end():
            trans = instances.dtrans() * instances.inst_dtrans()
            self.by_cell.setdefault(instances.inst_cell().name, []).append(trans)
            instances.next()

    # the deck keeps one copy of a marker per cell and orientation
    def of(self, name, variant):
        key = (name, variant)
        if key not in self.cache:
            found = []
            for trans in self.by_cell.get(name, []):
                rotation, magnification = str(trans).split()[:2]
                if not variant or variant in (rotation, f"{rotation} {magnification}"):
                    found.append(trans)
            if not found:
                sys.exit(f"no placement of {name} ({variant}) in {self.gds}")
            self.cache[key] = found
        return self.cache[key]


# A variant named by number (a cell that the clip cut, in one context) is placed by the
# references that the report keeps, since it has no orientation to match.
def marker_placements(results, cell, placements):
    variant = cell.variant()
    if not variant.isdigit():
        return placements.of(cell.name(), variant)
    found = []
    for reference in cell.each_reference():
        parent = results.cell_by_id(reference.parent_cell_id)
        for trans in marker_placements(results, parent, placements):
            found.append(trans * reference.trans)
    if not found:
        sys.exit(f"no reference of {cell.name()} ({variant}) in the report")
    return found


def shape_of(value):
    for kind in ("box", "polygon", "edge_pair", "edge", "path"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)()
    return None


def merge(folder, report, seconds):
    with open(f"{folder}/windows.json") as file:
        plan = json.load(file)
    top = plan["top"]
    macros = [db.DBox(*macro) for macro in plan["macros"]]

    merged = rdb.ReportDatabase("extra")
    merged.description = "kit extra rules, markers counted in the window cores"
    merged.top_cell_name = top
    merged.original_file = plan["gds"]
    merged_cell = merged.create_cell(top)
    merged_categories = {}
    counts = {}
    in_halo = 0

    # a marker counts in the window whose core holds its centre
    for window in plan["windows"]:
        left = -math.inf if window["left"] is None else window["left"]
        right = math.inf if window["right"] is None else window["right"]
        results = rdb.ReportDatabase("window")
        results.load(f"{folder}/{window['name']}.lyrdb")
        names = [results.cell_by_id(item.cell_id()).name() for item in results.each_item()]
        placements = Placements(f"{folder}/{window['name']}.gds", window["name"], names)
        for item in results.each_item():
            cell = results.cell_by_id(item.cell_id())
            category = results.category_by_id(item.category_id())
            shapes = [shape_of(value) for value in item.each_value()]
            shapes = [shape for shape in shapes if shape is not None]
            if not shapes:
                sys.exit(f"a {category.name()} marker in {window['name']} has no geometry")
            for trans in marker_placements(results, cell, placements):
                placed = [shape.transformed(trans) for shape in shapes]
                box = db.DBox()
                for shape in placed:
                    box += shape.bbox()
                if not left <= box.center().x < right:
                    in_halo += 1
                    continue
                name = category.name()
                if name not in merged_categories:
                    merged_categories[name] = merged.create_category(name)
                    merged_categories[name].description = category.description
                new_item = merged.create_item(merged_cell.rdb_id(), merged_categories[name].rdb_id())
                for shape in placed:
                    new_item.add_value(shape)
                inside = any(macro.contains(box.p1) and macro.contains(box.p2) for macro in macros)
                total, in_macros = counts.get(name, (0, 0))
                counts[name] = (total + 1, in_macros + inside)
    merged.save(report)

    halo = f"{plan['halo']:g} um"
    print(f"kit extra rules on {plan['gds']} ({top}), {len(macros)} SRAM instances, {seconds} s")
    print(f"Every rule of the deck ran on {len(plan['windows'])} windows with a {halo} halo.")
    print(f"{in_halo} markers centred in a halo were set aside, as a marker counts only in the window "
          "whose core holds its centre.")
    print(f"{'rule':<24}{'markers':>10}{'inside an SRAM':>16}")
    for name in sorted(counts):
        total, in_macros = counts[name]
        print(f"{name:<24}{total:>10}{in_macros:>16}")

    not_judged = []
    for rule, reach, layers in FAR_RULES:
        used = [layer for layer in layers if plan["present"][layer]]
        if used:
            not_judged.append(rule)
            print(f"NOT JUDGED  {rule} reaches past the halo ({reach}), and the layout has shapes "
                  f"on {', '.join(used)}.")
        else:
            print(f"{rule} reaches past the halo ({reach}) but cannot fire, as the layout has no shape "
                  f"on {', '.join(layers)}.")
    print(f"Rules that select whole polygons (by interaction, holes or extents) see each polygon cut "
          f"{halo} past the core.")
    print("The deck holds no density rule. The kit checks density with a deck of its own, "
          "which is not run here.")

    markers = sum(total for total, _ in counts.values())
    outside = sum(total - in_macros for total, in_macros in counts.values())
    verdict = "PASS" if markers == 0 and not not_judged else "FAIL"
    unjudged = f", {len(not_judged)} rule groups not judged" if not_judged else ""
    print(f"{verdict}  drc extra: {markers} markers, {outside} of them outside the SRAM outlines{unjudged}")
    return verdict == "PASS"


if __name__ == "__main__":
    if sys.argv[1] == "clip":
        clip(sys.argv[2], sys.argv[3], int(sys.argv[4]), float(sys.argv[5]), sys.argv[6])
    else:
        sys.exit(not merge(sys.argv[2], sys.argv[3], sys.argv[4]))
