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

# Clock insertion, from the port to the partition pins and to the registers
# of both levels, and the skew between registers that exchange data across
# the partition boundary: flat at SS, on the final files, or with
# BREAKDOWN_STAGE=cts or route on that stage's database, whose netlist and
# parasitics are written first. Report in reports/clock_breakdown_STAGE.txt.
BREAKDOWN_STAGE ?= final
BREAKDOWN_FILES  = $(if $(filter final,$(BREAKDOWN_STAGE)),$(BUILD_DIR)/final,$(BUILD_DIR)/extract/$(BREAKDOWN_STAGE))
BREAKDOWN_SPEF   = $(PARTITION_COPY)/final/dpr_pipe_{CORNER}.spef

.PHONY: clock_breakdown
clock_breakdown:
	@test "$(LEVEL)" = chixoy_dpr || { echo "clock_breakdown: run with LEVEL=chixoy_dpr"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@if [ "$(BREAKDOWN_STAGE)" != final ]; then \
	    EXTRACT_STAGE=$(BREAKDOWN_STAGE) $(PNR_RUN) $(LIB)/stage_extract.tcl \
	        > $(BUILD_DIR)/logs/extract_$(BREAKDOWN_STAGE).log 2>&1 || \
	        { tail -20 $(BUILD_DIR)/logs/extract_$(BREAKDOWN_STAGE).log; exit 1; }; \
	fi
	@CHECK_TOP=chixoy_dpr CHECK_CORNER=SS CHECK_BLOCK_LIBS=none CHECK_EXTRA_LEF=none \
	    CHECK_NETLISTS="$(PARTITION_COPY)/final/dpr_pipe.v $(BREAKDOWN_FILES)/chixoy_dpr.v" \
	    CHECK_SPEF="$(BREAKDOWN_FILES)/chixoy_dpr_{CORNER}.spef" \
	    CHECK_BLOCK_SPEFS="$(foreach instance,$(PARTITIONS),$(instance)=$(BREAKDOWN_SPEF))" \
	    CHECK_SDC_func=$(FLOW_ROOT)/constraints/chixoy_dpr.func.sdc FLAT_PARTITIONS="$(PARTITIONS)" \
	    BREAKDOWN_FILE=$(BUILD_DIR)/reports/clock_breakdown_$(BREAKDOWN_STAGE).txt \
	    $(TIMER) $(FLOW_ROOT)/flow/chixoy_dpr/clock_breakdown.tcl > $(BUILD_DIR)/logs/clock_breakdown_$(BREAKDOWN_STAGE).log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/logs/clock_breakdown_$(BREAKDOWN_STAGE).log; exit 1; }
	@cat $(BUILD_DIR)/reports/clock_breakdown_$(BREAKDOWN_STAGE).txt
