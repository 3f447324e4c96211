# ============================================================================
# top.mk   Targets of the subsystem top
# ============================================================================

# The top is built against one consistent set of the partition's views and
# final files, copied here while no partition run is writing them.
PARTITION_SOURCE := $(FLOW_ROOT)/build/dpr_pipe
PARTITION_COPY   := $(FLOW_ROOT)/build/chixoy_dpr/partition
PARTITION_FILES  := views/dpr_pipe.lef \
                    views/dpr_pipe_SS.lib \
                    views/dpr_pipe_TT.lib \
                    views/dpr_pipe_FF.lib \
                    final/dpr_pipe.v \
                    final/dpr_pipe.def \
                    final/dpr_pipe.gds \
                    final/dpr_pipe_SS.spef \
                    final/dpr_pipe_TT.spef \
                    final/dpr_pipe_FF.spef

# PARTITION_BUILD=0 takes the partition's files as they stand, without
# asking make whether the partition is up to date.
PARTITION_BUILD  ?= 1

.PHONY: partition-views partition-copy budgets

partition-views:
	$(MAKE) LEVEL=dpr_pipe views

ifeq ($(PARTITION_BUILD),1)
partition-copy: partition-views
endif

# A copy is taken only when the partition's views are complete and newer
# than its final database. A changed copy starts the top again from
# synthesis, since the stage hashes do not cover the partition's files.
partition-copy:
	@test -f $(PARTITION_SOURCE)/final.stamp || \
	    { echo "partition-copy: the partition's final stage is not complete"; exit 1; }
	@for corner in SS TT FF; do \
	    test $(PARTITION_SOURCE)/views_$$corner.stamp -nt $(PARTITION_SOURCE)/final.stamp || \
	        { echo "partition-copy: the partition's $$corner views are older than its final stage"; exit 1; }; \
	done
	@mkdir -p $(PARTITION_COPY)/views $(PARTITION_COPY)/final
	@changed=0; \
	for file in $(PARTITION_FILES); do \
	    cmp -s $(PARTITION_SOURCE)/$$file $(PARTITION_COPY)/$$file && continue; \
	    cp -p $(PARTITION_SOURCE)/$$file $(PARTITION_COPY)/$$file; \
	    changed=1; \
	done; \
	if [ $$changed = 1 ]; then \
	    rm -f $(FLOW_ROOT)/build/chixoy_dpr/*.stamp; \
	    $(TIMER) $(FLOW_ROOT)/flow/chixoy_dpr/latency.tcl > $(PARTITION_COPY)/latency.log 2>&1 || \
	        { tail -20 $(PARTITION_COPY)/latency.log; exit 1; }; \
	    echo "partition-copy: new copy, insertion delay $$(cat $(PARTITION_COPY)/views/dpr_pipe.latency) ps"; \
	else \
	    echo "partition-copy: copy unchanged"; \
	fi

ifeq ($(LEVEL),chixoy_dpr)
synth: partition-copy
endif

# Partition port budgets from the top's routed timing, written to
# build/chixoy_dpr/reports/dpr_pipe.budget.tcl
BUDGET_STAGE ?= route
budgets:
	@test "$(LEVEL)" = chixoy_dpr || { echo "budgets: run with LEVEL=chixoy_dpr"; exit 1; }
	$(MAKE) LEVEL=chixoy_dpr PARTITION_BUILD=$(PARTITION_BUILD) $(BUDGET_STAGE)
	BUDGET_STAGE=$(BUDGET_STAGE) $(PNR_RUN) $(FLOW_ROOT)/flow/chixoy_dpr/budget_run.tcl \
	    > $(BUILD_DIR)/logs/budgets.log 2>&1
	grep "^budgets:" $(BUILD_DIR)/logs/budgets.log
