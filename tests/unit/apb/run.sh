#!/usr/bin/env bash
# Unit test of ddm_apb and ddm_cdc: builds the bench with Verilator and runs it at
# several offsets of pclk against clk, each with its own random seed.
# Usage: tests/unit/apb/run.sh            (from anywhere)
# Environment: BUILD (build folder), RTL (RTL folder), RUNS (number of runs).
# Exit status 0 only if every run printed "RESULT PASS".
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD:-$root/build/unit_apb}"
rtl="${RTL:-$root/rtl}"
runs="${RUNS:-8}"

mkdir -p "$build"
sources=(
  "$root/tests/unit/models/sg13g2_slgcp_1.v"
  "$rtl/ddm_sync.v"
  "$rtl/ddm_reset_sync.v"
  "$rtl/ddm_clock_gate.v"
  "$rtl/ddm_cdc_tx.v"
  "$rtl/ddm_cdc_rx.v"
  "$rtl/ddm_cdc_ev_tx.v"
  "$rtl/ddm_cdc.v"
  "$rtl/ddm_apb.v"
  "$here/tb_apb.v"
)
for f in "${sources[@]}"; do
  if [ ! -f "$f" ]; then
    echo "missing source: $f"
    exit 1
  fi
done

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_apb --Mdir "$build/obj_dir" -o tb_apb "${sources[@]}" \
  > "$build/build.log" 2>&1 || { echo "build failed, see $build/build.log"; tail -20 "$build/build.log"; exit 1; }

# pclk offsets in ps: spread over one pclk period, none a multiple of the clk period.
offsets=(0 1700 3300 5900 8100 11300 14900 17700 2450 6650 12350 19100)
fail=0
for ((r = 0; r < runs; r++)); do
  off=${offsets[$((r % ${#offsets[@]}))]}
  seed=$((r * 7919 + 13))
  log="$build/run_${r}.log"
  if ! timeout 600 "$build/obj_dir/tb_apb" +seed=$seed +poff_ps=$off > "$log" 2>&1; then
    echo "run $r (poff_ps=$off seed=$seed): simulator exited with an error"
    fail=1
  fi
  if grep -q "^RESULT PASS" "$log"; then
    echo "run $r (poff_ps=$off seed=$seed): PASS"
  else
    echo "run $r (poff_ps=$off seed=$seed): FAIL"
    grep -m 20 "^FAIL" "$log" || true
    fail=1
  fi
  grep "^FIGURE\|^INFO" "$log" | sed "s/^/  /"
done

if [ "$fail" -ne 0 ]; then
  echo "unit apb: FAIL"
  exit 1
fi
echo "unit apb: PASS ($runs runs)"
