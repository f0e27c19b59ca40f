#!/usr/bin/env bash
set -euo pipefail

mode=${1:-}
case "$mode" in
  survivor)
    edit=survivor_96.sed
    changed=3
    tasks="survivor reach"
    ;;
  check)
    edit=retry_reset_one.sed
    changed=2
    tasks="check"
    ;;
  free_reads)
    edit=survivor_96.sed
    changed=3
    tasks="free_reads"
    ;;
  *)
    echo "usage: $0 survivor|check|free_reads" >&2
    exit 2
    ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/formal
out=$root/build/formal_retry/$mode
rm -rf "$out"
mkdir -p "$out"

# mutated copy of the ring, renamed so that both copies can be read together
mutant=$out/capture_ring_mutant.sv
sed -f "$cases/$edit" "$root/rtl/capture_ring.sv" > "$mutant"
count=$( (diff "$root/rtl/capture_ring.sv" "$mutant" || true) | grep -c '^>' || true)
if [ "$count" -ne "$changed" ]; then
  echo "prove_retry_reset $mode: ERROR, $edit changed $count lines of rtl/capture_ring.sv where $changed were expected"
  exit 2
fi

export REPO_ROOT=$root
export RETRY_MUTANT=$mutant
export TMPDIR=/tmp

result=0
summary=""
for task in $tasks; do
  start=$(date +%s)
  timeout 900 sby -f -d "$out/$task" "$cases/retry_reset.sby" "$task" > "$out/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  status=ERROR
  if [ -f "$out/$task/status" ]; then
    status=$(cut -d' ' -f1 "$out/$task/status")
  fi
  grep -E 'summary: (engine|successful|counterexample|  failed|  reached)' "$out/$task.log" | sed 's/^SBY [0-9:]* //' || true
  summary="$summary $task=$status (${seconds} s)"
  if [ "$status" != PASS ]; then
    result=1
  fi
done

if [ "$result" -eq 0 ]; then
  echo "prove_retry_reset $mode: PASS,$summary"
else
  echo "prove_retry_reset $mode: FAIL,$summary"
fi
exit "$result"
