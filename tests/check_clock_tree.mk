# ============================================================================
# check_clock_tree.mk : clock insertion, skew and port-register spread
# ============================================================================

CLOCK_TREE_BUILD  := build/clock_tree
CLOCK_TREE_SCRIPT := scripts/check_clock_tree.tcl
CLOCK_TREE_DEPS   := $(CLOCK_TREE_SCRIPT) scripts/clock_limits.tcl

# $(call clock_tree_check,LEVEL,DATABASE,LOG,LIMIT_OVERRIDES), a shell command
define clock_tree_check
	mkdir -p $(CLOCK_TREE_BUILD)/$(1); \
	$(4) CHECK_LEVEL=$(1) CHECK_CLOCK_DB=$(2) BUILD_DIR=$(CLOCK_TREE_BUILD)/$(1) \
	    DESIGN_SETTINGS=flow/$(1)/settings.tcl FLOW_COMMON=$(FLOW_COMMON) \
	    openroad -exit -no_init -threads 4 -log $(3) $(CLOCK_TREE_SCRIPT) > /dev/null 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL) |^CHECK |^check_clock_tree|^(clock|group) |^(core_clk|tx_clk|staging|transmit|ingress|ready)|Error" $(3); \
	    grep -q "^CHECK PASS" $(3) || status=1; \
	    exit $$status
endef

# $(call clock_tree_corners,LEVEL,DATABASE,SPEF), SS then FF, failing at the end
define clock_tree_corners
	( $(call clock_tree_check,$(1),$(2),$(CLOCK_TREE_BUILD)/$(1).log,CHECK_CLOCK_SPEF=$(3)) ); slow=$$?; \
	( $(call clock_tree_check,$(1),$(2),$(CLOCK_TREE_BUILD)/$(1)_fast.log,CHECK_CLOCK_SPEF=$(3) CHECK_CLOCK_CORNER=fast) ); fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0
endef

.PHONY: check-skew-fgd_framer check-skew-lajes_fgd check-skew-selftest check-skew-selftest-top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each level at SS, then at FF
check-skew-fgd_framer: build/fgd_framer/8_final.odb $(CLOCK_TREE_DEPS)
	@$(call clock_tree_corners,fgd_framer,$<,build/fgd_framer/8_final.spef)

# The partitions stand as their views, so the top's figures are its own
# registers' and the partition pins'
check-skew-lajes_fgd: build/lajes_fgd/8_final.odb $(CLOCK_TREE_DEPS)
	@$(call clock_tree_corners,lajes_fgd,$<,build/lajes_fgd/8_final.spef)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# $(call clock_tree_selftest,LEVEL,DATABASE,LOG,OVERRIDES,PATTERN,CASE), a run
# on the placement estimate that must fail with a line matching PATTERN
define clock_tree_selftest
	( $(call clock_tree_check,$(1),$(2),$(CLOCK_TREE_BUILD)/$(3),$(4)) ); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "SELFTEST FAIL: $(6) passed"; exit 1; fi; \
	    if ! grep -qE "$(5)" $(CLOCK_TREE_BUILD)/$(3); then \
	        echo "SELFTEST FAIL: $(6) failed without its own line"; exit 1; fi; \
	    echo "SELFTEST PASS: $(6) is rejected"
endef

# A 5 ps tx_clk skew limit that no tree meets must fail on that rule alone,
# and a 5 ps port-register limit on the top's ingress group
check-skew-selftest: build/fgd_framer/6_cts.odb $(CLOCK_TREE_DEPS)
	@$(call clock_tree_selftest,fgd_framer,$<,selftest.log,TX_SKEW_LIMIT_PS=5,^FAIL  tx_clk skew .*limit <= 5\.0 ps,a 5 ps tx_clk skew limit)

check-skew-selftest: check-skew-selftest-top
check-skew-selftest-top: build/lajes_fgd/6_cts.odb $(CLOCK_TREE_DEPS)
	@$(call clock_tree_selftest,lajes_fgd,$<,selftest_top.log,PORT_SPREAD_LIMIT_PS=5,^FAIL  ingress core_clk spread .*limit <= 5\.0 ps,a 5 ps port-register limit at the top)
