# ==============================================================================
# config.mk : revision 2 of the top, the ECO on release 1.2
# ==============================================================================

# The flow's finishing stages (fill check, reports, GDS merge) run on the
# ECO's routed database under a name of its own; every setting is the top's.
include $(CLCT_FLOW_DIR)/clct/config.mk

export DESIGN_NICKNAME = clct_eco
