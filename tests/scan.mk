# ============================================================================
# scan.mk : scan shift simulation through every chain
# ============================================================================

SHELL               := /bin/bash
FLOW_HOME           ?= /opt/orfs/flow
SCAN_BUILD          := build/scan

SCAN_TOP_NETLIST    ?= build/lajes_fgd/8_final.v
SCAN_FRAMER_NETLIST ?= build/fgd_framer/8_final.v
SCAN_TOP_REPORT     ?= build/lajes_fgd/reports/scan_chains.txt
SCAN_FRAMER_REPORT  ?= build/fgd_framer/reports/scan_chains.txt

SCAN_KIT            := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS          := tests/scan/scan_cells.v \
                       $(SCAN_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                       $(SCAN_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                       $(SCAN_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
                       $(SCAN_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v \
                       $(SCAN_KIT)/empty.v
SCAN_SRAM           := sim/fakeregfile_128x64.sv
SCAN_BENCH          := tests/scan/scan_shift_tb.sv
SCAN_SCRIPT         := tests/scan/scan_chains.py
SCAN_PATTERN_BITS   := 256
SCAN_TIMEOUT        := 1800

# The kit's sequential models race under Verilator, so tests/scan/scan_cells.v
# stands in for them. Its comment gives the reason.

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# $(call scan_run,RUN_DIR,TOP_NETLIST,FRAMER_NETLIST), a shell command that
# ends in the table and CHECK PASS or CHECK FAIL
#
# The kit has Verilog models only for its RVT cells, so the netlist copies
# name the RVT twin of every LVT and SLVT cell. The twins share function and
# pins.
define scan_run
	set -o pipefail; \
	run=$(1); \
	rm -rf $$run; mkdir -p $$run; \
	test -s $(2) || { echo "CHECK FAIL: no netlist $(2)"; exit 1; }; \
	test -s $(3) || { echo "CHECK FAIL: no netlist $(3)"; exit 1; }; \
	python3 $(SCAN_SCRIPT) trace --top $(2) --framer $(3) --kit $(SCAN_KIT) --sram $(SCAN_SRAM) \
	    --top-report $(SCAN_TOP_REPORT) --framer-report $(SCAN_FRAMER_REPORT) \
	    --output $$run/chains.json || { echo "CHECK FAIL: chains not traced"; exit 1; }; \
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $$run/lajes_fgd.v; \
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(3) > $$run/fgd_framer.v; \
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) verilator --binary --timing -j 4 --build-jobs 4 --threads 1 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
	    --timescale 1ns/1ps --top-module scan_shift_tb --Mdir $$run/obj -o scan_shift \
	    $(SCAN_BENCH) $$run/lajes_fgd.v $$run/fgd_framer.v $(SCAN_SRAM) $(SCAN_CELLS) \
	    > $$run/build.log 2>&1 || echo "SHIFT build failed, see $$run/build.log" > $$run/shift.log; \
	built=$$(date +%s); \
	if [ -x $$run/obj/scan_shift ]; then \
	    cycles=$$(python3 $(SCAN_SCRIPT) cycles --chains $$run/chains.json --pattern $(SCAN_PATTERN_BITS)); \
	    timeout $(SCAN_TIMEOUT) $$run/obj/scan_shift +cycles=$$cycles > $$run/shift.log 2>&1 \
	        || echo "SHIFT simulation ended with status $$?" >> $$run/shift.log; \
	fi; \
	echo "build $$((built - start)) s, shift $$(( $$(date +%s) - built )) s" > $$run/time.txt; \
	cat $$run/time.txt; \
	python3 $(SCAN_SCRIPT) report --chains $$run/chains.json --log $$run/shift.log | tee $$run/report.txt
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: check-scan check-scan-selftest scan-netlists

check-scan:
	@$(call scan_run,$(SCAN_BUILD)/check,$(SCAN_TOP_NETLIST),$(SCAN_FRAMER_NETLIST))

# Netlists from the placed top and the partition after its clock tree, to run
# the check before the final netlists exist
SCAN_TOP_DB         ?= build/lajes_fgd/5_place.odb
SCAN_FRAMER_DB      ?= build/fgd_framer/6_cts.odb

scan-netlists:
	mkdir -p $(SCAN_BUILD)/db
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_BUILD)/db/lajes_fgd.v \
	    openroad -no_init -threads 4 -exit tests/scan/write_netlist.tcl > $(SCAN_BUILD)/db/lajes_fgd.log 2>&1
	SCAN_DB=$(SCAN_FRAMER_DB) SCAN_NETLIST=$(SCAN_BUILD)/db/fgd_framer.v \
	    openroad -no_init -threads 4 -exit tests/scan/write_netlist.tcl > $(SCAN_BUILD)/db/fgd_framer.log 2>&1

# Three chains of a copy of the top netlist are broken: chain 3 bypasses one
# flop, chain 9 holds one flop in capture and chain 12 has one scan input
# tied high. The check must fail on each for its own reason, after a
# simulation that ran to its end.
SCAN_SELFTEST := $(SCAN_BUILD)/selftest

check-scan-selftest:
	@rm -rf $(SCAN_SELFTEST); mkdir -p $(SCAN_SELFTEST)
	@python3 $(SCAN_SCRIPT) trace --top $(SCAN_TOP_NETLIST) --framer $(SCAN_FRAMER_NETLIST) \
	    --kit $(SCAN_KIT) --sram $(SCAN_SRAM) \
	    --top-report $(SCAN_TOP_REPORT) --framer-report $(SCAN_FRAMER_REPORT) \
	    --output $(SCAN_SELFTEST)/intact.json
	@python3 tests/scan/damage_netlist.py --netlist $(SCAN_TOP_NETLIST) \
	    --chains $(SCAN_SELFTEST)/intact.json --output $(SCAN_SELFTEST)/lajes_fgd_damaged.v
	@! ( $(call scan_run,$(SCAN_SELFTEST)/run,$(SCAN_SELFTEST)/lajes_fgd_damaged.v,$(SCAN_FRAMER_NETLIST)) )
	@grep -q '^SHIFT done' $(SCAN_SELFTEST)/run/shift.log
	@grep -q '^FAIL chain 3: stitch report gives' $(SCAN_SELFTEST)/run/report.txt
	@grep -q '^FAIL chain 9: \(scan_out never shows\|pattern seen after\)' $(SCAN_SELFTEST)/run/report.txt
	@grep -q '^FAIL chain 12: .*no driver' $(SCAN_SELFTEST)/run/report.txt
	@grep -q '^FAIL chain 12: scan_out never shows' $(SCAN_SELFTEST)/run/report.txt
	@grep -q '^FAIL chains hold' $(SCAN_SELFTEST)/run/report.txt
	@grep -q '^CHECK FAIL' $(SCAN_SELFTEST)/run/report.txt
	@echo "check-scan-selftest: each broken chain fails the check, as it must"
