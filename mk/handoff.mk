# Hand-off views of the core and the chip
HANDOFF_DIR = $(abspath build/handoff)
HANDOFF_CORE = $(HANDOFF_DIR)/fireworm_core
HANDOFF_CHIP = $(HANDOFF_DIR)/fireworm_chip
HANDOFF_CORE_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(shell python3 scripts/handoff_manifest.py --list --level fireworm_core))
HANDOFF_CHIP_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(shell python3 scripts/handoff_manifest.py --list --level fireworm_chip))
HANDOFF_VIEWS := $(HANDOFF_CORE_VIEWS) $(HANDOFF_CHIP_VIEWS)
HANDOFF_STAGE_LINES = awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'

# Name of the run in the manifest, for example the routing pass
HANDOFF_RUN ?= $(notdir $(BUILD_DIR)) and $(notdir $(CHIP_DIR)) as they stand

# Routed databases
# The hand-off never starts a flow stage. make takes the inputs of each
# routed database as old, so that it neither reroutes nor rebuilds a level,
# but it still rewrites every view that is older than its database.
HANDOFF_CORE_DB = $(BUILD_DIR)/6_final.odb
HANDOFF_CHIP_DB = $(CHIP_DIR)/4_detail_route.odb
HANDOFF_KEEP_CORE = -o $(STAMPS)/6_final -o $(BUILD_DIR)/5_2_detail_route.odb
HANDOFF_KEEP_CHIP = -o $(CHIP_STAMPS)/4_detail_route -o $(CHIP_DIR)/3_global_route.odb \
  -o $(BUILD_DIR)/fireworm_core_slow.lib
HANDOFF_MAKE = $(MAKE) --no-print-directory CHIP_CORE_VIEWS=final $(HANDOFF_KEEP_CORE)

# Build and check both levels
# The core's views are built even when the chip has no routed database, and
# the manifest then lists what the chip lacks and is not written.
.PHONY: handoff handoff-core handoff-core-views handoff-chip-views handoff-bad
handoff:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) $(LOGS) $(CHIP_LOGS)
	@failed=""; \
	if [ -s $(HANDOFF_CORE_DB) ]; then \
	  $(HANDOFF_MAKE) handoff-core-views || failed="$$failed fireworm_core"; \
	else echo "fireworm_core: no routed database at $(HANDOFF_CORE_DB), run make core first"; failed="$$failed fireworm_core"; fi; \
	if [ ! -s $(HANDOFF_CHIP_DB) ]; then \
	  echo "fireworm_chip: no routed database at $(HANDOFF_CHIP_DB), run make chip-gds first"; failed="$$failed fireworm_chip"; \
	elif [ $(HANDOFF_CHIP_DB) -ot $(HANDOFF_CORE_DB) ]; then \
	  echo "fireworm_chip: $(HANDOFF_CHIP_DB) is older than $(HANDOFF_CORE_DB), so the chip was not built around this core"; \
	  failed="$$failed fireworm_chip"; \
	else $(HANDOFF_MAKE) $(HANDOFF_KEEP_CHIP) handoff-chip-views || failed="$$failed fireworm_chip"; fi; \
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --target handoff --run "$(HANDOFF_RUN)" \
	  --source fireworm_core=$(HANDOFF_CORE_DB) --source fireworm_chip=$(HANDOFF_CHIP_DB) || failed="$$failed manifest"; \
	if [ -n "$$failed" ]; then echo "handoff failed:$$failed"; exit 1; fi

# Build and check the core alone
handoff-core:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) $(LOGS)
	@test -s $(HANDOFF_CORE_DB) || { echo "fireworm_core: no routed database at $(HANDOFF_CORE_DB), run make core first"; exit 1; }
	$(HANDOFF_MAKE) handoff-core-views
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --level fireworm_core --target handoff-core --run "$(HANDOFF_RUN)" \
	  --source fireworm_core=$(HANDOFF_CORE_DB)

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
	@test -s $(BUILD_DIR)/6_final_$*.spef || { echo "no $(BUILD_DIR)/6_final_$*.spef beside the final database"; exit 1; }
	@test ! $(BUILD_DIR)/6_final_$*.spef -ot $< || { echo "6_final_$*.spef is older than 6_final.odb"; exit 1; }
	cp $(BUILD_DIR)/6_final_$*.spef $@

# Core netlists from the final database
$(HANDOFF_CORE)/fireworm_core.v $(HANDOFF_CORE)/fireworm_core_pg.v &: $(BUILD_DIR)/6_final.odb \
  flow/scripts/handoff_netlist.tcl | $(HANDOFF_CORE)
	@mkdir -p $(LOGS)
	HANDOFF_CORE=$(HANDOFF_CORE) $(OPENROAD) flow/scripts/handoff_netlist.tcl 2>&1 \
	  | tee $(LOGS)/handoff_netlist.log | $(HANDOFF_STAGE_LINES)
	@test -s $(HANDOFF_CORE)/fireworm_core.v && test -s $(HANDOFF_CORE)/fireworm_core_pg.v

ifeq ($(CHIP_CORE_VIEWS),final)
handoff-core-views: $(HANDOFF_CORE_VIEWS)
handoff-chip-views: $(HANDOFF_CHIP_VIEWS)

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
	@test ! $(CHIP_DIR)/4_detail_route.spef -ot $< || { echo "4_detail_route.spef is older than 4_detail_route.odb"; exit 1; }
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
handoff-core-views handoff-chip-views:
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

# Pin table of the integration notes, from the pad table, the chip's RTL,
# the core's abstract and the die of a routed chip
PIN_TABLE_LEF ?= $(BUILD_DIR)/fireworm_core.lef
PIN_TABLE_DEF ?= $(CHIP_DIR)/4_detail_route.def
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --pads flow/chip/pad_ring.tsv --chip rtl/fireworm_chip.sv \
	  --core-lef $(PIN_TABLE_LEF) --def $(PIN_TABLE_DEF) --update doc/integration.rst
