# Tool command lines, included by the Makefile

# Synthesis: $(1) output folder, $(2) LANES override or empty, $(3) macros as NAME=VALUE words
SYNTH = SYNTH_DIR=$(1) SYNTH_SDC=$(FLOW_SDC) SYNTH_LANES=$(2) SYNTH_DEFINES="$(3)" \
	gatesyn tools/synth.tcl

# Place and route, one stage script a process, with the layout tool's own
# options and commands in a hook file
export FLOW_HOOKS := tools/layout_hooks.tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Checks of the placed design
PNR_CHECKS = $(PNR) tools/placed_checks.tcl

# Pictures are drawn by OpenROAD, which reads DEF only
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Equivalence of the placed netlist with an RTL: $(1) work folder, $(2) RTL folder,
# $(3) macros as NAME=VALUE words
EQUIV = EQUIV_RTL=$(2) EQUIV_DEFINES="$(3)" bash tools/equiv.sh $(1)
