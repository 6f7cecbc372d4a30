# ============================================================================
# config.mk : ORFS synthesis of the top level lajes_fgd
# ============================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_DIR ?= $(TOP_ROOT)/build/lajes_fgd/views

include $(TOP_ROOT)/flow/common/synth.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME   = lajes_fgd
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
                         lajes_fgd.sv \
                         fgd_router.sv \
                         fgd_config.sv \
                         fgd_staging.sv \
                         fgd_sram_128x64.sv \
                         fgd_clock_root.sv \
                         fgd_clock_gate.sv \
                         fgd_clock_mux.sv \
                         fgd_sync.sv)
export SDC_FILE      = $(TOP_ROOT)/constraints/lajes_fgd_func.sdc

export ABC_CLOCK_PERIOD_IN_PS = 941

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Both are Liberty cells here, so synthesis keeps the partition and the
# register files as black boxes. The partition RTL stays out of the list.
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(VIEWS_DIR)/fgd_framer.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(VIEWS_DIR)/fgd_framer_slow.lib
export GDS_ALLOW_EMPTY  = fake.*
