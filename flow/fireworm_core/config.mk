# Fireworm core flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Design
export DESIGN_NAME = fireworm_core
export DESIGN_NICKNAME = fireworm_core
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fireworm_pkg.sv \
  $(filter-out $(PROJECT_ROOT)/rtl/fireworm_pkg.sv $(PROJECT_ROOT)/rtl/fireworm_chip.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/fireworm_core/func.sdc
export SDC_MODES = func shift bist

# Kit views, taken from the PDK rather than the flow's platform copy
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
export GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

# Corners, with the SRAM views at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Map at the slow corner, where the clock is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept out of mapping and repair
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The tap pairs stay whole through ABC (flow/scripts/synth.tcl). The first
# pair of each half of the sum chain has its bus input tied to 0, and this
# carries the constant into those pairs, so they map a plain AND for each bit
# and need no tie cells.
export SYNTH_OPT_HIER = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# Floorplan
export CORE_UTILIZATION = 52
# The west strip carries the link data from its pins to the code generator
# and down again to every channel's west mouth, and it holds the phase unit.
# The bank column leaves the two strips about 250 um between them, and all
# north-to-south wiring runs there. A narrower west strip overflows one
# strip or the other, and its wiring spills over the banks
# (runs/core_third_pass.rst).
export WEST_STRIP_WIDTH = 100
export BANK_CHANNEL = 62.5
# Back to back, the banks' wells break the kit's NW.b and NW.b1 rules at
# 0.48 um apart, and pass at 1.92 um
export PAIR_GAP = 1.92
export MACRO_HALO_SIDE = 10
export MACRO_HALO_EDGE = 3.78
export CORE_MARGIN = 10
export PIN_PITCH = 10.08
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export STRAP_PITCH = 22.68
export STRAP_WIDTH = 2.0
export TOP_STRAP_PITCH = 50.4
export TOP_STRAP_WIDTH = 5.0

# Placement
export PLACE_DENSITY = 0.60
# One fixed sg13g2_decap_8 (3.84 um) every 72 um of each row, 5.3% of the
# rows, placed before the logic so that full rows keep their decap
export DECAP_GRID_PITCH = 72
export SETUP_SLACK_MARGIN = 0.0
# Slew and capacitance repair margin at global route, in percent
export GRT_REPAIR_MARGIN ?= 20

# Runs
# Placement and routing repeat exactly only at a fixed thread count, so
# the counts are pinned, 10 from global placement to global route and 14
# for the detailed route, its diode rounds, the ECO stage and the final
# stage.
export NUM_CORES ?= 10
STAGE_THREADS_5_2_route_before_diodes ?= 14
STAGE_THREADS_5_2_detail_route ?= 14
STAGE_THREADS_5_3_eco ?= 14
STAGE_THREADS_6_final ?= 14
