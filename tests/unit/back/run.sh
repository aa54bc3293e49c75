#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/unit/back/run.sh: unit test of the back end
# -----------------------------------------------------------------------------

set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit_back"
sim="${DDM_SIM:-bash $root/tools/sim.sh}"
mkdir -p "$build"

rtl=(
  "$root/rtl/ddm_ctrl.v"
  "$root/rtl/ddm_ctm.v"
  "$root/rtl/ddm_nci.v"
  "$root/rtl/ddm_axis.v"
  "$root/rtl/ddm_sram.v"
  "$root/rtl/ddm_clock_gate.v"
)
bench=(
  "$here/tb_fft_standin.v"
  "$here/tb_power_standin.v"
  "$here/tb_back.sv"
)

# one scenario: NAME SCENARIO SEED [simulator options]
run() {
  local name="$1" scen="$2" seed="$3"
  shift 3
  local out="$build/${name}_s${scen}"
  if ! $sim --top tb_back --out "$out" --netlist --seed "$seed" --timeout 600 \
      --expect '^PASS scenario' "$@" "${rtl[@]}" "${bench[@]}" +scen="$scen" > "$out.txt" 2>&1; then
    grep -h -E '^(FAIL|FIGURE)' "$out/sim.log" 2> /dev/null
    tail -1 "$out.txt"
    echo "FAIL: scenario $scen ($name)"
    return
  fi
  grep -h -E '^(PASS|FAIL|FIGURE)' "$out/sim.log"
}

# --with-fft, or the scenarios to run (all by default)
if [ "${1:-}" = "--with-fft" ]; then
  fft_files=("$root"/rtl/ddm_fft*.v "$root/rtl/ddm_power.v")
  for f in "${fft_files[@]}"; do
    [ -f "$f" ] || { echo "FAIL: $f missing"; exit 1; }
  done
  rtl+=("${fft_files[@]}")
  for s in 1 2 3 4 5 6; do
    run withfft "$s" 13 -G LAGS=64 -D REAL_FFT
  done | tee "$build/summary_fft.log"
  if grep -q "^FAIL" "$build/summary_fft.log"; then
    exit 1
  fi
  echo "back-end unit test with the project's FFT and power units: $(grep -c '^PASS' "$build/summary_fft.log") scenario runs passed"
  exit 0
fi

scens=("$@")
if [ ${#scens[@]} -eq 0 ]; then
  scens=(1 2 3 4 5 6)
fi

{
  for s in "${scens[@]}"; do
    run lags64 "$s" 11 -G LAGS=64 -G FFT_LAT=64 -G POW_LAT=3
  done
  for s in 1 2 3 4; do
    run lags48 "$s" 12 -G LAGS=48 -G FFT_LAT=34 -G POW_LAT=2
  done
} | tee "$build/summary.log"

if grep -q "^FAIL" "$build/summary.log"; then
  exit 1
fi
n_pass=$(grep -c "^PASS" "$build/summary.log")
echo "back-end unit test: $n_pass scenario runs passed"
