#!/bin/bash
# ==========================================================================
# expect_proof.sh : run one proof and judge its outcome
# ==========================================================================
# expect_proof.sh pass|fail LOG PATTERN COMMAND...
# A proof passes on a zero exit with PATTERN in its log. A proof that must
# fail has to end nonzero with PATTERN in its log, which names the broken
# copy, so that a crash, a time-out or an undecided proof is never taken
# for a caught fault.
set -u
want=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "${PROOF_TIME_LIMIT:-900}" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
found=no
grep -q -E -- "$pattern" "$log" && found=yes
echo "$log: exit $status, pattern $found, ${seconds} s"

if [ "$want" = pass ] && [ $status -eq 0 ] && [ $found = yes ]; then
  exit 0
fi
if [ "$want" = fail ] && [ $status -ne 0 ] && [ $status -ne 124 ] && [ $found = yes ]; then
  grep -m 1 -E -- "$pattern" "$log"
  exit 0
fi

[ $status -eq 124 ] && echo "$log: time limit reached"
grep -m 5 -E 'ERROR|DONE' "$log"
echo "$log: expected a $want"
exit 1
