# IR drop estimates of the power grid (flow/ir_estimate.tcl), a design
# estimator, not sign-off. Included by the Makefile.
#
#   make ir-estimate IR_DB=path/to/4_place.odb
#     the grid as it is in IR_DB, with the sign-off's feed points
#   make ir-variant IR_DB=path/to/4_place.odb IR_GRID=m7_all
#     a copy of IR_DB with its grid rebuilt as the variant IR_GRID of
#     flow/pdn_grid.tcl, its own feed points made by flow/bumps.tcl and
#     checked by checks/ir_sources.tcl, then the estimate
#
# IR_POWER names the per-instance power file of a sign-off power run, in
# place of OpenSTA at IR_ACTIVITY. Two threads per session.

IR_DB ?= $(FLOW_BUILD)/4_place.odb
IR_WORK ?= build/ir
IR_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2
IR_ENV = $(if $(IR_POWER),IR_POWER=$(IR_POWER)) $(if $(IR_ACTIVITY),IR_ACTIVITY=$(IR_ACTIVITY))

.PHONY: ir-estimate ir-variant
ir-estimate:
	@mkdir -p $(IR_WORK)/logs
	IR_DB=$(IR_DB) IR_OUT=$(IR_WORK)/estimate $(IR_ENV) $(IR_RUN) \
	  -log $(IR_WORK)/logs/estimate.log flow/ir_estimate.tcl

ir-variant:
	test -n "$(IR_GRID)" || { echo "name the variant: make ir-variant IR_GRID=NAME"; exit 1; }
	@mkdir -p $(IR_WORK)/logs
	IR_DB=$(IR_DB) IR_GRID=$(IR_GRID) IR_GRID_DB=$(IR_WORK)/$(IR_GRID).odb $(IR_RUN) \
	  -log $(IR_WORK)/logs/$(IR_GRID)_grid.log flow/ir_grid.tcl
	ODB=$(IR_WORK)/$(IR_GRID).odb BUMPS=$(IR_WORK)/$(IR_GRID).bumps.toml $(IR_RUN) \
	  -log $(IR_WORK)/logs/$(IR_GRID)_bumps.log flow/bumps.tcl
	ODB=$(IR_WORK)/$(IR_GRID).odb BUMPS=$(IR_WORK)/$(IR_GRID).bumps.toml $(IR_RUN) \
	  -log $(IR_WORK)/logs/$(IR_GRID)_sources.log checks/ir_sources.tcl
	IR_DB=$(IR_WORK)/$(IR_GRID).odb IR_BUMPS=$(IR_WORK)/$(IR_GRID).bumps.toml \
	  IR_OUT=$(IR_WORK)/$(IR_GRID) IR_LABEL="variant $(IR_GRID) on $(IR_DB)" $(IR_ENV) $(IR_RUN) \
	  -log $(IR_WORK)/logs/$(IR_GRID)_estimate.log flow/ir_estimate.tcl
