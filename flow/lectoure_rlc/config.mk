export DESIGN_NAME = lectoure_rlc
export DESIGN_NICKNAME = lectoure_rlc
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

# views of the hardened partition
export RLC_WINDOW_VIEWS ?= $(PROJECT_ROOT)/build/lectoure_rlc/partition
export RLC_WINDOW_LEF = $(RLC_WINDOW_VIEWS)/rlc_window.lef
export RLC_WINDOW_SLOW_LIB = $(RLC_WINDOW_VIEWS)/rlc_window_slow.lib
export RLC_WINDOW_FAST_LIB = $(RLC_WINDOW_VIEWS)/rlc_window_fast.lib

# synthesis, with the partition a black box
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lectoure_rlc/*.sv)) \
                        $(PROJECT_ROOT)/rtl/common/sync_2ff.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rlc_window
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/lectoure_rlc.flow.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE "s/^create_clock -name clk .*-period ([0-9.]+).*/\1/p" $(PROJECT_ROOT)/constraints/lectoure_rlc.func.sdc)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(RLC_WINDOW_LEF)
export ADDITIONAL_LIBS = $(RLC_WINDOW_SLOW_LIB)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RLC_WINDOW_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RLC_WINDOW_FAST_LIB)
# The second routed top missed hold by 0.5 ps on two STATUS inputs that cross the north partitions.
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
# Nets from the north edge cross the partitions on M7 and route longer than placement estimates:
# the first routed top had 25 pins over the 320 ps slew limit (worst 492 ps), the second at a
# margin of 30% one pin (330 ps).
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# floorplan
# four columns with three channels and 10 um at each end, two rows about the spine with 4 um at each edge
export CHANNEL_WIDTH = 12
export SPINE_HEIGHT = 20
PARTITION_SIZE := $(shell awk '$$1 == "MACRO" { macro = $$2 } macro == "rlc_window" && $$1 == "SIZE" { print $$2, $$4; exit }' $(RLC_WINDOW_LEF) 2>/dev/null)
export PARTITION_WIDTH := $(word 1,$(PARTITION_SIZE))
export PARTITION_HEIGHT := $(word 2,$(PARTITION_SIZE))
# The die stays a 2:1 rectangle for a partition that is not square, and the margins at the edges
# take the difference.
ifneq ($(PARTITION_HEIGHT),)
export DIE_HEIGHT := $(shell awk 'BEGIN { \
  height = 2 * $(PARTITION_HEIGHT) + $(SPINE_HEIGHT) + 8; \
  row = 4 * $(PARTITION_WIDTH) + 3 * $(CHANNEL_WIDTH) + 20; \
  printf "%.3f", (row > 2 * height ? row / 2 : height) }')
export DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 2 * $(DIE_HEIGHT) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(DIE_WIDTH) - 1.08, $(DIE_HEIGHT) - 1.08 }')
endif
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# partitions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lectoure_rlc/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/lectoure_rlc/keepouts.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_DIR)/lectoure_rlc/pdn.tcl
export BUMP_PITCH = 40
export BUMP_PAD = 16

# pins and placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/lectoure_rlc/pins.tcl
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lectoure_rlc/post_global_place.tcl
export SCAN_CHAIN_COUNT = 8

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# with the default 50 um clusters a ring_clk leaf reached 80 ps of slew at a lockup latch
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(FLOW_DIR)/lectoure_rlc/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export CLOCK_LEAVES_TCL = $(FLOW_DIR)/lectoure_rlc/clock_leaves.tcl
export MACRO_CLOCKS_TCL = $(FLOW_DIR)/lectoure_rlc/partition_clocks.tcl
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# layout
# M8 and M9 resistance for the final report, and net names clear of instance names
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/lectoure_rlc/pre_final.tcl
RLC_WINDOW_GDS ?= $(PROJECT_ROOT)/build/rlc_window/results/asap7/rlc_window/base/6_final.gds
export ADDITIONAL_GDS = $(RLC_WINDOW_GDS)
export GDS_ALLOW_EMPTY = fake.*
