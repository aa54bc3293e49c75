#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/unit/fft/run.sh: unit test of the FFT and power units
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit_fft"
seed="${1:-1}"
sim="${DDM_SIM:-bash $root/tools/sim.sh}"

mkdir -p "$build"
cycles=$(python3 "$here/bench.py" gen "$build/stim.hex" --seed "$seed")

# simulation
$sim --top tb_ddm_fft --out "$build/sim" --netlist --seed "$seed" \
  --expect '^bench: [0-9]+ cycles simulated' \
  "$root/rtl/ddm_clock_gate.v" \
  "$root/rtl/ddm_fft_pos.v" \
  "$root/rtl/ddm_fft_clamp.v" \
  "$root/rtl/ddm_fft_stage.v" \
  "$root/rtl/ddm_fft_rot8.v" \
  "$root/rtl/ddm_fft_cmult.v" \
  "$root/rtl/ddm_fft.v" \
  "$root/rtl/ddm_power.v" \
  "$here/tb_ddm_fft.v" \
  +stim="$build/stim.hex" +log="$build/sim.log" +cycles="$cycles" \
  || { echo "FAIL: simulation"; exit 1; }
if grep -q '^FAIL' "$build/sim/sim.log"; then
  grep '^FAIL' "$build/sim/sim.log"
  echo "FAIL: simulation"
  exit 1
fi

# comparison with the model
python3 "$here/bench.py" check "$build/stim.hex" "$build/sim.log"
