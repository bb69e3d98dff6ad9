# Scan shift check of a database: its chains traced and compared with the
# scan stage's reports, then a pattern shifted through all of them in
# simulation. Included by the Makefile.

SCAN_FLUSH_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_FLUSH_FAULTS = build/scan_flush/faults
SCAN_FLUSH_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2

.PHONY: check-scan-flush check-scan-flush-faults
check-scan-flush:
	ODB=$(SCAN_FLUSH_DB) $(SCAN_FLUSH_OPENROAD) checks/scan_flush.tcl

# The check must fail on each fault that checks/faults/broken_chain.tcl
# plants in the scan database: $(1) fault, $(2) the failure it must report
define scan_flush_fault
	ODB=$(SCAN_FLUSH_DB) FAULT=$(1) FAULT_ODB=$(SCAN_FLUSH_FAULTS)/$(1).odb $(SCAN_FLUSH_OPENROAD) checks/faults/broken_chain.tcl
	! ODB=$(SCAN_FLUSH_FAULTS)/$(1).odb $(SCAN_FLUSH_OPENROAD) checks/scan_flush.tcl > $(SCAN_FLUSH_FAULTS)/$(1).log
	grep -e 'scan flush: fail: $(2)' $(SCAN_FLUSH_FAULTS)/$(1).log
endef

check-scan-flush-faults:
	mkdir -p $(SCAN_FLUSH_FAULTS)
	$(call scan_flush_fault,stitch,chain 5 position)
	$(call scan_flush_fault,enable,chain 5: .* wrong and .* unknown bits)
