#!/usr/bin/env bash
# Unit test of the back end (ddm_ctrl, ddm_ctm, ddm_nci, ddm_axis) with Verilator, the
# kit's behavioural SRAM model and stand-ins for the FFT and power units.
# Usage: tests/unit/back/run.sh [scenario ...]   (default: all)
#        tests/unit/back/run.sh --with-fft       the same bench with rtl/ddm_fft.v and
#                                                rtl/ddm_power.v in place of the stand-ins
#                                                (bin values not compared)
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit_back"
sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=(
  "$root/rtl/ddm_ctrl.v"
  "$root/rtl/ddm_ctm.v"
  "$root/rtl/ddm_nci.v"
  "$root/rtl/ddm_axis.v"
  "$root/rtl/ddm_sram.v"
  "$root/rtl/ddm_clock_gate.v"
)
models=(
  "$root/tests/unit/models/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$here/tb_fft_standin.v"
  "$here/tb_power_standin.v"
  "$here/tb_back.sv"
)

# build NAME [verilator -G options]
build() {
  local name="$1"
  shift
  verilator --binary --timing --assert -j 4 --top-module tb_back \
    +define+FUNCTIONAL --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    -Mdir "$build/$name" -o "tb_$name" "$@" \
    "${rtl[@]}" "${models[@]}" > "$build/$name.build.log" 2>&1 \
    || { cat "$build/$name.build.log"; echo "FAIL: build $name"; exit 1; }
}

# run NAME SCENARIO SEED
run() {
  local name="$1" scen="$2" seed="$3"
  local log="$build/${name}_s${scen}.log"
  timeout 600 "$build/$name/tb_$name" +scen="$scen" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
  grep -E "^(PASS|FAIL|FIGURE)" "$log" || { tail -5 "$log"; echo "FAIL: scenario $scen ($name) did not finish"; }
}

if [ "${1:-}" = "--with-fft" ]; then
  fft_files=("$root"/rtl/ddm_fft*.v "$root/rtl/ddm_power.v")
  for f in "${fft_files[@]}"; do
    [ -f "$f" ] || { echo "FAIL: $f missing"; exit 1; }
  done
  rtl+=("${fft_files[@]}")
  build withfft -GLAGS=64 +define+REAL_FFT
  for s in 1 2 3 4 5 6; do
    run withfft "$s" 13
  done | tee "$build/summary_fft.log"
  if grep -q "^FAIL" "$build/summary_fft.log"; then
    exit 1
  fi
  echo "back-end unit test with the project's FFT and power units: $(grep -c '^PASS' "$build/summary_fft.log") scenario runs passed"
  exit 0
fi

build lags64 -GLAGS=64 -GFFT_LAT=64 -GPOW_LAT=3
build lags48 -GLAGS=48 -GFFT_LAT=34 -GPOW_LAT=2

scens=("$@")
if [ ${#scens[@]} -eq 0 ]; then
  scens=(1 2 3 4 5 6)
fi

{
  for s in "${scens[@]}"; do
    run lags64 "$s" 11
  done
  for s in 1 2 3 4; do
    run lags48 "$s" 12
  done
} | tee "$build/summary.log"

if grep -q "^FAIL" "$build/summary.log"; then
  exit 1
fi
n_pass=$(grep -c "^PASS" "$build/summary.log")
echo "back-end unit test: $n_pass scenario runs passed"
