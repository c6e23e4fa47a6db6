export DESIGN_NAME = rlc_window
export DESIGN_NICKNAME = rlc_window
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

KIT_MACROS ?= $(PROJECT_ROOT)/build/kit/macros.mk
include $(KIT_MACROS)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/rlc_window/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/rlc_window.flow.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)

# the flow tracks SDC_FILE alone, so the files that it sources are prerequisites of synthesis too
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/clock_period.txt: \
  $(wildcard $(PROJECT_ROOT)/constraints/rlc_window.*.sdc)

export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE "s/^create_clock.*-period ([0-9.]+).*/\1/p" $(PROJECT_ROOT)/constraints/rlc_window.func.sdc)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# register arrays become one flip-flop word an entry before the memory passes can widen them
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/rlc_window/synth_canonicalize.tcl
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# the typical corner serves only the partition's view for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
# hold inside the partition reads a few ps worse when it is timed flat with the top
export HOLD_SLACK_MARGIN = 20
# Routed setup and slew read worse than the estimates that repair works on: the first routed run
# missed setup by 8 ps and had 75 pins a few ps over the 320 ps slew limit, so repair aims past both.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# floorplan
# From the placement of the release 2.0 RTL in the old 128 um outline: 5,093 um2 of standard cells,
# with 8% growth at 54% needs 10,186 um2 beside 4,198 um2 of macros and halos, a core of 119.9 um.
export PARTITION_WIDTH = 122
export PARTITION_HEIGHT = 122
export CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell awk 'BEGIN { print $(PARTITION_WIDTH) - $(CORE_MARGIN) }') \
                   $(shell awk 'BEGIN { print $(PARTITION_HEIGHT) - $(CORE_MARGIN) }')
# Pins are placed with the floorplan through FOOTPRINT_TCL, which also keeps the flow's own pin
# placer from moving them after global placement.
export FOOTPRINT_TCL = $(FLOW_DIR)/rlc_window/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rlc_window/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = $(word 1,$(MACRO_PLACE_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(MACRO_PLACE_HALO))
export MACRO_HOLD_ROOM = 3

# rows shorter than 14 um get no tap, so the channel between the queue and the east banks is wider
export MACRO_CHANNEL = 16

# power grid
export PDN_TCL = $(FLOW_DIR)/rlc_window/pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAIN_COUNT = 8

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/rlc_window/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export MACRO_CLOCKS_TCL = $(FLOW_DIR)/rlc_window/macro_clocks.tcl
# The tree for the gated registers (specification, section Register clock gates): each macro gate
# beside its macro's clock pin, leaf buffers below each register gate, the ungated registers
# delayed at their tree's root by the listed cell that leaves the least skew, each gate's arrival
# set by delay stages behind it after the tree, and the scan chains ordered by clock leaf.
export MACRO_GATES_AT_PINS = 1
export GATE_LEAVES_TCL = $(FLOW_DIR)/rlc_window/gate_leaves.tcl
export GATE_BALANCE_TCL = $(FLOW_DIR)/rlc_window/gate_delay.tcl
export GATE_ROOT_DELAY = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SCAN_ORDER_TCL = $(FLOW_DIR)/common/scan_order.tcl
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The route repair's hold aim above the sign-off's 0 ps. Release 2.1's first round left +9.6 ps,
# and after a second round the router could not reach the SI pin of u_update.tx_next[11]
# (DRT-1231) and left six violations near it that four runs of the router did not clear.
# Flat timing costs a partition 4 to 6 ps of hold, so 5 ps stays positive across the hierarchy.
export ROUTE_REPAIR_HOLD_PS = 5

# The register gates' groups spread by about 20 ps either way once routed and extracted (release
# 2.1's run 2: 47.9 ps of skew). The route repair moves each group to the ungated registers' mean
# by swapping the cells below its gate between flavours of the same footprint.
export ROUTE_REPAIR_BALANCE_TCL = $(FLOW_DIR)/rlc_window/gate_vt_balance.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# layout
export GDS_ALLOW_EMPTY = fake.*
