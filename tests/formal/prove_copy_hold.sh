#!/usr/bin/env bash
# Copy hold proof

set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=build/verif2/formal
mkdir -p "$out"

# Hold the harness's OR of the flags to the core's
line=$(grep -x '  assign copy_busy = .*;' rtl/fireworm_core.sv || true)
if [ -z "$line" ] || [ "$(grep -cxF -- "$line" rtl/fireworm_core.sv)" -ne 1 ] ||
   [ "$(grep -cxF -- "$line" tests/formal/copy_hold_harness.sv)" -ne 1 ]; then
  echo "copy hold proof: the OR of the flags in tests/formal/copy_hold_harness.sv differs from rtl/fireworm_core.sv"
  exit 1
fi
echo "OR of the flags as in the core: ${line#  }"

# Write the control's link receiver
python3 tests/formal/mutate.py --out "$out/src"

# Run every task, four at a time unless FORMAL_JOBS says otherwise
echo "running $(sby --dumptasks tests/formal/copy_hold.sby | wc -l) proof tasks"
status=0
sby -f -j "${FORMAL_JOBS:-4}" --prefix "$out/copy_hold" tests/formal/copy_hold.sby > "$out/copy_hold.log" 2>&1 || status=$?

# Report each task against its expected outcome
failed=0
for task in $(sby --dumptasks tests/formal/copy_hold.sby); do
  dir="$out/copy_hold_$task"
  result=$(grep -o 'DONE ([A-Z]*' "$dir/logfile.txt" 2>/dev/null | tail -1 | cut -d'(' -f2 || true)
  case "$task" in
    hold_head|hold_flags) expected=FAIL ;;
    *) expected=PASS ;;
  esac

  # Count a warning of the elaboration as wrong
  build=$(grep -o 'Build succeeded: .*' "$dir/model/design.log" 2>/dev/null || true)
  if [ "$result" != "$expected" ]; then
    echo "WRONG $task: ${result:-no result}, expected $expected (see $dir/logfile.txt)"
    failed=$((failed + 1))
  elif [ "$build" != "Build succeeded: 0 errors, 0 warnings" ]; then
    echo "WRONG $task: ${result}, but elaboration gave '${build:-no result}' (see $dir/model/design.log)"
    failed=$((failed + 1))
  else
    detail=$(grep -oE '(failed assertion|reached cover statement) copy_hold_harness\.[a-z_]+ .* step [0-9]+' "$dir/logfile.txt" |
             sed -E 's/ at [^ ]+ / /; s/copy_hold_harness\.//' | paste -sd ';' - | sed 's/;/; /g' || true)
    echo "ok    $task: ${result}${detail:+ ($detail)}"
  fi
done

if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "copy hold proof: $failed tasks wrong, sby exit $status"
  exit 1
fi
echo "copy hold proof: all tasks as expected"
