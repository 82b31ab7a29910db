# Rebuild every level and sign it off

OWN_CHECKS = scan-sim bist-netlist reset-x latency check-decap-spares check-utilization check-clock-tree flat-timing

# Flags for both signoff runs; the release run gives --record, so that
# runs/signoff.csv takes its figures
SIGNOFF_FLAGS ?=

# Run every step, even after a failure, and fail at the end
# The core's run comes first, because the chip's levels check reads it. Its
# supply feed points come from the chip's power grid, so the chip's floorplan
# and grid are built ahead of it.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory core || failed="$$failed core"; \
	$(MAKE) --no-print-directory core-sources || failed="$$failed core-sources"; \
	signoff run signoff/fireworm_core.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff-core"; \
	$(MAKE) --no-print-directory chip-gds || failed="$$failed chip-gds"; \
	signoff run signoff/fireworm_chip.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff-chip"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every level built, signed off and checked"
