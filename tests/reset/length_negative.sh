#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/reset/length_negative.sh: the reset length check on a bad input
# -----------------------------------------------------------------------------
# usage: tests/reset/length_negative.sh [m1|m2]
set -uo pipefail
cd "$(dirname "$0")/../.."

STEPPING=${1:-m1}
case "$STEPPING" in
  m1) OUT=build/own/negative/reset-length ;;
  m2) OUT=build/own/negative/reset-length-m2 ;;
  *) echo "usage: tests/reset/length_negative.sh [m1|m2]" >&2; exit 2 ;;
esac
RESULT=$OUT/result.txt
rm -rf "$OUT"
mkdir -p "$OUT/rtl"

verdict() {
  echo "$1" > "$RESULT"
  [ -f "$OUT/check.txt" ] && sed 's/^/  /' "$OUT/check.txt" >> "$RESULT"
  head -1 "$RESULT"
  case "$1" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

# Stepping m2's bad input: in a copy of rtl/ddm_apb.v, PSLVERR loses the term that
# answers an access phase whose setup phase fell in reset. A transfer cut by presetn,
# or set up before the register block's release, then completes without PSLVERR, and
# the check must fail on presetn.
if [ "$STEPPING" = m2 ]; then
  python3 - rtl/ddm_apb.v "$OUT/rtl/ddm_apb.v" > "$OUT/cut.log" 2>&1 << 'EOF'
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
term = "assign pslverr = (acc_q & err) | (psel & penable & ~acc_q);"
if text.count(term) != 1:
    sys.exit("rtl/ddm_apb.v: no stepping m2 PSLVERR term")
open(target, "w").write(text.replace(term, "assign pslverr = acc_q & err;"))
print("pslverr = acc_q & err under DDM_M2")
EOF
  [ $? -eq 0 ] || verdict "FAIL negative-reset-length-m2: the bad input could not be made: $(tail -1 "$OUT/cut.log")"
  WHAT="RTL of design_m2.json with the PSLVERR term psel & penable & ~acc_q cut from rtl/ddm_apb.v"
  bash tests/reset/length.sh m2 "$OUT/check.txt" "$OUT/rtl" > "$OUT/run.log" 2>&1
  code=$?
  line=$(head -1 "$OUT/check.txt" 2> /dev/null)
  if [ "$code" -eq 0 ]; then
    verdict "FAIL negative-reset-length-m2: the check passed on the bad input ($WHAT): $line"
  fi
  if ! echo "$line" | grep -q -E '^FAIL reset-length m2: .*first: trial [0-9]+ (presetn|both) .*PSLVERR'; then
    verdict "FAIL negative-reset-length-m2: the check failed without a PSLVERR finding after presetn: ${line:-no result line}"
  fi
  verdict "PASS negative-reset-length-m2: the check failed as expected ($WHAT): $line"
fi

# Bad input: in a copy of rtl/ddm_cdc.v, u_cmd_tx takes 1 for its peer_up instead of
# the clk reset's synchronized copy. A command in flight at rst_n then outlives it, and
# the check must fail on rst_n across the command transfer.
python3 - rtl/ddm_cdc.v "$OUT/rtl/ddm_cdc.v" > "$OUT/cut.log" 2>&1 << 'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
block = re.search(r"ddm_cdc_tx u_cmd_tx \((.*?)\);", text, re.S)
if not block or block.group(1).count(".peer_up (clk_up)") != 1:
    sys.exit("rtl/ddm_cdc.v: u_cmd_tx has no peer_up from clk_up")
start, end = block.span(1)
text = text[:start] + block.group(1).replace(".peer_up (clk_up)", ".peer_up (1'b1)") + text[end:]
open(target, "w").write(text)
print("u_cmd_tx.peer_up tied to 1")
EOF
[ $? -eq 0 ] || verdict "FAIL negative-reset-length: the bad input could not be made: $(tail -1 "$OUT/cut.log")"
WHAT="RTL of design_m1.json with u_cdc.u_cmd_tx's peer_up tied to 1, so that the clk reset no longer clears the command channel's pclk half"

# the check on it
bash tests/reset/length.sh m1 "$OUT/check.txt" "$OUT/rtl" > "$OUT/run.log" 2>&1
code=$?
line=$(head -1 "$OUT/check.txt" 2> /dev/null)
if [ "$code" -eq 0 ]; then
  verdict "FAIL negative-reset-length: the check passed on the bad input ($WHAT): $line"
fi
if ! echo "$line" | grep -q -E '^FAIL reset-length m1: .*first: trial [0-9]+ rst_n command '; then
  verdict "FAIL negative-reset-length: the check failed without a finding on rst_n across the command transfer: ${line:-no result line}"
fi
verdict "PASS negative-reset-length: the check failed as expected ($WHAT): $line"
