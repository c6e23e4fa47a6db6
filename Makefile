FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# a fixed thread count keeps placement and repair repeatable from run to run
NUM_CORES = 8

KIT_MACROS ?= build/kit/macros.mk

# the platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added on the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RLC_WINDOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/rlc_window/config.mk \
	WORK_HOME=$(CURDIR)/build/rlc_window \
	KIT_MACROS=$(abspath $(KIT_MACROS)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(ORFS_ARGS)

RLC_WINDOW_RESULTS = build/rlc_window/results/asap7/rlc_window/base

.PHONY: rlc_window-synth rlc_window-floorplan rlc_window-place rlc_window-cts
.PHONY: rlc_window-check-floorplan check-floorplan-selftest rlc_window-clean

build/kit/macros.mk: kit/setup.sh
	bash kit/setup.sh build/kit

rlc_window-synth: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) synth

rlc_window-floorplan: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) floorplan

rlc_window-place: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) place

rlc_window-cts: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) cts

rlc_window-check-floorplan:
	scripts/check_floorplan.sh $(RLC_WINDOW_RESULTS)/3_place.odb flow/rlc_window/config.mk

check-floorplan-selftest:
	scripts/check_floorplan_selftest.sh $(RLC_WINDOW_RESULTS)/3_place.odb flow/rlc_window/config.mk \
		build/flow-scratch/floorplan-selftest

rlc_window-clean:
	rm -rf build/rlc_window
