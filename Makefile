# ============================================================================
# Makefile   Synthesis, layout and hand-off views by level
# ============================================================================

LEVEL      ?= dpr_pipe
THREADS    ?= 8

FLOW_ROOT  := $(CURDIR)
BUILD_DIR  := $(FLOW_ROOT)/build/$(LEVEL)
LIB        := $(FLOW_ROOT)/flow/lib
SETUP      := $(FLOW_ROOT)/flow/$(LEVEL)
SDC        := $(wildcard $(FLOW_ROOT)/constraints/$(LEVEL).*.sdc)
# The constraints with the files they read (the partition's port budgets)
CONSTRAINTS = $(SDC) $(wildcard $(FLOW_ROOT)/constraints/$(LEVEL).*.tcl)
TIME       := /usr/bin/time -f "%e s, %M kB"

include tools/tools.mk
include tools/equivalence.mk

# Levels bottom up, and the hardened blocks that each level places
LEVELS            := dpr_pipe chixoy_dpr
BLOCKS_chixoy_dpr := dpr_pipe

export FLOW_ROOT LEVEL BUILD_DIR THREADS
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(LEVEL).v

.PHONY: synth floorplan place cts route eco final views flow-ci picture clean-level \
        equivalence signoff ci
.DEFAULT_GOAL := views

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs has changed: the
# stamp holds the hash of the input files of its last good run.
# $(call stage,NAME,INPUT FILES,COMMAND)
define stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/synth
	@hash=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).stamp 2>/dev/null)" ]; then \
	    echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).stamp; \
	    echo "$(LEVEL) $(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	    if $(TIME) -o $(BUILD_DIR)/logs/$(1).time sh -c '$(strip $(3))' > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	        echo "$$hash" > $(BUILD_DIR)/$(1).stamp; \
	        echo "$(LEVEL) $(1): done in $$(cat $(BUILD_DIR)/logs/$(1).time)"; \
	    else \
	        tail -30 $(BUILD_DIR)/logs/$(1).log; \
	        echo "$(LEVEL) $(1): failed"; \
	        exit 1; \
	    fi; \
	fi
endef

COMMON     := $(LIB)/platform.tcl $(LIB)/util.tcl $(LIB)/extract_wires.tcl $(SETUP)/setup.tcl \
              $(CONSTRAINTS) tools/tools.mk tools/layout_hooks.tcl

# The level's floorplan scripts: all but those of the clock tree and the ECO
LEVEL_FLOORPLAN := $(filter-out $(SETUP)/clock.tcl $(SETUP)/eco.tcl,$(wildcard $(SETUP)/*.tcl))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	$(call stage,synth,$(sort $(wildcard rtl/*.v)) tools/synth.tcl $(COMMON),$(SYNTH_RUN))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(LIB)/stage_floorplan.tcl $(LIB)/scan.tcl \
	    $(LEVEL_FLOORPLAN) $(COMMON),$(PNR_RUN) $(LIB)/stage_floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD_DIR)/floorplan.odb $(LIB)/stage_place.tcl $(LIB)/scan.tcl \
	    $(wildcard $(SETUP)/chains.tcl) $(COMMON),$(PNR_RUN) $(LIB)/stage_place.tcl)

cts: place
	$(call stage,cts,$(BUILD_DIR)/place.odb $(LIB)/stage_cts.tcl $(SETUP)/clock.tcl \
	    $(LIB)/scan.tcl $(COMMON),$(PNR_RUN) $(LIB)/stage_cts.tcl)

route: cts
	$(call stage,route,$(BUILD_DIR)/cts.odb $(LIB)/stage_route.tcl $(LIB)/port_buffers.tcl \
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_route.tcl)

# A level's ECO may aim at the budgets of the blocks it places.
ECO_INPUTS_chixoy_dpr = $(SETUP)/budgets.tcl constraints/dpr_pipe.budget.tcl

eco: route
	$(call stage,eco,$(BUILD_DIR)/route.odb $(LIB)/stage_eco.tcl $(SETUP)/eco.tcl \
	    $(LIB)/give_back.tcl $(LIB)/port_buffers.tcl $(LIB)/recover_power.tcl $(ECO_INPUTS_$(LEVEL)) $(COMMON), \
	    $(PNR_RUN) $(LIB)/stage_eco.tcl)

final: eco
	$(call stage,final,$(BUILD_DIR)/eco.odb $(LIB)/stage_final.tcl $(LIB)/merge_gds.py \
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_final.tcl && \
	    $(GDS_RUN) $(LIB)/merge_gds.py)

# Each corner's views are written in a session of their own, so that no view
# takes another corner's clock-to-output. The constraints of each mode follow
# (flow/lib/handoff.mk).
views: final
	$(call stage,views_SS,$(BUILD_DIR)/final.odb $(LIB)/stage_views.tcl $(COMMON), \
	    VIEW_CORNER=SS $(PNR_RUN) $(LIB)/stage_views.tcl)
	$(call stage,views_TT,$(BUILD_DIR)/final.odb $(LIB)/stage_views.tcl $(COMMON), \
	    VIEW_CORNER=TT $(PNR_RUN) $(LIB)/stage_views.tcl)
	$(call stage,views_FF,$(BUILD_DIR)/final.odb $(LIB)/stage_views.tcl $(COMMON), \
	    VIEW_CORNER=FF $(PNR_RUN) $(LIB)/stage_views.tcl)
	@$(MAKE) --no-print-directory handoff-sdc

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The level's last netlist against its RTL in functional mode: scan held off
# and the scan outputs left out. The latest of the final netlist and the
# routed databases is taken, else the latest placed one. A hardened block is
# compared at its pins, on its own proof, which runs first. The command, its
# options and the lines of its verdict are those of tools/equivalence.mk.
EQUIVALENCE_HOLD     = scan_en=0 test_mode=0
EQUIVALENCE_REMOVE   = scan_out
EQUIVALENCE_BOXES    = $(BLOCKS_$(LEVEL))
EQUIVALENCE_BOX_TIES = $(if $(EQUIVALENCE_BOXES),scan_in)
EQUIVALENCE_INPUTS   = $(BUILD_DIR)/final/$(LEVEL).v $(BUILD_DIR)/eco.odb $(BUILD_DIR)/route.odb \
                       $(BUILD_DIR)/cts.odb $(BUILD_DIR)/place.odb $(SYNTH_NETLIST) \
                       $(sort $(wildcard rtl/*.v)) designs/$(LEVEL).json $(EQUIVALENCE_SCRIPTS) $(COMMON)

equivalence: $(addprefix equivalence-,$(BLOCKS_$(LEVEL)))
	$(call stage,equivalence,$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_RUN))
	@$(EQUIVALENCE_VERDICT) $(BUILD_DIR)/logs/equivalence.log

equivalence-%:
	@$(MAKE) --no-print-directory LEVEL=$* equivalence

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The flow through its last layout stage, the ECO on the routed database,
# held to the landing's rules, each mode of the level's constraints in a
# session of its own.
CI_MODES = $(patsubst $(FLOW_ROOT)/constraints/$(LEVEL).%.sdc,%,$(wildcard $(FLOW_ROOT)/constraints/$(LEVEL).*.sdc))

flow-ci: eco
	@status=0; for mode in $(CI_MODES); do \
	    log=$(BUILD_DIR)/logs/ci_check_$$mode.log; \
	    CI_STAGE=eco CI_MODE=$$mode $(PNR_RUN) $(LIB)/ci_check.tcl > $$log 2>&1; \
	    grep "^ci: \|^CI " $$log; \
	    grep -q "^CI PASS" $$log || status=1; \
	done; exit $$status

# STAGE names the DEF to draw, the last routed one by default.
STAGE ?= route
picture:
	PICTURE_STAGE=$(STAGE) $(PICTURE_RUN) $(LIB)/picture.tcl

clean-level:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Sign-off and landing checks
# ----------------------------------------------------------------------------

PENDING = signoff/pending

# $(call step,FOLDER,NAME,COMMAND,PENDING KEY)
# Runs one part with its own log and adds its result and time to the folder's
# results. A part is open, not failed, where sign-off says SIGNOFF OPEN, or
# where it fails and the pending list has a row under the key.
define step
	@mkdir -p $(1)/logs
	@start=$$(date +%s); log=$(1)/logs/$(2).log; \
	if { $(3); } > $$log 2>&1; then result=pass; \
	elif [ -n "$(strip $(4))" ] && grep -qE "^$(strip $(4))[[:space:]]" $(PENDING) 2>/dev/null; then result=open; \
	else result=FAIL; fi; \
	if [ $$result = pass ] && grep -q "^SIGNOFF OPEN" $$log; then result=open; fi; \
	if [ $$result = pass ] && [ -n "$(strip $(4))" ] && grep -qE "^$(strip $(4))[[:space:]]" $(PENDING) 2>/dev/null; then \
	    echo "$(2): the row $(strip $(4)) of $(PENDING) covers nothing now and must go"; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $(2) $$seconds" >> $(1)/results; \
	echo "$(2): $$result in $$seconds s, log in $$log"; \
	if [ $$result = FAIL ]; then tail -15 $$log; exit 1; fi
endef

# $(call summary,FOLDER,PARTS): a part without a result line did not run
define summary
	@passed=0; failed=0; open=""; \
	for part in $(2); do \
	    line=$$(grep " $$part " $(1)/results | tail -1); \
	    [ -n "$$line" ] || line="FAIL $$part -"; \
	    printf '%-6s %-28s %6s s\n' $$line; \
	    case "$$line" in \
	        pass*) passed=$$((passed + 1)) ;; \
	        open*) passed=$$((passed + 1)); open="$$open $$part" ;; \
	        *)     failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	[ -z "$$open" ] || echo "open on $(PENDING):$$open"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Sign-off: every level rebuilt to GDS and views, ECOs included, bottom up;
# then each configuration judged whole, one run at a time, and each level's
# own checks. Every part runs, and the target fails after the last one.
# Whole runs on ASAP7 are bound by memory, so they take fewer cores than the
# flow.
SIGNOFF_CORES  ?= 4
SIGNOFF_DIR     = $(FLOW_ROOT)/build/signoff_parts
SIGNOFF_CONFIGS = $(foreach level,$(LEVELS),$(level) \
                    $(basename $(notdir $(filter-out %.limits.toml,$(wildcard signoff/$(level)_*.toml)))))
SIGNOFF_PARTS   = $(addprefix build-,$(LEVELS)) $(addprefix run-,$(SIGNOFF_CONFIGS)) \
                  $(addprefix checks-,$(LEVELS))

signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@touch $(SIGNOFF_DIR)/results
	@git status --porcelain --untracked-files=no | grep -q . && \
	    echo "note: the checkout has uncommitted changes, so this run signs off no commit" || true
	-@$(MAKE) --no-print-directory -k $(addprefix signoff-,$(SIGNOFF_PARTS))
	$(call summary,$(SIGNOFF_DIR),$(SIGNOFF_PARTS))

signoff-build-%:
	$(call step,$(SIGNOFF_DIR),build-$*,$(MAKE) --no-print-directory LEVEL=$* views)

# The whole runs write their figures to runs/signoff.csv, which a release
# run then compares against; SIGNOFF_RECORD= leaves them to be compared.
SIGNOFF_RECORD ?= --record

signoff-run-%:
	$(call step,$(SIGNOFF_DIR),run-$*,signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD))

signoff-checks-%:
	$(call step,$(SIGNOFF_DIR),checks-$*,$(MAKE) --no-print-directory -k LEVEL=$* checks)

# CI: the flow through its ECO on the routed database, bottom up, then the sources' sign-off
# groups (the top's sign-off configuration reads the bump feed points that its
# floorplan writes), the early sign-off on each placed layout, equivalence of each level's
# last netlist, and the floorplan and scan targets. A level that has not
# routed yet runs as far as it goes while the pending list has LEVEL_flow_route,
# and its targets are open while it has LEVEL_targets.
CI_DIR    = $(FLOW_ROOT)/build/ci
CI_PARTS  = $(addprefix flow-,$(LEVELS)) $(addprefix sources-,$(LEVELS)) \
            $(addprefix early-,$(LEVELS)) $(addprefix equivalence-,$(LEVELS)) \
            $(addprefix targets-,$(LEVELS))

# Sign-off groups on the sources, with mutants since the benches of both
# levels pass and coverage since the RTL was frozen. CI_SIGNOFF_ONLY_LEVEL,
# where set, takes a level's place.
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

# The early run takes the placed DEF, else the synthesized netlist.
early_input = $(firstword $(wildcard build/$(1)/place.def) build/$(1)/synth/$(1).v)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@touch $(CI_DIR)/results
	-@$(MAKE) --no-print-directory -k $(addprefix ci-,$(CI_PARTS))
	$(call summary,$(CI_DIR),$(CI_PARTS))

ci-sources-%:
	$(call step,$(CI_DIR),sources-$*,signoff run signoff/$*.toml \
	    --only $(or $(CI_SIGNOFF_ONLY_$*),$(CI_SIGNOFF_ONLY)) \
	    -j $(THREADS) --out $(CI_DIR)/signoff/$*)

ci-flow-%:
	$(call step,$(CI_DIR),flow-$*,$(MAKE) --no-print-directory LEVEL=$* flow-ci,$*_flow_route)

ci-early-%:
	$(call step,$(CI_DIR),early-$*,signoff run signoff/$*.toml --early $(call early_input,$*) \
	    -j $(THREADS) --out $(CI_DIR)/early/$*)

ci-equivalence-%:
	$(call step,$(CI_DIR),equivalence-$*,$(MAKE) --no-print-directory LEVEL=$* equivalence)

ci-targets-%:
	$(call step,$(CI_DIR),targets-$*,$(MAKE) --no-print-directory -k LEVEL=$* floorplan_targets utilization_start, \
	    $*_targets)

# ----------------------------------------------------------------------------
# Targets of single levels
# ----------------------------------------------------------------------------

-include $(wildcard $(FLOW_ROOT)/flow/*/*.mk)

# The checks come last, so that their settings hold where a level's fragment
# uses the same name.
include checks/checks.mk
