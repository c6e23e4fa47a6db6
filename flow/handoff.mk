HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORES = 2

HANDOFF_VARIANT ?= base
HANDOFF_RUN_SUFFIX =
HANDOFF_RELEASE ?= 2.0
HANDOFF_PARTITION_RESULTS = build/rlc_window/results/asap7/rlc_window/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS = build/lectoure_rlc/results/asap7/lectoure_rlc/$(HANDOFF_VARIANT)

# The sessions below run in the flow's environment of the top, which names the platform's LEF and
# Liberty files. Logs and scratch files go to the work folder, so the finished build is only read.
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lectoure_rlc/config.mk \
	WORK_HOME=$(CURDIR)/build/lectoure_rlc \
	RLC_WINDOW_VIEWS=$(abspath $(HANDOFF)/rlc_window) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(RLC_WINDOW_VIEWS)/rlc_window_typical.lib' \
	NUM_CORES=$(HANDOFF_CORES) \
	LOG_DIR=$(abspath $(HANDOFF_WORK)/logs) OBJECTS_DIR=$(abspath $(HANDOFF_WORK)/logs) \
	REPORTS_DIR=$(abspath $(HANDOFF_WORK)/logs) \
	HANDOFF=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	run

.PHONY: handoff handoff-check handoff-clean

handoff: $(KIT_MACROS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rlc_window $(HANDOFF)/lectoure_rlc $(HANDOFF)/kit $(HANDOFF_WORK)/lectoure_rlc $(HANDOFF_WORK)/logs

# partition abstract and models
	$(MAKE) --no-print-directory lectoure_rlc-views LECTOURE_RLC_VIEWS=$(HANDOFF_WORK)/rlc_window \
		RLC_WINDOW_VIEW_SOURCE=$(HANDOFF_PARTITION_RESULTS)/6_final.odb LECTOURE_RLC_CORES=$(HANDOFF_CORES)
	cp $(HANDOFF_WORK)/rlc_window/rlc_window.lef $(HANDOFF)/rlc_window/
	cp $(foreach corner,slow fast typical,$(HANDOFF_WORK)/rlc_window/rlc_window_$(corner).lib) $(HANDOFF)/rlc_window/

# top abstract and models
	for corner in slow fast typical; do \
	  $(HANDOFF_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff/top_views.tcl \
	    RUN_LOG_NAME_STEM=top_views_$$corner TOP_ODB=$(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb || exit 1; \
	done
	cp $(HANDOFF_WORK)/lectoure_rlc/lectoure_rlc.lef $(HANDOFF)/lectoure_rlc/
	cp $(foreach corner,slow fast typical,$(HANDOFF_WORK)/lectoure_rlc/lectoure_rlc_$(corner).lib) $(HANDOFF)/lectoure_rlc/

# layout, netlists and parasitics as signed off
	cp $(HANDOFF_PARTITION_RESULTS)/6_final.gds $(HANDOFF)/rlc_window/rlc_window.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/lectoure_rlc/lectoure_rlc.gds
	for level in rlc_window lectoure_rlc; do \
	  run=$(SIGNOFF_OUT)/$${level}$(HANDOFF_RUN_SUFFIX); \
	  cp $$run/layout/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $$run/parasitics/SS.spef $(HANDOFF)/$$level/$${level}_SS.spef && \
	  cp $$run/parasitics/FF.spef $(HANDOFF)/$$level/$${level}_FF.spef || exit 1; \
	done

# kit
	cp kit/setup.sh $(KIT_MACROS) $(HANDOFF)/kit/
	cp $$(sed -nE 's/^MACRO_(LEFS|LIBS) *=//p' $(KIT_MACROS)) $(HANDOFF)/kit/

# constraints, resolved against the signed-off netlists
	for level in rlc_window lectoure_rlc; do \
	  for mode in func shift; do \
	    $(HANDOFF_ORFS) CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/scripts/handoff/constraints.tcl \
	      RUN_LOG_NAME_STEM=constraints_$${level}_$$mode LEVEL=$$level MODE=$$mode \
	      SIGNOFF_ODB=$(abspath $(SIGNOFF_OUT))/$${level}$(HANDOFF_RUN_SUFFIX)/layout/final.odb \
	      CONSTRAINTS=$(CURDIR)/constraints/$$level.$$mode.sdc || exit 1; \
	  done; \
	done

	$(MAKE) --no-print-directory handoff-check

# reads the views back and writes the manifest, without building anything
handoff-check:
	rm -rf $(HANDOFF)/MANIFEST $(HANDOFF_WORK)/readback
	mkdir -p $(HANDOFF_WORK)/readback $(HANDOFF_WORK)/logs
	python3 scripts/handoff/manifest.py --check --kit $(KIT_MACROS) --variant $(HANDOFF_VARIANT) $(HANDOFF)
	for level in rlc_window lectoure_rlc; do \
	  for mode in func shift; do \
	    $(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff/readback.tcl \
	      RUN_LOG_NAME_STEM=readback_$${level}_$$mode LEVEL=$$level MODE=$$mode || exit 1; \
	  done; \
	done
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff/abstracts.tcl RUN_LOG_NAME_STEM=readback_abstracts
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name the Python that has the klayout module)) \
		scripts/handoff/gds.py $(HANDOFF) > $(HANDOFF_WORK)/logs/readback_gds.log 2>&1 || \
		{ cat $(HANDOFF_WORK)/logs/readback_gds.log; exit 1; }
	python3 scripts/handoff/manifest.py --signoff $(SIGNOFF_OUT) --kit $(KIT_MACROS) --variant $(HANDOFF_VARIANT) --release $(HANDOFF_RELEASE) \
		$(HANDOFF)

handoff-clean:
	rm -rf $(HANDOFF)
