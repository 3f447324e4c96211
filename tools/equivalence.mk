# ============================================================================
# equivalence.mk   Command of the equivalence check
# ============================================================================

# The reference comes from gatesyn ref, the proof from eqcheck; a routed
# database gets its netlist from laypnr. Only exit 0 of eqcheck passes.
# The Makefile names what to hold, remove and box in EQUIVALENCE_*; this
# file turns them into the tool's own options.
EQUIVALENCE_WALL_S ?= 1800
EQUIVALENCE_RUN     = EQCHECK_PNR="$(PNR_RUN)" EQCHECK_WALL_S=$(EQUIVALENCE_WALL_S) \
                      EQCHECK_HOLD="$(EQUIVALENCE_HOLD)" EQCHECK_REMOVE="$(EQUIVALENCE_REMOVE)" \
                      EQCHECK_BOXES="$(EQUIVALENCE_BOXES)" EQCHECK_BOX_TIES="$(EQUIVALENCE_BOX_TIES)" \
                      $(NICE) tclsh $(FLOW_ROOT)/tools/eqcheck.tcl
EQUIVALENCE_SCRIPTS = tools/equivalence.mk tools/eqcheck.tcl tools/eqcheck_netlist.tcl

# The lines of the tool's log that give its verdict, printed after a run
EQUIVALENCE_VERDICT = grep -h "^eqcheck \|^PASS \|^FAIL "
