# Chip level: pad ring, power grid, routing, GDS and drop
# The chip reads the core only through the views that flow/chip/config.mk
# names and never rebuilds the core, because the core's later stages start
# from the same files.
CHIP_CONFIG = flow/chip/config.mk
include $(CHIP_CONFIG)
CHIP_STAMPS = $(CHIP_DIR)/stamps
CHIP_LOGS = $(CHIP_DIR)/logs
CHIP_REPORTS = $(CHIP_DIR)/reports
CHIP_SCRIPTS = flow/chip/load.tcl flow/chip/geometry.tcl
CHIP_KLAYOUT_PATH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_PATH) klayout -n sg13g2 -zz
CHIP_STAGE_LINES = awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
CHIP_IR_DB = $(CHIP_DIR)/4_detail_route.odb

# Copy of a core's final views from another build folder
ifneq ($(CHIP_CORE_FROM),)
$(addprefix $(CHIP_CORE_BUILD)/,$(CHIP_CORE_VIEW_NAMES)): $(CHIP_CORE_BUILD)/%: FORCE
	@mkdir -p $(dir $@)
	@test -f $(CHIP_CORE_FROM)/$* || { echo "no core view $(CHIP_CORE_FROM)/$*"; exit 1; }
	@if ! cmp -s $(CHIP_CORE_FROM)/$* $@; then cp $(CHIP_CORE_FROM)/$* $@.new && mv $@.new $@; \
	  echo "copied $(CHIP_CORE_FROM)/$*"; fi

# Copy every view before the first stage reads one, so that a core that
# lands during the run cannot mix into it
.PHONY: chip_core_copy
chip_core_copy: $(addprefix $(CHIP_CORE_BUILD)/,$(CHIP_CORE_VIEW_NAMES))
$(CHIP_STAMPS)/core_antenna: chip_core_copy
endif

# Stand-in views of the core, from its database
ifeq ($(CHIP_CORE_VIEWS),standin)
$(CHIP_CORE_ODB): FORCE
	@mkdir -p $(dir $@)
	@if [ -f $(CHIP_CORE_SOURCE_ODB) ] && ! cmp -s $(CHIP_CORE_SOURCE_ODB) $@; then \
	  cp $(CHIP_CORE_SOURCE_ODB) $@; echo "copied $(CHIP_CORE_SOURCE_ODB) for the stand-in views"; fi
	@test -f $@ || { echo "no core database at $(CHIP_CORE_SOURCE_ODB)"; exit 1; }

$(CHIP_STAMPS)/abstract: $(CHIP_CORE_ODB) FORCE
	@mkdir -p $(CHIP_STAMPS)
	$(call stamp,$(CHIP_CORE_ODB) flow/chip/abstract.tcl $(CHIP_CONFIG))

$(CHIP_CORE_LEF_SOURCE): $(CHIP_STAMPS)/abstract
	@mkdir -p $(CHIP_LOGS) $(CHIP_STANDIN_DIR)
	@echo "running chip abstract"
	@rm -f $@
	$(OPENROAD) flow/chip/abstract.tcl 2>&1 | tee $(CHIP_LOGS)/abstract.log | $(CHIP_STAGE_LINES)
	@test -f $@

$(CHIP_STAMPS)/core_standin: $(CHIP_CORE_ODB) FORCE
	@mkdir -p $(CHIP_STAMPS)
	$(call stamp,$(CHIP_CORE_ODB) flow/chip/core_standin.tcl $(CHIP_CONFIG))

$(CHIP_CORE_NETLIST): $(CHIP_STAMPS)/core_standin
	@mkdir -p $(CHIP_LOGS) $(CHIP_STANDIN_DIR)
	@echo "running chip core stand-in"
	@rm -f $@
	$(OPENROAD) flow/chip/core_standin.tcl 2>&1 | tee $(CHIP_LOGS)/core_standin.log | $(CHIP_STAGE_LINES)
	@test -f $@

$(CHIP_CORE_GDS): $(CHIP_CORE_NETLIST) flow/chip/core_stream.py
	@rm -f $@
	$(CHIP_KLAYOUT) -r flow/chip/core_stream.py -rd def_file=$(CHIP_STANDIN_DIR)/fireworm_core.def \
	  -rd output=$@ 2>&1 | tee $(CHIP_LOGS)/core_stream.log
	@test -f $@

$(CHIP_STAMPS)/core_model_%: $(CHIP_CORE_ODB) FORCE
	@mkdir -p $(CHIP_STAMPS)
	$(call stamp,$(CHIP_CORE_ODB) flow/chip/core_model.tcl constraints/fireworm_core/func.sdc)

$(CHIP_STANDIN_DIR)/fireworm_core_%.lib: $(CHIP_STAMPS)/core_model_%
	@mkdir -p $(CHIP_LOGS) $(CHIP_STANDIN_DIR)
	@echo "running chip core timing model, $* corner"
	@rm -f $@
	CHIP_MODEL_CORNER=$* $(OPENROAD) flow/chip/core_model.tcl 2>&1 | tee $(CHIP_LOGS)/core_model_$*.log | $(CHIP_STAGE_LINES)
	@test -f $@

.SECONDARY: $(CHIP_STAMPS)/core_model_slow $(CHIP_STAMPS)/core_model_typ $(CHIP_STAMPS)/core_model_fast
endif

# Gate areas on the core's inputs, for the antenna checks of the chip
$(CHIP_STAMPS)/core_antenna: $(CHIP_CORE_ODB) $(CHIP_CORE_LEF_SOURCE) FORCE
	@mkdir -p $(CHIP_STAMPS)
	$(call stamp,$(CHIP_CORE_ODB) $(CHIP_CORE_LEF_SOURCE) flow/chip/core_antenna.tcl)

$(CHIP_CORE_LEF): $(CHIP_STAMPS)/core_antenna $(CHIP_CORE_LEF_SOURCE)
	@mkdir -p $(CHIP_LOGS) $(dir $@)
	@rm -f $@
	$(OPENROAD) flow/chip/core_antenna.tcl 2>&1 | tee $(CHIP_LOGS)/core_antenna.log | $(CHIP_STAGE_LINES)
	@test -f $@

CHIP_CORE_VIEW_FILES = $(CHIP_CORE_LEF) $(CHIP_CORE_GDS) $(CHIP_CORE_NETLIST) \
  $(CHIP_CORE_LIB_slow) $(CHIP_CORE_LIB_typ) $(CHIP_CORE_LIB_fast)

.PHONY: chip_core_views
chip_core_views: $(CHIP_CORE_VIEW_FILES)

# Own OpenROAD stages, each from the database of the one before
define chip_stage
$(CHIP_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(CHIP_STAMPS)
	$$(call stamp,$(2) $(CHIP_CONFIG) $(CHIP_SCRIPTS) flow/chip/$(3).tcl $(4))

$(CHIP_DIR)/$(1).odb: $(CHIP_STAMPS)/$(1) $(2)
	@mkdir -p $(CHIP_LOGS)
	@echo "running chip $(1)"
	@rm -f $$@
	$(OPENROAD) flow/chip/$(3).tcl 2>&1 | tee $(CHIP_LOGS)/$(1).log | $(CHIP_STAGE_LINES)
	@test -f $$@
endef

$(eval $(call chip_stage,1_floorplan,$(CHIP_CORE_LEF) $(CHIP_NETLIST),floorplan,$(CHIP_PAD_TABLE)))
$(eval $(call chip_stage,2_pdn,$(CHIP_DIR)/1_floorplan.odb,pdn))
$(eval $(call chip_stage,3_global_route,$(CHIP_DIR)/2_pdn.odb,global_route))
$(eval $(call chip_stage,4_detail_route,$(CHIP_DIR)/3_global_route.odb $(CHIP_CORE_LIB_slow),detail_route))

.PHONY: chip_abstract chip_floorplan chip_pdn chip_route chip_detail_route chip-checks-bad
chip_abstract: $(CHIP_CORE_LEF)
chip_floorplan: $(CHIP_DIR)/1_floorplan.odb
chip_pdn: $(CHIP_DIR)/2_pdn.odb
chip_route: $(CHIP_DIR)/3_global_route.odb
chip_detail_route: $(CHIP_DIR)/4_detail_route.odb

# Split DRC markers at the core's outline in the routed chip
CHIP_CORE_SPLIT = --def $(CHIP_DIR)/4_detail_route.def --core-lef $(CHIP_CORE_LEF)

# The chip's own checks must fail on faulty inputs
# The core's scan-stage database has no power grid, so its abstract has no
# supply straps, and its clock drives the SRAMs with no tree between. It is
# read as it stands and never rebuilt here.
CHIP_FAULTS = $(CHIP_DIR)/faulty
chip-checks-bad: $(CHIP_CORE_LEF) $(CHIP_NETLIST) $(CHIP_IR_DB) $(CHIP_DIR)/core_power_mw.txt
	@mkdir -p $(CHIP_FAULTS)
	@test -f $(BUILD_DIR)/2_2_scan.odb || { echo "no scan-stage database of the core to test the abstract check on"; exit 1; }
	@if CHIP_CORE_ODB=$(BUILD_DIR)/2_2_scan.odb CHIP_CORE_LEF_SOURCE=$(CHIP_FAULTS)/no_grid.lef \
	  $(OPENROAD) flow/chip/abstract.tcl > $(CHIP_FAULTS)/no_grid.log 2>&1; then \
	  echo "the abstract check passed a core without supply straps"; exit 1; fi
	@grep "has no VDD pins on TopMetal1" $(CHIP_FAULTS)/no_grid.log || { echo "the abstract check missed the missing straps"; exit 1; }
	@for case in table_faults edge_fault; do \
	  if CHIP_DIR=$(CHIP_FAULTS) CHIP_PAD_TABLE=tests/cases/pad_ring_$$case.tsv \
	    $(OPENROAD) flow/chip/floorplan.tcl > $(CHIP_FAULTS)/$$case.log 2>&1; then \
	    echo "the chip floorplan passed the faulty pad table $$case"; exit 1; fi; done
	@for check in table order gap; do \
	  grep "^FAIL  $$check:" $(CHIP_FAULTS)/table_faults.log || { echo "the pad checks missed the fault in $$check"; exit 1; }; done
	@grep "^FAIL  facing:" $(CHIP_FAULTS)/edge_fault.log || { echo "the pad checks missed the fault in facing"; exit 1; }
	@rm -rf $(CHIP_FAULTS)/drc && mkdir -p $(CHIP_FAULTS)/drc && cp tests/cases/drc_markers_fault.lyrdb $(CHIP_FAULTS)/drc
	@if python3 flow/chip/drc_markers.py $(CHIP_FAULTS)/drc > $(CHIP_FAULTS)/drc.log 2>&1; then \
	  echo "the marker count passed a report with a Metal1 spacing marker"; exit 1; fi
	@grep -q "M1.b: 1 markers" $(CHIP_FAULTS)/drc.log || { echo "the marker count missed the Metal1 marker"; exit 1; }
	@rm -rf $(CHIP_FAULTS)/drc_split && mkdir -p $(CHIP_FAULTS)/drc_split && cp tests/cases/drc_markers_split.lyrdb $(CHIP_FAULTS)/drc_split
	@status=0; python3 flow/chip/drc_markers.py $(CHIP_FAULTS)/drc_split $(CHIP_CORE_SPLIT) > $(CHIP_FAULTS)/drc_split.log 2>&1 \
	  || status=$$?; test $$status -eq 1 || { cat $(CHIP_FAULTS)/drc_split.log; echo "the marker split did not run"; exit 1; }
	@for line in "M1.b: 1 markers, 1 inside the core and 0 outside it" "M2.a: 1 markers, 0 inside the core and 1 outside it" \
	  "M3.b: 1 markers, 0 inside the core and 1 outside it" "M4.b: 1 markers, 1 inside the core and 0 outside it"; do \
	  grep -qF "$$line" $(CHIP_FAULTS)/drc_split.log || { echo "the marker split missed '$$line'"; exit 1; }; done
	@if CHIP_CORE_ODB=$(BUILD_DIR)/2_2_scan.odb CHIP_CORE_LEF_SOURCE=$(CHIP_CORE_LEF) CHIP_CORE_LEF=$(CHIP_FAULTS)/no_sram.lef \
	  CHIP_GATE_LEFS=$(firstword $(CHIP_GATE_LEFS)) $(OPENROAD) flow/chip/core_antenna.tcl > $(CHIP_FAULTS)/no_sram.log 2>&1; then \
	  echo "the gate areas passed a core clock that reaches SRAMs without their LEFs"; exit 1; fi
	@grep "reach gates without an area" $(CHIP_FAULTS)/no_sram.log || { echo "the gate areas missed the SRAM pins"; exit 1; }
	@cp $(CHIP_DIR)/core_power_mw.txt $(CHIP_DIR)/core_power_source.txt $(CHIP_FAULTS)
	@if CHIP_DIR=$(CHIP_FAULTS) CHIP_IR_DB=$(CHIP_IR_DB) CHIP_IR_DROP_PCT=0.01 \
	  $(OPENROAD) flow/chip/ir.tcl > $(CHIP_FAULTS)/ir.log 2>&1; then \
	  echo "the drop check passed a limit of 0.01%"; exit 1; fi
	@grep "over the chip's share of 0.01%" $(CHIP_FAULTS)/ir.log || { echo "the drop check missed the limit"; exit 1; }
	@echo "the chip's abstract, pad, gate area, marker and drop checks failed on every faulty input, as they must, and the marker split placed every marker"

# Static drop of the chip's grid, fed at the supply pads
# The core's power is its sign-off run's workload figure once that run
# exists, and otherwise a vectorless estimate of the core database.
CHIP_CORE_SIGNOFF = build/signoff/fireworm_core/report.json
$(CHIP_STAMPS)/core_power: $(CHIP_CORE_ODB) FORCE
	@mkdir -p $(CHIP_STAMPS)
	$(call stamp,$(CHIP_CORE_ODB) flow/chip/core_power.tcl $(SDC_FILES) $(wildcard $(CHIP_CORE_SIGNOFF)),$(TYP_LIB_FILES))

$(CHIP_DIR)/core_power_mw.txt: $(CHIP_STAMPS)/core_power
	@mkdir -p $(CHIP_LOGS)
	@rm -f $@
	if [ -f $(CHIP_CORE_SIGNOFF) ]; then \
	  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(CHIP_CORE_SIGNOFF) > $@.new; \
	  echo "core power $$(cat $@.new) mW from the workload of $(CHIP_CORE_SIGNOFF)" | tee $(CHIP_LOGS)/core_power.log; \
	  echo "workload" > $(CHIP_DIR)/core_power_source.txt; mv $@.new $@; \
	else \
	  $(OPENROAD) flow/chip/core_power.tcl 2>&1 | tee $(CHIP_LOGS)/core_power.log | $(CHIP_STAGE_LINES); \
	  echo "vectorless estimate" > $(CHIP_DIR)/core_power_source.txt; \
	fi
	@test -f $@

$(CHIP_STAMPS)/ir: $(CHIP_IR_DB) $(CHIP_DIR)/core_power_mw.txt FORCE
	@mkdir -p $(CHIP_STAMPS)
	$(call stamp,$(CHIP_IR_DB) $(CHIP_DIR)/core_power_mw.txt $(CHIP_CONFIG) $(CHIP_SCRIPTS) flow/chip/ir.tcl)

$(CHIP_REPORTS)/ir_drop.rpt: $(CHIP_STAMPS)/ir
	@mkdir -p $(CHIP_REPORTS)
	@rm -f $@
	CHIP_IR_DB=$(CHIP_IR_DB) $(OPENROAD) flow/chip/ir.tcl 2>&1 | tee $(CHIP_LOGS)/ir.log | $(CHIP_STAGE_LINES)
	@test -f $@

.PHONY: chip_ir
chip_ir: $(CHIP_REPORTS)/ir_drop.rpt

# Pictures of the chip
CHIP_PICTURE = runs/fireworm_chip_floorplan.png
$(CHIP_PICTURE): $(CHIP_DIR)/3_global_route.odb flow/chip/picture.tcl flow/chip/picture.py
	$(OPENROAD) flow/chip/picture.tcl 2>&1 | tee $(CHIP_LOGS)/picture.log | $(CHIP_STAGE_LINES)
	$(PYTHON_EXE) flow/chip/picture.py $(CHIP_DIR)/picture_shapes.txt $@

CHIP_LAYOUT_PICTURE = runs/fireworm_chip_layout.png
$(CHIP_LAYOUT_PICTURE): $(CHIP_DIR)/fireworm_chip.gds flow/chip/layout_picture.py
	$(PYTHON_EXE) flow/chip/layout_picture.py $< $@ 2>&1 | tee $(CHIP_LOGS)/layout_picture.log

.PHONY: chip_picture chip_layout_picture
chip_picture: $(CHIP_PICTURE)
chip_layout_picture: $(CHIP_LAYOUT_PICTURE)

# GDS of the routed chip
# The kit's layouts replace the pads' and cells' abstracts, and the core's
# own GDS replaces its abstract.
CHIP_ROUTED_GDS = $(CHIP_DIR)/fireworm_chip_routed.gds
$(CHIP_ROUTED_GDS): $(CHIP_DIR)/4_detail_route.odb $(CHIP_CORE_GDS) flow/chip/stream.py
	@mkdir -p $(CHIP_LOGS)
	@rm -f $@
	$(CHIP_KLAYOUT) -r flow/chip/stream.py -rd def_file=$(CHIP_DIR)/4_detail_route.def \
	  -rd output=$@ 2>&1 | tee $(CHIP_LOGS)/stream.log
	@test -f $@

# Seal ring, its clearance and the deck's seal ring and pad tables
# sealring.py takes the die's height as its width and its width as its
# height, because its cell measures width along y.
CHIP_SEALED = $(CHIP_DIR)/fireworm_chip_sealed.gds
$(CHIP_SEALED): $(CHIP_ROUTED_GDS) flow/chip/seal_check.py flow/chip/drc_markers.py
	@rm -f $@
	die=($$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(CHIP_DIR)/4_detail_route.def)); \
	  $(CHIP_KLAYOUT) -r $(CHIP_KLAYOUT_PATH)/tech/scripts/sealring.py -rd input=$< \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(CHIP_LOGS)/seal_ring.log; \
	  $(PYTHON_EXE) flow/chip/seal_check.py $@ $${die[0]} $${die[1]} 2>&1 | tee -a $(CHIP_LOGS)/seal_ring.log
	rm -rf $(CHIP_DIR)/drc_seal
	python3 $(CHIP_KLAYOUT_PATH)/tech/drc/run_drc.py --path=$@ --topcell=fireworm_chip --table=sealring --table=pad \
	  --density_thr=$(NUM_CORES) --run_dir=$(CHIP_DIR)/drc_seal > $(CHIP_LOGS)/drc_seal.log 2>&1 \
	  || grep -q 'Violated rules are' $(CHIP_LOGS)/drc_seal.log || { tail -5 $(CHIP_LOGS)/drc_seal.log; exit 1; }
	python3 flow/chip/drc_markers.py $(CHIP_DIR)/drc_seal 2>&1 | tee -a $(CHIP_LOGS)/seal_ring.log
	@echo "the seal ring and pad rules of the kit's deck pass" | tee -a $(CHIP_LOGS)/seal_ring.log

.PHONY: chip_seal_ring
chip_seal_ring: $(CHIP_SEALED)

# Fill of the final GDS
CHIP_GDS = $(CHIP_DIR)/fireworm_chip.gds
$(CHIP_GDS): $(CHIP_SEALED) flow/chip/fill.py
	@rm -f $@
	$(PYTHON_EXE) flow/chip/fill.py $< $@ 2>&1 | tee $(CHIP_LOGS)/fill.log
	@test -f $@

# Density of every layer by the kit's density deck
$(CHIP_REPORTS)/density.rpt: $(CHIP_GDS) flow/chip/drc_markers.py
	@mkdir -p $(CHIP_REPORTS)
	@rm -f $@
	rm -rf $(CHIP_DIR)/drc_density
	python3 $(CHIP_KLAYOUT_PATH)/tech/drc/run_drc.py --path=$< --topcell=fireworm_chip --density_only \
	  --density_thr=$(NUM_CORES) --run_dir=$(CHIP_DIR)/drc_density > $(CHIP_LOGS)/drc_density.log 2>&1 \
	  || grep -q 'Violated rules are' $(CHIP_LOGS)/drc_density.log || { tail -5 $(CHIP_LOGS)/drc_density.log; exit 1; }
	sed -n 's/^.* : \([A-Za-z0-9]* *Density %.*\)$$/\1/p' $(CHIP_LOGS)/drc_density.log > $@.new
	@test -s $@.new || { echo "no density figures in $(CHIP_LOGS)/drc_density.log"; exit 1; }
	python3 flow/chip/drc_markers.py $(CHIP_DIR)/drc_density 2>&1 | tee -a $@.new
	@mv $@.new $@
	@cat $@

.PHONY: chip-gds chip_density
chip-gds: $(CHIP_GDS) $(CHIP_REPORTS)/density.rpt
chip_density: $(CHIP_REPORTS)/density.rpt

# Antenna ratios of the final GDS by a stricter copy of the kit's deck
# The kit's antenna deck counts a gate as protected when any diode is on its
# net, even one that only a higher metal joins. The copy, made at run time
# in the build folder, counts a diode only on the layers that reach it.
CHIP_STRICT_DECK = $(CHIP_DIR)/antenna_strict.drc
CHIP_KIT_DECKS = $(CHIP_KLAYOUT_PATH)/tech/drc/rule_decks
$(CHIP_STRICT_DECK): $(CHIP_KIT_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(CHIP_KIT_DECKS)'|" $< > $@
	@test $$(grep -c '"d" => diode' $@) -gt 0 || { echo "the antenna deck no longer reads as expected"; exit 1; }

CHIP_STRICT_REPORT = $(CHIP_DIR)/antenna_strict/antenna.lyrdb
$(CHIP_STRICT_REPORT): $(CHIP_GDS) $(CHIP_STRICT_DECK)
	@mkdir -p $(dir $@) $(CHIP_LOGS)
	@rm -f $@
	klayout -b -r $(CHIP_STRICT_DECK) -rd input=$< -rd topcell=fireworm_chip -rd threads=$(NUM_CORES) \
	  -rd report=$@ > $(CHIP_LOGS)/antenna_strict.log 2>&1 || { tail -5 $(CHIP_LOGS)/antenna_strict.log; exit 1; }
	@test -f $@

.PHONY: chip_antenna_strict
chip_antenna_strict: $(CHIP_STRICT_REPORT)
	python3 flow/chip/drc_markers.py $(dir $<) $(CHIP_CORE_SPLIT)

# Markers of the chip's sign-off DRC, inside the core's outline and outside it
# A marker wholly inside the outline comes from the core's own layout. The
# count ends with status 1 on any marker and 2 where it cannot read a report
# or place a marker.
CHIP_SIGNOFF_DRC ?= build/signoff/fireworm_chip/drc
.PHONY: chip_drc_split
chip_drc_split:
	@mkdir -p $(CHIP_REPORTS)
	status=0; python3 flow/chip/drc_markers.py $(CHIP_SIGNOFF_DRC) $(CHIP_CORE_SPLIT) > $(CHIP_REPORTS)/drc_split.rpt \
	  || status=$$?; cat $(CHIP_REPORTS)/drc_split.rpt; test $$status -le 1

# The core's supply feed points, where the chip's TopMetal2 straps cross the
# core's TopMetal1 pins, for the core's IR drop. The file is committed, since
# the core's sign-off configuration includes it.
CORE_SOURCES = signoff/fireworm_core.sources.toml
$(CORE_SOURCES): $(CHIP_DIR)/2_pdn.odb flow/chip/core_sources.tcl
	CHIP_CORE_SOURCES=$(abspath $@) $(OPENROAD) flow/chip/core_sources.tcl 2>&1 | tee $(CHIP_LOGS)/core_sources.log | $(CHIP_STAGE_LINES)
	@test -f $@

.PHONY: core-sources
core-sources: $(CORE_SOURCES)
