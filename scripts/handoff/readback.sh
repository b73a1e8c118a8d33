#!/usr/bin/env bash
# ==========================================================================
# readback.sh : every hand-off view read back, four sessions at once
# ==========================================================================
set -u
handoff=$1
out=$2
slice_def=$3
top_def=$4
shift 4
limit=${HANDOFF_TIME_LIMIT:-600}
jobs=${*:-abstract gds-fmc_slice gds-fmc_top timing-fmc_slice-SS timing-fmc_slice-TT timing-fmc_slice-FF \
         timing-fmc_top-SS timing-fmc_top-TT timing-fmc_top-FF}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.tsv "$out"/fmc_slice_pins.txt

slice=$handoff/fmc_slice
top=$handoff/fmc_top
declare -A library=([SS]=slow [TT]=typical [FF]=fast)
declare -A mode=([SS]=func [TT]=shift [FF]=func)

job() {
  local name=$1
  case $name in
    abstract)
      timeout "$limit" env SLICE_LEF=$slice/fmc_slice.lef SLICE_DEF=$slice_def PINS=$out/fmc_slice_pins.txt \
          SLICE_LIBERTY="$slice/fmc_slice_slow.lib $slice/fmc_slice_typical.lib $slice/fmc_slice_fast.lib" \
          TOP_NETLIST=$top/fmc_top.v \
          openroad -threads 1 -no_init -no_splash -exit scripts/handoff/abstract.tcl ;;
    gds-fmc_slice)
      timeout "$limit" "$PYTHON_EXE" scripts/handoff/gds.py --gds $slice/fmc_slice.gds --top fmc_slice --def $slice_def \
          --child fakeram_256x128=8 --total fakeram_256x128=8 ;;
    gds-fmc_top)
      timeout "$limit" "$PYTHON_EXE" scripts/handoff/gds.py --gds $top/fmc_top.gds --top fmc_top --def $top_def \
          --child fmc_slice=4 --child fakeram_256x128=2 --total fmc_slice=4 --total fakeram_256x128=34 \
          --outline fmc_slice=$slice_def --placed fmc_slice ;;
    timing-*)
      local level=${name#timing-}
      local corner=${level##*-}
      level=${level%-*}
      timeout "$limit" env LEVEL=$level CORNER=$corner NETLIST=$handoff/$level/$level.v \
          SPEF=$handoff/$level/${level}_$corner.spef SDC=$handoff/$level/${level}_${mode[$corner]}.sdc \
          SLICE_LIBERTY=$slice/fmc_slice_${library[$corner]}.lib PINS=$out/fmc_slice_pins.txt \
          sta -no_init -no_splash -threads 1 -exit scripts/handoff/timing.tcl ;;
    *)
      echo "FAIL handoff: no read-back named $name"
      return 1 ;;
  esac
}

run() {
  local name=$1
  job "$name" > "$out/$name.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "FAIL handoff-$name: stopped after $limit s" >> "$out/$name.log"
  [ $status -ne 0 ] && ! grep -q '^FAIL' "$out/$name.log" && echo "FAIL handoff-$name: exit status $status" >> "$out/$name.log"
  return 0
}

# The slice timing sessions compare its ports with the pins that the
# abstract session lists, so that session runs first.
running=0
for name in $jobs; do
  if [ "$name" = abstract ]; then
    run abstract
    continue
  fi
  run "$name" &
  running=$((running + 1))
  if [ $running -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Each session is judged by its log alone, since wait -n loses statuses.
failed=0
for name in $jobs; do
  log=$out/$name.log
  verdict=$(grep -E '^(PASS|FAIL) handoff' "$log" | tail -1)
  if [[ $verdict == PASS* ]] && ! grep -q '^FAIL' "$log"; then
    echo "$verdict"
    printf '%s\tPASS\t%s\n' "$name" "${verdict#*: }" >> "$out/summary.tsv"
  else
    grep '^FAIL' "$log" || echo "FAIL handoff-$name: no verdict, see $log"
    printf '%s\tFAIL\t%s\n' "$name" "$(grep -m1 '^FAIL' "$log" | cut -d: -f2- | sed 's/^ //')" >> "$out/summary.tsv"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL handoff: read-back failed, logs in $out"
  exit 1
fi
echo "PASS handoff read-back: $(wc -l < "$out/summary.tsv") sessions"
