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

# Clock tree options, passed to the flow as CTS_ARGS. Without -max_skew the
# tree builder spends up to a tenth of the period on skew for the data paths,
# which the port budgets and the top's flat timing cannot take. The slew aim
# at the slow corner keeps the register clock pins under 0.15 ns at typical.
PNR_CTS_ARGS   = -max_skew 0.15 -max_slew 0.20

# Hold repair after the clock tree, on the global routes and in the routed
# top's ECO stage, as CLCT_HOLD_ARGS: only endpoints that miss the margin are
# mended. Without it the repair also pads endpoints that meet the margin
# narrowly (240 cells on the anode outputs of run 9, none of them missing).
PNR_HOLD_ARGS = -hold_missed_only

# Settings of the router's own that the top's stages after legal placement
# source, as CLCT_TOOL_SETTINGS
PNR_LATE_SETTINGS = $(TOOLS_DIR)/route_settings.tcl

# The closing notes of a global route (overflow against the adjusted capacity)
# and of a detailed route (violations left)
PNR_GROUTE_SUMMARY = grep -h "GRT-9010"
PNR_ROUTE_SUMMARY  = grep -h "DRT-0199"

# Version lines for the run records
TOOL_VERSIONS = { $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; $(EQUIV_EXE) --version; } 2>&1
