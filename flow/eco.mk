# Functional ECO of the routed partition. The patched RTL's netlist comes from the frozen synthesis
# script; the cones of the registers that eco/rlc_window.registers names are copied from it into the
# released database, and the result goes through placement, routing, route repair and the final
# stage in the eco variant.
RLC_WINDOW_ECO_RESULTS = build/rlc_window/results/asap7/rlc_window/eco
RLC_WINDOW_ECO_BASE ?= $(RLC_WINDOW_RESULTS)/6_final.odb
RLC_WINDOW_ECO_NETLIST ?= $(RLC_WINDOW_ECO_RESULTS)/1_2_yosys.v
RLC_WINDOW_ECO_REGISTERS ?= eco/rlc_window.registers
# The router stopped with DRT-1231 at the scan input of u_store.buffer_valid[14] in each of three
# first attempts, and routed clean once that pin's net was built anew, so the retry list starts with it.
RLC_WINDOW_ECO_REROUTE ?= eco/rlc_window.reroute

# The ECO runs beside the top's 8-thread flow in make signoff, so it takes the other 7 cores, and a
# fixed count keeps its routing repeatable.
ECO_CORES = 7

RLC_WINDOW_ECO_ORFS = $(RLC_WINDOW_ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) \
	ECO_RELEASE_ODB=$(abspath $(RLC_WINDOW_ECO_BASE)) \
	ECO_NETLIST=$(abspath $(RLC_WINDOW_ECO_NETLIST)) \
	ECO_REGISTERS=$(abspath $(RLC_WINDOW_ECO_REGISTERS))

.PHONY: rlc_window-eco rlc_window-eco-netlist rlc_window-eco-place rlc_window-eco-route
.PHONY: rlc_window-eco-repair rlc_window-eco-clean rlc_window-eco-frozen rlc_window-eco-image

$(RLC_WINDOW_ECO_RESULTS)/5_1_eco_netlist.odb: $(RLC_WINDOW_ECO_BASE) $(RLC_WINDOW_ECO_NETLIST) \
  $(RLC_WINDOW_ECO_REGISTERS) flow/eco/netlist.py $(KIT_MACROS)
	$(RLC_WINDOW_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/netlist.py RUN_LOG_NAME_STEM=5_1_eco_netlist

$(RLC_WINDOW_ECO_RESULTS)/5_2_eco_place.odb: $(RLC_WINDOW_ECO_RESULTS)/5_1_eco_netlist.odb flow/eco/place.tcl
	$(RLC_WINDOW_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/place.tcl RUN_LOG_NAME_STEM=5_2_eco_place

# The route stage runs again, up to twice, when the router stops on a pin without an access point.
# Each attempt adds those pins' nets to 5_3_eco_route.nets.
$(RLC_WINDOW_ECO_RESULTS)/5_route.odb: $(RLC_WINDOW_ECO_RESULTS)/5_2_eco_place.odb flow/eco/route.tcl $(RLC_WINDOW_ECO_REROUTE)
	cp $(RLC_WINDOW_ECO_REROUTE) $(RLC_WINDOW_ECO_RESULTS)/5_3_eco_route.nets
	for attempt in 1 2 3; do \
	  rm -f $(RLC_WINDOW_ECO_RESULTS)/5_3_eco_route.retry; \
	  $(RLC_WINDOW_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/route.tcl \
	    RUN_LOG_NAME_STEM=5_3_eco_route_$$attempt && exit 0; \
	  test -e $(RLC_WINDOW_ECO_RESULTS)/5_3_eco_route.retry || exit 1; \
	done; exit 1

# Route repair as in the released flow, its database standing in for the fill step's. Its setup aim
# is sign-off's bar rather than the released flow's 10 ps. A first run with 10 ps read 8.6 ps on a
# walker path that the ECO does not touch, and its repair round then resized cells and added 73 hold
# buffers all over the partition, which the fix does not need.
$(RLC_WINDOW_ECO_RESULTS)/5_4_route_repair.odb: $(RLC_WINDOW_ECO_RESULTS)/5_route.odb \
  flow/common/route_repair.tcl flow/common/end_stubs.tcl flow/common/extract.tcl
	$(RLC_WINDOW_ECO_ORFS) ROUTE_REPAIR_SETUP_PS=0 \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	cp $@ $(RLC_WINDOW_ECO_RESULTS)/6_1_fill.odb
	cp $(RLC_WINDOW_ECO_RESULTS)/5_4_route_repair.sdc $(RLC_WINDOW_ECO_RESULTS)/6_1_fill.sdc

$(RLC_WINDOW_ECO_RESULTS)/6_final.gds: $(RLC_WINDOW_ECO_RESULTS)/5_4_route_repair.odb
	$(RLC_WINDOW_ECO_ORFS) do-6_final.sdc do-6_report do-gds

rlc_window-eco-netlist: $(RLC_WINDOW_ECO_RESULTS)/5_1_eco_netlist.odb
rlc_window-eco-place: $(RLC_WINDOW_ECO_RESULTS)/5_2_eco_place.odb
rlc_window-eco-route: $(RLC_WINDOW_ECO_RESULTS)/5_route.odb
rlc_window-eco-repair: $(RLC_WINDOW_ECO_RESULTS)/5_4_route_repair.odb
rlc_window-eco: $(RLC_WINDOW_ECO_RESULTS)/6_final.gds

# the new netlist stays
rlc_window-eco-clean:
	find $(RLC_WINDOW_ECO_RESULTS) -mindepth 1 ! -name 1_2_yosys.v -delete
	rm -rf build/rlc_window/logs/asap7/rlc_window/eco build/rlc_window/reports/asap7/rlc_window/eco
	rm -rf build/rlc_window/objects/asap7/rlc_window/eco

# The ECO configuration's [frozen] table lists every cell that the netlist stage removed and every
# flop that it added. It is committed, so that a later ECO run that changes anything else fails.
rlc_window-eco-frozen: $(RLC_WINDOW_ECO_RESULTS)/5_1_eco_netlist.odb
	$(OPENROAD) -python -exit -no_splash scripts/eco_frozen.py $(RLC_WINDOW_ECO_BASE) $< signoff/rlc_window_eco.frozen.toml

# the routed picture of the ECO'd partition, as the released ones are made
rlc_window-eco-image:
	mkdir -p build/images
	INPUT=$(RLC_WINDOW_ECO_RESULTS)/6_final.odb OUTPUT=build/images/rlc_window_eco_routed.png WIDTH=720 \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/lectoure_rlc/image.tcl
