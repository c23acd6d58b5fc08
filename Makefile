# Utrera-CBD build: synthesis, layout stages, views and sign-off

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := utrera_cbd

# Threads are pinned so that a run repeats exactly
THREADS ?= 8
export THREADS

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
LOGS := $(FLOW_BUILD)/logs
STAMPS := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equiv
VIEWS_DIR := $(BUILD)/views

export FLOW_BUILD
export FLOW_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export FLOW_SDC := constraints/$(DESIGN)_func.sdc

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SETUP := flow/setup.tcl $(wildcard flow/settings*.tcl) tools/tools.mk

.PHONY: all synth lanes floorplan place cts grt route final eco views pictures \
	placed-checks ci-flow equiv early floorplan-check xprop scan-shift bench ci final-checks pin-order signoff clean FORCE

all: final

# Content stamps
# A stamp holds the md5 sums of a stage's inputs and its settings, and is
# rewritten only when they change. Each stage depends on its stamp, so it is
# redone when the content of an input changes, never for a new date alone.
define stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "threads $(THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage runs its script in a process of its own and leaves its database
# only if it ends cleanly.
define run_stage
	@mkdir -p $(LOGS)
	rm -f $@
	$(PNR) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
	test -s $@
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))
$(FLOW_NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(call SYNTH,$(SYNTH_DIR),) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@
synth: $(FLOW_NETLIST)

# Trial sizes at one and two lanes, outside the flow
lanes: $(RTL) $(CONSTRAINTS) tools/synth.tcl
	@mkdir -p $(BUILD)/lanes/1 $(BUILD)/lanes/2
	$(call SYNTH,$(BUILD)/lanes/1,1) 2>&1 | tee $(BUILD)/lanes/1/synth.log
	$(call SYNTH,$(BUILD)/lanes/2,2) 2>&1 | tee $(BUILD)/lanes/2/synth.log
	cat $(BUILD)/lanes/1/summary.txt $(BUILD)/lanes/2/summary.txt

# Floorplan, with the scan swap
$(eval $(call stamp,floorplan,$(FLOW_NETLIST) $(FLOW_SETUP) $(CONSTRAINTS) \
	flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,floorplan)
floorplan: $(FLOW_BUILD)/1_floorplan.odb

# Placement, with the scan chains stitched
$(eval $(call stamp,place,$(FLOW_BUILD)/1_floorplan.odb $(FLOW_SETUP) $(CONSTRAINTS) \
	flow/place.tcl flow/scan_stitch.tcl))
$(FLOW_BUILD)/2_place.odb: $(STAMPS)/place.md5
	$(call run_stage,place)
place: $(FLOW_BUILD)/2_place.odb

# Clock tree
$(eval $(call stamp,cts,$(FLOW_BUILD)/2_place.odb $(FLOW_SETUP) $(CONSTRAINTS) flow/cts.tcl))
$(FLOW_BUILD)/3_cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,cts)
cts: $(FLOW_BUILD)/3_cts.odb

# Global route
$(eval $(call stamp,grt,$(FLOW_BUILD)/3_cts.odb $(FLOW_SETUP) $(CONSTRAINTS) flow/grt.tcl))
$(FLOW_BUILD)/4_grt.odb: $(STAMPS)/grt.md5
	$(call run_stage,grt)
grt: $(FLOW_BUILD)/4_grt.odb

# Detailed route
$(eval $(call stamp,route,$(FLOW_BUILD)/4_grt.odb $(FLOW_SETUP) $(CONSTRAINTS) flow/route.tcl))
$(FLOW_BUILD)/5_route.odb: $(STAMPS)/route.md5
	$(call run_stage,route)
route: $(FLOW_BUILD)/5_route.odb

# Fill, final database, netlist and GDS
$(eval $(call stamp,final,$(FLOW_BUILD)/5_route.odb $(FLOW_SETUP) $(CONSTRAINTS) \
	flow/final.tcl flow/gds_merge.py))
$(FLOW_BUILD)/6_final.odb: $(STAMPS)/final.md5
	$(call run_stage,final)
final: $(FLOW_BUILD)/6_final.odb

# Scripted ECO on the routed database
$(eval $(call stamp,eco,$(FLOW_BUILD)/6_final.odb $(FLOW_SETUP) $(CONSTRAINTS) \
	flow/eco.tcl flow/gds_merge.py))
$(FLOW_BUILD)/7_eco.odb: $(STAMPS)/eco.md5
	$(call run_stage,eco)
eco: $(FLOW_BUILD)/7_eco.odb

# Hand-off views
$(eval $(call stamp,views,$(FLOW_BUILD)/6_final.odb $(FLOW_SETUP) $(CONSTRAINTS) flow/views.tcl))
$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	rm -f $@
	for corner in FF TT SS; do \
		VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	test -s $@
views: $(VIEWS_DIR)/$(DESIGN).lef

# Pictures
doc/images/placed.png: $(FLOW_BUILD)/2_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_BUILD)/2_place.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl
doc/images/final.png: $(FLOW_BUILD)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl
pictures: doc/images/placed.png doc/images/final.png

# Pin order that the tile integrates against, from the final layout
doc/pin_order.csv: $(FLOW_BUILD)/6_final.odb scripts/pin_order.py
	python3 scripts/pin_order.py $(FLOW_BUILD)/6_final.def $@
pin-order: doc/pin_order.csv

# CI flow
# Synthesis through placement, then the placed design must have no
# unconstrained endpoint, no constraint that matches nothing, no illegal
# macro and no unconnected supply pin.
placed-checks: $(FLOW_BUILD)/2_place.odb
	@mkdir -p $(LOGS)
	$(PNR_CHECKS) 2>&1 | tee $(LOGS)/placed_checks.log
ci-flow: placed-checks

# Equivalence of the placed, stitched netlist with the RTL
equiv: $(FLOW_BUILD)/2_place.odb $(FLOW_NETLIST)
	$(EQUIV) $(EQUIV_DIR)

# Sign-off's early checks of the placed constraints and taps
early: $(FLOW_BUILD)/2_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/2_place.def

# The project's check of the placed design against the floorplan and scan targets
floorplan-check: $(FLOW_BUILD)/2_place.odb
	CHECK_DEF=$(FLOW_BUILD)/2_place.def CHECK_BASE_DEF=$(FLOW_BUILD)/1_floorplan.def \
		CHECK_REPORT=$(FLOW_BUILD)/check_floorplan.rpt openroad -exit -no_splash scripts/check_floorplan.tcl

# Four-state reset check and scan shift of the placed, stitched netlist
xprop: $(FLOW_BUILD)/2_place.odb
	bash tools/xprop.sh $(FLOW_BUILD)/2_place.v $(BUILD)/xprop
scan-shift: $(FLOW_BUILD)/2_place.odb
	bash tools/scan_shift.sh $(FLOW_BUILD)/2_place.v $(FLOW_BUILD)/scan_chains.txt $(BUILD)/scan_shift

# Checks on every landing
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
ci: bench ci-flow equiv early floorplan-check xprop scan-shift

# The project's own checks of the final layout, after sign-off has extracted it
final-checks: $(FLOW_BUILD)/6_final.odb
	status=0; \
	CHECK_DEF=$(FLOW_BUILD)/6_final.def CHECK_BASE_DEF=$(FLOW_BUILD)/1_floorplan.def \
		CHECK_REPORT=$(FLOW_BUILD)/check_final.rpt openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	bash tools/xprop.sh $(FLOW_BUILD)/6_final.v $(BUILD)/xprop_final || status=1; \
	bash tools/scan_shift.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.txt $(BUILD)/scan_shift_final || status=1; \
	bash scripts/clock_skew.sh $(FLOW_BUILD)/6_final.def $(BUILD)/signoff/$(DESIGN)/parasitics $(FLOW_BUILD)/clock_skew.rpt || status=1; \
	exit $$status

# Sign-off from a clean checkout, ECO included, then the project's own checks
signoff: eco views pictures pin-order floorplan-check
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD) $(STAMPS) $(EQUIV_DIR) $(VIEWS_DIR) $(BUILD)/lanes
