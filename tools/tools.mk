# Synthesis and layout tools and how each step calls them

THREADS ?= 4

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# $(call synthesize,SCRIPT,LOG)
synthesize = $(SYNTH_TOOL) $(1) > $(2) 2>&1

# $(call layout,SCRIPT,LOG): every layout stage is one session with pinned threads
layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

PART_SYNTH_SCRIPT := tools/ctm_partition_synth.tcl
