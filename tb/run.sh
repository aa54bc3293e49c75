#!/usr/bin/env bash
# Builds the bench of ddm with Verilator and runs its runs (the plusargs of design.json),
# from the repository's root, outside the sign-off:
#   tb/run.sh [RUN ...]        default: every run of design.json
# Build folder: build/verif (BUILD overrides it). Uses at most 4 threads.
# Models: the kit's SRAM simulation model and the clock-gate cell model of tests/unit/models.
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/verif}
PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
SRAM=$PDK/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(a.split("=",1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module ddm_tb --Mdir "$BUILD/obj_dir" -o sim \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/unit/models/sg13g2_slgcp_1.v "${RTL[@]}" tb/ddm_tb.sv > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"
  echo "bench build failed"
  exit 1
}

fail=0
for run in "${RUNS[@]}"; do
  log="$BUILD/$run.log"
  start=$(date +%s.%N)
  "$BUILD/obj_dir/sim" "+test=$run" "+period_ns=8.4268" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  # The last line before Verilator's own closing lines ("- ...") is the verdict.
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    fail=$((fail + 1))
  fi
  printf '%-16s %-5s %6.1f s  %s\n' "$run" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h -E '^(FIGURE|SPLIT_LAG|BENCH FAIL)' "$log" | head -3 | tr '\n' ' ')"
done
echo "$(( ${#RUNS[@]} - fail )) passed, $fail failed"
[ "$fail" -eq 0 ]
