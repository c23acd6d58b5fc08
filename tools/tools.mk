# Tool command lines, included by the Makefile

# Synthesis: $(1) output folder, $(2) LANES override or empty
SYNTH = SYNTH_DIR=$(1) SYNTH_SDC=$(FLOW_SDC) SYNTH_LANES=$(2) \
	gatesyn tools/synth.tcl

# Place and route, one stage script a process
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Checks of the placed design
PNR_CHECKS = $(PNR) tools/placed_checks.tcl

# Pictures are drawn by OpenROAD, which reads DEF only
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Equivalence of the placed netlist with the RTL, in the folder given
EQUIV = bash tools/equiv.sh
