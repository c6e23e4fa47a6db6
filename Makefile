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
.PHONY: rlc_window-grt rlc_window-route rlc_window-route-repair rlc_window-final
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

rlc_window-grt: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) grt

rlc_window-route: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) route

# Repair on the routed and extracted partition, as a stage of its own between routing and the
# final stage, which also folds short end stubs. Its database stands in for the flow's
# 6_1_fill.odb, which the final stage reads.
RLC_WINDOW_REPAIR = $(RLC_WINDOW_RESULTS)/5_4_route_repair.odb

$(RLC_WINDOW_REPAIR): $(RLC_WINDOW_RESULTS)/5_route.odb flow/common/route_repair.tcl flow/rlc_window/gate_vt_balance.tcl flow/common/incremental_route.tcl flow/common/end_stubs.tcl flow/common/extract.tcl
	$(RLC_WINDOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	cp $(RLC_WINDOW_REPAIR) $(RLC_WINDOW_RESULTS)/6_1_fill.odb
	cp $(RLC_WINDOW_RESULTS)/5_4_route_repair.sdc $(RLC_WINDOW_RESULTS)/6_1_fill.sdc

rlc_window-route-repair: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) route
	$(MAKE) $(RLC_WINDOW_REPAIR)

rlc_window-final: rlc_window-route-repair
	$(RLC_WINDOW_ORFS) finish

rlc_window-check-floorplan:
	scripts/check_floorplan.sh $(RLC_WINDOW_RESULTS)/3_place.odb flow/rlc_window/config.mk

check-floorplan-selftest:
	scripts/check_floorplan_selftest.sh $(RLC_WINDOW_RESULTS)/3_place.odb flow/rlc_window/config.mk \
		build/flow-scratch/floorplan-selftest

rlc_window-clean:
	rm -rf build/rlc_window

include flow/lectoure_rlc.mk
include flow/handoff.mk

# tables of the integration notes, from a finished build (make signoff, ownchecks and both --release runs)
INTEGRATION_BUILD ?= build
INTEGRATION_OUT ?= build/integration
INTEGRATION_RUN ?= the run in $(INTEGRATION_BUILD)
INTEGRATION_THREADS ?= 3
INTEGRATION_SESSION = env BUILD=$(abspath $(INTEGRATION_BUILD)) CONSTRAINTS=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME)

.PHONY: integration-tables

integration-tables:
	mkdir -p $(INTEGRATION_OUT)/timing
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(INTEGRATION_SESSION) MODE=$$mode CORNER=$$corner OUT=$(abspath $(INTEGRATION_OUT))/timing/ports_$${mode}_$$corner.tsv \
	      $(OPENROAD) -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/handoff/port_slacks.tcl \
	      > $(INTEGRATION_OUT)/timing/ports_$${mode}_$$corner.log 2>&1 || { tail -5 $(INTEGRATION_OUT)/timing/ports_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in slow fast; do \
	  $(INTEGRATION_SESSION) CORNER=$$corner OUT=$(abspath $(INTEGRATION_OUT))/timing/lockup_$$corner.tsv \
	    $(OPENROAD) -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/handoff/lockup_slacks.tcl \
	    > $(INTEGRATION_OUT)/timing/lockup_$$corner.log 2>&1 || { tail -5 $(INTEGRATION_OUT)/timing/lockup_$$corner.log; exit 1; }; \
	done
	for corner in slow typical fast; do \
	  for level in rlc_window lectoure_rlc flat; do \
	    tool=$(OPENROAD); [ $$level = flat ] && tool=sta; \
	    $(INTEGRATION_SESSION) LEVEL=$$level CORNER=$$corner OUT=$(abspath $(INTEGRATION_OUT))/timing/clock_$${level}_$$corner.tsv \
	      $$tool -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/handoff/clock_arrival.tcl \
	      > $(INTEGRATION_OUT)/timing/clock_$${level}_$$corner.log 2>&1 || { tail -5 $(INTEGRATION_OUT)/timing/clock_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/handoff/integration_tables.py $(INTEGRATION_BUILD) --timing $(INTEGRATION_OUT)/timing \
		--record runs/signoff.csv --run '$(INTEGRATION_RUN)' --out $(INTEGRATION_OUT)

# sign-off and checks
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_OUT = build/signoff/ci

.PHONY: model bench ci ci-bench ci-partition ci-top ci-checks ci-function ci-layout

model:
	bash model/run.sh

bench:
	$(SIGNOFF) run signoff/rlc_window.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/rlc_window.bench
	$(SIGNOFF) run signoff/lectoure_rlc.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/lectoure_rlc.bench

# every run is made, and the target fails after them if any failed
ci-bench:
	status=0; \
	$(SIGNOFF) run signoff/rlc_window.toml --only $(CI_FUNCTION) -j $(SIGNOFF_CORES) --out $(CI_OUT)/rlc_window.function || status=1; \
	$(SIGNOFF) run signoff/lectoure_rlc.toml --only $(CI_FUNCTION) -j $(SIGNOFF_CORES) --out $(CI_OUT)/lectoure_rlc.function || status=1; \
	exit $$status

# The partition goes through detailed placement, because after global placement the floorplan check
# still finds cells inside the macro halos.
ci-partition: $(KIT_MACROS)
	$(RLC_WINDOW_ORFS) $(abspath $(RLC_WINDOW_RESULTS))/3_place.odb
	scripts/check_withdrawn_shape.sh $(KIT_MACROS) $(RLC_WINDOW_RESULTS)/1_2_yosys.v
	scripts/check_floorplan.sh $(RLC_WINDOW_RESULTS)/3_place.odb flow/rlc_window/config.mk
	$(SIGNOFF) run signoff/rlc_window.toml --early $(RLC_WINDOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/rlc_window.early

ci-top: $(KIT_MACROS)
	$(MAKE) lectoure_rlc-synth RLC_WINDOW_VIEW_SOURCE=$(RLC_WINDOW_RESULTS)/3_place.odb
	scripts/check_withdrawn_shape.sh $(LECTOURE_RLC_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/lectoure_rlc.toml --early $(LECTOURE_RLC_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/lectoure_rlc.early

ci-checks:
	! scripts/check_withdrawn_shape.sh tests/cases/withdrawn/bad_netlist.v
	bash scripts/selftest_ownchecks.sh
	scripts/reset_xsim.sh
	$(MAKE) checkers
	$(MAKE) checkers-selftest
	$(MAKE) store-proof

CI_FUNCTION = lock,design,bench,coverage,mutants

# The function checks run beside the partition flow on the cores that its NUM_CORES leaves, or on all
# of them where fewer than two are left. Each part's output is held until it ends, so that the two
# branches stay apart in the log, and make ci fails when either branch fails, after both have stopped.
CI_FUNCTION_CORES = $(shell cores=$$(nproc); echo $$(( cores - $(NUM_CORES) < 2 ? cores : cores - $(NUM_CORES) )))

# Each part runs its own make with one job, because the flow's makefile is not safe in parallel
# (2_floorplan.sdc needs 2_1_floorplan.sdc, which has no rule and comes only from the floorplan step).
ci_timed = start=$$(date +%s); $(MAKE) --no-print-directory -j 1 $(1); status=$$?; \
	echo "$(firstword $(1)): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-function ci-layout

ci-function:
	@$(call ci_timed,ci-bench SIGNOFF_CORES=$(CI_FUNCTION_CORES))

ci-layout:
	@$(call ci_timed,ci-partition)
	@$(call ci_timed,ci-top)
	@$(call ci_timed,ci-checks)

# Whole build and sign-off: both levels to GDS, the partition's views one corner a session, signoff
# of both levels and the project's own checks on the hierarchy. The partition's signoff (4 cores)
# runs beside the top's 8-thread flow.
SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-rlc_window signoff-lectoure_rlc ownchecks release-1.2

# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff: $(KIT_MACROS)
	$(MAKE) rlc_window-final
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	( $(SIGNOFF) run signoff/rlc_window.toml -j 4 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rlc_window \
	    > $(SIGNOFF_OUT)/rlc_window.log 2>&1; echo $$? > $(SIGNOFF_OUT)/rlc_window.status ) & \
	$(MAKE) lectoure_rlc-views RLC_WINDOW_VIEW_SOURCE=$(RLC_WINDOW_RESULTS)/6_final.odb && \
	  $(MAKE) lectoure_rlc-final || status=1; \
	wait; \
	tail -1 $(SIGNOFF_OUT)/rlc_window.log; \
	test "$$(cat $(SIGNOFF_OUT)/rlc_window.status)" = 0 || status=1; \
	$(MAKE) lectoure_rlc-power-check || status=1; \
	$(SIGNOFF) run signoff/lectoure_rlc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/lectoure_rlc || status=1; \
	scripts/ownchecks.sh || status=1; \
	exit $$status

signoff-rlc_window:
	$(SIGNOFF) run signoff/rlc_window.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/rlc_window

signoff-lectoure_rlc:
	$(SIGNOFF) run signoff/lectoure_rlc.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/lectoure_rlc

ownchecks:
	scripts/ownchecks.sh

# rlc_window of the working tree against the RTL of LOCKSTEP_BASE, port by port in every cycle
LOCKSTEP_BASE ?= b31fd2a

.PHONY: lockstep lockstep-selftest

lockstep:
	scripts/lockstep/run.sh $(LOCKSTEP_BASE)

lockstep-selftest:
	scripts/lockstep/run.sh --selftest $(LOCKSTEP_BASE)

# write-buffer checkers bound into every window_store of both benches, their planted faults, and the
# proof that no write-buffer entry has two writers in one cycle
.PHONY: checkers checkers-selftest store-proof

checkers:
	scripts/checkers/run.sh

checkers-selftest:
	scripts/checkers/run.sh --selftest

store-proof:
	scripts/checkers/proof.sh

# Release 1.2 as signed off: its commit in a worktree under build/, built and judged there by its own
# make signoff and own checks. It needs the patch command and about three hours.
RELEASE_1_2_COMMIT = 5044e3b
RELEASE_1_2_TREE = build/release-1.2

release-1.2:
	test -d $(RELEASE_1_2_TREE) || git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	test "$$(git -C $(RELEASE_1_2_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_1_2_COMMIT)
	$(MAKE) -C $(RELEASE_1_2_TREE) signoff

# Release 2.0 as signed off. Its hand-off commit holds the sources of the release run at 44da3fa with
# that run's runs/signoff.csv, which 44da3fa itself lacks, so the sign-off's record check can judge the
# rebuild. Both are checked before the worktree is built and judged by its own make signoff, which
# takes about three hours.
RELEASE_2_0_COMMIT = 6a4e03c
RELEASE_2_0_SOURCES = 44da3fa
RELEASE_2_0_RECORD = 184d865
RELEASE_2_0_TREE = build/release-2.0

.PHONY: release-2.0

release-2.0:
	git diff --quiet $(RELEASE_2_0_SOURCES) $(RELEASE_2_0_COMMIT) -- rtl macros constraints flow kit \
		signoff/rlc_window.limits.toml signoff/lectoure_rlc.limits.toml
	git diff --quiet $(RELEASE_2_0_RECORD) $(RELEASE_2_0_COMMIT) -- runs/signoff.csv
	test -d $(RELEASE_2_0_TREE) || git worktree add --detach $(RELEASE_2_0_TREE) $(RELEASE_2_0_COMMIT)
	test "$$(git -C $(RELEASE_2_0_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_2_0_COMMIT)
	$(MAKE) -C $(RELEASE_2_0_TREE) signoff

# Area and power by unit. Both levels are synthesized again with their hierarchy kept, in the flow
# variant hier, and compared with the flat netlists of the base variant. The hierarchical netlists
# serve attribution only and go no further down the flow.
AREA_OUT = build/area
AREA_HIER = FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
AREA_LIBERTY = $(filter-out %FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*)))
AREA_MACRO_LIBS = $(shell sed -n 's/^MACRO_LIBS = //p' $(KIT_MACROS))
AREA_UNITS = window_store,hole_cam,update_pipe,window_walker,retx_queue,release_fifo

RLC_WINDOW_HIER_RESULTS = build/rlc_window/results/asap7/rlc_window/hier
LECTOURE_RLC_HIER_RESULTS = build/lectoure_rlc/results/asap7/lectoure_rlc/hier

# power of a finished sign-off run, and of the top's where it exists
AREA_SIGNOFF ?= $(SIGNOFF_OUT)/rlc_window
AREA_NETLIST ?= $(RLC_WINDOW_RESULTS)/6_final.v
AREA_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/lectoure_rlc
AREA_TOP_NETLIST ?= $(LECTOURE_RLC_RESULTS)/6_final.v
AREA_TOP_VIEW ?= $(LECTOURE_RLC_VIEWS)/rlc_window_typical.lib

.PHONY: area-report area-power

# The top's synthesis reads the partition's views, which are written from a placed partition, or
# can be taken from elsewhere with LECTOURE_RLC_VIEWS.
area-report: rlc_window-synth lectoure_rlc-synth
	$(RLC_WINDOW_ORFS) $(AREA_HIER) synth
	$(LECTOURE_RLC_ORFS) $(AREA_HIER) synth
	mkdir -p $(AREA_OUT)
	python3 scripts/area/units.py $(RLC_WINDOW_HIER_RESULTS)/1_2_yosys.v rlc_window $(AREA_OUT)/rlc_window_units.tsv \
		--unit clock_gate="clock gates" --unit pending_check=pending_check --liberty $(AREA_LIBERTY) $(AREA_MACRO_LIBS)
	python3 scripts/area/units.py $(LECTOURE_RLC_HIER_RESULTS)/1_2_yosys.v lectoure_rlc $(AREA_OUT)/lectoure_rlc_units.tsv \
		--liberty $(AREA_LIBERTY)
	python3 scripts/area/feeds.py $(RLC_WINDOW_RESULTS)/1_2_yosys.v rlc_window $(AREA_OUT)/rlc_window_flat_units.tsv \
		--liberty $(AREA_LIBERTY) $(AREA_MACRO_LIBS)
	python3 scripts/area/feeds.py $(LECTOURE_RLC_RESULTS)/1_2_yosys.v lectoure_rlc $(AREA_OUT)/lectoure_rlc_flat_units.tsv \
		--liberty $(AREA_LIBERTY)
	python3 scripts/area/registers.py $(RLC_WINDOW_RESULTS)/1_2_yosys.v $(RLC_WINDOW_HIER_RESULTS)/1_2_yosys.v rlc_window \
		$(AREA_OUT) --modules $(AREA_UNITS) --liberty $(AREA_LIBERTY) $(AREA_MACRO_LIBS)
	python3 scripts/area/summary.py $(AREA_OUT) rlc_window lectoure_rlc

area-power: $(KIT_MACROS)
	mkdir -p $(AREA_OUT)
	python3 scripts/area/power.py $(AREA_SIGNOFF) $(AREA_NETLIST) rlc_window $(AREA_OUT)/rlc_window_power.tsv \
		--flow-home $(FLOW_HOME) --kind-libs $(AREA_MACRO_LIBS) --limits signoff/rlc_window.limits.toml
	if test -d $(AREA_TOP_SIGNOFF); then \
	  python3 scripts/area/power.py $(AREA_TOP_SIGNOFF) $(AREA_TOP_NETLIST) lectoure_rlc $(AREA_OUT)/lectoure_rlc_power.tsv \
	    --flow-home $(FLOW_HOME) --kind-libs $(AREA_TOP_VIEW) $(AREA_MACRO_LIBS) --macro-run rlc_window=$(AREA_SIGNOFF); \
	else echo "no sign-off run in $(AREA_TOP_SIGNOFF), so the top's power is left out"; fi
