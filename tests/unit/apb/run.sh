#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/unit/apb/run.sh: unit test of the register file and crossings
# -----------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD:-$root/build/unit_apb}"
rtl="${RTL:-$root/rtl}"
runs="${RUNS:-8}"

sim="${DDM_SIM:-bash $root/tools/sim.sh}"

mkdir -p "$build"
sources=(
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

# pclk offsets in ps: spread over one pclk period, none a multiple of the clk period.
offsets=(0 1700 3300 5900 8100 11300 14900 17700 2450 6650 12350 19100)
fail=0
for ((r = 0; r < runs; r++)); do
  off=${offsets[$((r % ${#offsets[@]}))]}
  seed=$((r * 7919 + 13))
  out="$build/run_${r}"
  log="$out/sim.log"
  if ! $sim --top tb_apb --out "$out" --netlist --seed "$seed" --timeout 600 --expect '^RESULT PASS' \
      "${sources[@]}" +seed=$seed +poff_ps=$off > "$out.txt" 2>&1; then
    echo "run $r (poff_ps=$off seed=$seed): FAIL"
    grep -m 20 "^FAIL" "$log" 2> /dev/null || tail -3 "$out.txt"
    fail=1
  else
    echo "run $r (poff_ps=$off seed=$seed): PASS"
  fi
  grep "^FIGURE\|^INFO" "$log" 2> /dev/null | sed "s/^/  /" || true
done

if [ "$fail" -ne 0 ]; then
  echo "unit apb: FAIL"
  exit 1
fi
echo "unit apb: PASS ($runs runs)"
