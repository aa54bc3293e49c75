#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/run.sh: four-state reset check of ddm
# -----------------------------------------------------------------------------
# usage: tests/reset/run.sh rtl|m2_rtl|lp_rtl|base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_rtl|ddm64_m2_rtl|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2 RESULT.txt [INPUT]
# DDM_USED_SPARES=m1_pairing.txt or m2_pairing.txt: the spare flip-flops that a
# metal-only change made functional registers (tests/reset/spares.py --used), checked as such
set -uo pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/reset/run.sh rtl|m2_rtl|lp_rtl|base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_rtl|ddm64_m2_rtl|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2 RESULT.txt [INPUT]" >&2
  exit 2
fi
REV=$1
RESULT=$(realpath -m "$2")
INPUT=${3:-}
WORK=${RESULT%.txt}
SIM=${DDM_SIM:-bash tools/sim.sh}

# product: its design file, build folder and scan stitching record (stepping lp has its
# own, and its revisions are base and eco of build/ddm_lp)
STEPPING=
case "$REV" in
  ddm64_*) PRODUCT=ddm64; DESIGN=design_ddm64.json; RECORD=runs/ddm64/scan_chains.txt ;;
  *_lp|lp_rtl) PRODUCT=ddm; STEPPING=lp; DESIGN=design_lp.json; RECORD=runs/lp/scan_chains.txt ;;
  *) PRODUCT=ddm; DESIGN=design.json; RECORD=runs/scan_chains.txt ;;
esac
LEVEL=$PRODUCT${STEPPING:+_$STEPPING}
export DDM_PRODUCT=$PRODUCT DDM_STEPPING=$STEPPING DDM_BUILD=$ROOT/build/$LEVEL
VARIANT=${REV#ddm64_}
VARIANT=${VARIANT%_lp}
[ "$VARIANT" = lp_rtl ] && VARIANT=rtl
# the RTL of stepping m2: the product's m2 design file
if [ "$VARIANT" = m2_rtl ]; then
  DESIGN=${DESIGN%.json}_m2.json
  VARIANT=rtl
fi
OUTPUTS="m_axis_tvalid m_axis_tlast m_axis_tuser pready pslverr irq scan_out[8:0]"

# result file
result() {
  local verdict=$1
  shift
  mkdir -p "$(dirname "$RESULT")"
  {
    echo "$verdict reset $REV: $*"
    [ -f "$WORK/detail.txt" ] && cat "$WORK/detail.txt"
  } > "$RESULT"
  head -1 "$RESULT"
  [ "$verdict" = PASS ]
  exit $?
}

rm -rf "$WORK"
mkdir -p "$WORK"
started=$(date +%s)

# design files
declare -a DEFINE_OPTIONS=()
case "$REV" in
  rtl|m2_rtl|lp_rtl|ddm64_rtl|ddm64_m2_rtl)
    mapfile -t FILES < <(tclsh flow/design_files.tcl $DESIGN files)
    [ "${#FILES[@]}" -gt 0 ] || result FAIL "$DESIGN names no RTL file"
    mapfile -t DEFINES < <(tclsh flow/design_files.tcl $DESIGN defines 2> /dev/null)
    [ "$PRODUCT" = ddm ] || [ "${#DEFINES[@]}" -gt 0 ] || result FAIL "$DESIGN names no define"
    for define in "${DEFINES[@]}"; do
      DEFINE_OPTIONS+=(-D "$define")
    done
    if [ -n "$INPUT" ]; then
      [ -f "$INPUT" ] || result FAIL "no file $INPUT"
      for i in "${!FILES[@]}"; do
        [ "${FILES[$i]}" = rtl/ddm.v ] && FILES[$i]=$INPUT
      done
    fi
    SOURCE="RTL of $DESIGN${DEFINES[0]:+ (defines ${DEFINES[*]})}${INPUT:+ with $INPUT for rtl/ddm.v}"
    ;;
  base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2)
    INPUT=${INPUT:-$ROOT/build/$LEVEL/$VARIANT/final.odb}
    [ -f "$INPUT" ] || result FAIL "no layout $INPUT (run the flow first)"
    case "$INPUT" in
      *.odb|*.def)
        [ -n "${DDM_PNR:-}" ] || result FAIL "DDM_PNR is not set (tools/tools.mk exports it under make)"
        if ! DDM_CHECKPOINT=$(realpath "$INPUT") DDM_NETLIST=$WORK/netlist.v \
            $DDM_PNR flow/write_netlist.tcl > "$WORK/write_netlist.log" 2>&1; then
          tail -5 "$WORK/write_netlist.log"
          result FAIL "the netlist of $INPUT could not be written ($WORK/write_netlist.log)"
        fi
        ;;
      *.v)
        cp "$INPUT" "$WORK/netlist.v"
        ;;
      *)
        result FAIL "$INPUT is neither .odb, .def nor .v"
        ;;
    esac
    FILES=("$WORK/netlist.v")
    SOURCE="netlist of $INPUT"
    ;;
  *)
    echo "usage: tests/reset/run.sh rtl|m2_rtl|lp_rtl|base|eco|fast|base_m1|eco_m1|fast_m1|base_m2|eco_m2|fast_m2|base_lp|eco_lp|ddm64_rtl|ddm64_m2_rtl|ddm64_base|ddm64_eco|ddm64_base_m2|ddm64_eco_m2 RESULT.txt [INPUT]" >&2
    exit 2
    ;;
esac

# spare flip-flops of a layout netlist, found by query (tests/reset/spares.py)
declare -a SPARE_OPTIONS=()
if [ "$VARIANT" != rtl ]; then
  mapfile -t LIBERTY < <(echo 'source flow/config.tcl; puts [join $ddm_lib_slow \n]' | tclsh)
  declare -a USED_OPTIONS=()
  if [ -n "${DDM_USED_SPARES:-}" ]; then
    [ -f "$DDM_USED_SPARES" ] || result FAIL "no list of used spares $DDM_USED_SPARES"
    USED_OPTIONS=(--used "$DDM_USED_SPARES")
  fi
  if ! python3 tests/reset/spares.py "$WORK/netlist.v" "$WORK/spares.vh" "${USED_OPTIONS[@]}" -- "${LIBERTY[@]}" > "$WORK/spares.txt" 2>&1; then
    { echo "source: $SOURCE"; sed 's/^/  /' "$WORK/spares.txt"; } > "$WORK/detail.txt"
    result FAIL "the spare flip-flops could not be found: $(tail -1 "$WORK/spares.txt" | cut -c1-160)"
  fi
  SPARE_OPTIONS=(-D DDM_SPARES -I "$WORK")
fi

# simulation
$SIM --top tb_reset --out "$WORK/sim" --netlist --seed 1 --timeout 600 "${SPARE_OPTIONS[@]}" "${DEFINE_OPTIONS[@]}" \
  --expect '^RESET_SUMMARY ' "${FILES[@]}" tests/reset/tb_reset.v > "$WORK/sim.txt" 2>&1
code=$?
cat "$WORK/sim.txt"
LOG=$WORK/sim/sim.log
if [ "$code" -ne 0 ]; then
  {
    echo "source: $SOURCE"
    echo "the simulation failed:"
    sed 's/^/  /' "$WORK/sim.txt"
  } > "$WORK/detail.txt"
  result FAIL "the simulation failed ($(tail -1 "$WORK/sim.txt" | cut -c1-160))"
fi

# unknown outputs
mapfile -t UNKNOWN < <(grep '^UNKNOWN ' "$LOG")
cases=$(grep -c '^RESET_CASE ' "$LOG")
[ "$cases" -eq 3 ] || result FAIL "the log holds $cases reset cases, not 3 ($LOG)"
ports=$(printf '%s\n' "${UNKNOWN[@]}" | awk 'NF { print $3 }' | awk '!seen[$0]++' | tr '\n' ' ')
# spare flip-flops: three cases, none wrong
mapfile -t SPARE_WRONG < <(grep '^SPARE_WRONG ' "$LOG")
spare_cases=$(grep -c '^SPARE_CASE ' "$LOG")
spare_names=$(printf '%s\n' "${SPARE_WRONG[@]}" | awk 'NF { print $3 }' | awk '!seen[$0]++' | head -5 | tr '\n' ' ')
if [ "$VARIANT" = rtl ]; then
  spare_text="no spare flip-flops in the RTL"
  [ "$spare_cases" -eq 0 ] || result FAIL "the RTL run reports $spare_cases spare cases"
else
  [ "$spare_cases" -eq 3 ] || result FAIL "the log holds $spare_cases spare cases, not 3 ($LOG)"
  spare_text="$(sed -n 's/^spares: //p' "$WORK/spares.txt"): 0 where their domain is in reset and 1 where it is not at the end of each pulse (data held at 1), 0 at the end of each window"
fi
# spare flip-flops used as functional registers (a pairing list): three cases, none wrong
mapfile -t USED_WRONG < <(grep '^USED_WRONG ' "$LOG")
used_cases=$(grep -c '^USED_CASE ' "$LOG")
used_line=$(sed -n 's/^used: //p' "$WORK/spares.txt" 2>/dev/null)
if [ -n "${DDM_USED_SPARES:-}" ]; then
  [ -n "$used_line" ] || result FAIL "the list $DDM_USED_SPARES gave no used spare flip-flop"
  [ "$used_cases" -eq 3 ] || result FAIL "the log holds $used_cases cases of the used spares, not 3 ($LOG)"
  spare_text="$spare_text; used as functional registers by $(basename "$DDM_USED_SPARES"): $used_line, 0 at the end of each pulse of its reset and of each window (its data input not forced)"
elif [ "$used_cases" -ne 0 ]; then
  result FAIL "the log holds $used_cases cases of used spares without a list"
fi
{
  echo "source: $SOURCE"
  echo "bench: tests/reset/tb_reset.v, from an all-X state, scan_en = 0, test_mode = 0,"
  echo "  clk 8.4268 ns, pclk 20 ns; each reset held 101.7 ns; outputs sampled at every falling"
  echo "  edge of clk and pclk from the release until 256 clk cycles after it"
  echo "outputs: $OUTPUTS"
  if [ "$VARIANT" != rtl ]; then
    echo "spare flip-flops: $spare_text (spares.vh, from the netlist by tests/reset/spares.py)"
  fi
  grep -E '^(RESET_CASE|UNKNOWN|VALUES|SPARE_CASE|SPARE_WRONG|USED_CASE|USED_WRONG) ' "$LOG"
  if [ -n "$ports" ] && [ "$VARIANT" != rtl ]; then
    mapfile -t LIBERTY < <(echo 'source flow/config.tcl; puts [join $ddm_lib_slow \n]' | tclsh)
    # shellcheck disable=SC2086
    if ! python3 tests/reset/causes.py "$WORK/netlist.v" $RECORD $ports -- \
        "${LIBERTY[@]}" > "$WORK/causes.txt" 2>&1; then
      echo "the drivers of the unknown outputs could not be traced:"
    fi
    cat "$WORK/causes.txt"
  fi
  if [ -n "$ports" ]; then
    echo "A register without a working reset keeps its unknown start value until it is first"
    echo "loaded; after a reset with the block idle, nothing loads it."
  fi
  echo "run time: $(( $(date +%s) - started )) s, simulation $(cat "$WORK/sim/seconds.txt") s"
} > "$WORK/detail.txt"

if [ "${#UNKNOWN[@]}" -eq 0 ] && [ "${#SPARE_WRONG[@]}" -eq 0 ] && [ "${#USED_WRONG[@]}" -eq 0 ]; then
  result PASS "3 resets (both, rst_n alone, presetn alone) from an all-X state, 15 control outputs, none unknown in 256 clk cycles after each release; $spare_text"
fi
failures=()
[ "${#UNKNOWN[@]}" -eq 0 ] || failures+=("unknown after reset: ${ports% } (${#UNKNOWN[@]} output-reset pairs of 45)")
[ "${#SPARE_WRONG[@]}" -eq 0 ] || failures+=("spare flip-flops wrong after reset: ${spare_names% } (${#SPARE_WRONG[@]} findings)")
[ "${#USED_WRONG[@]}" -eq 0 ] || failures+=("used spare flip-flops not 0 after reset: $(printf '%s\n' "${USED_WRONG[@]}" | awk '{ print $3 }' | sort -u | tr '\n' ' ')(${#USED_WRONG[@]} findings)")
result FAIL "$(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')"
