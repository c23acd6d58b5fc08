# Utrera-CBD build: synthesis, layout stages, views and sign-off of both revisions

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-print-directory

DESIGN := utrera_cbd

# Threads are pinned so that a run repeats exactly
THREADS ?= 8
export THREADS

# Revision
# base decodes code blocks only and final adds outlier patching. final_1g2 is
# the final revision at the 1.2 GHz speed grade, with the same ports and cycle
# behavior. final_1l is the final revision's one-lane derivative at 1.0 GHz, in
# an outline of its own. Each has a build folder of its own. The sign-off configurations
# name these folders, so BUILD always follows REVISION.
REVISION ?= base
REVISIONS := base final final_1g2 final_1l
# The revisions that share the base revision's outline and pins
SHARED_OUTLINE := base final final_1g2
FLOW_SDC_NAME := $(DESIGN)_func.sdc
ifeq ($(REVISION),base)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
DESIGN_JSON := design.json
IMAGES := doc/images
else ifeq ($(REVISION),final)
SIGNOFF_CONFIG := signoff/$(DESIGN)_final.toml
DESIGN_JSON := designs/$(DESIGN)_final.json
IMAGES := doc/images/final
else ifeq ($(REVISION),final_1g2)
SIGNOFF_CONFIG := signoff/$(DESIGN)_final_1g2.toml
DESIGN_JSON := designs/$(DESIGN)_final_1g2.json
IMAGES := doc/images/final_1g2
FLOW_SDC_NAME := $(DESIGN)_1g2_func.sdc
else ifeq ($(REVISION),final_1l)
SIGNOFF_CONFIG := signoff/$(DESIGN)_final_1l.toml
DESIGN_JSON := designs/$(DESIGN)_final_1l.json
IMAGES := doc/images/final_1l
else
$(error REVISION must be base, final, final_1g2 or final_1l, not '$(REVISION)')
endif
override BUILD := build/$(REVISION)

# The revision's final layout: the ECO stage of its full layout
LAYOUT_base := 7_eco
LAYOUT_final := 7_eco
LAYOUT_final_1g2 := 7_eco
LAYOUT_final_1l := 7_eco
LAYOUT := $(LAYOUT_$(REVISION))

# Macros of the revision, as NAME=VALUE words, taken from the design
# description that sign-off and the testbench read
DEFINES := $(shell python3 -c 'import json, sys; \
	defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	print(" ".join(f"{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON))
ifneq ($(.SHELLSTATUS),0)
$(error the macros of $(DESIGN_JSON) cannot be read)
endif

# Clock tree: designed, the distribution of doc/plan.rst, or builder, the
# tree builder's own tree, as the design description says
CLOCK_TREE := $(shell python3 -c 'import json, sys; \
	print((json.load(open(sys.argv[1])).get("flow") or {}).get("clock_tree", "builder"))' $(DESIGN_JSON))
ifneq ($(.SHELLSTATUS),0)
$(error the clock tree setting of $(DESIGN_JSON) cannot be read)
endif
export FLOW_CLOCK_TREE := $(CLOCK_TREE)

# Ungated build
# UNGATED=1 builds the revision with CBD_MACRO_GATES at 0 in a folder of its
# own. The grade's and the derivative's netlists built so must equal those of
# release 1.4, and the derivative's ungated floorplan holds the outline, pins
# and pin order that its gated layout keeps.
ifeq ($(UNGATED),1)
override BUILD := build/$(REVISION)_ungated
DEFINES := $(filter-out CBD_MACRO_GATES=%,$(DEFINES)) CBD_MACRO_GATES=0
endif

SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
LOGS := $(FLOW_BUILD)/logs
STAMPS := $(BUILD)/stamps
VIEWS_DIR := $(BUILD)/views
SIGNOFF_OUT := $(BUILD)/signoff

export FLOW_BUILD
export FLOW_REVISION := $(REVISION)
export FLOW_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export FLOW_SDC := constraints/$(FLOW_SDC_NAME)

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(FLOW_SDC) constraints/$(DESIGN)_common.sdc constraints/$(DESIGN)_shift.sdc)
FLOW_SETUP := flow/setup.tcl $(wildcard flow/settings*.tcl) tools/tools.mk tools/layout_hooks.tcl

.PHONY: all synth lanes floorplan place cts grt route final eco layout views pictures placed-checks ci-flow \
	equiv equiv-frozen frozen-rtl early floorplan-check xprop scan-shift bench ci final-checks clock-report-cts \
	base-layout base-floorplan revision-signoff signoff pin-order spare-list compare-lef class-slack clean FORCE

all: final

# Content stamps
# A stamp holds the md5 sums of a stage's inputs and its settings, and is
# rewritten only when they change. Each stage depends on its stamp, so it is
# redone when the content of an input changes, never for a new date alone.
define stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo "threads $(THREADS)"; echo "defines $(DEFINES)"; echo "clock tree $(CLOCK_TREE)"; } > $$@.new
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
	$(call SYNTH,$(SYNTH_DIR),,$(DEFINES)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@
synth: $(FLOW_NETLIST)

# Trial sizes at one and two lanes, outside the flow
lanes: $(RTL) $(CONSTRAINTS) tools/synth.tcl
	@mkdir -p $(BUILD)/lanes/1 $(BUILD)/lanes/2
	$(call SYNTH,$(BUILD)/lanes/1,1,$(DEFINES)) 2>&1 | tee $(BUILD)/lanes/1/synth.log
	$(call SYNTH,$(BUILD)/lanes/2,2,$(DEFINES)) 2>&1 | tee $(BUILD)/lanes/2/synth.log
	cat $(BUILD)/lanes/1/summary.txt $(BUILD)/lanes/2/summary.txt

# Floorplan, with the scan swap
$(eval $(call stamp,floorplan,$(FLOW_NETLIST) $(FLOW_SETUP) $(CONSTRAINTS) \
	flow/floorplan.tcl flow/outlines.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,floorplan)
floorplan: $(FLOW_BUILD)/1_floorplan.odb

# Placement, with the scan chains stitched
$(eval $(call stamp,place,$(FLOW_BUILD)/1_floorplan.odb $(FLOW_SETUP) $(CONSTRAINTS) \
	flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl))
$(FLOW_BUILD)/2_place.odb: $(STAMPS)/place.md5
	$(call run_stage,place)
place: $(FLOW_BUILD)/2_place.odb

# Clock tree
$(eval $(call stamp,cts,$(FLOW_BUILD)/2_place.odb $(FLOW_SETUP) $(CONSTRAINTS) flow/cts.tcl \
	flow/clock_plan.tcl flow/clock_distribution.tcl))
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
# Each corner is written in a session of its own. The slow session, which
# runs last, also writes the layout views, the SPEF and both modes' SDC.
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc)
# The revision's final layout
layout: $(FLOW_BUILD)/$(LAYOUT).odb

$(eval $(call stamp,views,$(FLOW_BUILD)/$(LAYOUT).odb $(FLOW_SETUP) $(CONSTRAINTS) flow/views.tcl))
$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	rm -f $(VIEWS)
	for corner in FF TT SS; do \
		VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_LAYOUT=$(LAYOUT) $(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	for view in $(VIEWS); do test -s $$view || { echo "views: $$view is missing"; exit 1; }; done
views: $(VIEWS_DIR)/$(DESIGN).lef

# Pictures
$(IMAGES)/placed.png: $(FLOW_BUILD)/2_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_BUILD)/2_place.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl
$(IMAGES)/final.png: $(FLOW_BUILD)/$(LAYOUT).odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_BUILD)/$(LAYOUT).def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl
pictures: $(IMAGES)/placed.png $(IMAGES)/final.png

# CI flow
# Synthesis through placement, then the placed design must have no
# unconstrained endpoint, no constraint that matches nothing, no illegal
# macro and no unconnected supply pin.
placed-checks: $(FLOW_BUILD)/2_place.odb
	@mkdir -p $(LOGS)
	$(PNR_CHECKS) 2>&1 | tee $(LOGS)/placed_checks.log
ci-flow: placed-checks

# Equivalence of the placed, stitched netlist with the RTL of this revision
equiv: $(FLOW_BUILD)/2_place.odb $(FLOW_NETLIST)
	$(call EQUIV,$(BUILD)/equiv,rtl,$(DEFINES))

# RTL changes after the freeze
# Each is kept as a patch of rtl/, applied in order to every copy of a frozen
# or released RTL that a check compares with this one.
RTL_PATCHES := eco/page_sequencing.patch

# Equivalence of the base revision with the RTL as frozen
# The RTL of the freeze commit is taken from git into the build folder, so the
# check fails when that commit is missing from the history.
FROZEN_COMMIT ?= 8503d3b
FROZEN_DIR := $(BUILD)/frozen_rtl
ifeq ($(REVISION),base)
frozen-rtl:
	@if ! git rev-parse -q --verify '$(FROZEN_COMMIT)^{commit}' >/dev/null; then \
		echo "frozen-rtl: FAIL, commit $(FROZEN_COMMIT) of the RTL freeze is not in the history of this clone" >&2; \
		exit 1; \
	fi
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)
	git archive '$(FROZEN_COMMIT)' rtl | tar -x -C $(FROZEN_DIR)
	for patch in $(RTL_PATCHES); do patch -d $(FROZEN_DIR) -p1 --forward --no-backup-if-mismatch < $$patch; done
	ls $(FROZEN_DIR)/rtl/*.sv
equiv-frozen: frozen-rtl $(FLOW_BUILD)/2_place.odb $(FLOW_NETLIST)
	$(call EQUIV,$(BUILD)/equiv_frozen,$(FROZEN_DIR)/rtl,)
else
frozen-rtl equiv-frozen:
	$(MAKE) REVISION=base $@
endif

# Sign-off's early checks of the placed constraints and taps
early: $(FLOW_BUILD)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/2_place.def --out $(BUILD)/signoff_early -j $(THREADS)

# The project's check of the placed design against the floorplan and scan targets
# The final revision's netlist and the grade must fit the base revision's
# outline, so their check compares the placed design with the base revision's
# floorplan. The one-lane derivative has an outline of its own.
ifneq ($(filter final final_1g2,$(REVISION)),)
CHECK_FROZEN := CHECK_FROZEN_DEF=build/base/flow/1_floorplan.def
ifeq ($(BASE_READY),)
floorplan-check final-checks: base-floorplan
endif
endif
base-floorplan:
	$(MAKE) REVISION=base floorplan

floorplan-check: $(FLOW_BUILD)/2_place.odb
	CHECK_DEF=$(FLOW_BUILD)/2_place.def CHECK_BASE_DEF=$(FLOW_BUILD)/1_floorplan.def $(CHECK_FROZEN) \
		CHECK_REPORT=$(FLOW_BUILD)/check_floorplan.rpt openroad -exit -no_splash scripts/check_floorplan.tcl

# Four-state reset check and scan shift of the placed, stitched netlist
xprop: $(FLOW_BUILD)/2_place.odb
	bash tools/xprop.sh $(FLOW_BUILD)/2_place.v $(BUILD)/xprop
scan-shift: $(FLOW_BUILD)/2_place.odb
	bash tools/scan_shift.sh $(FLOW_BUILD)/2_place.v $(FLOW_BUILD)/scan_chains.txt $(BUILD)/scan_shift

# Sign-off's checks of the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench -j $(THREADS)

# Checks on every landing
# Every check on every revision takes over 20 minutes on 8 threads, so the
# final revision and the grade get the checks of the sources, their placement
# with the equivalence and floorplan checks, and the port trace against
# release 1.4 and release 1.2, and the final revision its clock tree stage with
# the clock report. The derivative gets the checks of the sources,
# its placement with the early sign-off, equivalence and floorplan checks, the
# port trace against release 1.4 and the weight comparison with the two-lane
# final revision.
CI_STEPS := $(addprefix base:,bench ci-flow equiv equiv-frozen early floorplan-check xprop scan-shift) \
	$(addprefix final:,bench ci-flow equiv floorplan-check port-trace clock-report-cts) \
	$(addprefix final_1g2:,bench ci-flow equiv floorplan-check port-trace) \
	$(addprefix final_1l:,bench ci-flow equiv early floorplan-check port-trace weight-trace)
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		revision=$${step%%:*}; target=$${step#*:}; start=$$SECONDS; \
		echo "=== $$revision $$target"; \
		if $(MAKE) REVISION=$$revision $$target; then \
			passed=$$((passed + 1)); \
			echo "=== $$revision $$target: pass ($$((SECONDS - start)) s)"; \
		else \
			failed=$$((failed + 1)); failures="$$failures $$revision:$$target"; \
			echo "=== $$revision $$target: FAIL ($$((SECONDS - start)) s)"; \
		fi; \
	done; \
	if [[ -n $$failures ]]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# The project's own checks of the final layout, after sign-off has extracted it,
# and the report of hold repair cells on macro inputs
final-checks: $(FLOW_BUILD)/$(LAYOUT).odb
	status=0; \
	CHECK_DEF=$(FLOW_BUILD)/$(LAYOUT).def CHECK_BASE_DEF=$(FLOW_BUILD)/1_floorplan.def $(CHECK_FROZEN) \
		CHECK_REPORT=$(FLOW_BUILD)/check_final.rpt openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	bash tools/xprop.sh $(FLOW_BUILD)/$(LAYOUT).v $(BUILD)/xprop_final || status=1; \
	bash tools/scan_shift.sh $(FLOW_BUILD)/$(LAYOUT).v $(FLOW_BUILD)/scan_chains.txt $(BUILD)/scan_shift_final || status=1; \
	SKEW_SDC=$(FLOW_SDC) $(CLOCK_REPORT_ENV) SKEW_POWER_RUN=$(SIGNOFF_OUT) \
		bash scripts/clock_skew.sh $(FLOW_BUILD)/$(LAYOUT).def $(SIGNOFF_OUT)/parasitics $(FLOW_BUILD)/clock_skew.rpt || status=1; \
	MACRO_HOLD_ODB=$(FLOW_BUILD)/$(LAYOUT).odb MACRO_HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef MACRO_HOLD_SDC=$(FLOW_SDC) \
		MACRO_HOLD_REPORT=$(FLOW_BUILD)/macro_hold_cells.rpt $(PNR) scripts/macro_hold_cells.tcl || status=1; \
	exit $$status

# Worst slack by class of path on a saved stage, in a session of the layout
# tool with the stages' hooks. CLASS_SPEF and CLASS_HOLD=1 pass through to
# scripts/class_slack.tcl.
CLASS_STAGE ?= $(LAYOUT)
CLASS_REPORT ?= $(FLOW_BUILD)/reports/$(CLASS_STAGE)_classes_rerun.rpt
class-slack: $(FLOW_BUILD)/$(CLASS_STAGE).odb
	CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$(CLASS_REPORT) $(PNR) scripts/class_slack.tcl

# Clock report
# A designed distribution is held to its targets and to release 1.6's layout
# of the same revision; a builder's tree keeps release 1.6's checks. At the
# clock tree stage the report reads the placement's wire estimates.
CLOCK_REPORT_ENV := SKEW_TREE=$(CLOCK_TREE) SKEW_REVISION=$(REVISION) $(if $(filter final_1g2,$(REVISION)),SKEW_PERIOD_NS=0.834)
clock-report-cts: $(FLOW_BUILD)/3_cts.odb
	SKEW_SDC=$(FLOW_SDC) $(CLOCK_REPORT_ENV) bash scripts/clock_skew.sh $(FLOW_BUILD)/3_cts.def estimate \
		$(FLOW_BUILD)/clock_skew_cts.rpt

# The final revisions are judged against the base revision's final layout, so
# their sign-off needs that layout first.
base-layout:
	$(MAKE) REVISION=base layout
# BASE_READY=1 says that the caller has built it.
ifneq ($(filter final final_1g2,$(REVISION)),)
ifeq ($(BASE_READY),)
revision-signoff: base-layout
endif
endif

# Sign-off of one revision: layout to GDS with the ECO, views, pictures, the
# sign-off command, then the project's own checks.
# Make runs a line that holds $(MAKE) even under -n, so the sign-off command
# has a line of its own and 'make -n signoff' starts no sign-off run.
ifeq ($(REVISION),final_1l)
ifeq ($(BASE_READY),)
revision-signoff: ungated-floorplan
endif
endif

revision-signoff: synth layout views pictures
	@rm -f $(SIGNOFF_OUT).failed
	$(if $(filter final_1g2 final_1l,$(REVISION)),$(MAKE) ungated-netlist || touch $(SIGNOFF_OUT).failed)
	$(if $(filter final final_1g2 final_1l,$(REVISION)),$(MAKE) port-trace || touch $(SIGNOFF_OUT).failed)
	$(if $(filter final_1l,$(REVISION)),$(MAKE) weight-trace || touch $(SIGNOFF_OUT).failed)
	$(MAKE) floorplan-check || touch $(SIGNOFF_OUT).failed
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_OUT).failed
	$(MAKE) final-checks || touch $(SIGNOFF_OUT).failed
	@if [[ -e $(SIGNOFF_OUT).failed ]]; then echo "sign-off of the $(REVISION) revision failed, see $(SIGNOFF_OUT)"; exit 1; fi

# Every revision from a clean checkout, then the checks that compare them
# The layouts and their views are built first. The sign-off runs then go two
# at a time, which keeps their memory within the machine, each with its own
# log and about half the threads. The grade goes first, since it takes longest,
# and the derivative last, since it is the smallest.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ORDER := final_1g2 base final final_1l
signoff:
	status=0; \
	for revision in $(REVISIONS); do \
		$(MAKE) REVISION=$$revision synth layout views pictures || status=1; \
	done; \
	$(MAKE) REVISION=base floorplan || status=1; \
	$(MAKE) ungated-floorplan || status=1; \
	running=0; \
	for revision in $(SIGNOFF_ORDER); do \
		if [[ $$running -ge 2 ]]; then \
			wait -n || status=1; \
			running=$$((running - 1)); \
		fi; \
		$(MAKE) REVISION=$$revision BASE_READY=1 SIGNOFF_JOBS=$$(( ($(THREADS) + 1) / 2 + 1 )) revision-signoff \
			> build/$$revision/signoff.log 2>&1 & \
		running=$$((running + 1)); \
	done; \
	while [[ $$running -gt 0 ]]; do \
		wait -n || status=1; \
		running=$$((running - 1)); \
	done; \
	for revision in $(SIGNOFF_ORDER); do \
		tail -n 40 build/$$revision/signoff.log; \
	done; \
	$(MAKE) pin-order || status=1; \
	$(MAKE) spare-list || status=1; \
	$(MAKE) compare-lef || status=1; \
	exit $$status

# Pin order that the tile integrates against, from the final layouts of the
# revisions in the base outline, which must agree. The derivative's pins must
# keep the base revision's order by interface, with the weight bus narrower.
pin-order:
	for revision in $(REVISIONS); do $(MAKE) REVISION=$$revision layout; done
	python3 scripts/pin_order.py $(foreach revision,$(SHARED_OUTLINE),build/$(revision)/flow/$(LAYOUT_$(revision)).def) doc/pin_order.csv
	python3 scripts/pin_order.py --against build/base/flow/$(LAYOUT_base).def build/final_1l/flow/$(LAYOUT_final_1l).def \
		doc/pin_order_1l.csv

# Spare cells of the final layouts, for a metal-only fix: the two 1.0 GHz
# revisions in one list, and the grade and the derivative each in its own
spare-list:
	for revision in $(REVISIONS); do $(MAKE) REVISION=$$revision layout; done
	python3 scripts/spare_list.py $(foreach revision,base final,$(revision)=build/$(revision)/flow/$(LAYOUT_$(revision)).def) doc/spares.csv
	python3 scripts/spare_list.py final_1g2=build/final_1g2/flow/$(LAYOUT_final_1g2).def doc/spares_1g2.csv
	python3 scripts/spare_list.py final_1l=build/final_1l/flow/$(LAYOUT_final_1l).def doc/spares_1l.csv

# Size and pins of every revision's abstract, which must agree with the base's
compare-lef:
	for revision in $(SHARED_OUTLINE); do $(MAKE) REVISION=$$revision views; done
	status=0; \
	for revision in $(filter-out base,$(SHARED_OUTLINE)); do \
		python3 scripts/compare_lef.py build/base/views/$(DESIGN).lef build/$$revision/views/$(DESIGN).lef || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Port traces of a released RTL and this RTL, compared at every rising edge of
# clk and ring_clk in every bench run: the 1.2 GHz grade must keep release
# 1.2's cycle behavior, and the final revision and the derivative with their
# macro clock gates release 1.4's
RELEASE_1_2_COMMIT ?= a7ba598
RELEASE_1_4_COMMIT ?= 917770a
TRACE_COMMIT_final := $(RELEASE_1_4_COMMIT)
TRACE_COMMIT_final_1g2 := $(RELEASE_1_2_COMMIT)
TRACE_COMMIT_final_1l := $(RELEASE_1_4_COMMIT)
TRACE_COMMIT := $(TRACE_COMMIT_$(REVISION))
TRACE_DEFINES_final_1l := CBD_OUTLIERS=1 CBD_LANES=1
TRACE_DEFINES := $(or $(TRACE_DEFINES_$(REVISION)),CBD_OUTLIERS=1)
PORT_TRACE_DIR := $(BUILD)/port_trace
.PHONY: port-trace
ifneq ($(TRACE_COMMIT),)
port-trace:
	@if ! git rev-parse -q --verify '$(TRACE_COMMIT)^{commit}' >/dev/null; then \
		echo "port-trace: FAIL, commit $(TRACE_COMMIT) of the released RTL is not in the history of this clone" >&2; \
		exit 1; \
	fi
	rm -rf $(PORT_TRACE_DIR)/ref_rtl
	mkdir -p $(PORT_TRACE_DIR)/ref_rtl
	git archive '$(TRACE_COMMIT)' rtl | tar -x -C $(PORT_TRACE_DIR)/ref_rtl --strip-components=1
	for patch in $(RTL_PATCHES); do patch -d $(PORT_TRACE_DIR)/ref_rtl -p2 --forward --no-backup-if-mismatch < $$patch; done
	DESIGN_JSON=$(DESIGN_JSON) TRACE_SIDE=$(REVISION) \
		bash scripts/port_trace.sh $(PORT_TRACE_DIR)/ref_rtl '$(TRACE_DEFINES)' rtl '$(DEFINES)' $(PORT_TRACE_DIR)
else
port-trace:
	$(MAKE) REVISION=final_1g2 port-trace
	$(MAKE) REVISION=final port-trace
	$(MAKE) REVISION=final_1l port-trace
endif

# Netlists without the macro clock gates
# Built with CBD_MACRO_GATES at 0, the grade's and the derivative's netlists
# must equal byte for byte the netlist of release 1.4's RTL with the later RTL
# patches applied, which shows that the gates sit only behind the parameter.
# Without the patches, release 1.4's RTL gave f78b7d92 (grade) and 95f44324
# (derivative), and so did this RTL before them.
UNGATED_REF_DIR := build/$(REVISION)_ungated_ref
.PHONY: ungated-netlist ungated-floorplan
ifneq ($(filter final_1g2 final_1l,$(REVISION)),)
ungated-netlist:
	$(MAKE) REVISION=$(REVISION) UNGATED=1 synth
	@if ! git rev-parse -q --verify '$(RELEASE_1_4_COMMIT)^{commit}' >/dev/null; then \
		echo "ungated-netlist: FAIL, commit $(RELEASE_1_4_COMMIT) of release 1.4 is not in the history of this clone" >&2; \
		exit 1; \
	fi
	rm -rf $(UNGATED_REF_DIR)
	mkdir -p $(UNGATED_REF_DIR)/synth
	git archive '$(RELEASE_1_4_COMMIT)' rtl | tar -x -C $(UNGATED_REF_DIR)
	for patch in $(RTL_PATCHES); do patch -d $(UNGATED_REF_DIR) -p1 --forward --no-backup-if-mismatch < $$patch; done
	cd $(UNGATED_REF_DIR) && ln -s $(CURDIR)/tools tools && ln -s $(CURDIR)/constraints constraints
	cd $(UNGATED_REF_DIR) && $(call SYNTH,synth,,$(filter-out CBD_MACRO_GATES=%,$(DEFINES)) CBD_MACRO_GATES=0) > synth/synth.log 2>&1
	@sum=$$(md5sum < build/$(REVISION)_ungated/synth/$(DESIGN).v | cut -d' ' -f1); \
	ref=$$(md5sum < $(UNGATED_REF_DIR)/synth/$(DESIGN).v | cut -d' ' -f1); \
	if [[ $$sum == $$ref ]]; then \
		echo "ungated-netlist: PASS, $(REVISION) without gates is the netlist of release 1.4's RTL with the RTL patches ($$sum)"; \
	else \
		echo "ungated-netlist: FAIL, $(REVISION) without gates has md5 $$sum, release 1.4's RTL with the RTL patches $$ref"; \
		exit 1; \
	fi
else
ungated-netlist:
	$(MAKE) REVISION=final_1g2 ungated-netlist
	$(MAKE) REVISION=final_1l ungated-netlist
endif

# The derivative's outline, pins and pin order are held against its floorplan
# built without the gates, which is release 1.4's.
ungated-floorplan:
	$(MAKE) REVISION=final_1l UNGATED=1 floorplan

# Weights of the one-lane derivative and of the two-lane final revision, both
# from this RTL, in paced bench runs that give both the same stream: every
# weight and wt_last must leave the weight port in the same order
WEIGHT_TRACE_DIR := build/final_1l/weight_trace
.PHONY: weight-trace
weight-trace:
	DESIGN_JSON=designs/$(DESIGN)_final_1l.json bash scripts/port_trace.sh --weights \
		rtl CBD_OUTLIERS=1 rtl 'CBD_OUTLIERS=1 CBD_LANES=1' $(WEIGHT_TRACE_DIR)
