# realgar_msu implementation flow: ORFS synthesis, then our own OpenROAD
# stages. Each stage reads the previous database and writes its own in
# build/flow/. A stage is redone when the content of its inputs changes:
# each has a stamp holding the hashes of its inputs, and the stamp is
# rewritten only when they differ.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point to OpenROAD-flow-scripts/flow)
endif

OPENROAD_THREADS ?= 8
FLOW_BUILD ?= build/flow

# The outline side in um, fixed at RTL freeze from the freeze candidate's
# netlist (run r12, which computed it: 51.9% over the L; the next step of
# 2.16 um down would give 53.2%). Without it the floorplan computes the
# side for 52%.
export OUTLINE_SIDE ?= 179.28

# Sources as design.json lists them, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))
# The flow builds with the 1,100 MHz grade's constraints; the layout is signed off at both
# grades, the 1.0 GHz grade with the constraints in constraints/ itself
GRADE_SDC_DIR ?= constraints/grade_1100
FUNC_SDC ?= $(GRADE_SDC_DIR)/func.sdc

# The platform sets its own list, so ours goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/realgar_msu/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ORFS_WORK)) \
  PROJECT_ROOT=$(CURDIR) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(FLOW_BUILD)/synth.sdc) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FUNC_SDC=$(FUNC_SDC) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit -threads $(OPENROAD_THREADS)

.PHONY: flow synth floorplan pdn place clean-flow FORCE
.DELETE_ON_ERROR:
flow: place

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# Stamp with the hashes of the files in $(1) and the words in $(2)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) flow/config.mk flow/synth.tcl

$(FLOW_BUILD)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(DONT_USE_CELLS))

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.stamp
	@# ORFS copies the SDC beside its results, where a relative source in it
	@# fails, so it gets a file that sources ours where it lies.
	echo "source $(abspath $(FUNC_SDC))" > $(FLOW_BUILD)/synth.sdc
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	mkdir -p $(FLOW_BUILD)/reports
	cp $(ORFS_WORK)/reports/asap7/realgar_msu/base/synth_stat.txt $(FLOW_BUILD)/reports/

# Own OpenROAD stages: $(1) stage, $(2) previous database, $(3) script,
# $(4) further scripts that it reads, $(5) reports run after it. The
# constraints of every mode count, since the reports read them all.
CONSTRAINTS = $(sort $(FUNC_SDC) $(wildcard constraints/*.sdc constraints/*.tcl constraints/*/*.sdc))
MODE_SDCS ?= $(wildcard $(GRADE_SDC_DIR)/*.sdc)

define openroad_stage
$(FLOW_BUILD)/$(1).stamp: $(2) flow/setup.tcl flow/view.tcl flow/$(3).tcl $(4) $(CONSTRAINTS) FORCE
	$$(call stamp,$(2) flow/setup.tcl flow/view.tcl flow/$(3).tcl $(4) $(CONSTRAINTS),$(OUTLINE_SIDE))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$$(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/$(3).tcl
	$(5)
endef

# Worst paths of a stage in every mode, one session a mode
report_modes = for sdc in $(MODE_SDCS); do \
  STAGE=$(1) MODE_SDC=$$$$sdc $$(OPENROAD) -log $(FLOW_BUILD)/logs/$(1)_timing_$$$$(basename $$$$sdc .sdc).log \
    flow/report_timing.tcl; done

$(eval $(call openroad_stage,2_floorplan,$(FLOW_BUILD)/1_synth.odb,floorplan))
$(eval $(call openroad_stage,3_pdn,$(FLOW_BUILD)/2_floorplan.odb,pdn,flow/pdn_grid.tcl))
$(eval $(call openroad_stage,4_place,$(FLOW_BUILD)/3_pdn.odb,place,\
  flow/report_timing.tcl,$(call report_modes,4_place)))

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.stamp

# Stages after placement, the hand-off views and the IR feed points
include flow/backend.mk flow/views.mk flow/bumps.mk flow/ir.mk flow/drc_seeds.mk

# Worst path of each path group in every mode and corner
include flow/paths.mk

# Checks of our own: the floorplan rules on the floorplan (utilization is
# judged there, before timing repair), placement rules and the SLVT share on
# the placed database.
CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: check-floorplan check-placed check-scanned check-vt check-early test-model signoff-ci ci
check-floorplan: $(FLOW_BUILD)/2_floorplan.odb
	ODB=$< $(CHECK) checks/floorplan.tcl

check-placed: $(FLOW_BUILD)/4_place.odb
	ODB=$< UTIL_MAX=100 $(CHECK) checks/floorplan.tcl

# The scan stage's database: the 16 chains traced through the SI pins
check-scanned: $(FLOW_BUILD)/4_1_scan.odb
	ODB=$< UTIL_MAX=100 $(CHECK) checks/floorplan.tcl

check-vt: $(FLOW_BUILD)/4_place.odb
	ODB=$< $(CHECK) checks/vt_share.tcl

# The constraints and taps of each grade on the placed database
check-early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/realgar_msu.toml --early $< --out build/signoff/early
	signoff run signoff/realgar_msu_1100.toml --early $< --out build/signoff/early_1100

test-model:
	python3 -m pytest -q tests

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
# The bench, coverage and mutants judge the RTL, which both grades share;
# the lock and the design description are read for each grade
signoff-ci:
	signoff run signoff/realgar_msu.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci
	signoff run signoff/realgar_msu_1100.toml --only lock,design --out build/signoff/ci_1100

# Own checks of the final database and views: the scan flush through every
# chain, the IR feed points, the abstract, the floorplan rules, the SLVT
# share and the lockstep simulation of the final netlist against the RTL,
# each also shown to fail on a planted fault
include checks/scan_flush.mk
include checks/reset_x.mk
include checks/floorplan.mk
include checks/ir_breakdown.mk
include checks/models.mk
include checks/rtl_lockstep.mk
FINAL_DB = $(FLOW_BUILD)/6_final.odb

.PHONY: check-final check-faults
check-final: final views check-reset-x
	ODB=$(FINAL_DB) UTIL_MAX=100 $(CHECK) checks/floorplan.tcl
	ODB=$(FINAL_DB) $(CHECK) checks/vt_share.tcl
	$(MAKE) --no-print-directory check-scan-flush check-ir-sources check-lef-abstract check-models \
	  check-rtl-lockstep

check-faults: final views check-reset-x-fault
	$(MAKE) --no-print-directory check-scan-flush-faults check-ir-sources-fault check-lef-abstract-fault \
	  check-floorplan-faults check-models-fault check-rtl-lockstep-fault

# Every stage to GDS, the views and our own checks, then the full sign-off
# run of each grade on the one layout: 1.0 GHz (realgar_msu) and 1,100 MHz
# (realgar_msu_1100). Both run whatever the first one's verdict, and the
# target fails if either does.
SIGNOFF_CONFIGS = signoff/realgar_msu.toml signoff/realgar_msu_1100.toml
.PHONY: signoff
signoff: check-final check-faults
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config || status=1; done; exit $$status

# Continuous integration: the model, the bench through sign-off, the
# four-state reset simulation, and the flow through placement and scan
# stitching held to the constraints and the floorplan rules
ci: test-model signoff-ci check-reset-x check-floorplan check-placed check-scanned check-vt check-early
