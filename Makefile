# ============================================================================
# Makefile : Lajes-FGD build
# ============================================================================

SHELL     := /bin/bash
override NUM_CORES := 4

.PHONY: all
all:

include flow/common/flow.mk
include $(sort $(wildcard flow/*/rules.mk))
include tests/fifo.mk tests/formal.mk tests/check_floorplan.mk tests/check_clock_tree.mk tests/xcheck.mk \
        tests/scan.mk tests/flat_timing.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

.PHONY: signoff handoff
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

HANDOFF := build/handoff

# Each level's layout, abstract, timing views, netlist, parasitics, the
# constraints of both modes and its clock-tree report
handoff: fgd_framer-views lajes_fgd-abstract lajes_fgd-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fgd_framer $(HANDOFF)/lajes_fgd
	cp build/fgd_framer/views/fgd_framer.gds build/fgd_framer/views/fgd_framer.lef \
	    build/fgd_framer/views/fgd_framer_*.lib build/fgd_framer/views/fgd_framer.v \
	    build/fgd_framer/views/fgd_framer.spef $(FGD_SDC_func) $(FGD_SDC_shift) $(HANDOFF)/fgd_framer/
	cp build/fgd_framer/reports/8_final.clocks.rpt $(HANDOFF)/fgd_framer/fgd_framer.clock_tree.rpt
	cp build/lajes_fgd/8_final.gds $(HANDOFF)/lajes_fgd/lajes_fgd.gds
	cp build/lajes_fgd/8_final.v $(HANDOFF)/lajes_fgd/lajes_fgd.v
	cp build/lajes_fgd/8_final.spef $(HANDOFF)/lajes_fgd/lajes_fgd.spef
	cp build/lajes_fgd/abstract/lajes_fgd.lef build/lajes_fgd/abstract/lajes_fgd_*.lib \
	    $(TOP_SDC) $(HANDOFF)/lajes_fgd/
	cat build/lajes_fgd/reports/8_final.clocks.rpt build/lajes_fgd/reports/8_final.branches.txt \
	    > $(HANDOFF)/lajes_fgd/lajes_fgd.clock_tree.rpt
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(HANDOFF)/MANIFEST.sha256
