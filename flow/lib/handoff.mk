# ============================================================================
# handoff.mk   Hand-off constraints, their read-back check and the manifest
# ============================================================================

HANDOFF_DIR      := $(FLOW_ROOT)/build/handoff
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := SS TT FF
HANDOFF_RUN      ?= unnamed
PYTHON           ?= python3

# The hand-off constraints are read back in OpenSTA, a timer apart from the
# one that wrote them.
HANDOFF_TIMER    ?= sta -no_init -no_splash -threads 4 -exit

# The worst setup and hold slack must agree with the committed constraints,
# read one corner a session, to within rounding. Port paths may move by the
# gap between the register that sign-off picks at each corner and the one
# that the hand-off file names for all three (checks/handoff_sdc.tcl): up to
# 6.3 ps at the top on layout t25.
SLACK_TOLERANCE_PS ?= 0.01
PORT_TOLERANCE_PS  ?= 10

.PHONY: handoff-sdc handoff handoff-check handoff-check-level handoff_sdc_cases

# ----------------------------------------------------------------------------
# Constraints by mode, written from the final database
# ----------------------------------------------------------------------------

# The source commit is an input of the stage, so that the file's header
# names the commit that wrote it.
SOURCE_COMMIT = $(BUILD_DIR)/source_commit

handoff-sdc:
	@test -f $(BUILD_DIR)/final.stamp || \
	    { echo "handoff-sdc: the final stage of $(LEVEL) is not complete"; exit 1; }
	@commit=$$(git -C $(FLOW_ROOT) describe --always); \
	git -C $(FLOW_ROOT) status --porcelain --untracked-files=no | grep -qv ' runs/signoff.csv$$' && commit=$$commit-dirty; \
	[ "$$commit" = "$$(cat $(SOURCE_COMMIT) 2>/dev/null)" ] || echo "$$commit" > $(SOURCE_COMMIT)
	$(call stage,sdc_func,$(BUILD_DIR)/final.odb $(LIB)/stage_sdc.tcl $(SOURCE_COMMIT) $(COMMON), \
	    SDC_MODE=func SDC_COMMIT=$$(cat $(SOURCE_COMMIT)) $(PNR_RUN) $(LIB)/stage_sdc.tcl)
	$(call stage,sdc_shift,$(BUILD_DIR)/final.odb $(LIB)/stage_sdc.tcl $(SOURCE_COMMIT) $(COMMON), \
	    SDC_MODE=shift SDC_COMMIT=$$(cat $(SOURCE_COMMIT)) $(PNR_RUN) $(LIB)/stage_sdc.tcl)

# ----------------------------------------------------------------------------
# Read-back check: same worst slack as the committed constraints
# ----------------------------------------------------------------------------

# Each corner and mode in two fresh sessions: the committed constraints as
# sign-off reads them, then the hand-off file alone, without the sign-off
# variables.
HANDOFF_SDC_RUNS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),handoff_sdc.$(corner).$(mode)))
HANDOFF_SDC_ENV  = $(CHECK_ENV) CHECK_CORNER=$(run_corner) CHECK_MODE=$(run_mode) \
                   HANDOFF_RESULT=$(CHECK_OUT)/$@.committed SLACK_TOLERANCE_PS=$(SLACK_TOLERANCE_PS) \
                   PORT_TOLERANCE_PS=$(PORT_TOLERANCE_PS)
HANDOFF_SDC_FILE = $(LEVEL_DIR)/views/$(LEVEL).$(run_mode).sdc

.PHONY: $(HANDOFF_SDC_RUNS)

handoff-check-level: $(HANDOFF_SDC_RUNS)

$(HANDOFF_SDC_RUNS):
	@rm -f $(CHECK_OUT)/$@.committed
	$(call check_run,$@.committed,$(HANDOFF_SDC_ENV) HANDOFF_SIDE=committed \
	    $(HANDOFF_TIMER) $(CHECKS)/handoff_sdc.tcl)
	$(call check_run,$@,$(HANDOFF_SDC_ENV) HANDOFF_SIDE=handoff HANDOFF_SDC=$(HANDOFF_SDC_FILE) \
	    env $(foreach name,SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE $(filter SIGNOFF_%,$(.VARIABLES)),-u $(name)) $(HANDOFF_TIMER) $(CHECKS)/handoff_sdc.tcl)

# Sessions of a level run side by side, three at a time, each on four threads.
HANDOFF_JOBS ?= 3

handoff-check:
	@for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) LEVEL=$$level handoff-check-level || exit 1; \
	done

# Bad inputs: a changed port budget, and a file that sources the sign-off installation
HANDOFF_CASE = LEVEL=clock_case FINAL_NETLIST=$(CURDIR)/$(CASES)/clock_case.v \
               FINAL_SPEF=$(CURDIR)/$(CASES)/clock_case.spef SDC_func=$(CURDIR)/$(CASES)/handoff_case.sdc \
               HANDOFF_CORNERS=SS HANDOFF_MODES=func

handoff_sdc_cases:
	$(call expect_fail,handoff_budget,handoff_sdc.SS.func $(HANDOFF_CASE) \
	    HANDOFF_SDC_FILE=$(CURDIR)/$(CASES)/handoff_case_budget.sdc,slack differs)
	$(call expect_fail,handoff_source,handoff_sdc.SS.func $(HANDOFF_CASE) \
	    HANDOFF_SDC_FILE=$(CURDIR)/$(CASES)/handoff_case_source.sdc,is not a plain SDC command)

check_cases: handoff_sdc_cases

# ----------------------------------------------------------------------------
# Collection and manifest
# ----------------------------------------------------------------------------

# Both levels' views, as make views left them, after the read-back check.
# Fails on a missing view, one older than its level's final database, or a
# top built on partition views other than those handed over.
handoff: handoff-check
	HANDOFF_RUN=$(HANDOFF_RUN) $(PYTHON) $(LIB)/handoff.py $(FLOW_ROOT)/build $(HANDOFF_DIR) \
	    $(FLOW_ROOT)/build/checks

# make signoff ends with the hand-off of the levels that it built.
SIGNOFF_PARTS += handoff

signoff-handoff:
	$(call step,$(SIGNOFF_DIR),handoff,$(MAKE) --no-print-directory handoff)
