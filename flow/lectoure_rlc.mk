# a fixed thread count, as for the partition, keeps the top's runs repeatable
LECTOURE_RLC_CORES = 8

LECTOURE_RLC_VIEWS ?= build/lectoure_rlc/partition

LECTOURE_RLC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lectoure_rlc/config.mk \
	WORK_HOME=$(CURDIR)/build/lectoure_rlc \
	RLC_WINDOW_VIEWS=$(abspath $(LECTOURE_RLC_VIEWS)) \
	NUM_CORES=$(LECTOURE_RLC_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(ORFS_ARGS)

LECTOURE_RLC_RESULTS = build/lectoure_rlc/results/asap7/lectoure_rlc/base

# Until the partition is routed, its views come from the furthest stage that it has reached.
RLC_WINDOW_VIEW_SOURCE ?= $(firstword $(wildcard $(addprefix $(RLC_WINDOW_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))

.PHONY: lectoure_rlc-views lectoure_rlc-synth lectoure_rlc-floorplan lectoure_rlc-place
.PHONY: lectoure_rlc-cts lectoure_rlc-grt lectoure_rlc-route lectoure_rlc-route-repair lectoure_rlc-final
.PHONY: lectoure_rlc-check-floorplan lectoure_rlc-image lectoure_rlc-clean

# the flow variant of the view's database, whose SDC and SPEF the views read
RLC_WINDOW_VIEW_VARIANT = $(notdir $(patsubst %/,%,$(dir $(RLC_WINDOW_VIEW_SOURCE))))

# one session a corner, since a view written with both corners loaded takes the slow clock-to-output
define lectoure_rlc_write_views
	@test -n "$(RLC_WINDOW_VIEW_SOURCE)" || { echo "no placed rlc_window database in $(RLC_WINDOW_RESULTS)"; exit 1; }
	mkdir -p $(LECTOURE_RLC_VIEWS)
	for corner in slow fast typical; do \
	  $(RLC_WINDOW_ORFS) run CORNERS=$$corner FLOW_VARIANT=$(RLC_WINDOW_VIEW_VARIANT) \
	    RUN_SCRIPT=$(CURDIR)/flow/lectoure_rlc/partition_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    PARTITION_ODB=$(abspath $(RLC_WINDOW_VIEW_SOURCE)) VIEWS_DIR=$(abspath $(LECTOURE_RLC_VIEWS)) \
	    LOG_DIR=$(abspath $(LECTOURE_RLC_VIEWS)) OBJECTS_DIR=$(abspath $(LECTOURE_RLC_VIEWS)) \
	    REPORTS_DIR=$(abspath $(LECTOURE_RLC_VIEWS)) NUM_CORES=$(LECTOURE_RLC_CORES) || exit 1; \
	done
endef

lectoure_rlc-views:
	$(lectoure_rlc_write_views)

$(LECTOURE_RLC_VIEWS)/rlc_window.lef:
	$(lectoure_rlc_write_views)

lectoure_rlc-synth: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) synth

lectoure_rlc-floorplan: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) floorplan

lectoure_rlc-place: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) place

lectoure_rlc-cts: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) cts

lectoure_rlc-grt: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) grt

lectoure_rlc-route: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) route

# Slew repair on the routed and extracted top, a stage of its own whose database stands in for the
# flow's 6_1_fill.odb. The first routed top of release 2.0 left one register input 3.8 ps over the
# slew limit, which only the extracted design shows. The route repair of the partition could not
# serve: its incremental routing of the top stopped twice with DRT-1231 at scan inputs that it had not
# touched. The driver is therefore swapped for its SLVT flavour, which needs no new wire. Where that is
# not enough (release 2.1's top: 323.6 ps at a register input 128 um from its BUFx3 driver after the
# swap), a buffer goes in halfway and only the nets whose pins changed are routed again.
LECTOURE_RLC_REPAIR = $(LECTOURE_RLC_RESULTS)/5_4_slew_swap.odb

$(LECTOURE_RLC_REPAIR): $(LECTOURE_RLC_RESULTS)/5_route.odb flow/common/slew_swap.tcl flow/common/incremental_route.tcl flow/common/extract.tcl
	$(LECTOURE_RLC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/slew_swap.tcl RUN_LOG_NAME_STEM=5_4_slew_swap
	cp $(LECTOURE_RLC_REPAIR) $(LECTOURE_RLC_RESULTS)/6_1_fill.odb
	cp $(LECTOURE_RLC_RESULTS)/5_4_slew_swap.sdc $(LECTOURE_RLC_RESULTS)/6_1_fill.sdc

lectoure_rlc-route-repair: $(LECTOURE_RLC_VIEWS)/rlc_window.lef
	$(LECTOURE_RLC_ORFS) route
	$(MAKE) $(LECTOURE_RLC_REPAIR)

lectoure_rlc-final: lectoure_rlc-route-repair
	$(LECTOURE_RLC_ORFS) finish

lectoure_rlc-check-floorplan:
	INPUT=$(LECTOURE_RLC_RESULTS)/3_place.odb CONFIG=flow/lectoure_rlc/config.mk \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_top_floorplan.tcl

# The top's [power] sources follow its bump grid. lectoure_rlc-power-sources writes them into the
# top's sign-off configuration from its floorplan, and lectoure_rlc-power-check fails where the
# configuration differs from the layout.
LECTOURE_RLC_SOURCES = build/lectoure_rlc/power_sources.txt

.PHONY: lectoure_rlc-power-sources lectoure_rlc-power-check

$(LECTOURE_RLC_SOURCES): $(LECTOURE_RLC_RESULTS)/2_floorplan.odb scripts/bump_sources.tcl
	INPUT=$< $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl > $@.new
	mv $@.new $@

lectoure_rlc-power-sources: $(LECTOURE_RLC_SOURCES)
	python3 scripts/power_sources.py signoff/lectoure_rlc.toml $(LECTOURE_RLC_SOURCES) --write
	$(SIGNOFF) validate signoff/lectoure_rlc.toml

lectoure_rlc-power-check: $(LECTOURE_RLC_SOURCES)
	python3 scripts/power_sources.py signoff/lectoure_rlc.toml $(LECTOURE_RLC_SOURCES)

# the pictures in doc/images come from here, and need no display
lectoure_rlc-image:
	mkdir -p build/images
	INPUT=$(LECTOURE_RLC_RESULTS)/6_final.odb OUTPUT=build/images/lectoure_rlc_routed.png WIDTH=720 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/lectoure_rlc/image.tcl
	INPUT=$(RLC_WINDOW_RESULTS)/6_final.odb OUTPUT=build/images/rlc_window_routed.png WIDTH=720 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/lectoure_rlc/image.tcl

lectoure_rlc-clean:
	rm -rf build/lectoure_rlc
