#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/scan/run.sh: scan flush test of a routed ddm netlist
# -----------------------------------------------------------------------------
# usage: tests/scan/run.sh base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2 RESULT.txt [LAYOUT_OR_NETLIST]
set -uo pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/scan/run.sh base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2 RESULT.txt [LAYOUT_OR_NETLIST]" >&2
  exit 2
fi
REV=$1
case "$REV" in
  base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2) ;;
  *) echo "usage: tests/scan/run.sh base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2 RESULT.txt [LAYOUT_OR_NETLIST]" >&2; exit 2 ;;
esac
RESULT=$(realpath -m "$2")

# product, build folder and stitching record (stepping lp has its own)
STEPPING=
case "$REV" in
  ddm64_*) PRODUCT=ddm64; RECORD=$ROOT/runs/ddm64/scan_chains.txt ;;
  *_lp) PRODUCT=ddm; STEPPING=lp; RECORD=$ROOT/runs/lp/scan_chains.txt ;;
  *) PRODUCT=ddm; RECORD=$ROOT/runs/scan_chains.txt ;;
esac
LEVEL=$PRODUCT${STEPPING:+_$STEPPING}
export DDM_PRODUCT=$PRODUCT DDM_STEPPING=$STEPPING DDM_BUILD=$ROOT/build/$LEVEL
VARIANT=${REV#ddm64_}
INPUT=${3:-$ROOT/build/$LEVEL/${VARIANT%_lp}/final.odb}
WORK=${RESULT%.txt}
SIM=${DDM_SIM:-bash tools/sim.sh}
SEED=${SCAN_SEED:-1}

declare -a STEPS=()
now() {
  date +%s.%N
}
since() {
  awk -v end="$(now)" -v start="$1" 'BEGIN { printf "%.1f", end - start }'
}
step_time() {
  STEPS+=("$(printf '  %-36s %8s' "$1" "$2")")
}

# result file
result() {
  local verdict=$1
  shift
  mkdir -p "$(dirname "$RESULT")"
  {
    echo "$verdict scan $REV: $*"
    echo "input: $INPUT"
    for part in trace check; do
      [ -f "$WORK/$part.txt" ] && { echo; cat "$WORK/$part.txt"; }
    done
    [ -f "$WORK/reason.txt" ] && { echo; cat "$WORK/reason.txt"; }
    if [ "${#STEPS[@]}" -gt 0 ]; then
      echo
      echo "run times (s)"
      printf '%s\n' "${STEPS[@]}"
    fi
  } > "$RESULT"
  head -1 "$RESULT"
  [ "$verdict" = PASS ]
  exit $?
}

rm -rf "$WORK"
mkdir -p "$WORK"
started=$(now)
[ -f "$INPUT" ] || result FAIL "no layout $INPUT (run the flow first)"
INPUT=$(realpath "$INPUT")

# netlist
start=$(now)
case "$INPUT" in
  *.odb|*.def)
    [ -n "${DDM_PNR:-}" ] || result FAIL "DDM_PNR is not set (tools/tools.mk exports it under make)"
    if ! DDM_CHECKPOINT=$INPUT DDM_NETLIST=$WORK/netlist.v \
        $DDM_PNR flow/write_netlist.tcl > "$WORK/write_netlist.log" 2>&1; then
      tail -5 "$WORK/write_netlist.log" > "$WORK/reason.txt"
      result FAIL "the netlist of $INPUT could not be written"
    fi
    ;;
  *.v)
    cp "$INPUT" "$WORK/netlist.v"
    ;;
  *)
    result FAIL "$INPUT is neither .odb, .def nor .v"
    ;;
esac
step_time "write the netlist" "$(since "$start")"

# chains in the netlist
start=$(now)
mapfile -t LIBERTY < <(echo 'source flow/config.tcl; puts [join $ddm_lib_slow \n]' | tclsh)
[ "${#LIBERTY[@]}" -gt 0 ] || result FAIL "flow/config.tcl names no Liberty file"
trace_ok=1
python3 tests/scan/scan_chains.py trace --netlist "$WORK/netlist.v" --liberty "${LIBERTY[@]}" \
  --record "$RECORD" --out "$WORK/chains.json" > "$WORK/trace.txt" 2>&1 || trace_ok=0
step_time "trace the chains" "$(since "$start")"
[ -f "$WORK/chains.json" ] || result FAIL "the trace wrote no chains: $(tail -1 "$WORK/trace.txt")"

# shift simulation
start=$(now)
if ! CYCLES=$(python3 tests/scan/scan_chains.py stimulus --chains "$WORK/chains.json" --record "$RECORD" \
    --out "$WORK/stimulus.txt"); then
  result FAIL "no stimulus could be written"
fi
if ! $SIM --top tb_scan --out "$WORK/sim" --netlist --seed "$SEED" --timeout 900 \
    --expect '^tb_scan: [0-9]+ shift cycles' "$WORK/netlist.v" tests/scan/tb_scan.v \
    "+stimulus=$WORK/stimulus.txt" "+response=$WORK/scan_out.txt" "+cycles=$CYCLES" \
    > "$WORK/reason.txt" 2>&1; then
  step_time "simulate $CYCLES shift cycles" "$(since "$start")"
  result FAIL "the simulation failed: $(tail -1 "$WORK/reason.txt" | cut -c1-160)"
fi
rm -f "$WORK/reason.txt"
step_time "simulate $CYCLES shift cycles" "$(since "$start")"

# flush check
start=$(now)
check_ok=1
python3 tests/scan/scan_chains.py check --chains "$WORK/chains.json" --record "$RECORD" \
  --stimulus "$WORK/stimulus.txt" --response "$WORK/scan_out.txt" > "$WORK/check.txt" 2>&1 || check_ok=0
step_time "check the flush" "$(since "$start")"
step_time "total" "$(since "$started")"

cat "$WORK/trace.txt" "$WORK/check.txt"
passed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$WORK/check.txt")
failed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$WORK/check.txt")
errors=$(grep -c '^ERROR' "$WORK/trace.txt")
flops=$(sed -n 's/^flip-flops: \([0-9]*\),.*on chains: \([0-9]*\)$/\2/p' "$WORK/trace.txt")
spares=$(sed -n 's/^spare flip-flops (spare_\*): [0-9]*, on chains: \([0-9]*\).*$/\1/p' "$WORK/trace.txt")
[ -n "$spares" ] || result FAIL "the trace printed no spare flip-flop count"
[ -n "$passed" ] && [ -n "$failed" ] || result FAIL "the flush check printed no tally"
figures="$passed of 9 chains flushed, $flops flip-flops on chains ($spares of them spare_*), $CYCLES shift cycles, $errors trace errors"
if [ "$trace_ok" -eq 1 ] && [ "$check_ok" -eq 1 ] && [ "$passed" -eq 9 ]; then
  result PASS "$figures"
fi
bad=$(grep -E '^[0-9]+ .*FAIL' "$WORK/check.txt" | awk '{ print $1 }' | xargs)
result FAIL "$figures; chains failing the flush: ${bad:-none}; $(grep -m1 '^ERROR' "$WORK/trace.txt" | cut -c7-140)"
