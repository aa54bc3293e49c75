#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/length.sh: resets at their minimum length, RTL
# -----------------------------------------------------------------------------
# usage: tests/reset/length.sh m1|ddm64|m2|ddm64-m2 RESULT.txt [RTL_DIR]
# RTL_DIR: files that stand in for the same-named files of rtl/ (a bad input)
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/reset/length.sh m1|ddm64|m2|ddm64-m2 RESULT.txt [RTL_DIR]" >&2
  exit 2
}

[ $# -ge 2 ] && [ $# -le 3 ] || usage
# ID version byte of each stepping: 2 carries erratum E2 and 3 does not
case "$1" in
  m1) DESIGN=design_m1.json; VERSION=2 ;;
  ddm64) DESIGN=design_ddm64.json; VERSION=2 ;;
  m2) DESIGN=design_m2.json; VERSION=3 ;;
  ddm64-m2) DESIGN=design_ddm64_m2.json; VERSION=3 ;;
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
# Part 0 starts from all X in four states; parts 1 and up from a random state of the
# block, one seed each. Trials are dealt out to the parts in turn.
PARTS=${DDM_RESET_LENGTH_PARTS:-4}
JOBS=${DDM_RESET_LENGTH_JOBS:-4}
read -r -a EXTRA <<< "${DDM_RESET_LENGTH_ARGS:-}"

result() {
  local verdict=$1
  shift
  mkdir -p "$(dirname "$RESULT")"
  {
    echo "$verdict reset-length $NAME: $*"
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
  local label=x
  if [ "$part" -gt 0 ]; then
    start=(--random-start "ddm:$part")
    label=random$part
  fi
  $SIM --top tb_reset_length --out "$WORK/part$part" --netlist --seed 1 --timeout 600 --x-start-until 45000 \
    "${start[@]}" "${DEFINE_OPTIONS[@]}" "${FILES[@]}" tests/reset/tb_reset_length.v \
    "+part=$part" "+parts=$PARTS" "+label=$label" "+version=$VERSION" "${EXTRA[@]}" > "$WORK/part$part.txt" 2>&1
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

# verdict of each part
failures=()
planned=""
trials=0
ran=0
failed=0
frames=0
cut=0
checksums=""
for ((part = 0; part < PARTS; part++)); do
  log=$WORK/part$part/sim.log
  if ! grep -q '^sim: pass' "$WORK/part$part.txt"; then
    failures+=("part $part did not run to its end: $(tail -1 "$WORK/part$part.txt" | cut -c1-160)")
    continue
  fi
  summary=$(grep -m1 '^RLEN_SUMMARY ' "$log")
  if [ -z "$summary" ]; then
    failures+=("part $part printed no summary")
    continue
  fi
  read -r part_trials part_planned part_ran part_failed part_errors part_frames part_cut < <(echo "$summary" | \
    sed -E 's/.*: ([0-9]+) trials of ([0-9]+) planned, ([0-9]+) run, ([0-9]+) failed, ([0-9]+) errors, ([0-9]+) frames compared whole and ([0-9]+) cut.*/\1 \2 \3 \4 \5 \6 \7/')
  case "$part_planned" in
    ''|*[!0-9]*) failures+=("part $part: unreadable summary"); continue ;;
  esac
  [ -z "$planned" ] && planned=$part_planned
  [ "$part_planned" = "$planned" ] || failures+=("part $part planned $part_planned trials, another part $planned")
  trials=$((trials + part_trials))
  ran=$((ran + part_ran))
  failed=$((failed + part_failed))
  frames=$((frames + part_frames))
  cut=$((cut + part_cut))
  [ "$part_ran" = "$part_trials" ] || failures+=("part $part ran $part_ran of its $part_trials trials")
  [ "$part_errors" = 0 ] || failures+=("part $part: $part_errors findings in $part_failed trials")
  checksums="$checksums $(sed -n 's/^RLEN_REF .* checksum \([0-9a-f]*\) .*/\1/p' "$log")"
done
[ -n "$planned" ] && [ "$trials" != "$planned" ] && failures+=("the parts hold $trials trials of $planned planned")
ref_count=$(echo $checksums | tr ' ' '\n' | sort -u | grep -c .)
[ "$ref_count" -le 1 ] || failures+=("the reference runs of the parts differ:$checksums")

# Each transfer's span, from the trials that it ended before the reset fell, must lie
# inside its sweep.
spans=()
for transfer in command event bundle; do
  line=$(cat "$WORK"/part*/sim.log 2> /dev/null | grep "^RLEN_SPAN $transfer from" | \
    awk '{ if (n == 0 || $4 < lo) lo = $4; if (n == 0 || $6 > hi) hi = $6; n += $13; s0 = $16; s1 = $18 }
         END { if (n > 0) printf "%s %s %d %s %s", lo, hi, n, s0, s1 }')
  if [ -z "$line" ]; then
    failures+=("the $transfer transfer never ended before a reset: its span is not known")
    continue
  fi
  read -r lo hi n s0 s1 <<< "$line"
  if awk -v lo="$lo" -v hi="$hi" -v s0="$s0" -v s1="$s1" 'BEGIN { exit !(s0 <= lo && s1 >= hi) }'; then
    spans+=("$transfer $lo to $hi ns (swept $s0 to $s1 ns)")
  else
    failures+=("the $transfer transfer spans $lo to $hi ns, outside its sweep $s0 to $s1 ns")
  fi
done

# Stepping m2: the limits that remain, each seen in a trial at least once
limits=""
if [ "$VERSION" -ge 3 ]; then
  read -r l1 fall_edge1 fall_before refused < <(cat "$WORK"/part*/sim.log 2> /dev/null | grep '^RLEN_LIMITS ' | \
    awk '{ a += $4; b += $7; c += $9; d += $11 } END { printf "%d %d %d %d\n", a, b, c, d }')
  [ "${l1:-0}" -gt 0 ] || failures+=("no STATUS read fell in limit L1")
  [ "${fall_edge1:-0}" -gt 0 ] && [ "${fall_before:-0}" -gt 0 ] || failures+=("no START ended on both sides of rst_n's fall")
  [ "${refused:-0}" -gt 0 ] || failures+=("no write was cut by a reset")
  limits=$(cat << EOF
bounds, in rising pclk edges: edge n after a reset rises or falls is the n-th rising edge of pclk
  after it, and a transfer ends at the edge that ends its access phase
  presetn: a transfer in flight when it falls, or ending at edge 3 or earlier after it rises,
    completes with PSLVERR 1 and no effect, reads 0; from edge 4 every transfer is served
  presetn: a CTRL write with START or STOP ending at edge 4 completes with PSLVERR 1 and no
    effect; from edge 5 it is served
  L1: a STATUS read ending at edge 4 or 5 after presetn rises reads RUNNING 0; from edge 6
    RUNNING is true ($l1 reads at edge 4 or 5 while running)
  rst_n: a START or STOP ending from edge 1 after the fall to edge 2 after the rise (edge 3
    when the clk synchronizer releases after edge 1) completes with PSLVERR 1 and no effect
    ($fall_edge1 STARTs ending at edge 1); one that ended before the fall and is still crossing
    is cleared: CMD_PENDING reads 0 from a read ending at edge 5 after the fall, and no run
    starts or stops ($fall_before STARTs ending at one of the three edges before the fall)
  $refused START and APPLY writes cut by presetn or both, or START writes cut by rst_n,
    completed with PSLVERR 1
EOF
)
fi

lengths=$(grep -h -m1 '^RLEN_SUMMARY ' "$WORK"/part0/sim.log 2> /dev/null | sed -E 's/.*lengths (.*), step (.*) ns$/\1, step \2 ns/')
{
  echo "source: $SOURCE"
  echo "bench: tests/reset/tb_reset_length.v, clk 8.4268 ns, pclk 20 ns; $PARTS parts: part 0 from an all-X"
  echo "  state in four states, parts 1 to $((PARTS - 1)) from a random state of ddm (seeds 1 to $((PARTS - 1)))"
  echo "lengths: $lengths"
  echo "transfers (from each reference time): ${spans[*]:-none measured}"
  echo "reference map checksums:$checksums"
  echo "trials: $trials of ${planned:-?} planned, $failed failed; frames compared whole $frames, cut by rst_n $cut"
  [ -n "$limits" ] && echo "$limits"
  grep -h '^RLEN_FAIL ' "$WORK"/part*/sim.log 2> /dev/null | head -40
  echo "run time: $(( $(date +%s) - started )) s"
} > "$WORK/detail.txt"

if [ "${#failures[@]}" -eq 0 ] && [ "$VERSION" -ge 3 ]; then
  result PASS "$trials resets at their minimum length ($lengths) in every cycle of a command, an event and a bundle transfer, from an all-X and $((PARTS - 1)) random start states; after each, the accesses as stepping m2 specifies them with no erratum excepted, limit L1 at its bound, no unknown control output, no false event, the next map equal to the reference run's"
fi
if [ "${#failures[@]}" -eq 0 ]; then
  result PASS "$trials resets at their minimum length ($lengths) in every cycle of a command, an event and a bundle transfer, from an all-X and $((PARTS - 1)) random start states; after each, the accesses as the interface gives, no unknown control output, no false event, the next map equal to the reference run's"
fi
first=$(grep -h -m1 '^RLEN_FAIL trial ' "$WORK"/part*/sim.log 2> /dev/null | head -1 | sed 's/^RLEN_FAIL //')
result FAIL "$(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')${first:+; first: $first}"
