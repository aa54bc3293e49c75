#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tb/run.sh: the block bench's runs outside the sign-off
# -----------------------------------------------------------------------------
# usage: tb/run.sh [--verilator] [RUN ...]
# DESIGN names the design file (default design.json); its defines reach both simulators.
# EXTRA adds bench files beside tb/ddm_tb.sv (the E1 drain-position check).
set -uo pipefail
cd "$(dirname "$0")/.."

ENGINE=four-state
if [ "${1:-}" = "--verilator" ]; then
  ENGINE=verilator
  shift
fi
BUILD=${BUILD:-build/verif}
SIM=${DDM_SIM:-bash tools/sim.sh}
PERIOD_NS=8.4268
# the bench's first reset edge (doc/verification.rst, section 3), in ps
RESET_PS=40000
PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
SRAM=$PDK/libs.ref/sg13g2_sram/verilog
DESIGN=${DESIGN:-design.json}
read -r -a EXTRA_FILES <<< "${EXTRA:-}"
mkdir -p "$BUILD"

mapfile -t RTL < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
mapfile -t RUNS < <(python3 -c 'import json,sys; print("\n".join(a.split("=",1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
mapfile -t DEFINES < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$DESIGN")
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi
if [ "${#RTL[@]}" -eq 0 ] || [ "${#RUNS[@]}" -eq 0 ]; then
  echo "bench: $DESIGN names no RTL file or no run"
  exit 1
fi
VL_DEFINES=()
SIM_DEFINES=()
for d in "${DEFINES[@]}"; do
  [ -n "$d" ] || continue
  VL_DEFINES+=("+define+$d")
  SIM_DEFINES+=(-D "$d")
done

# Verilator build, as the sign-off's bench check runs it
if [ "$ENGINE" = verilator ]; then
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps +define+FUNCTIONAL "${VL_DEFINES[@]}" \
      --top-module ddm_tb --Mdir "$BUILD/obj_dir" -o sim \
      "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      tests/unit/models/sg13g2_slgcp_1.v "${RTL[@]}" tb/ddm_tb.sv "${EXTRA_FILES[@]}" > "$BUILD/build.log" 2>&1; then
    tail -30 "$BUILD/build.log"
    echo "bench build failed"
    exit 1
  fi
fi

# one run: its log and verdict
fail=0
for run in "${RUNS[@]}"; do
  start=$(date +%s.%N)
  if [ "$ENGINE" = verilator ]; then
    log="$BUILD/$run.log"
    "$BUILD/obj_dir/sim" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    # The last line before Verilator's own closing lines ("- ...") is the verdict.
    last=$(grep -v -E '^- |^FIGURE |^DRAIN_CHECK |^\s*$' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
      verdict=pass
    else
      verdict=FAIL
    fi
  else
    out="$BUILD/run_$run"
    log="$out/sim.log"
    if $SIM --top ddm_tb --out "$out" --netlist --seed 1 --timeout 600 --x-start-until "$RESET_PS" \
        --expect '^BENCH PASS$' "${SIM_DEFINES[@]}" "${RTL[@]}" tb/ddm_tb.sv "${EXTRA_FILES[@]}" \
        "+test=$run" "+period_ns=$PERIOD_NS" \
        > "$out.txt" 2>&1 && ! grep -q 'BENCH FAIL' "$log"; then
      verdict=pass
    else
      verdict=FAIL
      tail -2 "$out.txt"
    fi
  fi
  [ "$verdict" = pass ] || fail=$((fail + 1))
  end=$(date +%s.%N)
  printf '%-16s %-5s %6.1f s  %s\n' "$run" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h -E '^(FIGURE|SPLIT_LAG|DRAIN_AT|BENCH FAIL)' "$log" 2> /dev/null | head -3 | tr '\n' ' ')"
done
echo "bench ($ENGINE): $(( ${#RUNS[@]} - fail )) passed, $fail failed"
[ "$fail" -eq 0 ]
