# Views of a run's final database for chip integration, in build/views/,
# one target per view, and the check of the abstract. Included by the
# Makefile, whose OPENROAD, FLOW_BUILD, CONSTRAINTS, MODE_SDCS and stamp
# they use.
#
#   make views                      every view of build/flow/6_final.odb
#   make views VIEWS_DB=PATH.odb    of another run's final database (its
#                                   GDS lies beside it, or name VIEWS_GDS)
#   make views-commit VIEWS_RUN=rNN the abstract and the timing models into
#                                   views/, with a header naming the run

VIEWS_DIR = build/views
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
VIEWS_DESIGN = realgar_msu
VIEWS_MODES = $(basename $(notdir $(MODE_SDCS)))
VIEWS_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2
# One OpenROAD session: $(1) the view, $(2) the log's name, $(3) the
# session's further variables
define views_session
@mkdir -p $(VIEWS_DIR)/logs
VIEW=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(3) \
  $(OPENROAD) -log $(VIEWS_DIR)/logs/views_$(2).log flow/views.tcl
endef

VIEW_TARGETS = views-gds views-lef views-netlist views-spef-ss views-spef-ff \
  views-lib-ss views-lib-ff views-sdc
.PHONY: views $(VIEW_TARGETS) views-commit check-lef-abstract check-lef-abstract-fault

views: $(VIEW_TARGETS)

# Every view is redone when the database's content changes, whichever run
# it comes from; the stamp holds its hash and path, which views-commit
# writes into the committed files' header
$(VIEWS_DIR)/source.stamp: $(VIEWS_DB) FORCE
	$(call stamp,$(VIEWS_DB),database $(VIEWS_DB))

# The flow's GDS, as the final stage streamed it beside the database
views-gds: $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_DIR)/source.stamp
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS) beside the database"; exit 1; }
	cp $(VIEWS_GDS) $@

# The abstract: L outline, obstructions over the L only, signal pins with
# their layers, VDD and VSS on their M9 straps
views-lef: $(VIEWS_DIR)/$(VIEWS_DESIGN).lef
$(VIEWS_DIR)/$(VIEWS_DESIGN).lef: $(VIEWS_DIR)/source.stamp flow/views.tcl flow/lef_outline.py
	$(call views_session,lef,lef)

# The netlist without and with supply pins (realgar_msu_power.v)
views-netlist: $(VIEWS_DIR)/$(VIEWS_DESIGN).v
$(VIEWS_DIR)/$(VIEWS_DESIGN).v: $(VIEWS_DIR)/source.stamp flow/views.tcl
	$(call views_session,netlist,netlist)

# Parasitics and timing model of each corner, each in a session of its
# own. The kit has one set of extraction rules, so the two SPEF files hold
# the same parasitics (views/README.md).
# $(1) the library's code, $(2) the corner
define views_corner
views-spef-$(1): $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef: $(VIEWS_DIR)/source.stamp flow/views.tcl flow/corners.tcl
	$$(call views_session,spef,spef_$(1),CORNERS=$(2))

views-lib-$(1): $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib: $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef flow/views.tcl flow/corners.tcl $(CONSTRAINTS)
	$$(call views_session,lib,lib_$(1),CORNERS=$(2) VIEWS_SPEF=$$<)
endef
$(eval $(call views_corner,ss,slow))
$(eval $(call views_corner,ff,fast))

# The constraints of each mode as read on the database
views-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc)
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc: $(GRADE_SDC_DIR)/%.sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.spef flow/views.tcl $(CONSTRAINTS)
	$(call views_session,sdc,sdc_$*,CORNERS=slow MODE_SDC=$< VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.spef)

# The committed abstract and timing models, from the views of a final
# database: each gets a header naming the run, in views/ and in
# build/views/ alike, so that sign-off's [[rebuilt]] entries find them equal
views-commit: views-lef views-lib-ss views-lib-ff
	@test -n "$(VIEWS_RUN)" || { echo "views-commit: name the run, make views-commit VIEWS_RUN=rNN"; exit 1; }
	python3 flow/views_commit.py --run $(VIEWS_RUN) --stamp $(VIEWS_DIR)/source.stamp --built $(VIEWS_DIR) \
	  --committed views $(VIEWS_DESIGN).lef $(VIEWS_DESIGN)_ss.lib $(VIEWS_DESIGN)_ff.lib

check-lef-abstract: views-lef
	ODB=$(VIEWS_DB) LEF=$(VIEWS_DIR)/realgar_msu.lef $(VIEWS_CHECK) checks/lef_abstract.tcl

# The check must fail on an obstruction over the notch, on a back-end pin
# on the east edge and on a supply strap on M8, each for that reason
check-lef-abstract-fault: views-lef
	@mkdir -p $(VIEWS_DIR)/faults
	FAULT=obstruction OUT=$(VIEWS_DIR)/faults/notch_obstruction.lef \
	  $(VIEWS_CHECK) checks/faults/lef_notch_obstruction.tcl
	if ODB=$(VIEWS_DB) LEF=$(VIEWS_DIR)/faults/notch_obstruction.lef $(VIEWS_CHECK) checks/lef_abstract.tcl \
	  > $(VIEWS_DIR)/faults/notch_obstruction.log; then \
	  echo "lef abstract: the check passed an obstruction over the notch"; exit 1; fi
	grep "fail: obstruction on M4 over the notch" $(VIEWS_DIR)/faults/notch_obstruction.log
	FAULT=pin OUT=$(VIEWS_DIR)/faults/pin_east.lef \
	  $(VIEWS_CHECK) checks/faults/lef_notch_obstruction.tcl
	if ODB=$(VIEWS_DB) LEF=$(VIEWS_DIR)/faults/pin_east.lef $(VIEWS_CHECK) checks/lef_abstract.tcl \
	  > $(VIEWS_DIR)/faults/pin_east.log; then \
	  echo "lef abstract: the check passed be_req_valid on the east edge"; exit 1; fi
	grep "fail: pin be_req_valid on east_south_leg, wanted west" $(VIEWS_DIR)/faults/pin_east.log
	FAULT=supply OUT=$(VIEWS_DIR)/faults/supply_m8.lef \
	  $(VIEWS_CHECK) checks/faults/lef_notch_obstruction.tcl
	if ODB=$(VIEWS_DB) LEF=$(VIEWS_DIR)/faults/supply_m8.lef $(VIEWS_CHECK) checks/lef_abstract.tcl \
	  > $(VIEWS_DIR)/faults/supply_m8.log; then \
	  echo "lef abstract: the check passed a VDD strap on M8"; exit 1; fi
	grep "fail: supply pin VDD has a shape on M8, wanted M9 only" $(VIEWS_DIR)/faults/supply_m8.log
	@echo "lef abstract: the check failed on all three faults, as it must"
