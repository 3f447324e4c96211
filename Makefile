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
TIME       := /usr/bin/time -f "%e s, %M kB"

include tools/tools.mk

export FLOW_ROOT LEVEL BUILD_DIR THREADS
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(LEVEL).v

.PHONY: synth floorplan place cts route eco final views flow-ci picture clean-level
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

COMMON     := $(LIB)/platform.tcl $(LIB)/util.tcl $(SETUP)/setup.tcl $(SDC) tools/tools.mk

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
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_place.tcl)

cts: place
	$(call stage,cts,$(BUILD_DIR)/place.odb $(LIB)/stage_cts.tcl $(SETUP)/clock.tcl \
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_cts.tcl)

route: cts
	$(call stage,route,$(BUILD_DIR)/cts.odb $(LIB)/stage_route.tcl \
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_route.tcl)

eco: route
	$(call stage,eco,$(BUILD_DIR)/route.odb $(LIB)/stage_eco.tcl $(SETUP)/eco.tcl \
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_eco.tcl)

final: eco
	$(call stage,final,$(BUILD_DIR)/eco.odb $(LIB)/stage_final.tcl $(LIB)/merge_gds.py \
	    $(COMMON),$(PNR_RUN) $(LIB)/stage_final.tcl && \
	    $(GDS_RUN) $(LIB)/merge_gds.py)

# Each corner's views are written in a session of their own, so that no view
# takes another corner's clock-to-output.
views: final
	$(call stage,views_SS,$(BUILD_DIR)/final.odb $(LIB)/stage_views.tcl $(COMMON), \
	    VIEW_CORNER=SS $(PNR_RUN) $(LIB)/stage_views.tcl)
	$(call stage,views_TT,$(BUILD_DIR)/final.odb $(LIB)/stage_views.tcl $(COMMON), \
	    VIEW_CORNER=TT $(PNR_RUN) $(LIB)/stage_views.tcl)
	$(call stage,views_FF,$(BUILD_DIR)/final.odb $(LIB)/stage_views.tcl $(COMMON), \
	    VIEW_CORNER=FF $(PNR_RUN) $(LIB)/stage_views.tcl)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# The flow through detailed routing, held to the landing's rules.
flow-ci: route
	$(PNR_RUN) $(LIB)/ci_check.tcl 2>&1 | tee $(BUILD_DIR)/logs/ci_check.log
	@grep -q "^CI PASS" $(BUILD_DIR)/logs/ci_check.log

# STAGE names the DEF to draw, the last routed one by default.
STAGE ?= route
picture:
	PICTURE_STAGE=$(STAGE) $(PICTURE_RUN) $(LIB)/picture.tcl

clean-level:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Targets of single levels
# ----------------------------------------------------------------------------

-include $(wildcard $(FLOW_ROOT)/flow/*/*.mk)
