# Views of the final database for chip integration, in build/views/, and
# the check of the abstract. Included by the Makefile, whose OPENROAD,
# FLOW_BUILD and MODE_SDCS they use.

VIEWS_DIR = build/views
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_SPEF ?= $(basename $(VIEWS_DB)).spef
VIEWS_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2

.PHONY: views check-lef-abstract check-lef-abstract-fault

# One session per corner for the timing models, the slow one also writing
# the abstract, netlists and parasitics; then one session per mode for its
# constraints
views: $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR)/logs
	for corner in slow fast; do \
	  CORNERS=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/views_$$corner.log flow/views.tcl; done
	for sdc in $(MODE_SDCS); do \
	  CORNERS=slow MODE_SDC=$$sdc VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/views_$$(basename $$sdc .sdc).log flow/views.tcl; done

check-lef-abstract:
	ODB=$(VIEWS_DB) LEF=$(VIEWS_DIR)/realgar_msu.lef $(VIEWS_CHECK) checks/lef_abstract.tcl

# The check must fail on an obstruction over the notch and on a back-end
# pin on the east edge, each for that reason
check-lef-abstract-fault:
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
	@echo "lef abstract: the check failed on both faults, as it must"
