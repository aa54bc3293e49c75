#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/negative.sh: the reset check on a bad input must fail
# -----------------------------------------------------------------------------
# usage: tests/reset/negative.sh [irq|spare] [ddm|ddm64]
#   irq    the product's RTL with the driver of irq cut: the check must name irq;
#   spare  the product's routed base netlist with the first clk spare flip-flop's RESET_B
#          on the pclk reset tree (tests/reset/spare_bad.py): the check must name that
#          spare.
set -uo pipefail
cd "$(dirname "$0")/../.."

CASE=${1:-irq}
PRODUCT=${2:-ddm}
OUT=build/own/negative
case "$CASE" in
  irq) NAME=reset ;;
  spare) NAME=reset-spare ;;
  *) echo "usage: tests/reset/negative.sh [irq|spare] [ddm|ddm64]" >&2; exit 2 ;;
esac
case "$PRODUCT" in
  ddm) PREFIX="" ;;
  ddm64) PREFIX=ddm64_; NAME=$NAME-ddm64 ;;
  *) echo "usage: tests/reset/negative.sh [irq|spare] [ddm|ddm64]" >&2; exit 2 ;;
esac
export DDM_PRODUCT=$PRODUCT DDM_BUILD=$(pwd)/build/$PRODUCT
WORK=$OUT/$NAME
RESULT=$OUT/$NAME.txt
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

# bad input and the check on it
if [ "$CASE" = irq ]; then
  PORT=irq
  if ! python3 tests/reset/cut_output.py rtl/ddm.v "$PORT" "$WORK/ddm_${PORT}_cut.v" > "$WORK/cut.log" 2>&1; then
    verdict "FAIL negative-$NAME: the bad input could not be made: $(tail -1 "$WORK/cut.log")"
  fi
  bash tests/reset/run.sh ${PREFIX}rtl "$WORK/check.txt" "$WORK/ddm_${PORT}_cut.v" > "$WORK/run.log" 2>&1
  code=$?
  WHAT="RTL${PREFIX:+ of $PRODUCT} with the driver of $PORT cut"
  PATTERN="^FAIL reset ${PREFIX}rtl: unknown after reset: (.* )?$PORT( |$)"
else
  DATABASE=$(pwd)/build/$PRODUCT/base/final.odb
  [ -n "${DDM_PNR:-}" ] || verdict "FAIL negative-$NAME: DDM_PNR is not set (tools/tools.mk exports it under make)"
  mapfile -t LIBERTY < <(echo 'source flow/config.tcl; puts [join $ddm_lib_slow \n]' | tclsh)
  if ! DDM_CHECKPOINT=$DATABASE DDM_NETLIST=$(pwd)/$WORK/layout.v $DDM_PNR flow/write_netlist.tcl > "$WORK/cut.log" 2>&1 \
      || ! python3 tests/reset/spare_bad.py "$WORK/layout.v" "$WORK/bad.v" -- "${LIBERTY[@]}" >> "$WORK/cut.log" 2>&1; then
    verdict "FAIL negative-$NAME: the bad input could not be made: $(tail -1 "$WORK/cut.log")"
  fi
  VICTIM=$(sed -n 's/^spare_bad: RESET_B of \([^ ]*\) .*/\1/p' "$WORK/cut.log")
  [ -n "$VICTIM" ] || verdict "FAIL negative-$NAME: the bad input names no spare flip-flop: $(tail -1 "$WORK/cut.log")"
  bash tests/reset/run.sh ${PREFIX}base "$WORK/check.txt" "$WORK/bad.v" > "$WORK/run.log" 2>&1
  code=$?
  WHAT="$(sed -n 's/^spare_bad: //p' "$WORK/cut.log")"
  PATTERN="^FAIL reset ${PREFIX}base: .*spare flip-flops wrong after reset: (.* )?$VICTIM( |$)"
fi
line=$(head -1 "$WORK/check.txt" 2>/dev/null)
if [ "$code" -eq 0 ]; then
  verdict "FAIL negative-$NAME: the check passed on the bad input ($WHAT): $line"
fi
if ! echo "$line" | grep -q -E "$PATTERN"; then
  verdict "FAIL negative-$NAME: the check failed without the expected finding: ${line:-no result line}"
fi
verdict "PASS negative-$NAME: the check failed as expected ($WHAT): $line"
