import re
import sys

import pya

# layout_def, top, platform_lyt, layer_map, lefs, gds_files, lyt, gds and report are given with
# klayout's -rd option

# The platform's technology file names its LEFs relative to the DEF's folder, and a DEF read
# from elsewhere then loses every signal via with only a warning. The run-time copy names them
# with absolute paths.
with open(platform_lyt) as source:
    technology = source.read()
lef_entries = "".join("<lef-files>%s</lef-files>" % path for path in lefs.split())
technology = re.sub(r"<lef-files>.*?</lef-files>|<lef-files\s*/>", lef_entries, technology)
technology = re.sub(r"<map-file>.*?</map-file>|<map-file\s*/>",
                    "<map-file>%s</map-file>" % layer_map, technology)
with open(lyt, "w") as target:
    target.write(technology)

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options

# SRAM bit-cell kit parts that are empty in the kit's own GDS
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

errors = []
lines = []

# DEF, with the LEF abstracts emptied so that the kit's layouts replace them
layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# the design's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

empty = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            continue
        empty += 1
        errors.append("cell %s is empty: it has no layout in the kit's GDS" % cell.name)
lines.append("cells      %d, %d empty" % (merged.cells(), empty))

# signal vias: cuts of the technology LEF's vias in the GDS against the vias of the DEF's NETS section
via_cut_layer = {}
for path in lefs.split():
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "LAYER" and re.match(r"Via\d$", words[1]):
                via_cut_layer[current] = words[1]
            elif current and words[:2] == ["END", current]:
                current = None

def_vias = {}
in_nets = False
with open(layout_def) as design:
    for line in design:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for word in line.split():
                if word in via_cut_layer:
                    def_vias[word] = def_vias.get(word, 0) + 1

gds_cuts = {}
gds_layer = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
for instance in merged_top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA_") or name[4:] not in via_cut_layer:
        continue
    cut_layer = via_cut_layer[name[4:]]
    layer_index = merged.layer(*gds_layer[cut_layer])
    cuts = instance.cell.shapes(layer_index).size()
    gds_cuts[cut_layer] = gds_cuts.get(cut_layer, 0) + cuts * instance.size()

for cut_layer in ["Via1", "Via2", "Via3", "Via4"]:
    expected = sum(count for name, count in def_vias.items() if via_cut_layer[name] == cut_layer)
    found = gds_cuts.get(cut_layer, 0)
    lines.append("%-10s %d signal vias in the DEF, %d cuts in the GDS" % (cut_layer, expected, found))
    if found == 0 or found < expected:
        errors.append("%s has %d signal via cuts in the GDS for %d vias in the DEF" %
                      (cut_layer, found, expected))

# every pin of the DEF labelled on its layer's text purpose, datatype 25
def_pins = set()
in_pins = False
with open(layout_def) as design:
    for line in design:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.startswith("    - "):
            def_pins.add(line.split()[1].replace("\\", ""))

labels = set()
for layer_index in merged.layer_indexes():
    if merged.get_info(layer_index).datatype != 25:
        continue
    for shape in merged_top.shapes(layer_index).each():
        if shape.is_text():
            labels.add(shape.text_string)
lines.append("pins       %d in the DEF, %d labelled in the GDS" % (len(def_pins), len(def_pins & labels)))
for pin in sorted(def_pins - labels):
    errors.append("pin %s has no label" % pin)

# without timestamps, so that the same layout gives the same file and its digest can be kept
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(gds, options)

with open(report, "w") as out:
    for line in lines + ["ERROR " + error for error in errors]:
        print(line)
        out.write(line + "\n")
if errors:
    sys.exit(1)
