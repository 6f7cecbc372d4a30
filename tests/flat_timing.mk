# ============================================================================
# flat_timing.mk : flat timing, clock figures and SLVT share
# ============================================================================

FLAT_BUILD             := build/flat
FLAT_SCRIPT            := scripts/flat_timing.tcl
FLAT_DEPS              := $(FLAT_SCRIPT) scripts/clock_limits.tcl \
                          constraints/lajes_fgd_func.sdc constraints/lajes_fgd_shift.sdc \
                          constraints/fgd_framer_func.sdc constraints/fgd_framer_func_scan.sdc \
                          constraints/fgd_framer_shift.sdc
FLAT_SESSIONS          := func/SS func/FF shift/SS shift/FF

FLAT_TOP_NETLIST       ?= build/lajes_fgd/8_final.v
FLAT_TOP_SPEF          ?= build/lajes_fgd/8_final.spef
FLAT_PARTITION_NETLIST ?= build/fgd_framer/8_final.v
FLAT_PARTITION_SPEF    ?= build/fgd_framer/8_final.spef

# Development inputs from the latest databases, with placement parasitics
FLAT_TOP_DB            ?= build/lajes_fgd/5_place.odb
FLAT_PARTITION_DB      ?= build/fgd_framer/7_groute.odb
FLAT_ESTIMATE_DIR      := build/flat/estimate

SLVT_TOP_DB            ?= build/lajes_fgd/8_final.odb
SLVT_PARTITION_DB      ?= build/fgd_framer/8_final.odb

# $(call flat_session,MODE,CORNER,OUTPUT,ESTIMATE,OVERRIDES), a shell command
define flat_session
	mkdir -p $(3); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ESTIMATE=$(4) BUILD_DIR=$(3) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	    FLOW_COMMON=$(FLOW_COMMON) $(5) \
	    timeout --foreground 1800 sta -no_init -no_splash -exit -threads 4 $(FLAT_SCRIPT) > $(3)/flat_timing.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL|list|note) |^      worst|^CHECK |^flat_timing: [0-9]|^(clock|core_clk|tx_clk)|^Error" $(3)/flat_timing.log; \
	grep -q "^CHECK PASS" $(3)/flat_timing.log || status=1; \
	test $$status -eq 0
endef

# $(call flat_sessions,ROOT,ESTIMATE), every mode and corner, failing at the end
define flat_sessions
	failed=""; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; \
	    echo "== flat timing, $$mode mode, $$corner"; \
	    ( $(call flat_session,$$mode,$$corner,$(1)/$$mode/$$corner,$(2),) ) || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi
endef

.PHONY: check-flat-timing check-flat-timing-selftest check-flat-timing-estimate flat-estimate-inputs \
        check-slvt check-slvt-selftest

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

check-flat-timing: $(FLAT_DEPS)
	@$(call flat_sessions,$(FLAT_BUILD),0)

# A run on placement parasitics prints every figure and ends in CHECK
# ESTIMATE, which make counts as a failure
check-flat-timing-estimate: FLAT_TOP_NETLIST       = $(FLAT_ESTIMATE_DIR)/lajes_fgd.v
check-flat-timing-estimate: FLAT_TOP_SPEF          = $(FLAT_ESTIMATE_DIR)/lajes_fgd.spef
check-flat-timing-estimate: FLAT_PARTITION_NETLIST = $(FLAT_ESTIMATE_DIR)/fgd_framer.v
check-flat-timing-estimate: FLAT_PARTITION_SPEF    = $(FLAT_ESTIMATE_DIR)/fgd_framer.spef
check-flat-timing-estimate: flat-estimate-inputs $(FLAT_DEPS)
	@$(call flat_sessions,$(FLAT_ESTIMATE_DIR),1)

# The databases are named in the recipe, never as prerequisites, so that
# make does not rebuild another level's stages from here
flat-estimate-inputs:
	@$(call flat_estimate,$(FLAT_TOP_DB),lajes_fgd)
	@$(call flat_estimate,$(FLAT_PARTITION_DB),fgd_framer)

# $(call flat_estimate,DATABASE,LEVEL), skipped while the SPEF is newer
define flat_estimate
	test -f $(1) || (echo "flat estimate: $(1) not found"; exit 1)
	mkdir -p $(FLAT_ESTIMATE_DIR)
	if [ ! $(FLAT_ESTIMATE_DIR)/$(2).spef -nt $(1) ] || [ scripts/flat_estimate.tcl -nt $(FLAT_ESTIMATE_DIR)/$(2).spef ]; then \
	    ESTIMATE_DB=$(1) ESTIMATE_NETLIST=$(FLAT_ESTIMATE_DIR)/$(2).v ESTIMATE_SPEF=$(FLAT_ESTIMATE_DIR)/$(2).spef \
	        BUILD_DIR=$(FLAT_ESTIMATE_DIR) FLOW_COMMON=$(FLOW_COMMON) \
	        $(OPENROAD) -log $(FLAT_ESTIMATE_DIR)/$(2).log scripts/flat_estimate.tcl > /dev/null 2>&1 \
	        || (tail -20 $(FLAT_ESTIMATE_DIR)/$(2).log; exit 1); \
	fi
	echo "flat estimate: $(2) from $(1)"
endef

# $(call flat_selftest,CORNER,NAME,OVERRIDES,PATTERN,CASE), a functional run
# on a bad input that must fail with a line matching PATTERN
define flat_selftest
	( $(call flat_session,func,$(1),$(FLAT_BUILD)/selftest/$(2),0,$(3)) ); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "SELFTEST FAIL: $(5) passed"; exit 1; fi; \
	    if ! grep -qE "$(4)" $(FLAT_BUILD)/selftest/$(2)/flat_timing.log; then \
	        echo "SELFTEST FAIL: $(5) failed without its own line"; exit 1; fi; \
	    echo "SELFTEST PASS: $(5) is rejected"
endef

# The partition SPEF is left out (an empty file stands in its place), so the
# partition nets go unannotated and the run must fail on that count. Then a
# functional run with scan_en held at 1 must fail on its count of scan flops
# with SE held at 1, and one against a core_clk skew limit of 40 ps on its
# skew. Last, a run with core_rst_n cut by a false path must fail on its
# unconstrained endpoint.
selftest_skew_line := ^FAIL  core_clk skew, top and partitions .*limit <= 40\.0 ps

check-flat-timing-selftest: $(FLAT_DEPS)
	@mkdir -p $(FLAT_BUILD)/selftest
	@: > $(FLAT_BUILD)/selftest/empty.spef
	@echo "set_case_analysis 1 [get_ports scan_en]" > $(FLAT_BUILD)/selftest/scan_en_held.sdc
	@echo "set_false_path -from [get_ports core_rst_n]" > $(FLAT_BUILD)/selftest/reset_unbounded.sdc
	@$(call flat_selftest,SS,func,FLAT_PARTITION_SPEF=$(FLAT_BUILD)/selftest/empty.spef,^FAIL  (unannotated drivers|parasitics: ),a run without the partition SPEF)
	@$(call flat_selftest,FF,func_se,FLAT_EXTRA_SDC=$(FLAT_BUILD)/selftest/scan_en_held.sdc,^FAIL  func: scan flops with SE held at 1,a functional run with scan_en held at 1)
	@$(call flat_selftest,FF,func_skew,CORE_SKEW_LIMIT_PS=40,$(selftest_skew_line),a run against a 40 ps core_clk skew limit)
	@$(call flat_selftest,SS,func_reset,FLAT_EXTRA_SDC=$(FLAT_BUILD)/selftest/reset_unbounded.sdc,^FAIL  unconstrained endpoints,a run with core_rst_n cut by a false path)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# $(call slvt_check,ENTRIES,LOG,SETTINGS), a shell command
define slvt_check
	mkdir -p $(FLAT_BUILD); \
	$(3) SLVT_DATABASES="$(1)" BUILD_DIR=$(FLAT_BUILD) \
	    $(OPENROAD) -log $(2) scripts/check_slvt.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL) |^CHECK |^level |^[a-z_]+ +[0-9]|with fill|^Error" $(2); \
	grep -q "^CHECK PASS" $(2) || status=1; \
	test $$status -eq 0
endef

check-slvt: scripts/check_slvt.tcl scripts/clock_limits.tcl
	@$(call slvt_check,fgd_framer*8=$(SLVT_PARTITION_DB) lajes_fgd=$(SLVT_TOP_DB),$(FLAT_BUILD)/slvt.log,)

# A copy of the partition with every second logic cell swapped to SLVT must
# fail on its share
check-slvt-selftest: scripts/check_slvt.tcl scripts/clock_limits.tcl scripts/damage_slvt.tcl
	@mkdir -p $(FLAT_BUILD)/selftest
	@DAMAGE_IN=$(SLVT_PARTITION_DB) DAMAGE_OUT=$(FLAT_BUILD)/selftest/slvt_damaged.odb DAMAGE_FRACTION=0.5 \
	    $(OPENROAD) -log $(FLAT_BUILD)/selftest/damage_slvt.log scripts/damage_slvt.tcl > /dev/null 2>&1 \
	    || (tail -20 $(FLAT_BUILD)/selftest/damage_slvt.log; exit 1)
	@grep "^damage_slvt" $(FLAT_BUILD)/selftest/damage_slvt.log
	@( $(call slvt_check,fgd_framer=$(FLAT_BUILD)/selftest/slvt_damaged.odb,$(FLAT_BUILD)/selftest/slvt.log,) ); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "SELFTEST FAIL: half the cells in SLVT passed"; exit 1; fi; \
	    if ! grep -qE "^FAIL  SLVT share fgd_framer .*limit <= 32\.0 %" $(FLAT_BUILD)/selftest/slvt.log; then \
	        echo "SELFTEST FAIL: no SLVT share miss reported"; exit 1; fi; \
	    echo "SELFTEST PASS: a partition with half its cells in SLVT is rejected"
