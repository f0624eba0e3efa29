# ==============================================================================
# config.mk : ORFS settings for the counter-clear fix
# ==============================================================================

# The base settings, with the patched copy of the RTL in place of rtl/
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

ECO_RTL              = $(PROJECT_DIR)/build/eco/src/rtl
RTL_PACKAGE          = $(ECO_RTL)/ring_stop_pkg.sv
export VERILOG_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(ECO_RTL)/*.sv)))
