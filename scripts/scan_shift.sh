#!/bin/bash
# usage: scripts/scan_shift.sh [database] [chain report]
set -eo pipefail

db=${1:-build/mtd/cts/mtd.odb}
chains=${2:-build/mtd/scan/reports/chains.txt}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=$(mktemp -d /tmp/scan_shift.XXXXXX)
trap 'rm -rf "$work"' EXIT

# netlist from the database
echo "read_db $db
write_verilog $work/mtd.v" > "$work/write.tcl"
openroad -no_init -no_splash -exit "$work/write.tcl" > "$work/write.log" 2>&1 || { cat "$work/write.log"; exit 1; }

# the kit's scan flip-flops give way to the testbench's own
awk '/^module sg13g2_sdfrbpq_(1|2) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$cells/sg13g2_stdcell.v" > "$work/cells.v"

# chain lengths from the stitching report
lengths=()
while read -r _ chain length _; do
  lengths+=("+length$chain=$length")
done < <(grep '^chain ' "$chains")
if [ ${#lengths[@]} -ne 8 ]; then
  echo "FAIL  $chains lists ${#lengths[@]} chains, 8 expected"
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s scan_shift_tb \
  "$(dirname "$0")/scan_shift.sv" "$work/mtd.v" "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" 2>&1 | { grep -v "sorry: ifnone" || true; }
vvp -n "$work/sim" "${lengths[@]}" | tee "$work/sim.log"
grep -q "^scan shift: all chains passed" "$work/sim.log"
