# Final figures of both levels

# Inputs
# Each input is a run folder or log, with the commit that built it after an
# @. An input without a commit takes FIGURES_COMMIT, the checkout's by default.
FIGURES_PAGE = doc/final_figures.rst
FIGURES_CORE ?= build/signoff/fireworm_core
FIGURES_CHIP ?= build/signoff/fireworm_chip
FIGURES_LATENCY ?= $(LATENCY_DIR)/latency.log
FIGURES_DECAP_SPARES ?= $(PHYS_LOGS)/decap_spares.log
FIGURES_UTILIZATION ?= $(PHYS_LOGS)/utilization.log
FIGURES_CLOCK_TREE_SLOW ?= $(PHYS_LOGS)/clock_tree_slow.log
FIGURES_CLOCK_TREE_FAST ?= $(PHYS_LOGS)/clock_tree_fast.log
FIGURES_FLAT ?= $(FLAT_DIR)
FIGURES_DENSITY ?= $(CHIP_REPORTS)/density.rpt
FIGURES_COMMIT ?=
FIGURES_PARTIAL ?=

FIGURES_INPUTS = --input core=$(FIGURES_CORE) --input chip=$(FIGURES_CHIP) --input latency=$(FIGURES_LATENCY) \
  --input decap_spares=$(FIGURES_DECAP_SPARES) --input utilization=$(FIGURES_UTILIZATION) \
  --input clock_tree_slow=$(FIGURES_CLOCK_TREE_SLOW) --input clock_tree_fast=$(FIGURES_CLOCK_TREE_FAST) \
  --input flat=$(FIGURES_FLAT) --input density=$(FIGURES_DENSITY)
FIGURES_SCRIPT = python3 scripts/final_figures.py $(if $(FIGURES_COMMIT),--commit $(FIGURES_COMMIT))

# Write the page, or list the rows that no input fills
.PHONY: final-figures final-figures-missing final-figures-bad
final-figures:
	$(FIGURES_SCRIPT) $(FIGURES_INPUTS) --output $(FIGURES_PAGE)

# The partial page keeps the filled rows and lists the others, and the
# target still fails while any row is missing.
final-figures-missing:
	$(FIGURES_SCRIPT) $(FIGURES_INPUTS) --missing $(if $(FIGURES_PARTIAL),--output $(FIGURES_PAGE))

# The table must fail on a report without a figure and a log cut short
# The test inputs pass as they stand, and then each fault must name its row.
FIGURES_CASES = tests/cases/final_figures
FIGURES_BAD = build/final_figures_bad
FIGURES_BAD_INPUTS = $(patsubst %,--input %,core=$(FIGURES_BAD)/core chip=$(FIGURES_BAD)/chip \
  latency=$(FIGURES_BAD)/latency.log decap_spares=$(FIGURES_BAD)/decap_spares.log \
  utilization=$(FIGURES_BAD)/utilization.log clock_tree_slow=$(FIGURES_BAD)/clock_tree_slow.log \
  clock_tree_fast=$(FIGURES_BAD)/clock_tree_fast.log flat=$(FIGURES_BAD)/flat density=$(FIGURES_BAD)/density.rpt)
final-figures-bad:
	@rm -rf $(FIGURES_BAD) && mkdir -p $(dir $(FIGURES_BAD)) && cp -r $(FIGURES_CASES) $(FIGURES_BAD)
	@$(FIGURES_SCRIPT) --commit test $(FIGURES_BAD_INPUTS) --output $(FIGURES_BAD)/good.rst > $(FIGURES_BAD)/good.log 2>&1 \
	  || { cat $(FIGURES_BAD)/good.log; echo "the table failed on the test inputs as they stand"; exit 1; }
	@python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	  del report["figures"]["hold_slack_shift_fast_1p32V_m40C_ns"]; json.dump(report, open(path, "w"))' $(FIGURES_BAD)/core/report.json
	@sed -i '/^check_clock_tree slow:/d' $(FIGURES_BAD)/clock_tree_slow.log
	@if $(FIGURES_SCRIPT) --commit test $(FIGURES_BAD_INPUTS) --output $(FIGURES_BAD)/bad.rst > $(FIGURES_BAD)/bad.log 2>&1; then \
	  echo "the table passed a report without a hold figure"; exit 1; fi
	@grep '^MISSING' $(FIGURES_BAD)/bad.log
	@grep -q '^MISSING  Timing: core shift fast: figure hold_slack_shift_fast_1p32V_m40C_ns is not in' $(FIGURES_BAD)/bad.log \
	  || { echo "the table missed the hold figure"; exit 1; }
	@grep -q '^MISSING  Clock trees: core slow, own check: .* has no closing line' $(FIGURES_BAD)/bad.log \
	  || { echo "the table missed the clock-tree log cut short"; exit 1; }
	@test $$(grep -c '^MISSING' $(FIGURES_BAD)/bad.log) -eq 2 || { echo "the table missed rows that the faults leave whole"; exit 1; }
	@test ! -e $(FIGURES_BAD)/bad.rst || { echo "the table was written with rows missing"; exit 1; }
	@echo "the final figures failed on a missing figure and a log cut short, as they must"
