# Reset and latency checks beside sign-off

VERIF_DIR = build/verif3
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
WORKLOAD_ARGS = $(shell python3 -c 'import json; d = json.load(open("design.json")); print([a for a in d["bench"]["plusargs"] if "test=workload" in a][0], "+period_ns=%s" % d["clocks"][0]["period_ns"])')
IO_LIB_FILE = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Four-state reset simulation
# Icarus cannot elaborate several constructs of the RTL, so it simulates the
# RTL as Yosys elaborates it, with processes turned into registers and muxes
# and nothing optimized. A mux takes X from an unknown select, where the RTL's
# if would take the else branch, so this form can only show more X, never less.
RESET_X_DIR = $(VERIF_DIR)/reset_x
RESET_X_NETLIST = $(RESET_X_DIR)/fireworm_chip_elab.v
IVERILOG = iverilog -g2012 -gsupported-assertions -DFUNCTIONAL

$(RESET_X_NETLIST): $(RTL_FILES) mk/verif.mk
	@mkdir -p $(RESET_X_DIR)
	@echo "elaborating fireworm_chip for Icarus"
	yosys -q -l $(RESET_X_DIR)/elab.log -p "$(foreach library,$(LIB_FILES) $(IO_LIB_FILE),read_liberty -lib $(library);) \
	  read_slang --top fireworm_chip $(RTL_FILES); hierarchy -top fireworm_chip; proc; check -assert; \
	  write_verilog -noattr $@" > /dev/null || { tail -20 $(RESET_X_DIR)/elab.log; exit 1; }

# Run the reset bench, with FAULT=1 for the faulty reset
define reset_x_run
	@command -v iverilog > /dev/null || { echo "iverilog is missing, the reset check cannot run"; exit 1; }
	@iverilog -V 2>&1 | sed -n 1p
	$(IVERILOG) $(2) -o $(RESET_X_DIR)/$(1).vvp -s reset_x_tb $(KIT_CELL_MODELS) $(SRAM_MODELS) \
	  $(RESET_X_NETLIST) tests/sim/reset_x_tb.sv > $(RESET_X_DIR)/$(1)_build.log 2>&1 \
	  || { tail -20 $(RESET_X_DIR)/$(1)_build.log; exit 1; }
	@start=$$(date +%s); \
	vvp -n $(RESET_X_DIR)/$(1).vvp > $(RESET_X_DIR)/$(1).log 2>&1 || true; \
	grep -E '^(RUN|\[|BENCH)' $(RESET_X_DIR)/$(1).log | sed -n 1,20p; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# Pass only on a last line of BENCH PASS and no error once the checks start.
# Assertions of the RTL fire on unknown state before rst_n is first asserted,
# so their messages count only from then on.
reset_x_passed = [ "$$(grep -v -e '$$finish called' -e '^$$' $(1) | tail -1)" = "BENCH PASS" ] \
  && ! sed -n '/checks start/,$$p' $(1) | grep -q '^ERROR'

.PHONY: reset-x reset-x-bad
reset-x: $(RESET_X_NETLIST)
	$(call reset_x_run,reset_x,)
	@$(call reset_x_passed,$(RESET_X_DIR)/reset_x.log) \
	  || { sed -n '/checks start/,$$p' $(RESET_X_DIR)/reset_x.log | grep -m 10 '^ERROR'; echo "reset-x failed"; exit 1; }
	@echo "reset-x: every control output known after reset"

reset-x-bad: $(RESET_X_NETLIST)
	$(call reset_x_run,reset_x_bad,-DRESET_X_FAULT)
	@if $(call reset_x_passed,$(RESET_X_DIR)/reset_x_bad.log); then \
	  echo "the reset check passed with the output FIFO's head register out of reset"; exit 1; fi
	@grep -m 1 'out_valid is X or Z' $(RESET_X_DIR)/reset_x_bad.log \
	  || { echo "the reset check failed, but not on out_valid"; exit 1; }
	@echo "the reset check failed on the faulty reset, as it must"

# Four-state reset simulation of the core's gate netlist
# The chip netlist of chip_synth holds the core's netlist of GATE_STAGE, run
# on the kit's own cell, pad and SRAM models. As in the gate simulations,
# every register gets 100 ps from clock to output, so that the zero-delay
# clock tree races nothing.
RESET_X_GATE_DIR = $(RESET_X_DIR)/$(GATE_STAGE)
RESET_X_GATE_DELAYS = $(RESET_X_GATE_DIR)/delays
RESET_X_GATE_MODELS = $(GATE_MODELS) $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v
RESET_X_GATE_IVERILOG = iverilog -g2012 -gspecify -DFUNCTIONAL -DCORE_NETLIST -DREGISTER_DELAYS -I$(RESET_X_GATE_DELAYS)

$(RESET_X_GATE_DELAYS)/register_delays.vh: $(GATE_TRACE) tests/gates/register_delays.py
	python3 tests/gates/register_delays.py $(GATE_NETLIST) dut.u_core $(RESET_X_GATE_DELAYS)

# Run the reset bench on the netlist, with FAULT=1 for the faulty reset
define reset_x_gate_run
	@command -v iverilog > /dev/null || { echo "iverilog is missing, the reset check cannot run"; exit 1; }
	@echo "$(1): reset_x_tb on $(CHIP_NETLIST) around $(GATE_NETLIST)"
	$(RESET_X_GATE_IVERILOG) $(2) -o $(RESET_X_GATE_DIR)/$(1).vvp -s reset_x_tb $(RESET_X_GATE_MODELS) \
	  $(CHIP_NETLIST) $(GATE_NETLIST) tests/sim/reset_x_tb.sv > $(RESET_X_GATE_DIR)/$(1)_build.log 2>&1 \
	  || { grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' $(RESET_X_GATE_DIR)/$(1)_build.log | tail -20; exit 1; }
	@start=$$(date +%s); \
	$(GATE_TIMEOUT) vvp -n $(RESET_X_GATE_DIR)/$(1).vvp > $(RESET_X_GATE_DIR)/$(1).log 2>&1 \
	  || echo "vvp ended with status $$?" >> $(RESET_X_GATE_DIR)/$(1).log; \
	grep -E '^(RUN|\[|BENCH|vvp)' $(RESET_X_GATE_DIR)/$(1).log | sed -n 1,20p; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(RESET_X_GATE_DIR)/$(1).time
endef

.PHONY: reset-x-netlist reset-x-netlist-bad
reset-x-netlist: $(CHIP_NETLIST) $(RESET_X_GATE_DELAYS)/register_delays.vh
	$(call reset_x_gate_run,reset_x,)
	@$(call reset_x_passed,$(RESET_X_GATE_DIR)/reset_x.log) \
	  || { sed -n '/checks start/,$$p' $(RESET_X_GATE_DIR)/reset_x.log | grep -m 10 '^ERROR'; echo "reset-x-netlist failed on $(GATE_STAGE)"; exit 1; }
	@echo "reset-x-netlist: every control output known after reset on $(GATE_STAGE)"

reset-x-netlist-bad: $(CHIP_NETLIST) $(RESET_X_GATE_DELAYS)/register_delays.vh
	$(call reset_x_gate_run,reset_x_bad,-DRESET_X_FAULT)
	@if $(call reset_x_passed,$(RESET_X_GATE_DIR)/reset_x_bad.log); then \
	  echo "the reset check passed $(GATE_STAGE) with the output FIFO's read side out of reset"; exit 1; fi
	@grep -m 1 'out_valid is X or Z' $(RESET_X_GATE_DIR)/reset_x_bad.log \
	  || { echo "the reset check failed on $(GATE_STAGE), but not on out_valid"; exit 1; }
	@echo "the reset check failed on the faulty reset of $(GATE_STAGE), as it must"

# Latency and throughput of the workload from a trace of the pins
LATENCY_DIR = $(VERIF_DIR)/latency
LATENCY_BENCH = $(LATENCY_DIR)/obj/Vlatency_trace
LATENCY_TRACE ?= $(LATENCY_DIR)/pins.vcd
LATENCY_CASES = late_beats gap truncated

# The simulation is short, so the C++ is compiled without optimization to save build time
$(LATENCY_BENCH): $(BENCH_FILES) $(KIT_CELL_MODELS) tests/sim/latency_trace.sv
	@mkdir -p $(LATENCY_DIR)
	@echo "building the pin trace of fireworm_tb"
	$(VERILATOR_SIM) --trace --trace-depth 1 --top-module latency_trace --Mdir $(LATENCY_DIR)/obj -o Vlatency_trace \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(KIT_CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) tests/sim/latency_trace.sv > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }

$(LATENCY_DIR)/pins.vcd: $(LATENCY_BENCH)
	@echo "running $(WORKLOAD_ARGS)"
	@rm -f $@
	$(LATENCY_BENCH) $(WORKLOAD_ARGS) +trace=$@ > $(LATENCY_DIR)/workload.log 2>&1 || true
	@$(call bench_passed,$(LATENCY_DIR)/workload.log) || { tail -5 $(LATENCY_DIR)/workload.log; rm -f $@; exit 1; }
	@test -s $@

.PHONY: latency latency-bad
latency: $(LATENCY_TRACE)
	python3 scripts/latency.py $(LATENCY_TRACE) --bench-log $(LATENCY_DIR)/workload.log | tee $(LATENCY_DIR)/latency.log

# Each faulty trace must fail, with the message that its fault calls for
latency_expect_late_beats = FAIL  goal latency_link_cycles
latency_expect_gap = FAIL  goal latency_spread_link_cycles
latency_expect_truncated = ERROR: frame 0 has

latency-bad: $(LATENCY_DIR)/pins.vcd
	@for case in $(LATENCY_CASES); do \
	  python3 tests/sim/doctor_trace.py $(LATENCY_DIR)/pins.vcd tests/cases/latency_$$case.txt $(LATENCY_DIR)/$$case.vcd || exit 1; \
	  if python3 scripts/latency.py $(LATENCY_DIR)/$$case.vcd > $(LATENCY_DIR)/$$case.log 2>&1; then \
	    echo "the latency check passed the faulty trace $$case"; exit 1; fi; \
	  case $$case in \
	    late_beats) expect="$(latency_expect_late_beats)" ;; \
	    gap) expect="$(latency_expect_gap)" ;; \
	    truncated) expect="$(latency_expect_truncated)" ;; \
	  esac; \
	  grep -F "$$expect" $(LATENCY_DIR)/$$case.log || { echo "the latency check missed the fault of $$case"; exit 1; }; \
	done
	@echo "the latency check failed on every faulty trace, as it must"

# The output path's steps, probed inside the RTL
# The probe names registers that a netlist need not keep, so it wraps the
# testbench here, outside sign-off, whose runs also simulate netlists. The
# testbench itself checks the same steps at the pins. The run goes on past a
# failed assertion, so that every step is probed, and fails on it all the same.
OUTPUT_STEPS_DIR = $(VERIF_DIR)/output_steps
OUTPUT_STEPS_BENCH = $(OUTPUT_STEPS_DIR)/obj/Voutput_steps
OUTPUT_STEPS_ARGS = +test=output_path_steps +seed=8 \
  +period_ns=$(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(OUTPUT_STEPS_BENCH): $(BENCH_FILES) $(KIT_CELL_MODELS) tests/sim/output_steps.sv
	@mkdir -p $(OUTPUT_STEPS_DIR)
	@echo "building the output path probe around fireworm_tb"
	$(VERILATOR_SIM) --top-module output_steps --Mdir $(OUTPUT_STEPS_DIR)/obj -o Voutput_steps \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(KIT_CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) tests/sim/output_steps.sv > $(OUTPUT_STEPS_DIR)/build.log 2>&1 \
	  || { tail -20 $(OUTPUT_STEPS_DIR)/build.log; exit 1; }

.PHONY: output-steps
output-steps: $(OUTPUT_STEPS_BENCH)
	@echo "running $(OUTPUT_STEPS_ARGS)"
	@$(OUTPUT_STEPS_BENCH) $(OUTPUT_STEPS_ARGS) +verilator+error+limit+100 > $(OUTPUT_STEPS_DIR)/run.log 2>&1 || true
	@grep -E '^(RUN|\[|ERROR|BENCH|%Error)' $(OUTPUT_STEPS_DIR)/run.log | grep -v -E 'frame [0-9]+ (starts|done)'
	@$(call bench_passed,$(OUTPUT_STEPS_DIR)/run.log) || { echo "output-steps failed"; exit 1; }
	@echo "output-steps: head_valid and the output registers changed only at rising link_clk edges"

# Every check of this file and its faulty inputs, as CI runs them
.PHONY: verif-checks
verif-checks: reset-x reset-x-bad latency latency-bad output-steps
