#!/usr/bin/env bash
# Surviving mutant proofs

set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=build/verif2/formal
mkdir -p "$out"

# Write the mutant sources
python3 tests/formal/mutate.py --out "$out/src"

# Run every task, four at a time unless FORMAL_JOBS says otherwise
echo "running $(sby --dumptasks tests/formal/survivors.sby | wc -l) proof tasks"
status=0
sby -f -j "${FORMAL_JOBS:-4}" --prefix "$out/survivors" tests/formal/survivors.sby > "$out/survivors.log" 2>&1 || status=$?

# Report each task, with the expected outcome from its name
failed=0
for task in $(sby --dumptasks tests/formal/survivors.sby); do
  log="$out/survivors_$task/logfile.txt"
  result=$(grep -o 'DONE ([A-Z]*' "$log" 2>/dev/null | tail -1 | cut -d'(' -f2 || true)
  case "$task" in
    m*) expected=PASS ;;
    c*) expected=FAIL ;;
    d*) expected=PASS ;;
  esac
  # Count a warning of the elaboration as wrong, since slang only warns about an open input port
  build=$(grep -o 'Build succeeded: .*' "$out/survivors_$task/model/design.log" 2>/dev/null || true)
  if [ "$result" = "$expected" ] && [ "$build" = "Build succeeded: 0 errors, 0 warnings" ]; then
    echo "ok    $task: ${result}"
  elif [ "$result" = "$expected" ]; then
    echo "WRONG $task: ${result}, but elaboration gave '${build:-no result}' (see $out/survivors_$task/model/design.log)"
    failed=$((failed + 1))
  else
    echo "WRONG $task: ${result:-no result}, expected $expected (see $log)"
    failed=$((failed + 1))
  fi
done

if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "survivor proofs: $failed tasks wrong, sby exit $status"
  exit 1
fi
echo "survivor proofs: all tasks as expected"
