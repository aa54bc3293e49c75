#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/scan/negative.sh: the scan flush test with one link cut
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

REV=${1:-base}
STEPPING=
case "$REV" in
  base) NAME=scan; PRODUCT=ddm ;;
  base_lp) NAME=scan-lp; PRODUCT=ddm; STEPPING=lp ;;
  ddm64_base) NAME=scan-ddm64; PRODUCT=ddm64 ;;
  *) echo "usage: tests/scan/negative.sh [base|base_lp|ddm64_base]" >&2; exit 2 ;;
esac
LEVEL=$PRODUCT${STEPPING:+_$STEPPING}
export DDM_PRODUCT=$PRODUCT DDM_STEPPING=$STEPPING DDM_BUILD=$(pwd)/build/$LEVEL
OUT=build/own/negative
WORK=$OUT/$NAME
RESULT=$OUT/$NAME.txt
LAYOUT=$(pwd)/build/$LEVEL/base/final.odb
CHAIN=3
rm -rf "$WORK"
mkdir -p "$WORK"

verdict() {
  echo "$1" > "$RESULT"
  for file in "$WORK/cut.log" "$WORK/check.txt"; do
    [ -f "$file" ] && sed 's/^/  /' "$file" >> "$RESULT"
  done
  head -1 "$RESULT"
  case "$1" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

# bad input
[ -f "$LAYOUT" ] || verdict "FAIL negative-$NAME: no layout $LAYOUT (run the flow first)"
[ -n "${DDM_PNR:-}" ] || verdict "FAIL negative-$NAME: DDM_PNR is not set (tools/tools.mk exports it under make)"
if ! DDM_CHECKPOINT=$LAYOUT DDM_NETLIST=$WORK/netlist.v $DDM_PNR flow/write_netlist.tcl \
    > "$WORK/write_netlist.log" 2>&1; then
  verdict "FAIL negative-$NAME: the netlist of $LAYOUT could not be written"
fi
mapfile -t LIBERTY < <(echo 'source flow/config.tcl; puts [join $ddm_lib_slow \n]' | tclsh)
if ! python3 tests/scan/cut_link.py "$WORK/netlist.v" "$CHAIN" "$WORK/netlist_cut.v" -- "${LIBERTY[@]}" \
    > "$WORK/cut.log" 2>&1; then
  verdict "FAIL negative-$NAME: the bad input could not be made: $(tail -1 "$WORK/cut.log")"
fi

# the check on it
bash tests/scan/run.sh "$REV" "$WORK/check.txt" "$WORK/netlist_cut.v" > "$WORK/run.log" 2>&1
code=$?
line=$(head -1 "$WORK/check.txt" 2>/dev/null)
if [ "$code" -eq 0 ]; then
  verdict "FAIL negative-$NAME: the test passed on a netlist with chain $CHAIN cut: $line"
fi
if ! echo "$line" | grep -q -E "^FAIL scan $REV: .*chains failing the flush: $CHAIN;"; then
  verdict "FAIL negative-$NAME: the test failed without naming chain $CHAIN alone: ${line:-no result line}"
fi
verdict "PASS negative-$NAME: the check failed as expected: $line"
