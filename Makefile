# Fireworm-DPP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

CONFIG := flow/fireworm_core/config.mk
include $(CONFIG)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TMPDIR ?= /tmp
export BUILD_DIR := $(abspath build/fireworm_core)
export PROJECT_ROOT
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME)
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs

# Record a stage's inputs by content. The stamp file is rewritten only when
# the hash changes, so make redoes a stage for new content, never for a date.
define stamp
	@mkdir -p $(STAMPS)
	@{ printf '%s\n' $(foreach value,$(2),'$(value)'); cat $(1) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

FLOW_SCRIPTS = flow/scripts/load.tcl flow/scripts/areas.tcl
SDC_FILES = $(wildcard constraints/fireworm_core/*.sdc)

.PHONY: all synth floorplan scan pdn place_global place check-floorplan check-floorplan-bad FORCE
all: place

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(VERILOG_FILES) $(CONFIG) flow/scripts/synth.tcl $(SDC_FILES),$(VERILOG_FILES) $(DONT_USE_CELLS) $(LIB_FILES))

$(BUILD_DIR)/1_synth.odb: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@grep -E 'Chip area|cells$$' $(BUILD_DIR)/1_synth_stat.txt | tail -3

synth: $(BUILD_DIR)/1_synth.odb

# Own stages, each from the database of the one before
define openroad_stage
$(STAMPS)/$(1): $(2) FORCE
	$$(call stamp,$(2) $(CONFIG) $(FLOW_SCRIPTS) flow/scripts/$(3).tcl $(4) $(SDC_FILES))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1) $(2)
	@mkdir -p $(LOGS)
	@echo "running $(1)"
	@rm -f $$@
	openroad -no_init -no_splash -exit -threads $$(or $$(STAGE_THREADS_$(1)),$$(NUM_CORES)) flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log | awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
	@test -f $$@
endef

# The pins face the pads that the chip's pad table and settings place
$(eval $(call openroad_stage,2_1_floorplan,$(BUILD_DIR)/1_synth.odb,floorplan,\
  flow/chip/geometry.tcl flow/chip/config.mk flow/chip/pad_ring.tsv))
$(eval $(call openroad_stage,2_2_scan,$(BUILD_DIR)/2_1_floorplan.odb,scan))
$(eval $(call openroad_stage,2_3_pdn,$(BUILD_DIR)/2_2_scan.odb,pdn))
$(eval $(call openroad_stage,3_1_global_place,$(BUILD_DIR)/2_3_pdn.odb,global_place,flow/scripts/decap_grid.tcl flow/scripts/regions.tcl))
$(eval $(call openroad_stage,3_2_detail_place,$(BUILD_DIR)/3_1_global_place.odb,detail_place,flow/scripts/spares.tcl flow/scripts/mouths.tcl flow/scripts/chains.tcl))

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
pdn: $(BUILD_DIR)/2_3_pdn.odb
place_global: $(BUILD_DIR)/3_1_global_place.odb
place: $(BUILD_DIR)/3_2_detail_place.odb

FORCE:

# Run a Tcl script of your own in the flow's environment
.PHONY: openroad-script
openroad-script:
	$(OPENROAD) $(SCRIPT)

# Chip netlist with the core as a black box
CHIP_NETLIST = $(BUILD_DIR)/fireworm_chip.v
$(STAMPS)/chip_synth: FORCE
	$(call stamp,rtl/*.sv flow/scripts/synth_chip.tcl $(CONFIG),$(LIB_FILES))

$(CHIP_NETLIST): $(STAMPS)/chip_synth
	@mkdir -p $(LOGS)
	CHIP_NETLIST=$@ CHIP_VERILOG_FILES="$(VERILOG_FILES) $(PROJECT_ROOT)/rtl/fireworm_chip.sv" \
	  IO_LIB_FILE=$(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  yosys -c flow/scripts/synth_chip.tcl > $(LOGS)/chip_synth.log 2>&1 || { tail -20 $(LOGS)/chip_synth.log; exit 1; }
	@echo "wrote $@"

.PHONY: chip_synth
chip_synth: $(CHIP_NETLIST)

# Floorplan and scan check of a placed database
CHECK_PLACED ?= $(BUILD_DIR)/3_2_detail_place.odb
check-floorplan: $(BUILD_DIR)/2_2_scan.odb
	CHECK_PLACED=$(CHECK_PLACED) CHECK_SCAN=$(BUILD_DIR)/2_2_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on a faulty database and configuration
FAULTY_PLACED = $(BUILD_DIR)/check_faulty.odb
check-floorplan-bad: $(BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/2_2_scan.odb
	CHECK_SOURCE=$(BUILD_DIR)/3_1_global_place.odb CHECK_FAULTY=$(FAULTY_PLACED) \
	  $(OPENROAD) tests/cases/floorplan_faults.tcl
	@if CHECK_PLACED=$(FAULTY_PLACED) CHECK_SCAN=$(BUILD_DIR)/2_2_scan.odb MAX_ROUTING_LAYER=TopMetal1 \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_faulty.log 2>&1; then \
	  echo "the floorplan check passed a faulty floorplan"; exit 1; fi
	@for check in orientation pins layers; do \
	  grep "^FAIL  $$check:" $(LOGS)/check_faulty.log || { echo "the floorplan check missed the fault in $$check"; exit 1; }; done
	@echo "the floorplan check failed on the faulty floorplan, as it must"

# Every mode's constraints on the globally placed database
.PHONY: check-modes
check-modes: $(BUILD_DIR)/3_1_global_place.odb
	@for mode in $(SDC_MODES); do \
	  CHECK_STAGE=3_1_global_place MODE=$$mode $(OPENROAD) flow/scripts/check_modes.tcl > $(LOGS)/check_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/check_$$mode.log; exit 1; }; \
	  grep '^\[stage\] mode' $(LOGS)/check_$$mode.log; done

# The project's test command, as CI runs it
.PHONY: check
check:
	scripts/checks.sh

# Scan chains, clock trees and the repair after them
$(eval $(call openroad_stage,4_1_scan,$(BUILD_DIR)/3_2_detail_place.odb,scan_stitch))
$(eval $(call openroad_stage,4_2_cts,$(BUILD_DIR)/4_1_scan.odb,cts))
$(eval $(call openroad_stage,4_3_cts_repair,$(BUILD_DIR)/4_2_cts.odb,cts_repair,flow/scripts/out_window.tcl))

# Time each corner in a session of its own
$(STAMPS)/4_3_timing_%: $(BUILD_DIR)/4_3_cts_repair.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_3_cts_repair.odb $(CONFIG) $(FLOW_SCRIPTS) flow/scripts/cts_timing.tcl $(SDC_FILES))

$(BUILD_DIR)/reports/4_3_timing_%.rpt: $(STAMPS)/4_3_timing_%
	@mkdir -p $(LOGS)
	CORNERS=$* $(OPENROAD) flow/scripts/cts_timing.tcl 2>&1 | tee $(LOGS)/4_3_timing_$*.log | awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
	@test -f $@

.SECONDARY: $(STAMPS)/4_3_timing_slow $(STAMPS)/4_3_timing_fast
.PHONY: scan_stitch cts cts_repair shift_hold
scan_stitch: $(BUILD_DIR)/4_1_scan.odb
cts: $(BUILD_DIR)/4_2_cts.odb
cts_repair: $(BUILD_DIR)/4_3_cts_repair.odb $(BUILD_DIR)/reports/4_3_timing_slow.rpt $(BUILD_DIR)/reports/4_3_timing_fast.rpt
shift_hold: $(BUILD_DIR)/4_4_shift_hold.odb

# Routing and the final views
$(eval $(call openroad_stage,4_4_shift_hold,$(BUILD_DIR)/4_3_cts_repair.odb,shift_hold))
$(eval $(call openroad_stage,5_1_global_route,$(BUILD_DIR)/4_4_shift_hold.odb,global_route,flow/scripts/out_window.tcl flow/fireworm_core/layer_rc.tcl))
# The route and its antenna repair are stages of their own, so that the
# repair can run again on the same route
$(eval $(call openroad_stage,5_2_route_before_diodes,$(BUILD_DIR)/5_1_global_route.odb,detail_route))
$(eval $(call openroad_stage,5_2_detail_route,$(BUILD_DIR)/5_2_route_before_diodes.odb,diodes,\
  flow/scripts/routed.tcl signoff/fireworm_core.toml))
$(eval $(call openroad_stage,5_3_eco,$(BUILD_DIR)/5_2_detail_route.odb,eco,\
  flow/scripts/out_window.tcl flow/scripts/routed.tcl flow/scripts/routed_timing.tcl flow/scripts/limits.tcl \
  signoff/fireworm_core.toml))
$(eval $(call openroad_stage,6_final,$(BUILD_DIR)/5_3_eco.odb,final))

# Time each mode and corner of the routed layout in a session of its own
FINAL_TIMING = $(foreach mode,$(SDC_MODES),$(foreach corner,slow typ fast,$(BUILD_DIR)/reports/6_timing_$(mode)_$(corner).rpt))
$(BUILD_DIR)/reports/6_timing_%.rpt: $(BUILD_DIR)/6_final.odb flow/scripts/final_timing.tcl
	@mkdir -p $(LOGS)
	MODE=$(firstword $(subst _, ,$*)) CORNERS=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/scripts/final_timing.tcl 2>&1 | tee $(LOGS)/6_timing_$*.log | awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
	@test -f $@

# Stream the layout with the kit's cell and SRAM layouts
# The technology file lists the LEFs relative to the DEF's folder, so it is
# generated there.
KLAYOUT_LYT = $(BUILD_DIR)/klayout.lyt

# The SRAM LEF also lists the bit-cell kit's leaf cells, which the design
# never places and the kit ships no layout for
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_[A-Za-z_]+
$(KLAYOUT_LYT): $(CONFIG)
	cp $(TECH_LEF) $(BUILD_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(BUILD_DIR)/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(KLAYOUT_LYT)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES) $(ADDITIONAL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_LYT) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@! grep -E '^\[(ERROR|WARNING)\]|Error' $(LOGS)/6_gds.log | grep -v 'Matches GDS_ALLOW_EMPTY' || { echo "streaming gave errors or warnings"; exit 1; }
	@echo "wrote $@"

# Each mode's constraints as one file, written on the routed layout
$(BUILD_DIR)/6_final_%.sdc: $(BUILD_DIR)/6_final.odb flow/scripts/final_sdc.tcl $(SDC_FILES)
	@mkdir -p $(LOGS)
	MODE=$* CORNERS="slow typ fast" $(OPENROAD) flow/scripts/final_sdc.tcl 2>&1 | tee $(LOGS)/6_sdc_$*.log | awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
	@test -f $@

.SECONDARY: $(foreach mode,$(SDC_MODES),$(BUILD_DIR)/6_final_$(mode).sdc)

# The func constraints without the pads' driving cells, for the timing model
$(BUILD_DIR)/fireworm_core_views.sdc: $(BUILD_DIR)/6_final_func.sdc
	grep -v '^set_driving_cell ' $< > $@

# Abstract views, each corner's Liberty written in a session of its own
CORE_VIEWS = $(foreach corner,slow typ fast,$(BUILD_DIR)/fireworm_core_$(corner).lib)
# The inputs' setup and hold arcs are then timed again with the derates, in
# a session of the same corner, and the view takes the derated values. The
# forwarded clock's arcs are rewritten as one from link_clk.
$(BUILD_DIR)/fireworm_core_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/fireworm_core_views.sdc \
  flow/scripts/abstract.tcl flow/scripts/view_checks.tcl flow/scripts/view_derates.py flow/scripts/forwarded_clock_arc.py
	rm -f $@ $(BUILD_DIR)/fireworm_core_$*_checks.txt
	CORNERS=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(LOGS)/abstract_$*.log | awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
	@test -f $@
	CORNERS=$* $(OPENROAD) flow/scripts/view_checks.tcl 2>&1 | tee $(LOGS)/view_checks_$*.log | awk '/^(\[stage\]|\[ERROR|Error)/ { print; fflush() }'
	@test -f $(BUILD_DIR)/fireworm_core_$*_checks.txt
	python3 flow/scripts/view_derates.py $@ $(BUILD_DIR)/fireworm_core_$*_checks.txt || { rm -f $@; exit 1; }
	python3 flow/scripts/forwarded_clock_arc.py $@

$(BUILD_DIR)/fireworm_core.lef: $(BUILD_DIR)/fireworm_core_slow.lib

# The ECO's limit listing must give a pin 0.5 fF over its capacitance limit,
# which report_check_types -violators leaves out, and a pin inside the
# margin, and must fail to list the second with the margin taken away
LIMITS_CASES = tests/cases/limits
.PHONY: limits-check
limits-check:
	@mkdir -p $(BUILD_DIR)
	CELL_LIB=$(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib CASE_DIR=$(LIMITS_CASES) \
	  sta -no_init -no_splash -exit -threads 1 $(LIMITS_CASES)/limits_check.tcl > $(BUILD_DIR)/limits_check.log 2>&1 \
	  || { cat $(BUILD_DIR)/limits_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|note|limits)' $(BUILD_DIR)/limits_check.log
	@if LIMITS_MARGIN=0 CELL_LIB=$(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib CASE_DIR=$(LIMITS_CASES) \
	  sta -no_init -no_splash -exit -threads 1 $(LIMITS_CASES)/limits_check.tcl > $(BUILD_DIR)/limits_check_bad.log 2>&1; then \
	  echo "the limits check passed with no margin"; exit 1; fi
	@grep -q '^FAIL  u_near/X' $(BUILD_DIR)/limits_check_bad.log || { echo "the limits check failed, but not on u_near"; exit 1; }
	@echo "the limits check failed with no margin, as it must"

# The view's derate rewrite must stop, leaving the view as it was, on a
# table whose value without derates differs from the view's, on an arc
# with no row, on a row with no arc and on a row cut short, and must write
# the derated values of a table that matches
VIEW_DERATE_CASES = tests/cases/view_derates
VIEW_DERATE_BAD = $(BUILD_DIR)/view_derates_bad
.PHONY: view-derates-bad
view-derates-bad:
	@rm -rf $(VIEW_DERATE_BAD) && mkdir -p $(VIEW_DERATE_BAD)
	@for case in mismatch missing extra short_row; do \
	  cp $(VIEW_DERATE_CASES)/view.lib $(VIEW_DERATE_BAD)/$$case.lib; \
	  if python3 flow/scripts/view_derates.py $(VIEW_DERATE_BAD)/$$case.lib $(VIEW_DERATE_CASES)/table_$$case.txt \
	      > $(VIEW_DERATE_BAD)/$$case.log 2>&1; then \
	    echo "the view derates passed the faulty table $$case"; exit 1; fi; \
	  cmp -s $(VIEW_DERATE_CASES)/view.lib $(VIEW_DERATE_BAD)/$$case.lib || \
	    { echo "the view derates changed the view on the faulty table $$case"; exit 1; }; \
	  echo "table $$case: $$(tail -1 $(VIEW_DERATE_BAD)/$$case.log)"; \
	done
	@cp $(VIEW_DERATE_CASES)/view.lib $(VIEW_DERATE_BAD)/good.lib
	python3 flow/scripts/view_derates.py $(VIEW_DERATE_BAD)/good.lib $(VIEW_DERATE_CASES)/table.txt
	@for value in -0.08416 -0.05923 0.42988 0.39811 0.07041; do \
	  grep -q "values(\"$$value\")" $(VIEW_DERATE_BAD)/good.lib || { echo "the good table's $$value is not in the view"; exit 1; }; \
	done
	@echo "the view derates failed on every faulty table, as they must, and wrote every value of the good one"

.PHONY: global_route detail_route eco final final_timing gds abstract core
global_route: $(BUILD_DIR)/5_1_global_route.odb
detail_route: $(BUILD_DIR)/5_2_detail_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/6_final.odb
final_timing: $(FINAL_TIMING)
gds: $(BUILD_DIR)/6_final.gds
abstract: $(CORE_VIEWS) $(BUILD_DIR)/fireworm_core.lef
core: gds abstract final_timing

# Simulation outside sign-off, with the own kit-cell models and the kit's SRAM models
SIM_DIR = build/verif2
SRAM_MODEL_DIR = $(KIT_DIR)/sg13g2_sram/verilog
SRAM_CORE_MODEL = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_MODEL_DIR)/$(macro).v) $(SRAM_CORE_MODEL)
KIT_CELL_MODELS = tests/units/kit_cells.sv
VERILATOR_SIM = verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTITOP

# Pass a bench log only when its own last line is BENCH PASS
bench_passed = [ "$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -1)" = "BENCH PASS" ] \
  && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)

# Proofs for the surviving mutants
.PHONY: prove-survivors
prove-survivors:
	tests/formal/prove_survivors.sh

# Proof that no copy into staging lands while a frame start is in flight
.PHONY: prove-copy-hold
prove-copy-hold:
	tests/formal/prove_copy_hold.sh

# Memory BIST with one broken macro pin in each run
BIST_PINS_FILES = rtl/fireworm_pkg.sv rtl/reset_stage.sv rtl/sram_512x64.sv rtl/sram_256x32.sv rtl/clock_gate.sv \
  rtl/mbist.sv rtl/tap_pair.sv rtl/tap_accum.sv rtl/weight_lane.sv rtl/ambient_share.sv \
  rtl/estimator.sv $(KIT_CELL_MODELS) tests/units/sram_pin_faults.sv tests/units/bist_pins_tb.sv
BIST_PINS_BENCH = $(SIM_DIR)/bist_pins/Vbist_pins_tb

$(BIST_PINS_BENCH): $(BIST_PINS_FILES)
	@mkdir -p $(SIM_DIR)
	@echo "building bist_pins_tb"
	$(VERILATOR_SIM) --top-module bist_pins_tb --Mdir $(SIM_DIR)/bist_pins -o Vbist_pins_tb \
	  $(SRAM_CORE_MODEL) $(BIST_PINS_FILES) > $(SIM_DIR)/bist_pins_build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/bist_pins_build.log; exit 1; }

# The bench must also fail a run whose fail bits it does not expect
BIST_PIN_FAULTS = none din addr wen bist_din

.PHONY: test-bist-pins
test-bist-pins: $(BIST_PINS_BENCH)
	@for fault in $(BIST_PIN_FAULTS); do \
	  $(BIST_PINS_BENCH) +fault=$$fault > $(SIM_DIR)/bist_pins_$$fault.log 2>&1; \
	  grep -E '^(RUN|pin fault|\[|ERROR|BENCH)' $(SIM_DIR)/bist_pins_$$fault.log; \
	  $(call bench_passed,$(SIM_DIR)/bist_pins_$$fault.log) || { echo "bist_pins_tb failed with fault $$fault"; exit 1; }; \
	done
	@$(BIST_PINS_BENCH) +fault=din +expect=000 > $(SIM_DIR)/bist_pins_wrong.log 2>&1
	@grep -q '^BENCH FAIL' $(SIM_DIR)/bist_pins_wrong.log \
	  || { echo "bist_pins_tb passed a run whose fail bits it did not expect"; exit 1; }
	@echo "bist_pins_tb failed a run whose fail bits it did not expect, as it must"
	@echo "test-bist-pins: $(words $(BIST_PIN_FAULTS)) runs passed"

# The full 4,095-subframe frame of the chip's testbench
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
LONG_BENCH = $(SIM_DIR)/bench_long/Vfireworm_tb

$(LONG_BENCH): $(BENCH_FILES) $(KIT_CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	@echo "building fireworm_tb"
	$(VERILATOR_SIM) -O3 --top-module fireworm_tb --Mdir $(SIM_DIR)/bench_long -o Vfireworm_tb \
	  $(KIT_CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/bench_long_build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/bench_long_build.log; exit 1; }

.PHONY: bench-long
bench-long: $(LONG_BENCH)
	@start=$$(date +%s); \
	$(LONG_BENCH) +test=max_subframes_full +seed=1 +period_ns=8.51 2>&1 | tee $(SIM_DIR)/bench_long.log \
	  | grep --line-buffered -E '^(RUN|\[|BENCH)'; \
	echo "bench-long: $$(( $$(date +%s) - start )) s"
	@$(call bench_passed,$(SIM_DIR)/bench_long.log) || { echo "bench-long: no BENCH PASS"; exit 1; }

# Further targets, one file for each part of the work
include $(sort $(wildcard mk/*.mk))
