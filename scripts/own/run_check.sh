#!/usr/bin/env bash
# ==========================================================================
# run_check.sh : one command under a time limit, judged by its log
# ==========================================================================
set -u
name=$1
log=$2
expected=$3
limit=$4
shift 4
mkdir -p "$(dirname "$log")"
timeout "$limit" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "FAIL $name: stopped after $limit s, see $log"
  exit 1
fi
grep -E '^(PASS|FAIL|FATAL)|mismatches|first unknown|samples,' "$log" | grep -v '^PASS' | sed 's/^FATAL: [^ ]* /FATAL /'
if [ $status -ne 0 ] || ! grep -q "$expected" "$log"; then
  echo "FAIL $name: exit status $status, see $log"
  exit 1
fi
grep "$expected" "$log"
