# IR drop estimates of the power grid (flow/ir_estimate.tcl), a design
# estimator, not sign-off. Included by the Makefile.
#
#   make ir-estimate IR_DB=path/to/4_place.odb
#     the grid as it is in IR_DB, with the sign-off's feed points
#   make ir-variant-NAME IR_DB=path/to/4_place.odb
#     a copy of IR_DB with its grid rebuilt as the variant NAME of
#     flow/pdn_grid.tcl, its own feed points made by flow/bumps.tcl and
#     checked by checks/ir_sources.tcl, the estimate, and a global route
#     for the routing resources the grid leaves (flow/ir_route_cost.tcl)
#   make -j2 ir-variants IR_DB=...
#     every variant of IR_VARIANTS, then build/ir/variants.txt with one
#     line each
#
# IR_POWER names the per-instance power file of a sign-off power run, in
# place of OpenSTA at IR_ACTIVITY. Two threads per session.

IR_DB ?= $(FLOW_BUILD)/4_place.odb
IR_WORK ?= build/ir
IR_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2
IR_ENV = $(if $(IR_POWER),IR_POWER=$(IR_POWER)) $(if $(IR_ACTIVITY),IR_ACTIVITY=$(IR_ACTIVITY))
IR_VARIANTS ?= present r12 m7_all m7_all_mesh_2um m6_wide_mesh_2um m7_double sram_dense ptr_dense \
  ptr_dense_m7_double ptr_dense_mesh_44_m6_wide mesh_44 ptr_dense_mesh_44_m7_half chosen ptr_m6_0288

.PHONY: ir-estimate ir-variants
ir-estimate:
	@mkdir -p $(IR_WORK)/logs
	IR_DB=$(IR_DB) IR_OUT=$(IR_WORK)/estimate $(IR_ENV) $(IR_RUN) \
	  -log $(IR_WORK)/logs/estimate.log flow/ir_estimate.tcl

ir-variant-%:
	@mkdir -p $(IR_WORK)/logs
	IR_DB=$(IR_DB) IR_GRID=$* IR_GRID_DB=$(IR_WORK)/$*.odb $(IR_RUN) \
	  -log $(IR_WORK)/logs/$*_grid.log flow/ir_grid.tcl
	ODB=$(IR_WORK)/$*.odb BUMPS=$(IR_WORK)/$*.bumps.toml $(IR_RUN) \
	  -log $(IR_WORK)/logs/$*_bumps.log flow/bumps.tcl
	ODB=$(IR_WORK)/$*.odb BUMPS=$(IR_WORK)/$*.bumps.toml $(IR_RUN) \
	  -log $(IR_WORK)/logs/$*_sources.log checks/ir_sources.tcl
	IR_DB=$(IR_WORK)/$*.odb IR_BUMPS=$(IR_WORK)/$*.bumps.toml \
	  IR_OUT=$(IR_WORK)/$* IR_LABEL="variant $* on $(IR_DB)" $(IR_ENV) $(IR_RUN) \
	  -log $(IR_WORK)/logs/$*_estimate.log flow/ir_estimate.tcl
	IR_DB=$(IR_WORK)/$*.odb IR_REPORT=$(IR_WORK)/$*/congestion.rpt FLOW_BUILD=$(FLOW_BUILD) $(IR_RUN) \
	  -log $(IR_WORK)/logs/$*_route.log flow/ir_route_cost.tcl

# One line per variant: worst drop of each rail and where, and the routing
# resources of M5 to M7 after the grid, from the logs of the runs above
ir-variants: $(addprefix ir-variant-,$(IR_VARIANTS))
	python3 flow/ir_table.py --work $(IR_WORK) --db $(IR_DB) $(IR_VARIANTS) > $(IR_WORK)/variants.txt.new
	mv $(IR_WORK)/variants.txt.new $(IR_WORK)/variants.txt
	cat $(IR_WORK)/variants.txt
