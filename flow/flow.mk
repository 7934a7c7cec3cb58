# ----------------------------------------------------------------------------
# flow.mk   Layout stages from the synthesized netlist to GDS
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

FLOW_RESULTS   ?= $(or $(BUILD),build)/flow
FLOW_NETLIST   ?= $(or $(SYNTH_NETLIST),build/synth/rdo_core.v)
FLOW_SDC       ?= constraints/rdo_core_func.sdc
FLOW_SHIFT_SDC ?= constraints/rdo_core_shift.sdc
PNR_HOOKS      ?= $(wildcard tools/pnr_hooks.tcl)

export FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC PNR_HOOKS

FLOW_RUN    := flow/stage.sh
FLOW_PNR     = $(PNR) -exit -no_init
FLOW_COMMON := flow/setup.tcl flow/config.tcl $(PNR_HOOKS) $(FLOW_SDC)
FLOW_VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

R := $(FLOW_RESULTS)

FLOW_VIEWS := $(foreach corner,slow typ fast,func_$(corner)) $(foreach corner,slow fast,shift_$(corner))

.PHONY: floorplan pdn place cts route eco final flow picture check-floorplan flow-clean flow-always

flow-always:

# ============================================================================
# Stages
# ============================================================================

# Every stage reads the database of the one before and writes its own. Each
# rule runs always, and stage.sh starts the tool only when the content of the
# stage's inputs differs from its last successful run.

floorplan: $(R)/2_floorplan.odb
pdn:       $(R)/2_pdn.odb
place:     $(R)/3_place.odb
cts:       $(R)/4_cts.odb
route:     $(R)/5_route.odb
eco:       $(R)/5_eco.odb
final:     $(R)/6_final.gds $(foreach view,$(FLOW_VIEWS),$(R)/6_final_$(view).lib) $(R)/6_shift.rpt
flow:      final $(R)/place.png $(R)/final.png

$(R)/2_floorplan.odb: $(FLOW_NETLIST) flow-always
	@$(FLOW_RUN) $@ $(R)/2_floorplan.log $(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl -- \
	    $(FLOW_PNR) flow/floorplan.tcl

$(R)/2_pdn.odb: $(R)/2_floorplan.odb flow-always
	@$(FLOW_RUN) $@ $(R)/2_pdn.log $< $(FLOW_COMMON) flow/pdn.tcl -- \
	    env FLOW_INPUT=$< $(FLOW_PNR) flow/pdn.tcl

# Stops the CI flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
$(R)/3_place.odb: $(R)/2_pdn.odb flow-always
	@$(FLOW_RUN) $@ $(R)/3_place.log $< $(FLOW_COMMON) flow/place.tcl flow/scan.tcl -- \
	    env FLOW_INPUT=$< $(FLOW_PNR) flow/place.tcl

$(R)/4_cts.odb: $(R)/3_place.odb flow-always
	@$(FLOW_RUN) $@ $(R)/4_cts.log $< $(FLOW_COMMON) flow/cts.tcl -- \
	    env FLOW_INPUT=$< $(FLOW_PNR) flow/cts.tcl

$(R)/5_route.odb: $(R)/4_cts.odb flow-always
	@$(FLOW_RUN) $@ $(R)/5_route.log $< $(FLOW_COMMON) flow/route.tcl -- \
	    env FLOW_INPUT=$< $(FLOW_PNR) flow/route.tcl

# The crosstalk repair is the ECO stage on the routed database, in passes of
# one mode and one corner each. Functional mode at the slow corner sizes and
# buffers the exposed drivers and mends hold there, the fast corner mends
# hold in functional and shift mode, and a last pair of functional passes
# takes what the reroutes of the first ones left.
eco_pass = @$(FLOW_RUN) $@ $(R)/$(1).log $< $(FLOW_COMMON) $(FLOW_SHIFT_SDC) flow/eco.tcl -- \
    env FLOW_INPUT=$< FLOW_ECO_MODE=$(2) FLOW_CORNERS=$(3) FLOW_ECO_PASS=$(1) $(FLOW_PNR) flow/eco.tcl

$(R)/5_eco_1.odb: $(R)/5_route.odb flow-always
	$(call eco_pass,5_eco_1,func,slow)

$(R)/5_eco_2.odb: $(R)/5_eco_1.odb flow-always
	$(call eco_pass,5_eco_2,func,fast)

$(R)/5_eco_3.odb: $(R)/5_eco_2.odb flow-always
	$(call eco_pass,5_eco_3,shift,fast)

$(R)/5_eco_4.odb: $(R)/5_eco_3.odb flow-always
	$(call eco_pass,5_eco_4,func,slow)

$(R)/5_eco.odb: $(R)/5_eco_4.odb flow-always
	$(call eco_pass,5_eco,func,fast)

$(R)/6_final.odb: $(R)/5_eco.odb flow-always
	@$(FLOW_RUN) $@ $(R)/6_final.log $< $(FLOW_COMMON) flow/finish.tcl -- \
	    env FLOW_INPUT=$< $(FLOW_PNR) flow/finish.tcl

# Each timing view is written in a session of its own mode and corner, from
# the netlist and the parasitics of that corner
$(R)/6_final_func_%.lib: $(R)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(R)/6_views_func_$*.log $(R)/6_final.v $(R)/6_final_$*.spef $(FLOW_COMMON) flow/views.tcl -- \
	    env FLOW_CORNERS=$* FLOW_VIEW_MODE=func $(FLOW_PNR) flow/views.tcl

$(R)/6_final_shift_%.lib: $(R)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(R)/6_views_shift_$*.log $(R)/6_final.v $(R)/6_final_$*.spef $(FLOW_COMMON) $(FLOW_SHIFT_SDC) \
	    flow/views.tcl -- env FLOW_CORNERS=$* FLOW_VIEW_MODE=shift $(FLOW_PNR) flow/views.tcl

.PRECIOUS: $(R)/6_final_func_%.lib $(R)/6_final_shift_%.lib

# Shift mode is timed in a session of its own, with its own case analysis
$(R)/6_shift.rpt: $(R)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(R)/6_shift.log $< $(R)/6_final_slow.spef $(R)/6_final_fast.spef $(FLOW_COMMON) $(FLOW_SHIFT_SDC) flow/shift.tcl -- \
	    env FLOW_INPUT=$< $(FLOW_PNR) flow/shift.tcl

# ============================================================================
# GDS and pictures
# ============================================================================

$(R)/%.gds: $(R)/%.odb flow-always
	@$(FLOW_RUN) $@ $(R)/$*_gds.log $(R)/$*.def flow/merge_gds.py -- \
	    klayout -zz -r flow/merge_gds.py -rd def_file=$(R)/$*.def -rd gds_file=$@

picture: $(R)/place.png

$(R)/place.png: $(R)/3_place.odb flow-always
	@$(FLOW_RUN) $@ $(R)/place_png.log $(R)/3_place.def flow/picture.tcl -- \
	    env PICTURE_DEF=$(R)/3_place.def PICTURE_PNG=$@ $(FLOW_VIEWER) flow/picture.tcl

$(R)/final.png: $(R)/6_final.odb flow-always
	@$(FLOW_RUN) $@ $(R)/final_png.log $(R)/6_final.def flow/picture.tcl -- \
	    env PICTURE_DEF=$(R)/6_final.def PICTURE_PNG=$@ $(FLOW_VIEWER) flow/picture.tcl

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(R)/3_place.odb
	CHECK_DEF=$(R)/3_place.def $(FLOW_VIEWER) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(R)
