# Own check of the Liberty timing models: each corner's model against the
# flat timing of the same database and parasitics at that corner, and
# against the port budgets (checks/model_vs_flat.py), and its planted
# fault. Included by the Makefile after flow/views.mk, whose VIEWS_DIR,
# VIEWS_DB and view files it uses.

MODELS_CHECK_DIR = $(VIEWS_DIR)/checks
# Largest difference between a model's arc and the flat one, in ps: setup
# and hold, and clock to output, whose tables leave out the block's wire
# from the output buffer to the pin (checks/model_vs_flat.py)
MODELS_TOLERANCE ?= 2.0
MODELS_C2O_TOLERANCE ?= 6.0
MODELS_CONFIG ?= signoff/realgar_msu.toml
MODELS_THREADS ?= 2

.PHONY: check-models check-models-fault

# Flat timing of every port at one corner: $(1) the library's code, $(2)
# the corner. One OpenROAD session each.
define models_flat
$(MODELS_CHECK_DIR)/port_timing_$(1).txt: $(VIEWS_DIR)/source.stamp $(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef \
  checks/port_timing.tcl flow/corners.tcl $(CONSTRAINTS)
	@mkdir -p $(MODELS_CHECK_DIR)
	rm -f $$@
	FLOW_BUILD=$(FLOW_BUILD) FUNC_SDC=$(FUNC_SDC) CORNERS=$(2) PORT_DB=$(VIEWS_DB) \
	  PORT_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef PORT_REPORT=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(MODELS_THREADS) -log $(MODELS_CHECK_DIR)/port_timing_$(1).log \
	  checks/port_timing.tcl
endef
$(eval $(call models_flat,ss,slow))
$(eval $(call models_flat,ff,fast))

# Both corners are checked before the target fails, so that one run shows
# every problem
check-models: $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.lib \
  $(MODELS_CHECK_DIR)/port_timing_ss.txt $(MODELS_CHECK_DIR)/port_timing_ff.txt checks/model_vs_flat.py
	status=0; \
	for pair in ss:slow ff:fast; do \
	  code=$${pair%%:*}; corner=$${pair##*:}; \
	  python3 checks/model_vs_flat.py --model $(VIEWS_DIR)/$(VIEWS_DESIGN)_$$code.lib \
	    --flat $(MODELS_CHECK_DIR)/port_timing_$$code.txt --corner $$corner \
	    --config $(MODELS_CONFIG) --tolerance $(MODELS_TOLERANCE) --c2o-tolerance $(MODELS_C2O_TOLERANCE) \
	    | tee $(MODELS_CHECK_DIR)/models_$$code.txt || status=1; \
	done; \
	exit $$status

# The check must fail on a copy of the SS model with one setup arc 20 ps
# later than the flat timing, and name that arc
check-models-fault: $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib $(MODELS_CHECK_DIR)/port_timing_ss.txt
	@mkdir -p $(VIEWS_DIR)/faults
	python3 checks/faults/shift_liberty_arc.py --model $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib \
	  --out $(VIEWS_DIR)/faults/$(VIEWS_DESIGN)_ss_shifted.lib --shift 20 \
	  | tee $(VIEWS_DIR)/faults/model_arc_shifted.txt
	if python3 checks/model_vs_flat.py --model $(VIEWS_DIR)/faults/$(VIEWS_DESIGN)_ss_shifted.lib \
	  --flat $(MODELS_CHECK_DIR)/port_timing_ss.txt --corner slow --config $(MODELS_CONFIG) \
	  --tolerance $(MODELS_TOLERANCE) --c2o-tolerance $(MODELS_C2O_TOLERANCE) > $(VIEWS_DIR)/faults/model_arc_shifted.log; then \
	  echo "models: the check passed a model with an arc shifted by 20 ps"; exit 1; fi
	grep "be_req_valid: setup clk rising rise is .* ps flat (+20.0 ps" $(VIEWS_DIR)/faults/model_arc_shifted.log
	@echo "models: the check failed on the shifted arc, as it must"
