# ==============================================================================
# config.mk : ORFS design settings for the ring stop
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME   = ring_stop
export PLATFORM      = asap7
export PLATFORM_DIR  = $(PROJECT_DIR)/build/platform/asap7_7m

RTL_PACKAGE          = $(PROJECT_DIR)/rtl/ring_stop_pkg.sv
export VERILOG_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
MACROS                = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first, so flops, ties and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS outright, so the addition needs override.
# DFFHQx4 has no scan twin, and only flops with a scan twin may be mapped.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE         =
