#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/negative.sh: the reset check on RTL with irq cut
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=build/own/negative
WORK=$OUT/reset
RESULT=$OUT/reset.txt
PORT=irq
rm -rf "$WORK"
mkdir -p "$WORK"

verdict() {
  echo "$1" > "$RESULT"
  [ -f "$WORK/check.txt" ] && sed 's/^/  /' "$WORK/check.txt" >> "$RESULT"
  head -1 "$RESULT"
  case "$1" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

# bad input
if ! python3 tests/reset/cut_output.py rtl/ddm.v "$PORT" "$WORK/ddm_${PORT}_cut.v" > "$WORK/cut.log" 2>&1; then
  verdict "FAIL negative-reset: the bad input could not be made: $(tail -1 "$WORK/cut.log")"
fi

# the check on it
bash tests/reset/run.sh rtl "$WORK/check.txt" "$WORK/ddm_${PORT}_cut.v" > "$WORK/run.log" 2>&1
code=$?
line=$(head -1 "$WORK/check.txt" 2>/dev/null)
if [ "$code" -eq 0 ]; then
  verdict "FAIL negative-reset: the check passed on RTL with the driver of $PORT cut: $line"
fi
if ! echo "$line" | grep -q -E "^FAIL reset rtl: unknown after reset: (.* )?$PORT( |$)"; then
  verdict "FAIL negative-reset: the check failed without naming $PORT: ${line:-no result line}"
fi
verdict "PASS negative-reset: the check failed as expected: $line"
