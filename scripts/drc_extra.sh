#!/bin/bash
# usage: scripts/drc_extra.sh layout.gds output_folder [top cell]
set -o pipefail

gds=${1:?layout}
out=${2:?output folder}
top=${3:-mtd}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
if [ ! -f "$gds" ] || [ ! -f "$deck" ]; then
  echo "FAIL  drc extra: $gds or $deck is missing"
  exit 1
fi
mkdir -p "$out"
# the deck resolves a relative report path against the layout's folder
out=$(realpath "$out")
gds=$(realpath "$gds")
rm -f "$out/extra.lyrdb" "$out/summary.txt"

# The kit's extra rules in the deck's hierarchical (deep) mode: flat and on one core, as sign-off
# runs them, the deck had not finished after 2 h 47 min on this die. The rules are the same.
threads=${DRC_THREADS:-4}
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/extra.lyrdb" \
  -rd run_mode=deep -rd threads="$threads" -rd no_recommended=false -rd log=/dev/null > "$out/extra.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || ! grep -q "maximum ruleSet completed" "$out/extra.log" || [ ! -f "$out/extra.lyrdb" ]; then
  tail -n 20 "$out/extra.log"
  echo "FAIL  drc extra: the deck did not run to its end (exit $status), see $out/extra.log"
  exit 1
fi

# markers by rule, and how many lie inside the outline of a kit SRAM
"${PYTHON_EXE:-python3}" - "$gds" "$top" "$out/extra.lyrdb" "$seconds" <<'EOF' | tee "$out/summary.txt"
import sys
import klayout.db as db
import klayout.rdb as rdb

gds, top, report, seconds = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
macros = [inst.dbbox() for inst in cell.each_inst() if inst.cell.name.startswith("RM_IHPSG13")]

results = rdb.ReportDatabase("extra")
results.load(report)
counts = {}
for item in results.each_item():
    category = results.category_by_id(item.category_id()).name()
    boxes = []
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge", "path"):
            if getattr(value, f"is_{kind}")():
                shape = getattr(value, kind)()
                boxes.append(shape if kind == "box" else shape.bbox())
                break
    inside = bool(boxes) and all(any(macro.contains(box.p1) and macro.contains(box.p2) for macro in macros) for box in boxes)
    total, in_macros = counts.get(category, (0, 0))
    counts[category] = (total + 1, in_macros + inside)

print(f"kit extra rules on {gds} ({top}), {len(macros)} SRAM instances, {seconds} s")
print(f"{'rule':<24}{'markers':>10}{'inside an SRAM':>16}")
for category in sorted(counts):
    total, in_macros = counts[category]
    print(f"{category:<24}{total:>10}{in_macros:>16}")
markers = sum(total for total, _ in counts.values())
outside = sum(total - in_macros for total, in_macros in counts.values())
verdict = "PASS" if markers == 0 else "FAIL"
print(f"{verdict}  drc extra: {markers} markers, {outside} of them outside the SRAM outlines")
sys.exit(markers > 0)
EOF
