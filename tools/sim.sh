#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tools/sim.sh: one four-state simulation with Poppy
# -----------------------------------------------------------------------------

set -uo pipefail

usage() {
  echo "usage: bash tools/sim.sh --top TOP --out DIR [-f LIST] [-D NAME[=VALUE]] [-G NAME=VALUE]" >&2
  echo "       [-I DIR] [+PLUSARG] [--seed N] [--netlist] [--sram] [--threads N]" >&2
  echo "       [--timeout SECONDS] [--expect REGEX] [--end finish|idle] [--x-start-until TIME]" >&2
  echo "       [--random-start MODULE:SEED]" >&2
  echo "       [FILE ...]" >&2
  exit 2
}

fail() {
  echo "sim: FAIL: $*"
  exit 1
}

top=""
out=""
seed=1
threads=1
timeout_s=1200
expect=""
end_kind=finish
x_until=0
netlist=0
sram=0
random_start=""
declare -a sources=()
declare -a options=()
declare -a plusargs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --seed) seed=${2:-}; shift 2 ;;
    --threads) threads=${2:-}; shift 2 ;;
    --timeout) timeout_s=${2:-}; shift 2 ;;
    --expect) expect=${2:-}; shift 2 ;;
    --end) end_kind=${2:-}; shift 2 ;;
    --x-start-until) x_until=${2:-}; shift 2 ;;
    --random-start) random_start=${2:-}; shift 2 ;;
    --netlist) netlist=1; shift ;;
    --sram) sram=1; shift ;;
    -f) [ -f "${2:-}" ] || { echo "sim: no file list ${2:-}" >&2; exit 2; }
        options+=(-f "$2"); shift 2 ;;
    -D) options+=(-D "${2:-}"); shift 2 ;;
    -G) options+=(-G "${2:-}"); shift 2 ;;
    -I) options+=(-I "${2:-}"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    -h|--help) usage ;;
    -*) echo "sim: unknown option $1" >&2; usage ;;
    *) [ -f "$1" ] || { echo "sim: no file $1" >&2; exit 2; }
       sources+=("$1"); shift ;;
  esac
done

[ -n "$top" ] && [ -n "$out" ] || usage
case "$seed$threads$timeout_s$x_until" in
  ''|*[!0-9]*) echo "sim: --seed, --threads, --timeout and --x-start-until take whole numbers" >&2; exit 2 ;;
esac
case "$end_kind" in
  finish|idle) ;;
  *) echo "sim: --end takes finish or idle" >&2; exit 2 ;;
esac
# Random start: every instance of MODULE runs in two states from a start state drawn
# with SEED, instead of from all X.
if [ -n "$random_start" ]; then
  case "${random_start%%:*}:${random_start#*:}" in
    :*|*:|*:*[!0-9]*) echo "sim: --random-start takes MODULE:SEED" >&2; exit 2 ;;
  esac
  options+=("--two-state=random:${random_start#*:}" --two-state-module "${random_start%%:*}" --two-state-fast)
fi
if [ "$threads" -lt 1 ] || [ "$threads" -gt 4 ]; then
  echo "sim: --threads takes 1 to 4" >&2
  exit 2
fi
command -v poppy > /dev/null || { echo "sim: FAIL: poppy is not on PATH"; exit 2; }

# kit models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
declare -a models=()
if [ "$netlist" -eq 1 ]; then
  models+=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
  options+=(-nospecify)
fi
if [ "$netlist" -eq 1 ] || [ "$sram" -eq 1 ]; then
  options+=(-D FUNCTIONAL)
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
fi
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "sim: FAIL: no kit model $model"; exit 2; }
done

mkdir -p "$out" || exit 2
log=$out/sim.log
status=$out/status.txt
rm -f "$log" "$status"
declare -a command=(poppy sim "${models[@]}" "${sources[@]}" "${options[@]}" --top "$top"
                    --seed "$seed" --threads "$threads" --build-threads "$threads"
                    --status "$status" --status-ended "${plusargs[@]}")
printf '%q ' "${command[@]}" > "$out/command.txt"
echo >> "$out/command.txt"

start=$(date +%s.%N)
timeout "$timeout_s" "${command[@]}" > "$log" 2>&1
code=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
echo "$seconds" > "$out/seconds.txt"

# verdict: end, exit status, error lines, expected line
if [ "$code" -eq 124 ]; then
  tail -5 "$log"
  fail "$top: no end after $timeout_s s (log $log)"
fi
ended=$(sed -n 2p "$status" 2>/dev/null | awk '{ print $1 }')
if [ "$ended" != "$end_kind" ]; then
  grep -m 10 -E '(^|: )(ERROR|FATAL|error)' "$log" || tail -10 "$log"
  fail "$top: the run ended '${ended:-unknown}', not by $end_kind; exit status $code (log $log)"
fi
# Assertion failures before the first reset (--x-start-until) see the unknown start
# state; they are counted and shown, every other error line fails the run.
read -r early late < <(awk -v until="$x_until" '
  /^(ERROR|FATAL)/ { pending = $0; next }
  pending != "" && /^ +Time: / {
    if (until > 0 && pending ~ /ProcAssertFail/ && $2 + 0 < until + 0) { early++ } else { late++ }
    pending = ""; next }
  pending != "" { late++; pending = "" }
  END { if (pending != "") late++; printf "%d %d\n", early, late }' "$log")
if [ "$late" -gt 0 ]; then
  grep -m 10 -A1 -E '^(ERROR|FATAL)' "$log"
  fail "$top: $late error lines, exit status $code (log $log)"
fi
if [ "$code" -ne 0 ] && [ "$early" -eq 0 ]; then
  tail -10 "$log"
  fail "$top: exit status $code (log $log)"
fi
if [ -n "$expect" ] && ! grep -q -E "$expect" "$log"; then
  tail -10 "$log"
  fail "$top: no line matching '$expect' in $log"
fi
note=""
if [ "$early" -gt 0 ]; then
  note=", $early assertion failures before time $x_until on the unknown start state"
fi
echo "sim: pass: $top, seed $seed, $seconds s$note (log $log)"
