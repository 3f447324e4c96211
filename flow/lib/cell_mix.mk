# ============================================================================
# cell_mix.mk   Cells of a level by function, stage by stage
# ============================================================================

MIX_STAGES  ?= synth place cts route eco final
HOLD_STAGE  ?= final

.PHONY: cell_mix hold_paths hold_trial hold_spread

# Each stage counted in a session of its own into
# build/LEVEL/reports/cell_mix_STAGE.txt, then joined into cell_mix.rst
cell_mix:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for stage in $(MIX_STAGES); do \
	    MIX_STAGE=$$stage $(PNR_RUN) $(LIB)/cell_mix.tcl > $(BUILD_DIR)/logs/cell_mix_$$stage.log 2>&1 || \
	        { tail -20 $(BUILD_DIR)/logs/cell_mix_$$stage.log; echo "cell_mix: $$stage failed"; exit 1; }; \
	    grep "^cell_mix:" $(BUILD_DIR)/logs/cell_mix_$$stage.log; \
	done
	$(TCLSH) $(LIB)/cell_mix_table.tcl $(BUILD_DIR)/reports/cell_mix.rst \
	    $(foreach stage,$(MIX_STAGES),$(BUILD_DIR)/reports/cell_mix_$(stage).txt)

# Hold buffers of one stage by the paths that they serve, one session a
# corner, then joined into build/LEVEL/reports/hold_paths_STAGE.rst
hold_paths:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for corner in fast slow; do \
	    HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNER=$$corner $(PNR_RUN) $(LIB)/hold_paths.tcl \
	        > $(BUILD_DIR)/logs/hold_paths_$(HOLD_STAGE)_$$corner.log 2>&1 || \
	        { tail -20 $(BUILD_DIR)/logs/hold_paths_$(HOLD_STAGE)_$$corner.log; echo "hold_paths: $$corner failed"; exit 1; }; \
	    grep "^hold_paths:" $(BUILD_DIR)/logs/hold_paths_$(HOLD_STAGE)_$$corner.log; \
	done
	$(TCLSH) $(LIB)/hold_paths_table.tcl $(BUILD_DIR)/reports/hold_paths_$(HOLD_STAGE).rst \
	    $(BUILD_DIR)/reports/hold_paths_$(HOLD_STAGE)_fast.txt $(BUILD_DIR)/reports/hold_paths_$(HOLD_STAGE)_slow.txt

# A trial in one session on the stage's database, which is not saved:
# hold buffers with spare slack at both corners taken out, then hold repair
hold_trial:
	@mkdir -p $(BUILD_DIR)/logs
	HOLD_STAGE=$(HOLD_STAGE) $(PNR_RUN) $(LIB)/hold_trial.tcl > $(BUILD_DIR)/logs/hold_trial_$(HOLD_STAGE).log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/logs/hold_trial_$(HOLD_STAGE).log; exit 1; }
	@grep "^hold_trial:" $(BUILD_DIR)/logs/hold_trial_$(HOLD_STAGE).log

# Hold slack of a routed stage on the placement and global-route estimates
# against extraction, one session a corner
hold_spread:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for corner in fast slow; do \
	    HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNER=$$corner $(PNR_RUN) $(LIB)/hold_spread.tcl \
	        > $(BUILD_DIR)/logs/hold_spread_$(HOLD_STAGE)_$$corner.log 2>&1 || \
	        { tail -20 $(BUILD_DIR)/logs/hold_spread_$(HOLD_STAGE)_$$corner.log; echo "hold_spread: $$corner failed"; exit 1; }; \
	    grep "^hold_spread:" $(BUILD_DIR)/logs/hold_spread_$(HOLD_STAGE)_$$corner.log; \
	done
