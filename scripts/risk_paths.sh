#!/bin/bash
# usage: scripts/risk_paths.sh database parasitics_folder output_folder
set -o pipefail

db=${1:?database}
spef_dir=${2:?folder of SPEF files}
out=${3:?output folder}
mkdir -p "$out"

declare -A spef=([slow]=slow_1p08V_125C.spef [typ]=typ_1p20V_25C.spef [fast]=fast_1p32V_m40C.spef)
failed=0
for mode in func shift; do
  for corner in slow typ fast; do
    if ! CORNER=$corner MODE=$mode RISK_DB=$db RISK_SPEF=$spef_dir/${spef[$corner]} RISK_TABLE=$out/${mode}_$corner.txt \
        openroad -no_init -no_splash -threads 1 -exit scripts/risk_paths.tcl > "$out/${mode}_$corner.log" 2>&1; then
      echo "risk paths: $mode at the $corner corner failed, see $out/${mode}_$corner.log"
      grep "^FAIL" "$out/${mode}_$corner.log" || tail -n 20 "$out/${mode}_$corner.log"
      failed=1
      continue
    fi
    cat "$out/${mode}_$corner.txt"
    echo
  done
done

if [ $failed -ne 0 ]; then
  echo "risk paths: FAIL"
  exit 1
fi
echo "risk paths: tables in $out"
