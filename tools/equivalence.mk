# ============================================================================
# equivalence.mk   Command of the equivalence check
# ============================================================================

EQUIVALENCE_WALL_S ?= 1800
# The Makefile's lists of what to hold, remove and box (EQUIVALENCE_*)
# become the tool's own options in eqcheck.tcl, and laypnr writes a routed
# database's netlist. Only exit 0 of eqcheck passes.
EQUIVALENCE_RUN     = EQCHECK_PNR="$(PNR_RUN)" EQCHECK_WALL_S=$(EQUIVALENCE_WALL_S) \
                      EQCHECK_HOLD="$(EQUIVALENCE_HOLD)" EQCHECK_REMOVE="$(EQUIVALENCE_REMOVE)" \
                      EQCHECK_BOXES="$(EQUIVALENCE_BOXES)" EQCHECK_BOX_TIES="$(EQUIVALENCE_BOX_TIES)" \
                      $(NICE) tclsh $(FLOW_ROOT)/tools/eqcheck.tcl
EQUIVALENCE_SCRIPTS = tools/equivalence.mk tools/eqcheck.tcl tools/eqcheck_netlist.tcl

# The lines of the tool's log that give its verdict, printed after a run
EQUIVALENCE_VERDICT = grep -h "^eqcheck \|^PASS \|^FAIL "
