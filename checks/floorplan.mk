# Planted faults for the floorplan check (checks/floorplan.tcl): the scan
# chains and the routing layer settings on copies of the scan database, the
# signal wires and the notch on copies of the final one. Included by the
# Makefile.

FLOORPLAN_SCAN_DB ?= $(FLOW_BUILD)/4_1_scan.odb
FLOORPLAN_ROUTED_DB ?= $(FLOW_BUILD)/6_final.odb
FLOORPLAN_FAULTS = build/floorplan/faults
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2
# The copies lie elsewhere, so they get the stage and the chain list of the
# databases they were made from
FLOORPLAN_FAULT_SETTINGS = UTIL_MAX=100 SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt

.PHONY: check-floorplan-faults

# The check must fail on a run: $(1) name of the run and its log, $(2) the
# run's settings
define floorplan_must_fail
	if $(FLOORPLAN_FAULT_SETTINGS) $(2) $(FLOORPLAN_CHECK) checks/floorplan.tcl \
	  > $(FLOORPLAN_FAULTS)/$(1).log; then \
	  echo "floorplan: the check passed $(1)"; exit 1; fi
endef

# $(1) fault of checks/faults/floorplan_rules.tcl, $(2) database to copy
define floorplan_plant
	ODB=$(2) FAULT=$(1) FAULT_ODB=$(FLOORPLAN_FAULTS)/$(1).odb $(FLOORPLAN_CHECK) \
	  checks/faults/floorplan_rules.tcl
endef

check-floorplan-faults:
	mkdir -p $(FLOORPLAN_FAULTS)
	@# A chain broken: chain 3 stops, chain 12 forks
	$(call floorplan_plant,chain,$(FLOORPLAN_SCAN_DB))
	$(call floorplan_must_fail,chain,ODB=$(FLOORPLAN_FAULTS)/chain.odb STAGE=4_1_scan)
	grep -e 'fail: chain 3 from scan_in\[3\] ends after' $(FLOORPLAN_FAULTS)/chain.log
	grep -e 'fail: chain 12 from scan_in\[12\] forks after' $(FLOORPLAN_FAULTS)/chain.log
	grep -e 'fail: 14 chains traced from scan_in to scan_out, expected 16' $(FLOORPLAN_FAULTS)/chain.log
	grep -e 'fail: .* scan flops on no chain' $(FLOORPLAN_FAULTS)/chain.log
	@# chain 3's length in the flow's chain list (698 in release 1.0's netlist)
	grep -e "fail: chain 3: .* flops traced, .* has $$(awk '$$1 == 3' $(FLOW_BUILD)/scan_chains.txt | wc -l)\$$" \
	  $(FLOORPLAN_FAULTS)/chain.log
	@# A scan enable tied low, by the scan flush check's fault
	ODB=$(FLOORPLAN_SCAN_DB) FAULT=enable FAULT_ODB=$(FLOORPLAN_FAULTS)/enable.odb $(FLOORPLAN_CHECK) \
	  checks/faults/broken_chain.tcl
	$(call floorplan_must_fail,enable,ODB=$(FLOORPLAN_FAULTS)/enable.odb STAGE=4_1_scan)
	grep -e 'fail: 1 of .* SE pins not on scan_en' $(FLOORPLAN_FAULTS)/enable.log
	@# Signals up to M8 in the database and in a copy of the flow scripts;
	@# the copy's name is no stage
	$(call floorplan_plant,layers,$(FLOORPLAN_SCAN_DB))
	rm -rf $(FLOORPLAN_FAULTS)/flow && mkdir -p $(FLOORPLAN_FAULTS)/flow
	cp flow/*.tcl flow/config.mk $(FLOORPLAN_FAULTS)/flow/
	sed -i 's/-signal M2-M7/-signal M2-M8/' $(FLOORPLAN_FAULTS)/flow/setup.tcl
	$(call floorplan_must_fail,layers,ODB=$(FLOORPLAN_FAULTS)/layers.odb FLOW_SCRIPTS=$(FLOORPLAN_FAULTS)/flow)
	grep -e "fail: no flow stage named 'layers'" $(FLOORPLAN_FAULTS)/layers.log
	grep -e 'fail: setup.tcl line [0-9]* routes signals on M2 to M8, expected M2 to M7' $(FLOORPLAN_FAULTS)/layers.log
	grep -e 'fail: the database routes signals on M2 to M8, expected M2 to M7' $(FLOORPLAN_FAULTS)/layers.log
	@# The scan database called a placed one: stitched chains before the scan stage
	$(call floorplan_must_fail,stage_placed,ODB=$(FLOORPLAN_SCAN_DB) STAGE=4_place)
	grep -e 'fail: .* scan flops have their SI connected in a database of stage 4_place' \
	  $(FLOORPLAN_FAULTS)/stage_placed.log
	@# The scan database called a routed one, without its chain list
	$(call floorplan_must_fail,stage_routed,ODB=$(FLOORPLAN_SCAN_DB) STAGE=5_route \
	  SCAN_CHAINS=$(FLOORPLAN_FAULTS)/no_chain_list.txt)
	grep -e 'fail: no chain list .*no_chain_list.txt' $(FLOORPLAN_FAULTS)/stage_routed.log
	grep -e 'fail: no net has a wire in a database of stage 5_route' $(FLOORPLAN_FAULTS)/stage_routed.log
	@# Signal wires on M8 and on M1 off the pins; a wire and a pin shape in the notch
	$(call floorplan_plant,m8,$(FLOORPLAN_ROUTED_DB))
	$(call floorplan_must_fail,m8,ODB=$(FLOORPLAN_FAULTS)/m8.odb STAGE=6_final)
	grep -e 'fail: signal net .* has a segment on M8 at .*, above M7' $(FLOORPLAN_FAULTS)/m8.log
	rm $(FLOORPLAN_FAULTS)/m8.odb
	$(call floorplan_plant,m1,$(FLOORPLAN_ROUTED_DB))
	$(call floorplan_must_fail,m1,ODB=$(FLOORPLAN_FAULTS)/m1.odb STAGE=6_final)
	grep -e 'fail: signal net .* has a segment on M1 at .*, off its pins' $(FLOORPLAN_FAULTS)/m1.log
	rm $(FLOORPLAN_FAULTS)/m1.odb
	$(call floorplan_plant,notch,$(FLOORPLAN_ROUTED_DB))
	$(call floorplan_must_fail,notch,ODB=$(FLOORPLAN_FAULTS)/notch.odb STAGE=6_final)
	grep -e 'fail: wire of net .* enters the notch: segment on M4' $(FLOORPLAN_FAULTS)/notch.log
	grep -e 'fail: pin scan_out\[0\] on M4 enters the notch' $(FLOORPLAN_FAULTS)/notch.log
	rm $(FLOORPLAN_FAULTS)/notch.odb
	@echo "floorplan: the check failed on every fault, each for its reason"
