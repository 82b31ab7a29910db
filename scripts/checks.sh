#!/usr/bin/env bash
# Fireworm-DPP checks

set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
passed=0

step() {
  echo
  echo "== $1 ($(date +%H:%M:%S))"
}

done_step() {
  passed=$((passed + 1))
}

# Check the reference model
step "reference model checks"
python3 model/check_model.py
python3 model/make_vectors.py --check
done_step

# Prove the surviving mutants harmless at their units
step "survivor proofs"
make prove-survivors
done_step

# Prove the copy hold, and fail it on its two controls
step "copy hold proof"
make prove-copy-hold
done_step

# Break one macro pin in each BIST run
step "BIST functional-pin faults"
make test-bist-pins
done_step

# Run the chip's testbench, its coverage and mutants, and the design checks
step "signoff lock, design, bench, coverage and mutants"
signoff run signoff/fireworm_chip.toml --only lock,design,bench,coverage,mutants -j 8
done_step

# Check reset in four states and the latency at the pins, with their faulty inputs
step "reset and latency checks"
make verif-checks
done_step

# Fail the hand-off manifest on a folder without a view
step "hand-off manifest check"
make handoff-bad
done_step

# Fail the final figures on a missing figure and a log cut short
step "final figures check"
make final-figures-bad
done_step

# Fail the layer fit on a route point, parasitics and a net count that are wrong
step "layer fit check"
make layer-rc-bad
done_step

# Fail the ECO's limit listing without its margin
step "limit listing check"
make limits-check
done_step

# Fail the timing view's derate rewrite on tables that do not match the view
step "view derate check"
make view-derates-bad
done_step

# Build the core through placement
# Each stage stops on an SDC name that matches nothing, an untimed endpoint,
# a grid in pieces or a supply pin left off it.
step "core flow through placement"
make place
done_step

step "constraints of every mode"
make check-modes
done_step

# Hold the placed core to the floorplan and scan rules
step "floorplan check"
make check-floorplan
make check-floorplan-bad
done_step

# Hold the scan-stage cells to the 52% rule
step "utilization check"
make check-utilization
make check-utilization-bad
done_step

# Judge the constraints of both levels early
step "early sign-off of the core"
signoff run signoff/fireworm_core.toml --early build/fireworm_core/3_2_detail_place.odb
done_step

step "early sign-off of the chip"
make chip_synth
signoff run signoff/fireworm_chip.toml --early build/fireworm_core/fireworm_chip.v
done_step

echo
echo "checks: $passed passed, 0 failed"
