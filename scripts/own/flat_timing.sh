#!/usr/bin/env bash
# ==========================================================================
# flat_timing.sh : flat and slice timing sessions, four at once
# ==========================================================================
set -u
views=$1
clocks=$2
out=$3
limit=${FLAT_TIME_LIMIT:-1200}
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log

for file in fmc_top/layout/final.v fmc_slice/layout/final.v \
            fmc_top/parasitics/SS.spef fmc_top/parasitics/TT.spef fmc_top/parasitics/FF.spef \
            fmc_slice/parasitics/SS.spef fmc_slice/parasitics/TT.spef fmc_slice/parasitics/FF.spef; do
  if [ ! -r "$views/$file" ]; then
    echo "FAIL flat-timing: $views/$file is missing"
    exit 1
  fi
done

session() {
  local context=$1 mode=$2 corner=$3
  local name=${context}_${mode}_${corner}
  env CONTEXT=$context MODE=$mode CORNER=$corner SIGNOFF_CORNER=$corner CLOCKS=$clocks \
      INSTANCES="u_slice0 u_slice1 u_slice2 u_slice3" \
      TOP_NETLIST=$views/fmc_top/layout/final.v TOP_SPEF=$views/fmc_top/parasitics/$corner.spef \
      SLICE_NETLIST=$views/fmc_slice/layout/final.v SLICE_SPEF=$views/fmc_slice/parasitics/$corner.spef \
      TOP_SDC=constraints/fmc_top_$mode.sdc SLICE_SDC=constraints/fmc_slice_$mode.sdc \
      RESULT=$out/$name.tsv \
      timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/own/flat_timing.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^PASS flat-timing' "$out/$name.log"; then
    grep '^FAIL' "$out/$name.log" || echo "FAIL flat-timing: $name ended with status $status (timeout $limit s), see $out/$name.log"
    return 1
  fi
  grep -v '^PASS' "$out/$name.log" | grep "^$context $mode $corner:"
}

# The slice sessions give each port's own slack for the rebudget.
sessions="flat:func:SS flat:func:TT flat:func:FF flat:shift:SS flat:shift:TT flat:shift:FF
          slice:func:SS slice:func:TT slice:func:FF slice:shift:SS slice:shift:TT slice:shift:FF"
running=0
for entry in $sessions; do
  IFS=: read -r context mode corner <<< "$entry"
  session "$context" "$mode" "$corner" &
  running=$((running + 1))
  if [ $running -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done

wait

# Statuses of jobs already reaped by wait -n are lost, so each session is
# judged by its log and its result file.
failed=0
for entry in $sessions; do
  IFS=: read -r context mode corner <<< "$entry"
  name=${context}_${mode}_${corner}
  if ! grep -q '^PASS flat-timing' "$out/$name.log" || [ ! -s "$out/$name.tsv" ]; then
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL flat-timing: a session did not finish, logs in $out"
  exit 1
fi

python3 scripts/own/flat_report.py --results "$out" --sdc constraints/fmc_slice_func.sdc \
  --clocks "$clocks" --views "$views" --table "$out/ports.txt"
