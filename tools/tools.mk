# ==============================================================================
# tools.mk
# Command lines of the synthesis, layout, simulation and equivalence tools
# ==============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_THREADS ?= 8

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Synthesis of one level, with word pairs after it: top, out, sdc and rtl,
# and optionally params (NAME=VALUE), libs, lefs, blackboxes and effort.
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl threads $(TOOL_THREADS)

# The closing note of a synthesis log: cells, registers, area and slack
SYNTH_SUMMARY = grep -h "FLOW-040"

# Place and route scripts in OpenROAD's Tcl, and the executable that the
# OpenROAD flow scripts run in place of openroad.
PNR_RUN        = $(PNR_EXE) -exit -no_init -no_splash -threads $(TOOL_THREADS)
PNR_OPENROAD   = $(PNR_EXE)

# Version lines for the run records
TOOL_VERSIONS = { $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; $(EQUIV_EXE) --version; } 2>&1
