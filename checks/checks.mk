# ============================================================================
# checks.mk   Project checks beside sign-off, one target each
# ============================================================================

LEVEL        ?= dpr_pipe
BUILD        ?= build
CHECKS       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_OUT     = $(BUILD)/checks/$(LEVEL)
LEVEL_DIR     = $(BUILD)/$(LEVEL)

# Tools. A tool include may name other commands that take the same Tcl.
LAYOUT_TOOL  ?= openroad -no_init -no_splash -threads 4 -exit
TIMER        ?= sta -no_init -no_splash -threads 4 -exit
TCLSH        ?= tclsh
CHECK_LIMIT_S ?= 3600

# ----------------------------------------------------------------------------
# Layout and views of each level
# ----------------------------------------------------------------------------

START_DEF     = $(LEVEL_DIR)/floorplan.def
PLACED_DEF    = $(LEVEL_DIR)/place.def
FINAL_DEF     = $(LEVEL_DIR)/final/$(LEVEL).def
FINAL_NETLIST = $(LEVEL_DIR)/final/$(LEVEL).v
FINAL_SPEF    = $(LEVEL_DIR)/final/$(LEVEL)_{CORNER}.spef
SDC_func      = constraints/$(LEVEL).func.sdc
SDC_shift     = constraints/$(LEVEL).shift.sdc

PARTITION       = dpr_pipe
PARTITION_DIR   = $(BUILD)/$(PARTITION)
PARTITION_VIEWS = $(PARTITION_DIR)/views
PARTITIONS      = u_pipe0 u_pipe1 u_pipe2 u_pipe3
PARTITION_SPEF  = $(PARTITION_DIR)/final/$(PARTITION)_{CORNER}.spef
FLAT_NETLISTS   = $(PARTITION_DIR)/final/$(PARTITION).v $(FINAL_NETLIST)
PARTITION_DEF   = $(PARTITION_DIR)/final/$(PARTITION).def

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Partitions start at 56% utilization; the top has no planned figure.
UTILIZATION_MIN_PCT_dpr_pipe   = 55.0
UTILIZATION_MAX_PCT_dpr_pipe   = 57.0
UTILIZATION_MIN_PCT_chixoy_dpr = none
UTILIZATION_MAX_PCT_chixoy_dpr = none

ASPECT_MIN        = 0.9
ASPECT_MAX        = 1.1
CHANNEL_MAX_UM    = 12.0
KEEPOUT_OFFSET_UM = 12.0
KEEPOUT_SIZE_UM   = 20.0
SLVT_MAX_PCT      = 28

# Clock limits at the slow corner by level (plan, section 4.1). Skew is
# between a level's own registers. The partition is held from its clock
# pin; the top at the partition clock pins, at its own registers, and at
# the registers that exchange data with a partition, against the
# partition's registers (pin arrival plus its mean insertion delay).
CLOCK_SKEW_MAX_PS_dpr_pipe            = 30
CLOCK_LATENCY_MAX_PS_dpr_pipe         = 240
CLOCK_SKEW_MAX_PS_chixoy_dpr          = 30
CLOCK_LATENCY_MAX_PS_chixoy_dpr       = 470
CLOCK_PIN_LATENCY_MAX_PS_chixoy_dpr   = 250
CLOCK_BOUNDARY_SKEW_MAX_PS_chixoy_dpr = 15
CLOCK_BLOCK_CELL_chixoy_dpr           = $(PARTITION)
CLOCK_BLOCK_LATENCY_chixoy_dpr        = $(BUILD)/chixoy_dpr/partition/views/$(PARTITION).latency
CLOCK_BLOCK_LATENCY_CORNER            = SS

# Clock path that the two registers of a boundary path do not share, on
# each side, read flat at both corners
UNSHARED_CLOCK_MAX_PS                 = 250

# Any other level, such as a check case, takes the partition's limits
CLOCK_SKEW_MAX_PS          = $(or $(CLOCK_SKEW_MAX_PS_$(LEVEL)),$(CLOCK_SKEW_MAX_PS_dpr_pipe))
CLOCK_LATENCY_MAX_PS       = $(or $(CLOCK_LATENCY_MAX_PS_$(LEVEL)),$(CLOCK_LATENCY_MAX_PS_dpr_pipe))
CLOCK_PIN_LATENCY_MAX_PS   = $(or $(CLOCK_PIN_LATENCY_MAX_PS_$(LEVEL)),none)
CLOCK_BOUNDARY_SKEW_MAX_PS = $(or $(CLOCK_BOUNDARY_SKEW_MAX_PS_$(LEVEL)),none)
CLOCK_BLOCK_CELL           = $(or $(CLOCK_BLOCK_CELL_$(LEVEL)),none)
CLOCK_BLOCK_LATENCY        = $(or $(CLOCK_BLOCK_LATENCY_$(LEVEL)),none)

# Placed cells of release 1.1: the top's own, and the subsystem with its
# four partitions
CELL_MAX_TOP   = 58000
CELL_MAX_TOTAL = 335000

SCAN_CHAINS_dpr_pipe   = 4
SCAN_CHAINS_chixoy_dpr = 16
SCAN_BALANCE_PCT       = 10

# Sixteen container banks and the sideband bank in each placement
FLAT_BANKS_PER_PARTITION = 17

# ----------------------------------------------------------------------------
# Settings by level
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),chixoy_dpr)
LEVEL_LEF       = $(PARTITION_VIEWS)/$(PARTITION).lef
LEVEL_LIBS      = $(PARTITION)=$(PARTITION_VIEWS)/$(PARTITION)_SS.lib,$(PARTITION_VIEWS)/$(PARTITION)_TT.lib,$(PARTITION_VIEWS)/$(PARTITION)_FF.lib
LEVEL_CHECKS    = utilization outline channels slvt_share clock_tree clock_slew flat_timing scan_flush reset_x floorplan_targets budget_check \
                  cell_count unshared_clock
SCAN_NETLISTS   = $(PARTITION_DIR)/final/$(PARTITION).v $(FINAL_NETLIST)
SCAN_AXI_CLOCK  = 1
else
LEVEL_LEF       = none
LEVEL_LIBS      = none
LEVEL_CHECKS    = utilization slvt_share clock_tree clock_slew scan_flush floorplan_targets
SCAN_NETLISTS   = $(FINAL_NETLIST)
SCAN_AXI_CLOCK  = 0
endif

# The flow's macro halo, or the partition halo at the top
SETUP_FILE = $(wildcard flow/$(LEVEL)/setup.tcl)
ifeq ($(LEVEL),chixoy_dpr)
MACRO_HALO_UM ?= $(if $(SETUP_FILE),$(firstword $(shell sed -n 's/^set partition_halo *{*\([0-9.]*\).*/\1/p' $(SETUP_FILE))))
else
MACRO_HALO_UM ?= $(if $(SETUP_FILE),$(shell sed -n 's/^set macro_halo *\([0-9.]*\).*/\1/p' $(SETUP_FILE)))
endif

export FLOW_HOME
CHECK_ENV = CHECK_LEVEL=$(LEVEL) CHECK_TOP=$(LEVEL) CHECK_OUT=$(CHECK_OUT) \
            CHECK_EXTRA_LEF="$(LEVEL_LEF)" CHECK_BLOCK_LIBS="$(LEVEL_LIBS)" \
            CHECK_NETLISTS="$(FINAL_NETLIST)" CHECK_SPEF="$(FINAL_SPEF)" \
            CHECK_SDC_func=$(SDC_func) CHECK_SDC_shift=$(SDC_shift)

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

# $(call check_run,LOG NAME,COMMAND)
# A check passes only on its own PASS line and exit 0; a crash, a time-out or
# a missing line fails. Result lines are echoed, the whole log is kept.
define check_run
	@mkdir -p $(CHECK_OUT)
	@timeout $(CHECK_LIMIT_S) env $(2) > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|note|over|UNKNOWN) |^[a-z][A-Za-z0-9_]* +[^ ]+$$|^(bank|[0-9]+|sideband) ' $(CHECK_OUT)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(CHECK_LIMIT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(CHECK_OUT)/$(1).log; then \
	    grep -q '^FAIL ' $(CHECK_OUT)/$(1).log || echo "FAIL $(1): exit $$status, see $(CHECK_OUT)/$(1).log"; \
	    exit 1; \
	fi
endef

.PHONY: checks check_cases utilization_start utilization_final $(LEVEL_CHECKS)

# make -k checks runs every check of the level past a failing one
checks: $(LEVEL_CHECKS)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

utilization: utilization_start utilization_final

utilization_start:
	$(call check_run,utilization_start,$(CHECK_ENV) CHECK_STAGE=start CHECK_DEF=$(START_DEF) \
	    MACRO_HALO_UM=$(MACRO_HALO_UM) \
	    UTILIZATION_MIN_PCT=$(UTILIZATION_MIN_PCT_$(LEVEL)) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT_$(LEVEL)) \
	    $(LAYOUT_TOOL) $(CHECKS)/utilization.tcl)

utilization_final:
	$(call check_run,utilization_final,$(CHECK_ENV) CHECK_STAGE=final CHECK_DEF=$(FINAL_DEF) \
	    MACRO_HALO_UM=$(MACRO_HALO_UM) UTILIZATION_MIN_PCT=none UTILIZATION_MAX_PCT=none \
	    $(LAYOUT_TOOL) $(CHECKS)/utilization.tcl)

outline:
	$(call check_run,outline,CHECK_DEF=$(FINAL_DEF) ASPECT_MIN=$(ASPECT_MIN) ASPECT_MAX=$(ASPECT_MAX) \
	    $(TCLSH) $(CHECKS)/outline.tcl)

channels:
	$(call check_run,channels,$(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	    KEEPOUT_OFFSET_UM=$(KEEPOUT_OFFSET_UM) KEEPOUT_SIZE_UM=$(KEEPOUT_SIZE_UM) \
	    CHECK_PARTITIONS="$(PARTITIONS)" $(LAYOUT_TOOL) $(CHECKS)/channels.tcl)

cell_count:
	$(call check_run,cell_count,CHECK_DEF=$(FINAL_DEF) CHECK_PARTITION_DEF=$(PARTITION_DEF) \
	    CHECK_PARTITION_COPIES=$(words $(PARTITIONS)) CELL_MAX_TOP=$(CELL_MAX_TOP) CELL_MAX_TOTAL=$(CELL_MAX_TOTAL) \
	    $(TCLSH) $(CHECKS)/cell_count.tcl)

slvt_share:
	$(call check_run,slvt_share,CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(FINAL_DEF) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	    $(TCLSH) $(CHECKS)/slvt_share.tcl)

floorplan_targets:
	$(call check_run,floorplan_targets,$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) FLOW_ROOT=$(CURDIR) \
	    SCAN_CHAINS=$(SCAN_CHAINS_$(LEVEL)) SCAN_BALANCE_PCT=$(SCAN_BALANCE_PCT) \
	    CHECK_PARTITIONS="$(PARTITIONS)" KEEPOUT_OFFSET_UM=$(KEEPOUT_OFFSET_UM) KEEPOUT_SIZE_UM=$(KEEPOUT_SIZE_UM) \
	    PARTITION_CHAINS=$(BUILD)/checks/$(PARTITION)/scan_chains.txt \
	    $(LAYOUT_TOOL) $(CHECKS)/floorplan_targets.tcl)

# ----------------------------------------------------------------------------
# Clocks and timing
# ----------------------------------------------------------------------------

CLOCK_TREE_RUNS = $(foreach corner,SS FF,clock_tree.$(corner).func)
CLOCK_SLEW_RUNS = $(foreach corner,SS TT FF,$(foreach mode,func shift,clock_slew.$(corner).$(mode)))
FLAT_RUNS       = $(foreach corner,SS FF,$(foreach mode,func shift,flat_timing.$(corner).$(mode)))
UNSHARED_RUNS   = $(foreach corner,SS FF,unshared_clock.$(corner).func)

run_corner = $(word 2,$(subst ., ,$@))
run_mode   = $(word 3,$(subst ., ,$@))

clock_tree: $(CLOCK_TREE_RUNS)
clock_slew: $(CLOCK_SLEW_RUNS)
flat_timing: $(FLAT_RUNS)
unshared_clock: $(UNSHARED_RUNS)

.PHONY: $(CLOCK_TREE_RUNS) $(CLOCK_SLEW_RUNS) $(FLAT_RUNS) $(UNSHARED_RUNS)

$(CLOCK_TREE_RUNS):
	$(call check_run,$@,$(CHECK_ENV) CHECK_CORNER=$(run_corner) CHECK_MODE=$(run_mode) \
	    CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) CLOCK_LATENCY_MAX_PS=$(CLOCK_LATENCY_MAX_PS) \
	    CLOCK_PIN_LATENCY_MAX_PS=$(CLOCK_PIN_LATENCY_MAX_PS) CLOCK_BOUNDARY_SKEW_MAX_PS=$(CLOCK_BOUNDARY_SKEW_MAX_PS) \
	    CLOCK_BLOCK_CELL=$(CLOCK_BLOCK_CELL) CLOCK_BLOCK_LATENCY_FILE=$(CLOCK_BLOCK_LATENCY) \
	    CLOCK_BLOCK_LATENCY_CORNER=$(CLOCK_BLOCK_LATENCY_CORNER) \
	    $(TIMER) $(CHECKS)/clock_tree.tcl)

$(CLOCK_SLEW_RUNS):
	$(call check_run,$@,$(CHECK_ENV) CHECK_CORNER=$(run_corner) CHECK_MODE=$(run_mode) \
	    $(TIMER) $(CHECKS)/clock_slew.tcl)

# Both levels' netlists, the partition's parasitics under each placement
$(FLAT_RUNS):
	$(call check_run,$@,$(CHECK_ENV) CHECK_CORNER=$(run_corner) CHECK_MODE=$(run_mode) \
	    CHECK_BLOCK_LIBS=none CHECK_NETLISTS="$(FLAT_NETLISTS)" \
	    CHECK_BLOCK_SPEFS="$(foreach instance,$(PARTITIONS),$(instance)=$(PARTITION_SPEF))" \
	    FLAT_PARTITIONS="$(PARTITIONS)" FLAT_BANK_CELL=fakeregfile_64x64 \
	    FLAT_BANKS_PER_PARTITION=$(FLAT_BANKS_PER_PARTITION) \
	    $(TIMER) $(CHECKS)/flat_timing.tcl)

# The flat design of flat_timing, in functional mode
$(UNSHARED_RUNS):
	$(call check_run,$@,$(CHECK_ENV) CHECK_CORNER=$(run_corner) CHECK_MODE=$(run_mode) \
	    CHECK_BLOCK_LIBS=none CHECK_NETLISTS="$(FLAT_NETLISTS)" \
	    CHECK_BLOCK_SPEFS="$(foreach instance,$(PARTITIONS),$(instance)=$(PARTITION_SPEF))" \
	    FLAT_PARTITIONS="$(PARTITIONS)" UNSHARED_CLOCK_MAX_PS=$(UNSHARED_CLOCK_MAX_PS) \
	    $(TIMER) $(CHECKS)/unshared_clock.tcl)

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

scan_flush:
	$(call check_run,scan_flush,CHECK_LEVEL=$(LEVEL) CHECK_TOP=$(LEVEL) CHECK_OUT=$(CHECK_OUT)/scan \
	    CHECK_NETLISTS="$(SCAN_NETLISTS)" SCAN_CHAINS=$(SCAN_CHAINS_$(LEVEL)) \
	    SCAN_BALANCE_PCT=$(SCAN_BALANCE_PCT) SCAN_AXI_CLOCK=$(SCAN_AXI_CLOCK) SCAN_MODELS=tb/models \
	    $(TCLSH) $(CHECKS)/scan_flush.tcl)

# The four-state simulator's command comes from the tool include, as
# $(call four_state_sim,FILE LIST,TOP MODULE,SEED).
RESET_X_FILES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) $(CHECKS)/reset_x_tb.v
RESET_X_SEED ?= 1

reset_x:
	@mkdir -p $(CHECK_OUT)
	@test -n "$(strip $(call four_state_sim,list,top,1))" || \
	    { echo "FAIL reset_x: no four-state simulator command (four_state_sim) is defined"; exit 1; }
	@printf '%s\n' $(RESET_X_FILES) > $(CHECK_OUT)/reset_x.f
	-@timeout $(CHECK_LIMIT_S) $(call four_state_sim,$(CHECK_OUT)/reset_x.f,reset_x_tb,$(RESET_X_SEED)) \
	    > $(CHECK_OUT)/reset_x_sim.log 2>&1
	$(call check_run,reset_x,CHECK_LOG=$(CHECK_OUT)/reset_x_sim.log $(TCLSH) $(CHECKS)/reset_x.tcl)

# ----------------------------------------------------------------------------
# Bad inputs: each check must fail on its case, for the reason named
# ----------------------------------------------------------------------------

CASES     = tests/cases/checks
CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call expect_fail,CASE,TARGET AND SETTINGS,TEXT OF THE FAIL LINE)
define expect_fail
	@mkdir -p $(BUILD)/checks/cases
	@$(CASE_MAKE) $(2) BUILD=$(BUILD)/checks/cases/$(1) > $(BUILD)/checks/cases/$(1).log 2>&1; \
	if grep -q '^FAIL .*$(3)' $(BUILD)/checks/cases/$(1).log; then \
	    echo "case $(1): $$(grep -m1 '^FAIL ' $(BUILD)/checks/cases/$(1).log)"; \
	else \
	    echo "FAIL check_cases: $(1) did not fail with '$(3)', see $(BUILD)/checks/cases/$(1).log"; exit 1; \
	fi
endef

check_cases:
	$(call expect_fail,utilization,utilization_start LEVEL=dpr_pipe START_DEF=$(CURDIR)/$(CASES)/utilization_over.def,over 57.0%)
	$(call expect_fail,outline,outline LEVEL=chixoy_dpr FINAL_DEF=$(CURDIR)/$(CASES)/outline_tall.def,die aspect)
	$(call expect_fail,channels,channels LEVEL=chixoy_dpr FINAL_DEF=$(CURDIR)/$(CASES)/channels_wide.def \
	    LEVEL_LEF=$(CURDIR)/$(CASES)/channels_partition.lef,centreline channel)
	$(call expect_fail,keepout_wire,channels LEVEL=chixoy_dpr FINAL_DEF=$(CURDIR)/$(CASES)/channels_keepout_wire.def \
	    LEVEL_LEF=$(CURDIR)/$(CASES)/channels_partition.lef,: wire of a_patch on M2 in the monitor keep-out$$)
	$(call expect_fail,slvt_share,slvt_share LEVEL=dpr_pipe FINAL_DEF=$(CURDIR)/$(CASES)/slvt_over.def,SLVT cells)
	$(call expect_fail,cell_count,cell_count LEVEL=chixoy_dpr FINAL_DEF=$(CURDIR)/$(CASES)/slvt_over.def \
	    PARTITION_DEF=$(CURDIR)/$(CASES)/slvt_over.def CELL_MAX_TOP=3,places 4 cells)
	$(call expect_fail,floorplan_targets,floorplan_targets LEVEL=dpr_pipe \
	    PLACED_DEF=$(CURDIR)/$(CASES)/floorplan_targets_unturned.def,not a facing mirrored pair)
	$(call expect_fail,clock_tree,clock_tree.SS.func LEVEL=clock_case FINAL_NETLIST=$(CURDIR)/$(CASES)/clock_case.v \
	    FINAL_SPEF=$(CURDIR)/$(CASES)/clock_case.spef SDC_func=$(CURDIR)/$(CASES)/clock_case.sdc,skew)
	$(call expect_fail,clock_slew,clock_slew.SS.func LEVEL=clock_case FINAL_NETLIST=$(CURDIR)/$(CASES)/clock_case.v \
	    FINAL_SPEF=$(CURDIR)/$(CASES)/clock_case.spef SDC_func=$(CURDIR)/$(CASES)/clock_case_slew.sdc,over the SDC)
	$(call expect_fail,flat_timing,flat_timing.SS.func LEVEL=flat_case_top \
	    FLAT_NETLISTS="$(CURDIR)/$(CASES)/flat_case_part.v $(CURDIR)/$(CASES)/flat_case_top.v" \
	    PARTITION_SPEF=$(CURDIR)/$(CASES)/flat_case_part.spef FINAL_SPEF=$(CURDIR)/$(CASES)/flat_case_top.spef \
	    SDC_func=$(CURDIR)/$(CASES)/flat_case.sdc FLAT_BANKS_PER_PARTITION=1,setup WNS)
	$(call expect_fail,unshared_clock,unshared_clock.SS.func LEVEL=unshared_case_top \
	    FLAT_NETLISTS="$(CURDIR)/$(CASES)/unshared_case_part.v $(CURDIR)/$(CASES)/unshared_case_top.v" \
	    PARTITION_SPEF=$(CURDIR)/$(CASES)/unshared_case_part.spef FINAL_SPEF=$(CURDIR)/$(CASES)/unshared_case_top.spef \
	    SDC_func=$(CURDIR)/$(CASES)/unshared_case.sdc,top side)
	$(call expect_fail,scan_flush,scan_flush LEVEL=scan_unbalanced SCAN_CHAINS_scan_unbalanced=2 \
	    SCAN_NETLISTS=$(CURDIR)/$(CASES)/scan_unbalanced.v,chains differ)
	$(call expect_fail,budget_check,budget_check LEVEL=chixoy_dpr BUDGET_FILE=$(CASES)/budget_low.tcl,budget_check)
	$(call expect_fail,reset_x,reset_x LEVEL=chixoy_dpr \
	    RESET_X_FILES="$(CURDIR)/$(CASES)/reset_x_chixoy_dpr.v $(CURDIR)/$(CHECKS)/reset_x_tb.v",unknown in)
