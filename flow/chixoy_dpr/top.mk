# ============================================================================
# top.mk   Targets of the subsystem top
# ============================================================================

PARTITION_VIEWS_DIR := $(FLOW_ROOT)/build/dpr_pipe/views
PARTITION_VIEWS     := $(PARTITION_VIEWS_DIR)/dpr_pipe.lef \
                       $(PARTITION_VIEWS_DIR)/dpr_pipe_SS.lib \
                       $(PARTITION_VIEWS_DIR)/dpr_pipe_TT.lib \
                       $(PARTITION_VIEWS_DIR)/dpr_pipe_FF.lib

.PHONY: partition-views budgets

# The top's netlist and floorplan read the partition's hardened views
partition-views:
	$(MAKE) LEVEL=dpr_pipe views

ifeq ($(LEVEL),chixoy_dpr)
synth: partition-views
endif

# Partition port budgets from the top's routed timing, written to
# build/chixoy_dpr/reports/dpr_pipe.budget.tcl
BUDGET_STAGE ?= route
budgets:
	@test "$(LEVEL)" = chixoy_dpr || { echo "budgets: run with LEVEL=chixoy_dpr"; exit 1; }
	$(MAKE) LEVEL=chixoy_dpr $(BUDGET_STAGE)
	BUDGET_STAGE=$(BUDGET_STAGE) $(PNR_RUN) $(FLOW_ROOT)/flow/chixoy_dpr/budget_run.tcl \
	    > $(BUILD_DIR)/logs/budgets.log 2>&1
	grep "^budgets:" $(BUILD_DIR)/logs/budgets.log
