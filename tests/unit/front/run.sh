#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/unit/front/run.sh: unit test of the front end and array
# -----------------------------------------------------------------------------
set -u
here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
out="$repo/build/unit_front"
sim="${DDM_SIM:-bash $repo/tools/sim.sh}"
mkdir -p "$out"

for tool in python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rtl="$repo/rtl"
sources=("$here/tb_front.v" "$rtl/ddm_input.v" "$rtl/ddm_nco.v" "$rtl/ddm_wipe.v" "$rtl/ddm_corr_array.v"
         "$rtl/ddm_lag.v" "$rtl/ddm_clock_gate.v")

# Cases: kind lags sublen sub-blocks seed.
cases="
random 64 128 6 11
random 64 200 5 12
random 48 128 6 13
random 48 200 5 14
random 56 200 5 17
clamp 64 1024 6 15
clamp 48 1000 6 16
"

fails=0
passes=0
while read -r kind lags sublen nsub seed; do
  [ -z "$kind" ] && continue
  name="${kind}_l${lags}_s${sublen}"
  if ! python3 "$here/front_ref.py" gen --kind "$kind" --lags "$lags" --sublen "$sublen" --nsub "$nsub" --seed "$seed" \
      --stim "$out/$name.stim" --expected "$out/$name.expected"; then
    echo "FAIL: $name: reference model"
    fails=$((fails + 1))
    continue
  fi
  rm -f "$out/$name.out"
  if ! $sim --top tb_front --out "$out/$name" --netlist -G LAGS="$lags" --seed "$seed" \
      --expect '^tb_front: [0-9]+ cycles' "${sources[@]}" +stim="$out/$name.stim" +out="$out/$name.out" \
      > "$out/$name.log" 2>&1; then
    cat "$out/$name.log"
    echo "FAIL: $name: simulation, see $out/$name/sim.log"
    fails=$((fails + 1))
    continue
  fi
  if [ ! -f "$out/$name.out" ]; then
    echo "FAIL: $name: no output file"
    fails=$((fails + 1))
    continue
  fi
  if python3 "$here/front_ref.py" compare --expected "$out/$name.expected" --output "$out/$name.out"; then
    passes=$((passes + 1))
  else
    echo "FAIL: $name"
    fails=$((fails + 1))
  fi
done <<< "$cases"

# The check must refuse a wrong expected file: one bit of one expected dump value
# of the first case is flipped, and the comparison has to fail.
bad="$out/random_l64_s128.bad_expected"
python3 - "$out/random_l64_s128.expected" "$bad" << 'PYEOF'
import sys
rows = open(sys.argv[1]).read().splitlines()
for i, row in enumerate(rows):
    f = row.split()
    if f[0] == "1" and f[1] == "05":
        f[2] = "%08x" % (int(f[2], 16) ^ 0x00000100)
        rows[i] = " ".join(f)
        break
else:
    sys.exit("no dump line to change")
open(sys.argv[2], "w").write("\n".join(rows) + "\n")
PYEOF
if python3 "$here/front_ref.py" compare --expected "$bad" --output "$out/random_l64_s128.out" > "$out/bad_expected.log" 2>&1; then
  echo "FAIL: the comparison accepted a wrong expected file"
  fails=$((fails + 1))
else
  echo "negative check: wrong expected file refused ($(head -1 "$out/bad_expected.log"))"
  passes=$((passes + 1))
fi

echo "front: $passes passed, $fails failed"
[ "$fails" -eq 0 ]
