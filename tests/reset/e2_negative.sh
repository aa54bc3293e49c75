#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/e2_negative.sh: the reset APB cases on bad inputs
# -----------------------------------------------------------------------------
set -uo pipefail
declare -A seen
cd "$(dirname "$0")/../.."

OUT=build/own/negative/e2
RESULT=$OUT/result.txt
rm -rf "$OUT"
mkdir -p "$OUT"

verdict() {
  echo "$1" > "$RESULT"
  for name in reset clk_up fall; do
    [ -f "$OUT/$name/check.txt" ] && sed 's/^/  /' "$OUT/$name/check.txt" | head -8 >> "$RESULT"
  done
  head -1 "$RESULT"
  case "$1" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

# Three bad inputs: copies of rtl/ddm_apb.v with PSLVERR without the term that answers
# an access phase set up in reset, and with the refusal of START and STOP without
# clk_up; a copy of rtl/ddm_cdc.v whose clk_up is cleared by the pclk reset alone, so
# that it falls only at the second pclk edge after rst_n falls.
cut() {
  local name=$1
  local file=$2
  local term=$3
  local replacement=$4
  mkdir -p "$OUT/$name/rtl"
  python3 - "rtl/$file" "$OUT/$name/rtl/$file" "$term" "$replacement" << 'EOF'
import sys

source, target, term, replacement = sys.argv[1:5]
text = open(source).read()
if text.count(term) != 1:
    sys.exit(source + ": no line " + term)
open(target, "w").write(text.replace(term, replacement))
EOF
}

cut reset ddm_apb.v "assign pslverr = (acc_q & err) | (psel & penable & ~acc_q);" "assign pslverr = acc_q & err;" ||
  verdict "FAIL negative-e2: the first bad input could not be made"
cut clk_up ddm_apb.v "(want_cmd_q & (cmd_pending | ~clk_up))" "(want_cmd_q & cmd_pending)" ||
  verdict "FAIL negative-e2: the second bad input could not be made"
cut fall ddm_cdc.v "wire clk_up_rst_n = rst_pclk_n & rst_clk_n;" "wire clk_up_rst_n = rst_pclk_n;" ||
  verdict "FAIL negative-e2: the third bad input could not be made"

# each must fail the check, on the finding that its cut causes
for name in reset clk_up fall; do
  bash tests/reset/e2.sh m2 "$OUT/$name/check.txt" "$OUT/$name/rtl" > "$OUT/$name/run.log" 2>&1
  code=$?
  line=$(head -1 "$OUT/$name/check.txt" 2> /dev/null)
  if [ "$code" -eq 0 ]; then
    verdict "FAIL negative-e2: the check passed with the $name term cut from rtl/ddm_apb.v: $line"
  fi
  case "$name" in
    reset) pattern='first: (presetn|both) .*pslverr 0, not 1 \(refused\)' ;;
    clk_up) pattern='first: (rst_n|presetn|both) (start|stop|start_apply) .*pslverr 0, not 1 \(refused\)' ;;
    fall) pattern='first: rst_n (start|stop) ending at edge [12] after the fall .*pslverr 0, not 1 \(refused at the fall\)' ;;
  esac
  if ! echo "$line" | grep -q -E "^FAIL e2 m2: .*$pattern"; then
    verdict "FAIL negative-e2: with the $name term cut the check failed without the expected finding: ${line:-no result line}"
  fi
  seen[$name]=$(echo "$line" | sed 's/.*first: //')
done
verdict "PASS negative-e2: the check failed on the RTL of design_m2.json with the PSLVERR term of a transfer set up in reset cut (${seen[reset]}), with the refusal on clk_up cut (${seen[clk_up]}) and with clk_up cleared by the pclk reset alone (${seen[fall]})"
