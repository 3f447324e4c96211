# ============================================================================
# eqcheck.mk   Command of the equivalence check
# ============================================================================

# The reference comes from gatesyn ref, the proof from eqcheck; a routed
# database gets its netlist from laypnr. Only exit 0 of eqcheck passes.
EQCHECK_WALL_S ?= 1800
EQCHECK_RUN     = EQCHECK_PNR="$(PNR_RUN)" EQCHECK_WALL_S=$(EQCHECK_WALL_S) \
                  EQCHECK_HOLD="$(EQCHECK_HOLD)" EQCHECK_REMOVE="$(EQCHECK_REMOVE)" \
                  EQCHECK_BOXES="$(EQCHECK_BOXES)" EQCHECK_BOX_TIES="$(EQCHECK_BOX_TIES)" \
                  $(NICE) tclsh $(FLOW_ROOT)/tools/eqcheck.tcl
EQCHECK_SCRIPTS = tools/eqcheck.mk tools/eqcheck.tcl tools/eqcheck_netlist.tcl
