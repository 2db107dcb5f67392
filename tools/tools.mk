# synthesis
SYNTHESIS_TOOL := gatesyn
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= medium

# place and route; every flow/ script runs in it
LAYOUT_TOOL := laypnr
LAYOUT = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

# its own repair settings, sourced by the stages from the clock tree on
export LAYOUT_HOOK := tools/layout_hook.tcl

# simulation and equivalence
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIMULATOR_TOOL) --version; $(EQUIVALENCE_TOOL) --version
