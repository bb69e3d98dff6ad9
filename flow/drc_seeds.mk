# Sign-off's drc check on other draws of the die's windows. The full
# sign-off run draws 65 of the 324 windows; each seed here draws others,
# in a run of its own (signoff run --only drc --seed N) with its own
# folder, and flow/drc_windows.py counts the windows that the draws cover
# together with the full run's. The layout is the same for both grades, so
# the 1.0 GHz configuration serves.
#
#   make -j 2 drc-seeds DRC_SEEDS="1 2 3"
#
# Each seed's verdict is the last line of build/signoff/drc_seed_N.txt;
# the coverage is in build/signoff/drc_windows.txt. The target fails if
# any seed's run fails.

DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_SEED_CONFIG = signoff/realgar_msu.toml
DRC_SEED_CORES ?= 4
DRC_FULL_RUN = build/signoff/realgar_msu/drc

build/signoff/drc_seed_%.txt: $(FLOW_BUILD)/6_final.odb
	@mkdir -p build/signoff
	signoff run $(DRC_SEED_CONFIG) --only drc --seed $* -j $(DRC_SEED_CORES) \
	  --out build/signoff/drc_seed_$* > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: drc-seeds
drc-seeds: $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed_$(seed).txt)
	$(PYTHON_EXE) flow/drc_windows.py 18 $(DRC_FULL_RUN) \
	  $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed_$(seed)/drc) > build/signoff/drc_windows.txt
	cat build/signoff/drc_windows.txt
	@for seed in $(DRC_SEEDS); do echo "seed $$seed: $$(tail -1 build/signoff/drc_seed_$$seed.txt)"; done
