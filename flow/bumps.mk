# IR feed points for sign-off, made from the power grid, and their check.
# Included by the Makefile. The bumps file is committed; flow/bumps.tcl
# writes it whole or not at all. The checks read the file as it is, so a
# stale one fails rather than being made again.

BUMPS_FILE = signoff/realgar_msu.bumps.toml
BUMPS_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2

.PHONY: bumps check-ir-sources check-ir-sources-fault
IR_SOURCES_DB ?= $(FLOW_BUILD)/6_final.odb

# Run by hand when the outline or the grid changes, and commit the result
bumps:
	ODB=$(FLOW_BUILD)/3_pdn.odb BUMPS=$(BUMPS_FILE) $(BUMPS_RUN) flow/bumps.tcl

check-ir-sources:
	ODB=$(IR_SOURCES_DB) BUMPS=$(BUMPS_FILE) $(BUMPS_RUN) checks/ir_sources.tcl

# The check must fail on a VDD source moved onto a VSS strap, and for that reason
check-ir-sources-fault:
	@mkdir -p build/bumps
	ODB=$(IR_SOURCES_DB) BUMPS=$(BUMPS_FILE) OUT=build/bumps/ir_source_off_strap.toml \
	  $(BUMPS_RUN) checks/faults/ir_source_off_strap.tcl
	if ODB=$(IR_SOURCES_DB) BUMPS=build/bumps/ir_source_off_strap.toml $(BUMPS_RUN) checks/ir_sources.tcl \
	  > build/bumps/ir_source_off_strap.log; then \
	  echo "ir sources: the check passed a VDD source on a VSS strap"; exit 1; fi
	grep "lies on no M9 wire of VDD" build/bumps/ir_source_off_strap.log
	@echo "ir sources: the check failed on the fault, as it must"
