# ============================================================================
# rules.mk : fgd_framer stages, checks and signoff targets
# ============================================================================

FGD_BUILD    := build/fgd_framer
FGD_FLOW     := flow/fgd_framer
FGD_SETTINGS := $(FGD_FLOW)/settings.tcl
FGD_SDC_func  := constraints/fgd_framer_func.sdc constraints/fgd_framer_func_scan.sdc
FGD_SDC_shift := constraints/fgd_framer_shift.sdc
FGD_RTL      := $(addprefix rtl/, fgd_framer.sv fgd_skid.sv fgd_frame_gen.sv fgd_gearbox.sv \
                  fgd_cdc_fifo.sv fgd_clock_gate.sv fgd_clock_mux.sv fgd_sync.sv)
FGD_COMMON   := $(FLOW_COMMON)/setup.tcl $(FGD_SETTINGS)
FGD_LATE     := $(FGD_COMMON) $(FGD_FLOW)/corners.tcl $(FLOW_COMMON)/hold_repair.tcl $(FGD_SDC_func)
FGD_CORNERS  := slow typical fast
FGD_VIEWS    := $(FGD_BUILD)/views/fgd_framer.lef \
                $(foreach corner,$(FGD_CORNERS),$(FGD_BUILD)/views/fgd_framer_$(corner).lib)

.PHONY: fgd_framer-synth fgd_framer-floorplan fgd_framer-pdn fgd_framer-scan fgd_framer-place \
        fgd_framer-cts fgd_framer-groute fgd_framer-route fgd_framer-eco fgd_framer-final fgd_framer-views fgd_framer-image \
        fgd_framer-signoff fgd_framer-early fgd_framer-fifo-sizing ci-flow early

all:                  fgd_framer-place

fgd_framer-synth:     $(FGD_BUILD)/1_synth.v
fgd_framer-floorplan: $(FGD_BUILD)/2_floorplan.odb
fgd_framer-pdn:       $(FGD_BUILD)/3_pdn.odb
fgd_framer-scan:      $(FGD_BUILD)/4_scan.odb
fgd_framer-place:     $(FGD_BUILD)/5_place.odb
fgd_framer-cts:       $(FGD_BUILD)/6_cts.odb
fgd_framer-groute:    $(FGD_BUILD)/7_groute.odb
fgd_framer-route:     $(FGD_BUILD)/7_route.odb
fgd_framer-eco:       $(FGD_BUILD)/7_eco.odb
fgd_framer-final:     $(FGD_BUILD)/8_final.odb
fgd_framer-views:     $(FGD_VIEWS)
fgd_framer-image:     doc/images/fgd_framer_routed.png

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

$(FGD_BUILD)/signature/synth: FORCE
	$(call signature,$(FGD_RTL) $(FGD_FLOW)/config.mk $(FLOW_COMMON)/synth.mk)

$(FGD_BUILD)/signature/floorplan: FORCE
	$(call signature,$(FGD_FLOW)/floorplan.tcl $(FGD_COMMON))

$(FGD_BUILD)/signature/pdn: FORCE
	$(call signature,$(FGD_FLOW)/pdn.tcl $(FGD_COMMON))

$(FGD_BUILD)/signature/scan: FORCE
	$(call signature,$(FLOW_COMMON)/scan_swap.tcl $(FGD_COMMON))

$(FGD_BUILD)/signature/place: FORCE
	$(call signature,$(FLOW_COMMON)/place.tcl $(FLOW_COMMON)/scan_stitch.tcl $(FGD_COMMON) \
	    $(FGD_SDC_func))

$(FGD_BUILD)/signature/cts: FORCE
	$(call signature,$(FGD_FLOW)/cts.tcl $(FLOW_COMMON)/scan_reorder.tcl $(FGD_LATE))

$(FGD_BUILD)/signature/groute: FORCE
	$(call signature,$(FGD_FLOW)/groute.tcl $(FGD_LATE))

$(FGD_BUILD)/signature/route: FORCE
	$(call signature,$(FGD_FLOW)/route.tcl $(FGD_COMMON))

$(FGD_BUILD)/signature/groute_shift: FORCE
	$(call signature,$(FGD_FLOW)/groute_shift.tcl $(FGD_LATE) $(FGD_SDC_shift))

$(FGD_BUILD)/signature/eco_rc: FORCE
	$(call signature,$(FGD_FLOW)/eco_rc.tcl $(FGD_COMMON))

$(FGD_BUILD)/signature/eco: FORCE
	$(call signature,$(FGD_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(FGD_LATE))

$(FGD_BUILD)/signature/final: FORCE
	$(call signature,$(FGD_FLOW)/final.tcl $(FGD_LATE))

$(FGD_BUILD)/signature/views: FORCE
	$(call signature,$(FGD_FLOW)/views.tcl $(FGD_LATE))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FGD_BUILD)/1_synth.v: $(FGD_BUILD)/signature/synth
	$(call orfs_synth,$(FGD_BUILD),$(FGD_FLOW)/config.mk)
	@grep -E "cells$$|Chip area" $(FGD_BUILD)/reports/1_synth.stat.txt

$(FGD_BUILD)/2_floorplan.odb: $(FGD_BUILD)/1_synth.v $(FGD_BUILD)/signature/floorplan
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/floorplan.tcl,2_floorplan)

$(FGD_BUILD)/3_pdn.odb: $(FGD_BUILD)/2_floorplan.odb $(FGD_BUILD)/signature/pdn
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/pdn.tcl,3_pdn)

$(FGD_BUILD)/4_scan.odb: $(FGD_BUILD)/3_pdn.odb $(FGD_BUILD)/signature/scan
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FLOW_COMMON)/scan_swap.tcl,4_scan)

$(FGD_BUILD)/5_place.odb: $(FGD_BUILD)/4_scan.odb $(FGD_BUILD)/signature/place
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FLOW_COMMON)/place.tcl,5_place)

$(FGD_BUILD)/6_cts.odb: $(FGD_BUILD)/5_place.odb $(FGD_BUILD)/signature/cts
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/cts.tcl,6_cts)
	@cat $(FGD_BUILD)/reports/6_cts.timing.txt

$(FGD_BUILD)/7_groute.odb: $(FGD_BUILD)/6_cts.odb $(FGD_BUILD)/signature/groute
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/groute.tcl,7_groute)
	@cat $(FGD_BUILD)/reports/7_groute_repair.timing.txt

$(FGD_BUILD)/7_groute_shift.odb: $(FGD_BUILD)/7_groute.odb $(FGD_BUILD)/signature/groute_shift
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/groute_shift.tcl,7_groute_shift)
	@cat $(FGD_BUILD)/reports/7_groute_shift.timing.txt

$(FGD_BUILD)/7_route.odb: $(FGD_BUILD)/7_groute_shift.odb $(FGD_BUILD)/signature/route
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/route.tcl,7_route)
	@grep -E "Number of violations" $(FGD_BUILD)/logs/7_route.log | tail -1

# Hold repair on the extracted routes, with the extraction in a session of
# its own
$(FGD_BUILD)/7_route.spef: $(FGD_BUILD)/7_route.odb $(FGD_BUILD)/signature/eco_rc
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/eco_rc.tcl,7_eco_rc)

$(FGD_BUILD)/7_eco.odb: $(FGD_BUILD)/7_route.odb $(FGD_BUILD)/7_route.spef $(FGD_BUILD)/signature/eco
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/eco.tcl,7_eco)
	@cat $(FGD_BUILD)/reports/7_eco.timing.txt
	@grep -E "Number of violations|^ECO:" $(FGD_BUILD)/logs/7_eco.log | tail -6

$(FGD_BUILD)/8_final.odb: $(FGD_BUILD)/7_eco.odb $(FGD_BUILD)/signature/final
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/final.tcl,8_final)
	@cat $(FGD_BUILD)/reports/8_final.timing.txt

# One openroad session a corner, the abstract and netlist with the slow one
$(FGD_BUILD)/views/fgd_framer.lef $(FGD_BUILD)/views/fgd_framer.gds: $(FGD_BUILD)/views/fgd_framer_slow.lib

$(FGD_BUILD)/views/fgd_framer_%.lib: export VIEW_CORNER = $*
$(FGD_BUILD)/views/fgd_framer_%.lib: $(FGD_BUILD)/8_final.odb $(FGD_BUILD)/signature/views
	$(call openroad_stage,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_FLOW)/views.tcl,views_$*)

doc/images/fgd_framer_routed.png: $(FGD_BUILD)/8_final.odb $(FLOW_COMMON)/gds_image.py
	mkdir -p $(@D)
	klayout -zz -rd gds=$(FGD_BUILD)/8_final.gds -rd image=$@ -rd width=520 -rd metals=20,30,40,50,60 \
	    -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r $(FLOW_COMMON)/gds_image.py

# ----------------------------------------------------------------------------
# FIFO depth sizing
# ----------------------------------------------------------------------------

# Synthesis alone at the low end of the accepted range, beside the default
$(FGD_BUILD)-fifo8/1_synth.v: $(FGD_BUILD)/signature/synth
	$(call orfs_synth,$(FGD_BUILD)-fifo8,$(FGD_FLOW)/config.mk,FIFO_DEPTH=8)

fgd_framer-fifo-sizing: $(FGD_BUILD)/1_synth.v $(FGD_BUILD)-fifo8/1_synth.v
	@grep -H -E "cells$$" $(FGD_BUILD)/reports/1_synth.stat.txt $(FGD_BUILD)-fifo8/reports/1_synth.stat.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply pin, in every mode.
ci-flow: $(FGD_BUILD)/5_place.odb
	$(call check_flow,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_BUILD)/5_place.odb,func,$(FGD_SDC_func))
	$(call check_flow,$(FGD_BUILD),$(FGD_SETTINGS),$(FGD_BUILD)/5_place.odb,shift,$(FGD_SDC_shift))

early: fgd_framer-early

fgd_framer-signoff: $(FGD_BUILD)/8_final.odb
	signoff run signoff/fgd_framer.toml -j $(NUM_CORES) --out build/signoff/fgd_framer

fgd_framer-early: $(FGD_BUILD)/5_place.odb
	signoff run signoff/fgd_framer.toml -j $(NUM_CORES) --early $(FGD_BUILD)/5_place.odb \
	    --out build/signoff/fgd_framer.early
