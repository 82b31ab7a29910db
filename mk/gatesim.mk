# Gate-level simulations of the core

# Netlist and models
# The final netlist is simulated once it exists, else a netlist written from
# the clock-tree database. GATE_STAGE=NAME picks another stage's database.
# Icarus runs the kit's own models where the kit keeps them. Verilator builds
# them too, but its kit flops never change state, so it is not used here.
GATESIM_DIR = build/gatesim
GATE_STAGE ?= $(if $(wildcard $(BUILD_DIR)/6_final.v),6_final,4_3_cts_repair)
GATE_ODB = $(BUILD_DIR)/$(GATE_STAGE).odb
GATE_NETLIST = $(if $(filter 6_final,$(GATE_STAGE)),$(BUILD_DIR)/6_final.v,$(GATESIM_DIR)/$(GATE_STAGE).v)
GATE_TRACE = $(GATESIM_DIR)/$(GATE_STAGE)_chains.txt
GATE_CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_MODELS = $(GATE_CELL_MODELS) $(SRAM_MODELS)
GATE_DELAYS = $(GATESIM_DIR)/$(GATE_STAGE)_delays
GATE_IVERILOG = iverilog -g2012 -gspecify -DFUNCTIONAL -DREGISTER_DELAYS -I$(GATE_DELAYS)
GATE_TIMEOUT = timeout 3600

# Pass a log only when its last line is BENCH PASS and it holds no error
gate_bench_passed = [ "$$(grep -v -e '$$finish called' -e '^$$' $(1) | tail -1)" = "BENCH PASS" ] \
  && ! grep -q -e '^ERROR' -e '^SDF ERROR' -e 'BENCH FAIL' $(1)

# Netlist and scan chains from the database
# The database is read as the core flow left it. It is never a prerequisite,
# so that no gate simulation starts a flow stage. The final netlist is the
# flow's own, so only the chains are traced there.
$(GATE_TRACE): FORCE
	@test -s $(GATE_ODB) || { echo "$(GATE_ODB) is missing, run the core flow first"; exit 1; }
	@command -v iverilog > /dev/null || { echo "iverilog is missing, the gate simulations cannot run"; exit 1; }
	@if [ $@ -nt $(GATE_ODB) ] && [ $@ -nt tests/gates/write_netlist.tcl ] && [ -s $(GATE_NETLIST) ]; then \
	  echo "chains of $(GATE_STAGE) already traced"; exit 0; fi; \
	mkdir -p $(GATESIM_DIR); \
	echo "tracing the chains of $(GATE_ODB)"; \
	CORE_ODB=$(GATE_ODB) CHAIN_TRACE=$@.new $(if $(filter 6_final,$(GATE_STAGE)),,GATE_NETLIST=$(GATE_NETLIST)) \
	  openroad -no_init -no_splash -exit -threads 2 tests/gates/write_netlist.tcl > $(GATESIM_DIR)/$(GATE_STAGE)_write.log 2>&1 \
	  || { tail -20 $(GATESIM_DIR)/$(GATE_STAGE)_write.log; exit 1; }; \
	grep '^\[gatesim\]' $(GATESIM_DIR)/$(GATE_STAGE)_write.log; \
	test -s $(GATE_NETLIST) || { echo "$(GATE_NETLIST) is missing"; exit 1; }; \
	mv $@.new $@

# Register output delays, so that the zero-delay clock tree races nothing
$(GATE_DELAYS)/register_delays.vh: $(GATE_TRACE) tests/gates/register_delays.py
	python3 tests/gates/register_delays.py $(GATE_NETLIST) dut $(GATE_DELAYS)

# Chain lengths from the database, held to the stitching record
SCAN_LENGTHS = $(GATESIM_DIR)/$(GATE_STAGE)_lengths.txt
$(SCAN_LENGTHS): $(GATE_TRACE) $(BUILD_DIR)/scan_chains.txt tests/gates/chain_lengths.py
	python3 tests/gates/chain_lengths.py $(BUILD_DIR)/scan_chains.txt $(GATE_TRACE) > $@.new
	@mv $@.new $@

# Build and run a bench on a netlist
# $(1) run name, $(2) top, $(3) netlist, $(4) bench, $(5) Icarus options, $(6) plusargs
define gate_run
	@echo "$(1): $(2) on $(3)"
	@start=$$(date +%s); \
	$(GATE_IVERILOG) $(5) -o $(GATESIM_DIR)/$(1).vvp -s $(2) $(GATE_MODELS) $(3) $(4) > $(GATESIM_DIR)/$(1)_build.log 2>&1 \
	  || { grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' $(GATESIM_DIR)/$(1)_build.log | tail -20; exit 1; }; \
	$(GATE_TIMEOUT) vvp -n $(GATESIM_DIR)/$(1).vvp $(6) > $(GATESIM_DIR)/$(1).log 2>&1 || echo "vvp ended with status $$?" >> $(GATESIM_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(GATESIM_DIR)/$(1).time
endef

.PHONY: scan-sim scan-sim-bad bist-netlist bist-netlist-bad

# Scan shift through every chain
scan-sim: $(SCAN_LENGTHS) $(GATE_DELAYS)/register_delays.vh
	$(call gate_run,scan_shift,scan_shift_tb,$(GATE_NETLIST),tests/gates/scan_shift_tb.sv,,$$(cat $(SCAN_LENGTHS)))
	@grep -E '^(RUN|ERROR|BENCH|vvp)|capture, ' $(GATESIM_DIR)/scan_shift.log
	@$(call gate_bench_passed,$(GATESIM_DIR)/scan_shift.log) || { echo "scan-sim failed on $(GATE_STAGE)"; exit 1; }
	@echo "scan-sim: every chain shifts its own length on $(GATE_STAGE)"

# A netlist with one flop of a chain bypassed must fail on that chain alone
SCAN_FAULT_CHAIN = 2
SCAN_FAULT_POSITION = 200
scan-sim-bad: $(SCAN_LENGTHS) $(GATE_DELAYS)/register_delays.vh
	python3 tests/cases/scan_chain_break.py $(GATE_NETLIST) $(GATE_TRACE) $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) \
	  $(GATESIM_DIR)/scan_break.v
	$(call gate_run,scan_break,scan_shift_tb,$(GATESIM_DIR)/scan_break.v,tests/gates/scan_shift_tb.sv,,$$(cat $(SCAN_LENGTHS)))
	@grep -E '^(RUN|ERROR|BENCH|vvp)' $(GATESIM_DIR)/scan_break.log
	@if $(call gate_bench_passed,$(GATESIM_DIR)/scan_break.log); then \
	  echo "scan-sim passed a netlist with a chain one flop short"; exit 1; fi
	@length=$$(sed -E 's/.*\+flops$(SCAN_FAULT_CHAIN)=([0-9]+).*/\1/' $(SCAN_LENGTHS)); \
	grep -q "chain $(SCAN_FAULT_CHAIN): the pattern arrives after $$((length - 1)) shift cycles, expected $$length" \
	  $(GATESIM_DIR)/scan_break.log || { echo "scan-sim failed, but not on the short chain $(SCAN_FAULT_CHAIN)"; exit 1; }
	@echo "scan-sim failed on the chain with a bypassed flop, as it must"

# Memory BIST, once clean and with a forced miscompare in a tap bank and a region memory
BIST_INJECTS = 0 6 12
GATE_JOBS ?= 3
bist-netlist: $(GATE_DELAYS)/register_delays.vh
	@mkdir -p $(GATESIM_DIR)
	@echo "bist-netlist: bist_netlist_tb on $(GATE_NETLIST)"
	@start=$$(date +%s); \
	$(GATE_IVERILOG) -o $(GATESIM_DIR)/bist.vvp -s bist_netlist_tb $(GATE_MODELS) $(GATE_NETLIST) tests/gates/bist_netlist_tb.sv \
	  > $(GATESIM_DIR)/bist_build.log 2>&1 || { grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' $(GATESIM_DIR)/bist_build.log | tail -20; exit 1; }; \
	running=0; \
	for inject in $(BIST_INJECTS); do \
	  { $(GATE_TIMEOUT) vvp -n $(GATESIM_DIR)/bist.vvp +inject=$$inject > $(GATESIM_DIR)/bist_inject$$inject.log 2>&1 \
	    || echo "vvp ended with status $$?" >> $(GATESIM_DIR)/bist_inject$$inject.log; } & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(GATE_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	done; \
	wait; \
	echo "bist-netlist: $$(( $$(date +%s) - start )) s for $(words $(BIST_INJECTS)) runs, $(GATE_JOBS) at a time" | tee $(GATESIM_DIR)/bist.time
	@for inject in $(BIST_INJECTS); do \
	  grep -E '^(RUN|ERROR|BENCH|vvp)|bist_done|: (FAIL|fail)' $(GATESIM_DIR)/bist_inject$$inject.log; \
	  $(call gate_bench_passed,$(GATESIM_DIR)/bist_inject$$inject.log) || { echo "bist-netlist failed with bist_inject $$inject"; exit 1; }; \
	done
	@echo "bist-netlist: all 12 SRAMs pass BIST on $(GATE_STAGE), and each injected miscompare is reported"

# A stuck read-data bit in tap bank 5 must fail BIST on that macro alone
BIST_STUCK_INSTANCE = u_tap_accum.u_pair2.u_bank_odd
BIST_STUCK_MACRO = 5
bist-netlist-bad: $(GATE_DELAYS)/register_delays.vh
	@mkdir -p $(GATESIM_DIR)/stuck
	python3 tests/cases/sram_stuck_bit.py $(GATE_NETLIST) $(GATESIM_DIR)/stuck/stuck_bit.vh $(BIST_STUCK_INSTANCE) 17 0
	$(call gate_run,bist_stuck,bist_netlist_tb,$(GATE_NETLIST),tests/gates/bist_netlist_tb.sv,-DSTUCK_BIT -I$(GATESIM_DIR)/stuck,)
	@grep -E '^(RUN|ERROR|BENCH|vvp|macro)|bist_done' $(GATESIM_DIR)/bist_stuck.log
	@if $(call gate_bench_passed,$(GATESIM_DIR)/bist_stuck.log); then \
	  echo "bist-netlist passed with a stuck SRAM bit"; exit 1; fi
	@grep -q "bist_fail $$(printf '%03x' $$((1 << $(BIST_STUCK_MACRO))))$$" $(GATESIM_DIR)/bist_stuck.log \
	  || { echo "bist-netlist failed, but not on macro $(BIST_STUCK_MACRO) alone"; exit 1; }
	@echo "bist-netlist failed on the stuck SRAM bit, as it must"
