# Fireworm chip flow settings

export CHIP_DIR = $(PROJECT_ROOT)/build/chip
export CHIP_NETLIST_FILE = $(PROJECT_ROOT)/build/fireworm_core/fireworm_chip.v

# Core views
# Every chip stage reads the core through these files alone. The core's
# own views are read once all of them exist. Until then, or with
# CHIP_CORE_VIEWS = standin, the flow builds stand-in views in
# $(CHIP_DIR)/core from the core's latest database, routed or after the
# clock trees: an abstract, a netlist, a timing model a corner and a GDS
# streamed from its DEF. They read a copy of that database, which is renewed
# only when the core writes a new one, so that a rerun of the core's stages
# leaves the chip's views as they are.
# In both cases the chip reads a copy of the abstract that gives each input
# pin the gate area behind it, which the core's own abstract leaves out.
# CHIP_CORE_FROM names a core build folder elsewhere, such as another
# checkout's, whose final views the chip then reads from a copy in
# $(CHIP_DIR)/core_views. The copy is renewed only where a view's content
# changed, and the core's own make rules never see it.
CHIP_CORE_VIEW_NAMES = 6_final.odb 6_final.gds 6_final.v fireworm_core.lef \
  fireworm_core_slow.lib fireworm_core_typ.lib fireworm_core_fast.lib \
  6_final_slow.spef 6_final_typ.spef 6_final_fast.spef
ifneq ($(CHIP_CORE_FROM),)
CHIP_CORE_BUILD = $(CHIP_DIR)/core_views
CHIP_CORE_VIEWS = final
else
CHIP_CORE_BUILD = $(PROJECT_ROOT)/build/fireworm_core
endif
CHIP_CORE_FINAL_VIEWS = $(addprefix $(CHIP_CORE_BUILD)/,6_final.odb 6_final.gds fireworm_core.lef \
  fireworm_core_slow.lib fireworm_core_typ.lib fireworm_core_fast.lib)
CHIP_CORE_VIEWS ?= $(if $(filter-out $(wildcard $(CHIP_CORE_FINAL_VIEWS)),$(CHIP_CORE_FINAL_VIEWS)),standin,final)
export CHIP_STANDIN_DIR = $(CHIP_DIR)/core
ifeq ($(CHIP_CORE_VIEWS),final)
export CHIP_CORE_ODB = $(CHIP_CORE_BUILD)/6_final.odb
export CHIP_CORE_LEF_SOURCE = $(CHIP_CORE_BUILD)/fireworm_core.lef
export CHIP_CORE_LEF = $(CHIP_DIR)/core_final/fireworm_core.lef
export CHIP_CORE_GDS = $(CHIP_CORE_BUILD)/6_final.gds
export CHIP_CORE_NETLIST = $(CHIP_CORE_BUILD)/6_final.v
export CHIP_CORE_LIB_slow = $(CHIP_CORE_BUILD)/fireworm_core_slow.lib
export CHIP_CORE_LIB_typ = $(CHIP_CORE_BUILD)/fireworm_core_typ.lib
export CHIP_CORE_LIB_fast = $(CHIP_CORE_BUILD)/fireworm_core_fast.lib
else ifeq ($(CHIP_CORE_VIEWS),standin)
export CHIP_CORE_SOURCE_ODB = $(firstword $(wildcard $(CHIP_CORE_BUILD)/6_final.odb) $(CHIP_CORE_BUILD)/4_3_cts_repair.odb)
export CHIP_CORE_ODB = $(CHIP_STANDIN_DIR)/fireworm_core.odb
export CHIP_CORE_LEF_SOURCE = $(CHIP_STANDIN_DIR)/fireworm_core_abstract.lef
export CHIP_CORE_LEF = $(CHIP_STANDIN_DIR)/fireworm_core.lef
export CHIP_CORE_GDS = $(CHIP_STANDIN_DIR)/fireworm_core.gds
export CHIP_CORE_NETLIST = $(CHIP_STANDIN_DIR)/fireworm_core.v
export CHIP_CORE_LIB_slow = $(CHIP_STANDIN_DIR)/fireworm_core_slow.lib
export CHIP_CORE_LIB_typ = $(CHIP_STANDIN_DIR)/fireworm_core_typ.lib
export CHIP_CORE_LIB_fast = $(CHIP_STANDIN_DIR)/fireworm_core_fast.lib
else
$(error CHIP_CORE_VIEWS is standin or final, not $(CHIP_CORE_VIEWS))
endif

# Kit views
export CHIP_IO_LEF = $(KIT_DIR)/sg13g2_io/lef/sg13g2_io.lef
export CHIP_IO_LIB = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export CHIP_CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CHIP_GATE_LEFS = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(wildcard $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef)

# Die
# The edge offset holds the seal ring (its inner edge 36.4 um in), 29.6 um to
# the bond pads, the 70 um bond pads and their 4 um of exit metal outside
# the pad cells. The pad openings then stand 31.7 um from the seal ring,
# more than the 25 um the kit recommends.
export CHIP_EDGE_OFFSET = 140

# The gap from the pads to the core holds the core ring (5 + 30 + 5 + 30 um),
# 10 um to the rows and 45 um of rows and routing beside the core.
export CHIP_CORE_GAP = 125

# Pad ring
export CHIP_PAD_TABLE = $(PROJECT_ROOT)/flow/chip/pad_ring.tsv
export CHIP_IO_FILLERS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export CHIP_SUPPLY_PAD_GAP = 20

# Core ring and straps
# Rings and straps stay at 30 um or less, the widest metal that needs no
# slits, and cover under 70% of a layer, its density limit.
export CHIP_RING_WIDTH = 30
export CHIP_RING_SPACING = 5
export CHIP_RING_PAD_OFFSET = 5
export CHIP_CORE_AREA_INSET = 80
export CHIP_STRAP_WIDTH = 30
export CHIP_STRAP_PITCH = 80
export CHIP_DIODE_ROW_REACH = 30

# Drop estimate
export CHIP_SUPPLY_VOLTS = 1.2
export CHIP_IR_DROP_PCT = 0.6

# Signal routing
export CHIP_MIN_ROUTING_LAYER = Metal2
export CHIP_MAX_ROUTING_LAYER = Metal5
export CHIP_DIODE_CELL = sg13g2_antennanp

# Hold delays at the core's inputs
export CHIP_HOLD_DELAY_PINS = ring_cs_n ring_cs_n ring_din
export CHIP_HOLD_DELAY_CELL = sg13g2_dlygate4sd3_1

# Buffers at the core's output bus pins, toward the pads
export CHIP_OUTPUT_BUFFER_PINS = out_valid out_frame $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19,out_data[$(bit)])
export CHIP_OUTPUT_BUFFER_CELL = sg13g2_buf_8
