# ============================================================================
# config.mk : ORFS synthesis of the partition fgd_framer
# ============================================================================

FGD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(FGD_ROOT)/flow/common/synth.mk

export DESIGN_NAME   = fgd_framer
export VERILOG_FILES = $(addprefix $(FGD_ROOT)/rtl/, \
                         fgd_framer.sv \
                         fgd_skid.sv \
                         fgd_frame_gen.sv \
                         fgd_gearbox.sv \
                         fgd_cdc_fifo.sv \
                         fgd_clock_gate.sv \
                         fgd_clock_mux.sv \
                         fgd_sync.sv)
export SDC_FILE      = $(FGD_ROOT)/constraints/fgd_framer_func.sdc

# The SDC holds its periods in variables, so ABC gets the core period here
export ABC_CLOCK_PERIOD_IN_PS = 941

# Sizing runs override the FIFO depth, the committed RTL default stands otherwise
ifneq ($(FIFO_DEPTH),)
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
endif
