#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/e2.sh: APB transfers and commands around each reset
# -----------------------------------------------------------------------------
# usage: tests/reset/e2.sh m2|ddm64-m2|m1|ddm64 RESULT.txt [RTL_DIR]
# m2 and ddm64-m2 are held to the stepping m2 specification. m1 and ddm64 run the same
# cases as the reproduction of erratum E2: they pass only when the cases fail as the
# erratum states. RTL_DIR: files that stand in for the same-named files of rtl/.
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/reset/e2.sh m2|ddm64-m2|m1|ddm64 RESULT.txt [RTL_DIR]" >&2
  exit 2
}

[ $# -ge 2 ] && [ $# -le 3 ] || usage
case "$1" in
  m2) DESIGN=design_m2.json; VERSION=3; RULE=m2 ;;
  ddm64-m2) DESIGN=design_ddm64_m2.json; VERSION=3; RULE=m2 ;;
  m1) DESIGN=design_m1.json; VERSION=2; RULE=e2 ;;
  ddm64) DESIGN=design_ddm64.json; VERSION=2; RULE=e2 ;;
  *) usage ;;
esac
NAME=$1
RESULT=$(realpath -m "$2")
# the work folder is the result without .txt, and is emptied first
case "$RESULT" in
  *.txt) ;;
  *) usage ;;
esac
RTL_DIR=${3:-}
WORK=${RESULT%.txt}
SIM=${DDM_SIM:-bash tools/sim.sh}
# Part 0 starts from all X in four states, the others from a random state of the block.
PARTS=${DDM_E2_PARTS:-3}
JOBS=${DDM_E2_JOBS:-3}
if [ "$RULE" = m2 ]; then
  WHAT="e2 $NAME"
else
  WHAT="errata-e2 $NAME"
fi

result() {
  local verdict=$1
  shift
  mkdir -p "$(dirname "$RESULT")"
  {
    echo "$verdict $WHAT: $*"
    [ -f "$WORK/detail.txt" ] && cat "$WORK/detail.txt"
  } > "$RESULT"
  head -1 "$RESULT"
  [ "$verdict" = PASS ]
  exit $?
}

rm -rf "$WORK"
mkdir -p "$WORK"
started=$(date +%s)

# design files, with the bad input's files in place
mapfile -t FILES < <(tclsh flow/design_files.tcl $DESIGN files)
[ "${#FILES[@]}" -gt 0 ] || result FAIL "$DESIGN names no RTL file"
mapfile -t DEFINES < <(tclsh flow/design_files.tcl $DESIGN defines 2> /dev/null)
declare -a DEFINE_OPTIONS=()
for define in "${DEFINES[@]}"; do
  DEFINE_OPTIONS+=(-D "$define")
done
SOURCE="RTL of $DESIGN${DEFINES[0]:+ (defines ${DEFINES[*]})}"
if [ -n "$RTL_DIR" ]; then
  [ -d "$RTL_DIR" ] || result FAIL "no folder $RTL_DIR"
  replaced=()
  for i in "${!FILES[@]}"; do
    if [ -f "$RTL_DIR/$(basename "${FILES[$i]}")" ]; then
      FILES[$i]=$RTL_DIR/$(basename "${FILES[$i]}")
      replaced+=("$(basename "${FILES[$i]}")")
    fi
  done
  [ "${#replaced[@]}" -gt 0 ] || result FAIL "$RTL_DIR holds no file of $DESIGN"
  SOURCE="$SOURCE with ${replaced[*]} from $RTL_DIR"
fi

# the parts, side by side
run_part() {
  local part=$1
  local start=()
  if [ "$part" -gt 0 ]; then
    start=(--random-start "ddm:$part")
  fi
  $SIM --top e2_bench --out "$WORK/part$part" --netlist --seed 1 --timeout 600 --x-start-until 45000 \
    "${start[@]}" "${DEFINE_OPTIONS[@]}" "${FILES[@]}" tests/reset/e2_bench.v \
    "+part=$part" "+parts=$PARTS" "+version=$VERSION" > "$WORK/part$part.txt" 2>&1
}

running=0
for ((part = 0; part < PARTS; part++)); do
  run_part "$part" &
  running=$((running + 1))
  if [ "$running" -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failures=()
for ((part = 0; part < PARTS; part++)); do
  if ! grep -q '^sim: pass' "$WORK/part$part.txt"; then
    failures+=("part $part did not run to its end: $(tail -1 "$WORK/part$part.txt" | cut -c1-160)")
  elif ! grep -q '^E2_SUMMARY .* 0 errors$' "$WORK/part$part/sim.log"; then
    failures+=("part $part: $(grep -m1 -E '^E2_(FAIL|SUMMARY)' "$WORK/part$part/sim.log")")
  fi
done

# the outcomes against the rule
python3 tests/reset/e2_check.py "$RULE" "$WORK"/part*/sim.log > "$WORK/check.txt" 2>&1
checked=$?
{
  echo "source: $SOURCE"
  echo "bench: tests/reset/e2_bench.v, clk 8.4268 ns, pclk 20 ns; rst_n 80 ns, presetn 20 ns, both 20 ns and"
  echo "  presetn once 1200 ns; $PARTS parts, part 0 from an all-X state, the others from a random state"
  if [ "$RULE" = m2 ]; then
    echo "rule: stepping m2 (doc/interface.rst, recovery after a reset), no erratum excepted"
  else
    echo "rule: erratum E2 of the released steppings (doc/integration.rst, section 14.2); the"
    echo "  cases must fail the stepping m2 specification as the erratum states"
  fi
  cat "$WORK/check.txt"
  echo "run time: $(( $(date +%s) - started )) s"
} > "$WORK/detail.txt"

if [ "${#failures[@]}" -gt 0 ]; then
  result FAIL "$(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')"
fi
if [ "$checked" -ne 0 ]; then
  result FAIL "$(grep -m1 '^FAIL' "$WORK/check.txt")$(grep -m1 '^finding: ' "$WORK/check.txt" | sed 's/^finding: /; first: /')"
fi
cases=$(sed -n 's/^cases: \([0-9]*\) of.*/\1/p' "$WORK/check.txt")
if [ "$RULE" = m2 ]; then
  result PASS "$cases cases, every one with the outcome of the stepping m2 specification: transfers set up while the register block is in reset refused with PSLVERR, START and STOP refused while clk_up is 0 and from the first pclk edge after rst_n falls, limit L1 at its bound, presetn held 1200 ns without a hang"
fi
result PASS "$cases cases fail the stepping m2 specification exactly as erratum E2 states: $(grep -m1 '^cases that fail' "$WORK/check.txt" | sed 's/^cases that fail the m2 specification: //') findings, transfers in and just after reset completed with PSLVERR 0 unserved, START and STOP dropped without PSLVERR"
