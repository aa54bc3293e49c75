#!/bin/bash
# Unit bench of ddm_fft and ddm_power: the RTL under Verilator, compared bit for bit
# with model/ddm_model/fft.py. Usage: run.sh [seed]. Build folder: build/unit_fft.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit_fft"
seed="${1:-1}"

mkdir -p "$build"
cycles=$(python3 "$here/bench.py" gen "$build/stim.hex" --seed "$seed")

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-LATCH \
  --top-module tb_ddm_fft -Mdir "$build/obj_dir" -o Vtb_ddm_fft \
  "$root/tests/unit/models/sg13g2_slgcp_1.v" \
  "$root/rtl/ddm_clock_gate.v" \
  "$root/rtl/ddm_fft_pos.v" \
  "$root/rtl/ddm_fft_clamp.v" \
  "$root/rtl/ddm_fft_stage.v" \
  "$root/rtl/ddm_fft_rot8.v" \
  "$root/rtl/ddm_fft_cmult.v" \
  "$root/rtl/ddm_fft.v" \
  "$root/rtl/ddm_power.v" \
  "$here/tb_ddm_fft.v" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; echo "FAIL: build"; exit 1; }

"$build/obj_dir/Vtb_ddm_fft" +stim="$build/stim.hex" +log="$build/sim.log" +cycles="$cycles" \
  > "$build/run.log" 2>&1 || { cat "$build/run.log"; echo "FAIL: simulation"; exit 1; }
grep -q "cycles simulated" "$build/run.log" || { cat "$build/run.log"; echo "FAIL: simulation did not finish"; exit 1; }

python3 "$here/bench.py" check "$build/stim.hex" "$build/sim.log"
