#!/bin/bash
# ==========================================================================
# expect.sh : run one simulation and judge its outcome
# ==========================================================================
# expect.sh pass|fail LOG PASS_LINE COMMAND...
# A run passes on a zero exit with PASS_LINE as its last verdict line. A run
# that must fail has to print an error, so that a crash or a build failure
# is never taken for a caught fault.
set -u
want=$1
log=$2
pass_line=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
verdict=$(grep -E '^(TEST|BENCH) (PASS|FAIL)' "$log" | tail -1)
echo "$log: exit $status, ${verdict:-no verdict}"

if [ "$want" = pass ]; then
  [ $status -eq 0 ] && [ "$verdict" = "$pass_line" ] && exit 0
  grep -m 5 -E 'ERROR|error' "$log"
  exit 1
fi

if [ "$verdict" != "$pass_line" ] && grep -q -E '^ERROR cycle' "$log"; then
  grep -m 1 -E '^ERROR cycle' "$log"
  exit 0
fi
echo "$log: expected a caught fault"
exit 1
