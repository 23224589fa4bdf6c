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
rm -rf "$out/windows" "$out/extra.lyrdb" "$out/summary.txt"
mkdir -p "$out/windows"
python=${PYTHON_EXE:-python3}
helper=$(dirname "$(realpath "$0")")/drc_windows.py

# On the whole die the deck had not finished after 2 h 47 min flat on one core, nor after
# 2 h 44 min deep on three threads, so it runs unchanged on vertical strips in parallel.
jobs=${DRC_JOBS:-8}
windows=${DRC_WINDOWS:-$jobs}
threads=${DRC_THREADS:-1}
mode=${DRC_MODE:-deep}
limit=${DRC_TIMEOUT:-3600}
for value in "$jobs" "$windows" "$threads" "$limit"; do
  if ! [ "$value" -gt 0 ] 2>/dev/null; then
    echo "FAIL  drc extra: DRC_JOBS, DRC_WINDOWS, DRC_THREADS and DRC_TIMEOUT take whole numbers above 0"
    exit 1
  fi
done
if [ "$mode" != deep ] && [ "$mode" != flat ]; then
  echo "FAIL  drc extra: DRC_MODE is deep or flat, not $mode"
  exit 1
fi
start=$(date +%s)

# The halo is 30 um, as Slt.c opens metal by 15 um from each side and LU.a grows ties 20 um
# through NWell, the furthest reaches of the rules on the layers that a block holds.
halo=30
if ! nice "$python" "$helper" clip "$gds" "$top" "$windows" "$halo" "$out/windows" \
    > "$out/windows/names.txt" 2> "$out/windows/clip.log"; then
  cat "$out/windows/clip.log"
  echo "FAIL  drc extra: $gds could not be cut into windows" | tee "$out/summary.txt"
  exit 1
fi

# at most $jobs deck runs at a time
run_window() {
  timeout --kill-after=60 "$limit" nice klayout -b -r "$deck" -rd input="$out/windows/$1.gds" \
    -rd topcell="$1" -rd report="$out/windows/$1.lyrdb" -rd run_mode="$mode" -rd threads="$threads" \
    -rd no_recommended=false -rd log=/dev/null > "$out/windows/$1.log" 2>&1
  echo $? > "$out/windows/$1.status"
}
while read -r name; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_window "$name" &
done < "$out/windows/names.txt"
wait
seconds=$(( $(date +%s) - start ))

# every window must end with the deck's last line and a report
failed=0
while read -r name; do
  status=$(cat "$out/windows/$name.status" 2>/dev/null || echo none)
  reason=
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    reason="stopped after $limit s"
  elif [ "$status" != 0 ]; then
    reason="exit $status"
  elif ! grep -q "DRC run for maximum ruleSet completed" "$out/windows/$name.log"; then
    reason="no completion line"
  elif [ ! -s "$out/windows/$name.lyrdb" ]; then
    reason="no report"
  fi
  if [ -n "$reason" ]; then
    tail -n 5 "$out/windows/$name.log"
    echo "FAIL  drc extra: window $name did not run to its end ($reason), see $out/windows/$name.log" \
      | tee -a "$out/summary.txt"
    failed=1
  fi
done < "$out/windows/names.txt"
if [ "$(wc -l < "$out/windows/names.txt")" != "$windows" ]; then
  echo "FAIL  drc extra: $windows windows were asked for, see $out/windows/names.txt" \
    | tee -a "$out/summary.txt"
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi

# markers by rule, and how many lie inside the outline of a kit SRAM
echo "deck $deck, run_mode=$mode, threads=$threads, $windows windows, at most $jobs runs at a time" \
  | tee "$out/summary.txt"
"$python" "$helper" merge "$out/windows" "$out/extra.lyrdb" "$seconds" | tee -a "$out/summary.txt"
status=$?
if ! tail -n 1 "$out/summary.txt" | grep -q "^\(PASS\|FAIL\)  drc extra"; then
  echo "FAIL  drc extra: the window reports could not be merged" | tee -a "$out/summary.txt"
  exit 1
fi
exit $status
