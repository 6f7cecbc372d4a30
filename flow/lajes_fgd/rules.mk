# ============================================================================
# rules.mk : lajes_fgd stages, checks and signoff targets
# ============================================================================

TOP_BUILD    := build/lajes_fgd
TOP_FLOW     := flow/lajes_fgd
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
TOP_SDC      := constraints/lajes_fgd_func.sdc constraints/lajes_fgd_shift.sdc
TOP_RTL      := $(addprefix rtl/, lajes_fgd.sv fgd_router.sv fgd_config.sv fgd_staging.sv \
                  fgd_sram_128x64.sv fgd_clock_root.sv fgd_clock_gate.sv fgd_clock_mux.sv \
                  fgd_sync.sv)
TOP_COMMON   := $(FLOW_COMMON)/setup.tcl $(TOP_SETTINGS)
# The stages after placement read the functional SDC, and groute_shift the
# shift SDC as well
TOP_LATE     := $(TOP_COMMON) $(TOP_FLOW)/corners.tcl $(FLOW_COMMON)/hold_repair.tcl constraints/lajes_fgd_func.sdc
TOP_ABSTRACT := $(TOP_BUILD)/abstract/lajes_fgd.lef \
                $(foreach corner,slow typical fast,$(TOP_BUILD)/abstract/lajes_fgd_$(corner).lib)

# Partition views: the routed partition's own, one Liberty file a corner.
# Every stage is rebuilt when the partition's abstract or its slow view
# changes, since synthesis maps and placement repairs against the slow view
# (a top synthesized on an earlier slow view of the same abstract gave
# another netlist, run r87). The stages from the tree on read every view.
# The synthesis-level checks of CI take the provisional outline of
# framer_views.tcl (FRAMER_VIEWS=$(TOP_BUILD)/views) and need no routed
# partition.
export FRAMER_VIEWS ?= build/fgd_framer/views
FRAMER_CORNERS := slow typical fast
FRAMER_LEF     := $(FRAMER_VIEWS)/fgd_framer.lef
FRAMER_LIBS    := $(foreach corner,$(FRAMER_CORNERS),$(FRAMER_VIEWS)/fgd_framer_$(corner).lib)
FRAMER_FILES   := $(FRAMER_LEF) $(FRAMER_LIBS)

.PHONY: lajes_fgd-views lajes_fgd-synth lajes_fgd-floorplan lajes_fgd-pdn lajes_fgd-scan \
        lajes_fgd-place lajes_fgd-cts lajes_fgd-groute lajes_fgd-groute_shift lajes_fgd-route lajes_fgd-eco lajes_fgd-vt lajes_fgd-final lajes_fgd-abstract \
        lajes_fgd-image lajes_fgd-early lajes_fgd-early-synth

lajes_fgd-views:     $(FRAMER_FILES)
lajes_fgd-synth:     $(TOP_BUILD)/1_synth.v
lajes_fgd-floorplan: $(TOP_BUILD)/2_floorplan.odb
lajes_fgd-pdn:       $(TOP_BUILD)/3_pdn.odb
lajes_fgd-scan:      $(TOP_BUILD)/4_scan.odb
lajes_fgd-place:     $(TOP_BUILD)/5_place.odb
lajes_fgd-cts:       $(TOP_BUILD)/6_cts.odb
lajes_fgd-groute:    $(TOP_BUILD)/7_groute.odb
lajes_fgd-groute_shift: $(TOP_BUILD)/7_groute_shift.odb
lajes_fgd-route:     $(TOP_BUILD)/7_route.odb
lajes_fgd-eco:       $(TOP_BUILD)/7_eco.odb
lajes_fgd-vt:        $(TOP_BUILD)/7_vt.odb
lajes_fgd-final:     $(TOP_BUILD)/8_final.odb
lajes_fgd-abstract:  $(TOP_ABSTRACT)
lajes_fgd-image:     doc/images/lajes_fgd_placed.png doc/images/lajes_fgd_routed.png

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

$(TOP_BUILD)/signature/synth: FORCE $(FRAMER_FILES)
	$(call signature,$(TOP_RTL) $(TOP_FLOW)/config.mk $(FLOW_COMMON)/synth.mk $(FRAMER_LEF) \
	    $(FRAMER_VIEWS)/fgd_framer_slow.lib)

$(TOP_BUILD)/signature/floorplan: FORCE
	$(call signature,$(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) constraints/lajes_fgd_func.sdc)

$(TOP_BUILD)/signature/pdn: FORCE
	$(call signature,$(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/grid.tcl $(TOP_COMMON))

$(TOP_BUILD)/signature/scan: FORCE
	$(call signature,$(FLOW_COMMON)/scan_swap.tcl $(TOP_COMMON))

$(TOP_BUILD)/signature/place: FORCE
	$(call signature,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/root_cells.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_COMMON) \
	    constraints/lajes_fgd_func.sdc $(FRAMER_LEF))

$(TOP_BUILD)/signature/cts: FORCE
	$(call signature,$(TOP_FLOW)/cts_probe.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/root_cells.tcl $(FLOW_COMMON)/scan_reorder.tcl $(TOP_LATE) $(FRAMER_FILES))

$(TOP_BUILD)/signature/groute: FORCE
	$(call signature,$(TOP_FLOW)/groute.tcl $(TOP_LATE) $(FRAMER_LEF))

$(TOP_BUILD)/signature/groute_shift: FORCE
	$(call signature,$(TOP_FLOW)/groute_shift.tcl $(TOP_FLOW)/repair.tcl $(TOP_LATE) constraints/lajes_fgd_shift.sdc \
	    $(FRAMER_LIBS))

$(TOP_BUILD)/signature/route: FORCE
	$(call signature,$(TOP_FLOW)/route.tcl $(TOP_COMMON))

$(TOP_BUILD)/signature/eco: FORCE
	$(call signature,$(TOP_FLOW)/eco_rc.tcl $(TOP_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(TOP_FLOW)/routed_rc.tcl $(TOP_FLOW)/repair.tcl \
	    $(TOP_LATE) $(FRAMER_LIBS))

$(TOP_BUILD)/signature/vt: FORCE
	$(call signature,$(TOP_FLOW)/vt_swap_probe.tcl $(TOP_FLOW)/vt_swap.tcl $(TOP_FLOW)/routed_rc.tcl \
	    $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/root_cells.tcl $(TOP_LATE) $(FRAMER_LIBS))

$(TOP_BUILD)/signature/abstract: FORCE
	$(call signature,$(TOP_FLOW)/views.tcl $(TOP_LATE) $(FRAMER_LIBS))

$(TOP_BUILD)/signature/final: FORCE $(FRAMER_VIEWS)/fgd_framer.gds
	$(call signature,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/routed_rc.tcl $(TOP_FLOW)/router_paths.tcl $(TOP_LATE) $(FRAMER_LIBS) \
	    $(FRAMER_VIEWS)/fgd_framer.gds)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_BUILD)/views/fgd_framer.lef $(foreach corner,$(FRAMER_CORNERS),$(TOP_BUILD)/views/fgd_framer_$(corner).lib) &: \
        $(TOP_FLOW)/framer_views.tcl
	tclsh $< $(TOP_BUILD)/views

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/signature/synth
	$(call orfs_synth,$(TOP_BUILD),$(TOP_FLOW)/config.mk,VIEWS_DIR=$(abspath $(FRAMER_VIEWS)))
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/reports/1_synth.stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/signature/floorplan
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/signature/pdn
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/pdn.tcl,3_pdn)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/signature/scan
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(FLOW_COMMON)/scan_swap.tcl,4_scan)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/signature/place
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/place.tcl,5_place)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/signature/cts
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/cts_probe.tcl,6_cts_probe)
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/cts.tcl,6_cts)
	@cat $(TOP_BUILD)/reports/6_cts.timing.txt $(TOP_BUILD)/reports/6_cts.branches.txt

$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/signature/groute
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/groute.tcl,7_groute)
	@cat $(TOP_BUILD)/reports/7_groute_repair.timing.txt $(TOP_BUILD)/reports/7_groute.congestion.txt

$(TOP_BUILD)/7_groute_shift.odb: $(TOP_BUILD)/7_groute.odb $(TOP_BUILD)/signature/groute_shift
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/groute_shift.tcl,7_groute_shift)
	@cat $(TOP_BUILD)/reports/7_groute_shift.timing.txt

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_groute_shift.odb $(TOP_BUILD)/signature/route
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/route.tcl,7_route)
	@grep -E "Number of violations" $(TOP_BUILD)/logs/7_route.log | tail -1

# Repair on the extracted routes (hold, slew, clock-pin slew), then a
# detailed route of every signal net from its guides (runs/r43, r45 and r48)
$(TOP_BUILD)/7_route.spef: $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/signature/eco
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/eco_rc.tcl,7_eco_rc)

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/7_route.spef
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/eco.tcl,7_eco)
	@cat $(TOP_BUILD)/reports/7_eco_before.timing.txt $(TOP_BUILD)/reports/7_eco.timing.txt
	@grep -E "Number of violations|^ECO:" $(TOP_BUILD)/logs/7_eco.log | tail -6

# Setup closure on the routed database: cells on paths under the margin go
# from RVT to LVT, which keeps footprints and routes (vt_swap.tcl)
$(TOP_BUILD)/7_vt.odb: $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/signature/vt
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/vt_swap_probe.tcl,7_vt_probe)
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/vt_swap.tcl,7_vt)
	@grep -E "^Vt swap:" $(TOP_BUILD)/logs/7_vt_probe.log $(TOP_BUILD)/logs/7_vt.log
	@cat $(TOP_BUILD)/reports/7_vt_before.timing.txt $(TOP_BUILD)/reports/7_vt_after.timing.txt

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/7_vt.odb $(TOP_BUILD)/signature/final
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/final.tcl,8_final)
	@cat $(TOP_BUILD)/reports/8_final.timing.txt $(TOP_BUILD)/reports/8_final.branches.txt

# One openroad session a corner, the abstract with the slow one
$(TOP_BUILD)/abstract/lajes_fgd.lef: $(TOP_BUILD)/abstract/lajes_fgd_slow.lib

$(TOP_BUILD)/abstract/lajes_fgd_%.lib: export VIEW_CORNER = $*
$(TOP_BUILD)/abstract/lajes_fgd_%.lib: $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/signature/abstract
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/views.tcl,abstract_$*)

doc/images/lajes_fgd_placed.png: export IMAGE := doc/images/lajes_fgd_placed.png
doc/images/lajes_fgd_placed.png: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image.py
	mkdir -p $(@D)
	$(call openroad_stage,$(TOP_BUILD),$(TOP_SETTINGS),$(TOP_FLOW)/image.tcl,5_image)

doc/images/lajes_fgd_routed.png: $(TOP_BUILD)/8_final.odb $(FLOW_COMMON)/gds_image.py
	mkdir -p $(@D)
	klayout -zz -rd gds=$(TOP_BUILD)/8_final.gds -rd image=$@ -rd width=1200 -rd metals=30,40 \
	    -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -r $(FLOW_COMMON)/gds_image.py

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

lajes_fgd-early: $(TOP_BUILD)/5_place.odb
	signoff run signoff/lajes_fgd.toml --early $(TOP_BUILD)/5_place.odb

# Constraints and exceptions of both modes on the synthesized netlist, the
# level that CI does not place
lajes_fgd-early-synth: $(TOP_BUILD)/1_synth.v
	signoff run signoff/lajes_fgd.toml -j $(NUM_CORES) --early $(TOP_BUILD)/1_synth.v \
	    -D framer_lef=$(FRAMER_LEF) -D framer_slow=$(FRAMER_VIEWS)/fgd_framer_slow.lib \
	    -D framer_typ=$(FRAMER_VIEWS)/fgd_framer_typical.lib -D framer_fast=$(FRAMER_VIEWS)/fgd_framer_fast.lib \
	    --out build/signoff/lajes_fgd.early-synth
