#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tests/layout/negative.sh: a check run on a bad input must fail
# -----------------------------------------------------------------------------
#   negative.sh CHECK CHECK_RESULT --bad "COMMAND" --check "COMMAND" --expect TEXT ...
set -u
if [ $# -lt 2 ]; then
  echo "usage: negative.sh CHECK CHECK_RESULT --bad COMMAND --check COMMAND --expect TEXT ..." >&2
  exit 2
fi
check=$1
check_result=$2
shift 2
bad=""
run=""
expects=()
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=$2; shift 2 ;;
    --check) run=$2; shift 2 ;;
    --expect) expects+=("$2"); shift 2 ;;
    *) echo "negative.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
out=build/own/negative/$check.txt
folder=build/own/negative/$check
mkdir -p "$folder"
rm -f "$out"

verdict() {
  { echo "$1"; shift; for line in "$@"; do echo "$line"; done; } > "$out"
  cat "$out"
  case "$(head -1 "$out")" in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

if [ -z "$bad" ] || [ -z "$run" ] || [ ${#expects[@]} -eq 0 ]; then
  verdict "FAIL negative-$check: no bad input, check or expected message given"
fi

# the bad input
if ! bash -c "$bad" > "$folder/bad.log" 2>&1; then
  verdict "FAIL negative-$check: the bad input could not be made: see $folder/bad.log" "$(tail -10 "$folder/bad.log")"
fi

# the check on it
bash -c "$run" > "$folder/check.out" 2>&1
status=$?
first=""
if [ -s "$check_result" ]; then
  first=$(head -1 "$check_result")
fi
if [ $status -eq 0 ]; then
  verdict "FAIL negative-$check: the check passed the bad input (exit 0): $first"
fi
case "$first" in
  FAIL*) ;;
  *) verdict "FAIL negative-$check: the check exited $status without a FAIL line: see $folder/check.out" ;;
esac
if [[ "$first" == *"could not run"* ]]; then
  verdict "FAIL negative-$check: the check could not run on the bad input, which shows nothing: $first"
fi
missing=()
for text in "${expects[@]}"; do
  if [[ "$first" != *"$text"* ]]; then
    missing+=("$text")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  verdict "FAIL negative-$check: the check failed, but without the expected message(s): ${missing[*]}" "its line: $first"
fi
expected=$(printf '"%s" ' "${expects[@]}")
verdict "PASS negative-$check: the check failed as expected: $first" "expected: $expected" "bad input: $folder/bad.log" "$(grep -h '^[a-z_]*_bad:' "$folder/bad.log")"
