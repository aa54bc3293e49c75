#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/layout/run_check.sh: runs one own check, keeps its result file
# -----------------------------------------------------------------------------
#   run_check.sh RESULT "CHECK REV" COMMAND [ARGS...]
set -u
if [ $# -lt 3 ]; then
  echo "usage: run_check.sh RESULT \"CHECK REV\" COMMAND [ARGS...]" >&2
  exit 2
fi
result=$1
label=$2
shift 2
log=${result%.txt}.log
mkdir -p "$(dirname "$result")"
rm -f "$result"

# run, timed
start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

# A missing or unreadable result line, or an exit that disagrees with it, is a failure.
first=""
if [ -s "$result" ]; then
  first=$(head -1 "$result")
fi
case "$first" in
  "PASS $label: "*)
    if [ $status -ne 0 ]; then
      { echo "FAIL $label: the check exited $status after a PASS line: see $log"; cat "$result"; } > "$result.tmp"
      mv "$result.tmp" "$result"
    fi
    ;;
  "FAIL $label: "*)
    ;;
  *)
    { echo "FAIL $label: the check could not run (exit $status, no result line): see $log"; tail -15 "$log"; } > "$result"
    ;;
esac
echo "run time $seconds s: $*" >> "$result"
head -1 "$result"
echo "  ($seconds s; $result)"
case "$(head -1 "$result")" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
