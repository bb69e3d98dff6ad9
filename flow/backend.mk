# Stages after placement: scan, clock trees, routing and the final views.
# Included by the Makefile, whose openroad_stage rule and stamps they use.

.PHONY: scan cts global_route route eco final
scan: $(FLOW_BUILD)/4_1_scan.odb
cts: $(FLOW_BUILD)/4_2_cts.odb
global_route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_5_eco.odb
final: $(FLOW_BUILD)/6_final.odb

# Worst paths of the final layout in every mode at both corners, one
# session each, with the extracted parasitics
final_timing = for sdc in $(MODE_SDCS); do for corner in slow fast; do \
  CORNERS=$$$$corner MODE_SDC=$$$$sdc $$(OPENROAD) \
    -log $(FLOW_BUILD)/logs/6_final_timing_$$$$(basename $$$$sdc .sdc)_$$$$corner.log \
    flow/final_timing.tcl; done; done

$(eval $(call openroad_stage,4_1_scan,$(FLOW_BUILD)/4_place.odb,scan))
$(eval $(call openroad_stage,4_2_cts_tree,$(FLOW_BUILD)/4_1_scan.odb,cts,flow/corners.tcl flow/clock_report.tcl))
$(eval $(call openroad_stage,4_2_cts,$(FLOW_BUILD)/4_2_cts_tree.odb,cts_repair,flow/corners.tcl flow/clock_report.tcl))
$(eval $(call openroad_stage,5_1_global_route,$(FLOW_BUILD)/4_2_cts.odb,global_route,flow/corners.tcl))

# The gate before routing (flow/placement_gate.tcl): the scan-stitched
# placement, with ideal clocks at the slow corner, must meet setup by the
# margin in the func and bist modes, or routing does not start. Release
# 1.0 lost 40 ps from placement to the final layout, the bar while no tree
# of the single trunk had been built. Since then trial trees of the trunk
# have measured the loss from placement to the repaired trees: 1.7 ps in
# g03 and 5.5 ps in g04 (runs/g03_clock_trees.txt,
# runs/g04_cts_global_route.txt). The margin is the larger loss plus 10 ps.
PLACEMENT_GATE_MARGIN ?= 15.5
GATE_MODES = func bist
$(FLOW_BUILD)/placement_gate.txt: $(FLOW_BUILD)/4_1_scan.odb flow/placement_gate.tcl $(CONSTRAINTS)
	rm -f $@.new
	for mode in $(GATE_MODES); do STAGE=4_1_scan MODE_SDC=$(GRADE_SDC_DIR)/$$mode.sdc \
	  GATE_MARGIN=$(PLACEMENT_GATE_MARGIN) GATE_REPORT=$@.new $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/placement_gate_$$mode.log flow/placement_gate.tcl; done
	mv $@.new $@
$(FLOW_BUILD)/5_1_global_route.stamp: $(FLOW_BUILD)/placement_gate.txt
.PHONY: placement-gate
placement-gate: $(FLOW_BUILD)/placement_gate.txt
$(eval $(call openroad_stage,5_route,$(FLOW_BUILD)/5_1_global_route.odb,route,flow/corners.tcl))
$(eval $(call openroad_stage,5_2_eco,$(FLOW_BUILD)/5_route.odb,eco,flow/eco_round.tcl flow/eco_route.tcl flow/corners.tcl flow/extract.tcl))
$(eval $(call openroad_stage,5_3_eco,$(FLOW_BUILD)/5_2_eco.odb,eco_second,flow/eco_round.tcl flow/eco_route.tcl flow/corners.tcl flow/extract.tcl))
$(eval $(call openroad_stage,5_4_eco,$(FLOW_BUILD)/5_3_eco.odb,eco_third,flow/eco_round.tcl flow/eco_route.tcl flow/corners.tcl flow/extract.tcl))
$(eval $(call openroad_stage,5_5_eco,$(FLOW_BUILD)/5_4_eco.odb,eco_fourth,flow/eco_round.tcl flow/eco_route.tcl flow/corners.tcl flow/extract.tcl))
$(eval $(call openroad_stage,6_final,$(FLOW_BUILD)/5_5_eco.odb,finish,\
  flow/corners.tcl flow/clock_report.tcl flow/final_timing.tcl,$(call final_timing)))

# Clock insertion delay of the final layout by kind of sink, one session
# per corner (build/flow/reports/final_skew_slow.txt and _fast.txt)
.PHONY: final-skew
final-skew: $(FLOW_BUILD)/6_final.odb
	for corner in slow fast; do CORNERS=$$corner $(OPENROAD) \
	  -log $(FLOW_BUILD)/logs/final_skew_$$corner.log flow/final_skew.tcl; done
