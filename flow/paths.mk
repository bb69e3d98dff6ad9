# Worst path of each path group, setup and hold, in every mode at both
# corners on the final database with its extracted parasitics: one
# OpenROAD session per mode and corner (flow/worst_paths.tcl), then a
# summary table with one line per group, mode, corner and check.
# PATHS_DB and PATHS_SPEF name another run's files, for example
#   make worst-paths PATHS_DB=/path/to/6_final.odb PATHS_SPEF=/path/to/6_final.spef
# and paths-excerpt writes runs/$(PATHS_RUN)_paths.txt from the reports.

PATHS_DB ?= $(FLOW_BUILD)/6_final.odb
PATHS_SPEF ?= $(PATHS_DB:.odb=.spef)
PATHS_REPORTS ?= build/reports
PATHS_LOGS ?= build/logs
PATHS_THREADS ?= 2
PATHS_CORNERS = slow fast
PATHS_MODES = $(basename $(notdir $(MODE_SDCS)))
PATHS_FILES = $(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS),\
  $(PATHS_REPORTS)/worst_paths_$(mode)_$(corner).txt))
PATHS_SUMMARY = $(PATHS_REPORTS)/worst_paths_summary.txt

.PHONY: worst-paths paths-excerpt
worst-paths: $(PATHS_SUMMARY)

# The final stage writes the SPEF with the database
$(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb ;

# One session: $(1) mode, $(2) corner, $(3) the mode's constraints. The
# sessions run every time, since the database they read may come from
# another run. Sequential with 2 threads each, or two at a time with
# make -j2 worst-paths PATHS_THREADS=1.
define worst_paths_session
$(PATHS_REPORTS)/worst_paths_$(1)_$(2).txt: $(PATHS_DB) $(PATHS_SPEF) flow/worst_paths.tcl flow/corners.tcl $(CONSTRAINTS) FORCE
	@mkdir -p $(PATHS_REPORTS) $(PATHS_LOGS)
	rm -f $$@
	FLOW_BUILD=$(FLOW_BUILD) CORNERS=$(2) MODE_SDC=$(3) \
	  PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF) PATHS_REPORT=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(PATHS_THREADS) -log $(PATHS_LOGS)/worst_paths_$(1)_$(2).log \
	  flow/worst_paths.tcl
endef
$(foreach sdc,$(MODE_SDCS),$(foreach corner,$(PATHS_CORNERS),\
  $(eval $(call worst_paths_session,$(basename $(notdir $(sdc))),$(corner),$(sdc)))))

# The summary lines of every report, after checking that each report is
# complete: as many summary lines as its last line counts
$(PATHS_SUMMARY): $(PATHS_FILES) FORCE
	rm -f $@
	for file in $(PATHS_FILES); do \
	  count=$$(grep -c '^summary ' $$file || true); \
	  if ! grep -qx "end of report: $$count summary lines" $$file || [ "$$count" = 0 ]; then \
	    echo "$$file is incomplete: $$count summary lines, and its last line does not count them"; \
	    exit 1; \
	  fi; \
	done
	{ echo "Worst path of each group, slack in ps (setup: max, hold: min)"; \
	  echo "database $(PATHS_DB)"; \
	  echo "parasitics $(PATHS_SPEF)"; \
	  echo; \
	  printf '%-11s %-5s %-6s %-5s %9s %s %s\n' group mode corner check slack startpoint endpoint; \
	  grep -h '^summary ' $(PATHS_FILES) | cut -c9-; } > $@.new
	mv $@.new $@
	cat $@

# Reads the reports that worst-paths wrote; runs no session
paths-excerpt:
	test -n "$(PATHS_RUN)" || { echo "name the run: make paths-excerpt PATHS_RUN=rNN"; exit 1; }
	python3 flow/paths_excerpt.py --run $(PATHS_RUN) --reports $(PATHS_REPORTS) \
	  --output runs/$(PATHS_RUN)_paths.txt
