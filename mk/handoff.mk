# Hand-off views of the core and the chip
HANDOFF_DIR = $(abspath build/handoff)
HANDOFF_CORE = $(HANDOFF_DIR)/fireworm_core
HANDOFF_CHIP = $(HANDOFF_DIR)/fireworm_chip
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(shell python3 scripts/handoff_manifest.py --list))
HANDOFF_STAGE_LINES = awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'

# Build every view, then check them and write the manifest
# The chip flow takes the core's own views only if all of them exist when
# make reads its files, and a stand-in otherwise. The views are therefore
# built by a second make that names the final views outright, so that a
# stand-in core never reaches the hand-off.
.PHONY: handoff handoff-views handoff-bad
handoff:
	$(MAKE) --no-print-directory CHIP_CORE_VIEWS=final handoff-views
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --target handoff

$(HANDOFF_CORE) $(HANDOFF_CHIP):
	mkdir -p $@

# Core layout, timing views and parasitics, as the core flow wrote them
$(HANDOFF_CORE)/fireworm_core.gds: $(BUILD_DIR)/6_final.gds | $(HANDOFF_CORE)
	cp $< $@

$(HANDOFF_CORE)/fireworm_core_%.lib: $(BUILD_DIR)/fireworm_core_%.lib | $(HANDOFF_CORE)
	cp $< $@

$(HANDOFF_CORE)/fireworm_core_%.sdc: $(BUILD_DIR)/6_final_%.sdc | $(HANDOFF_CORE)
	cp $< $@

# The final stage writes one SPEF for each corner beside its database.
$(HANDOFF_CORE)/fireworm_core_%.spef: $(BUILD_DIR)/6_final.odb | $(HANDOFF_CORE)
	cp $(BUILD_DIR)/6_final_$*.spef $@

# Core netlists from the final database
$(HANDOFF_CORE)/fireworm_core.v $(HANDOFF_CORE)/fireworm_core_pg.v &: $(BUILD_DIR)/6_final.odb \
  flow/scripts/handoff_netlist.tcl | $(HANDOFF_CORE)
	@mkdir -p $(LOGS)
	HANDOFF_CORE=$(HANDOFF_CORE) $(OPENROAD) flow/scripts/handoff_netlist.tcl 2>&1 \
	  | tee $(LOGS)/handoff_netlist.log | $(HANDOFF_STAGE_LINES)
	@test -s $(HANDOFF_CORE)/fireworm_core.v && test -s $(HANDOFF_CORE)/fireworm_core_pg.v

ifeq ($(CHIP_CORE_VIEWS),final)
handoff-views: $(HANDOFF_VIEWS)

# Core abstract with the gate area behind each input, as the chip reads it
$(HANDOFF_CORE)/fireworm_core.lef: $(CHIP_CORE_LEF) | $(HANDOFF_CORE)
	cp $< $@

# Chip layout, netlist and parasitics
$(HANDOFF_CHIP)/fireworm_chip.gds: $(CHIP_GDS) | $(HANDOFF_CHIP)
	cp $< $@

$(HANDOFF_CHIP)/fireworm_chip.v: $(CHIP_DIR)/4_detail_route.odb scripts/physical/chip_netlist.tcl | $(HANDOFF_CHIP)
	@mkdir -p $(CHIP_LOGS)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(OPENROAD) scripts/physical/chip_netlist.tcl > $(CHIP_LOGS)/handoff_netlist.log 2>&1 \
	  || { tail -5 $(CHIP_LOGS)/handoff_netlist.log; exit 1; }
	@test -s $@

# The detailed route writes the SPEF beside its database.
$(HANDOFF_CHIP)/fireworm_chip.spef: $(CHIP_DIR)/4_detail_route.odb | $(HANDOFF_CHIP)
	cp $(CHIP_DIR)/4_detail_route.spef $@

# Chip constraints, one mode a session
$(HANDOFF_CHIP)/fireworm_chip_%.sdc: $(CHIP_DIR)/4_detail_route.odb flow/chip/handoff_sdc.tcl \
  $(wildcard constraints/fireworm_chip/*.sdc) $(CHIP_CORE_LIB_slow) | $(HANDOFF_CHIP)
	@mkdir -p $(CHIP_LOGS)
	MODE=$* HANDOFF_SDC=$@ $(OPENROAD) flow/chip/handoff_sdc.tcl 2>&1 \
	  | tee $(CHIP_LOGS)/handoff_sdc_$*.log | $(HANDOFF_STAGE_LINES)
	@test -s $@
else
HANDOFF_REFUSE = @echo "$@ needs the core's final views, not the $(CHIP_CORE_VIEWS) views: run make handoff"; exit 1
handoff-views:
	$(HANDOFF_REFUSE)

$(HANDOFF_CORE)/fireworm_core.lef:
	$(HANDOFF_REFUSE)

$(HANDOFF_CHIP)/%:
	$(HANDOFF_REFUSE)
endif

# The manifest must fail on a folder that lacks a view
HANDOFF_BAD = build/handoff_bad
handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@for view in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	  mkdir -p $(HANDOFF_BAD)/$$(dirname $$view); echo "$$view" > $(HANDOFF_BAD)/$$view; done
	@rm $(HANDOFF_BAD)/fireworm_core/fireworm_core_typ.spef
	@: > $(HANDOFF_BAD)/fireworm_chip/fireworm_chip_shift.sdc
	@if python3 scripts/handoff_manifest.py $(HANDOFF_BAD) --target handoff-bad > $(HANDOFF_BAD).log 2>&1; then \
	  echo "the manifest passed a folder without fireworm_core_typ.spef"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD).log
	@grep -q '^FAIL  missing view: fireworm_core/fireworm_core_typ.spef$$' $(HANDOFF_BAD).log \
	  || { echo "the manifest missed the missing view"; exit 1; }
	@grep -q '^FAIL  empty view: fireworm_chip/fireworm_chip_shift.sdc$$' $(HANDOFF_BAD).log \
	  || { echo "the manifest missed the empty view"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/MANIFEST.txt || { echo "the manifest was written for a faulty folder"; exit 1; }
	@echo "the manifest failed on a missing and an empty view, as it must"
