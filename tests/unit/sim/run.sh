#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/unit/sim/run.sh: verdicts of the simulator wrapper
# -----------------------------------------------------------------------------
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/unit_sim"
sim="${DDM_SIM:-bash $root/tools/sim.sh}"
rm -rf "$build"
mkdir -p "$build"

# case: NAME EXPECTED_EXIT options...
fails=0
check() {
  local name=$1 expected=$2
  shift 2
  $sim --out "$build/$name" "$@" > "$build/$name.txt" 2>&1
  local code=$?
  local line
  line=$(grep -E '^sim: (pass|FAIL)' "$build/$name.txt" | tail -1)
  if [ "$code" -eq "$expected" ]; then
    printf '%-14s pass  exit %s: %s\n' "$name" "$code" "$line"
  else
    printf '%-14s FAIL  exit %s, expected %s: %s\n' "$name" "$code" "$expected" "$line"
    fails=$((fails + 1))
  fi
}

check finish 0 --top tb_sim "$here/tb_sim.v" +mode=pass --expect '^tb_sim: done'
check error 1 --top tb_sim "$here/tb_sim.v" +mode=error
check fatal 1 --top tb_sim "$here/tb_sim.v" +mode=fatal
check no_finish 1 --top tb_sim "$here/tb_sim.v" +mode=noend
check assertion 1 --top tb_sim "$here/tb_sim.v" +mode=late
check x_start 0 --top tb_sim "$here/tb_sim.v" +mode=early --x-start-until 10000
check x_start_late 1 --top tb_sim "$here/tb_sim.v" +mode=early --x-start-until 1000
check expect 1 --top tb_sim "$here/tb_sim.v" +mode=pass --expect '^no such line'
check time_out 1 --top tb_sim "$here/tb_sim.v" +mode=hang --timeout 2
check no_file 2 --top tb_sim "$here/no_such_file.v"
check compile 1 --top syntax_error "$here/syntax_error.v"
check no_top 1 --top no_such_module "$here/tb_sim.v"

if [ "$fails" -ne 0 ]; then
  echo "unit sim: FAIL ($fails cases)"
  exit 1
fi
echo "unit sim: PASS (12 cases)"
