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
