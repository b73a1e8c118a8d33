#!/usr/bin/env bash
# ==========================================================================
# readback.sh : every hand-off view read back, four sessions at once
# ==========================================================================
# With the single job 'resolve' (or resolve-LEVEL-MODE-CORNER jobs) it
# runs instead the sessions that resolve the sign-off SDC helper's calls
# for the self-contained SDC files, with the same runner.
set -u
handoff=$1
out=$2
slice_def=$3
top_def=$4
shift 4
limit=${HANDOFF_TIME_LIMIT:-600}
# The sign-off SDC helper, read by the resolve sessions alone, and the
# folder of their records, against which the timing sessions compare.
# Both time with the libraries of the sign-off run in HANDOFF_SIGNOFF.
helper=${HANDOFF_HELPER:-/opt/signoff/sdc.tcl}
resolved=${HANDOFF_RESOLVED:-$handoff/resolved}
signoff=${HANDOFF_SIGNOFF:-}
every() {
  local level mode corner
  for level in fmc_slice fmc_top; do
    for mode in func shift; do
      for corner in SS TT FF; do echo "$1-$level-$mode-$corner"; done
    done
  done
}
jobs=${*:-abstract gds-fmc_slice gds-fmc_top $(every timing)}
[ "$jobs" = resolve ] && jobs=$(every resolve)
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.tsv "$out"/fmc_slice_pins.txt

slice=$handoff/fmc_slice
top=$handoff/fmc_top
declare -A library=([SS]=slow [TT]=typical [FF]=fast)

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
    resolve-* | timing-*)
      # NAME-LEVEL-MODE-CORNER
      local level=${name#*-}
      local corner=${level##*-}
      level=${level%-*}
      local mode=${level##*-}
      level=${level%-*}
      if [ -z "$signoff" ]; then
        echo "FAIL handoff-$name: HANDOFF_SIGNOFF is not set, so the sign-off libraries are not known"
        return 1
      fi
      local common="LEVEL=$level MODE=$mode CORNER=$corner NETLIST=$handoff/$level/$level.v LIBERTY_COPIES=$signoff/$level/liberty
                    SPEF=$handoff/$level/${level}_$corner.spef SLICE_LIBERTY=$slice/fmc_slice_${library[$corner]}.lib"
      if [[ $name == resolve-* ]]; then
        # The project SDC with the helper, in OpenROAD as sign-off reads it.
        timeout "$limit" env $common SDC=constraints/${level}_$mode.sdc HELPER=$helper \
            SLICE_LEF=$slice/fmc_slice.lef OUT=$out/${level}_${mode}_$corner.tsv \
            openroad -threads 1 -no_init -no_splash -exit scripts/handoff/resolve.tcl
      else
        timeout "$limit" env $common SDC=$handoff/$level/${level}_${mode}_$corner.sdc PINS=$out/fmc_slice_pins.txt \
            REFERENCE=$resolved/${level}_${mode}_$corner.tsv PORTS_OUT=$out/${level}_${mode}_$corner.ports.tsv \
            sta -no_init -no_splash -threads 1 -exit scripts/handoff/timing.tcl
      fi ;;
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
echo "PASS handoff $([[ $jobs == resolve-* ]] && echo resolve || echo read-back): $(wc -l < "$out/summary.tsv") sessions"
