# ============================================================================
# tools.mk   Commands of the synthesis and layout tools
# ============================================================================

NICE        ?= nice -n 10

# Synthesis runs one Tcl script. Layout steps take OpenROAD's Tcl commands.
SYNTH_RUN    = $(NICE) gatesyn $(FLOW_ROOT)/tools/synth.tcl
PNR_RUN      = $(NICE) laypnr -threads $(THREADS) -no_splash -exit

# Settings and repairs of the router's own, sourced by every layout stage
export LAYOUT_HOOKS := $(FLOW_ROOT)/tools/layout_hooks.tcl

# The layout tool draws no pictures, and OpenROAD can't read its database:
# pictures come from OpenROAD on the stage's DEF.
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
GDS_RUN      = klayout -zz -r

# Routed wires are extracted by the extractor that sign-off uses, on a DEF
# that a layout session writes (flow/lib/extract_wires.tcl)
EXTRACT_RUN  = $(NICE) openroad -no_splash -no_init -threads $(THREADS) -exit
export EXTRACT_RUN

# Flat timing of both levels with extracted parasitics
TIMER        = laypnr -no_init -threads 4 -exit

# Four-state simulation: file list, top module, seed
four_state_sim = poppy sim -f $(1) --top $(2) --seed $(3)
