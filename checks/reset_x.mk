# Four-state reset check: tb/reset_x_tb.sv starts realgar_msu with every
# register unknown, applies each reset alone and both together, and fails if
# a valid, ready or response output is then unknown (checks/reset_x.sh runs
# it). The fault check plants a missing reset in a copy of the RTL and must
# see the check fail for it. Included by the Makefile.

RESET_X_SCRIPT = checks/reset_x.sh
RESET_X_BUILD = build/reset_x
RESET_X_DESIGN = $(RESET_X_BUILD)/design
RESET_X_FAULT = $(RESET_X_BUILD)/fault

# Planted fault: the completion valid register of msu_cmd keeps its value
# in reset, so cmd_done_valid stays unknown after the reset from power-up
RESET_X_FAULT_FILE = msu_cmd.v
RESET_X_FAULT_FROM = done_valid_q <= 1'b0;
RESET_X_FAULT_TO = done_valid_q <= done_valid_q;
RESET_X_FAULT_MESSAGE = ^reset_x_tb: case 1: cmd_done_valid is unknown
RESET_X_FAULT_SOURCE = $(filter %/$(RESET_X_FAULT_FILE),$(RTL_FILES))
RESET_X_FAULT_RTL = $(addprefix $(RESET_X_FAULT)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: check-reset-x check-reset-x-fault
check-reset-x:
	$(RESET_X_SCRIPT) $(RESET_X_DESIGN) $(RTL_FILES)

# The fault must change exactly one line, the check must fail, and its log
# must name the output that the fault leaves unknown
check-reset-x-fault:
	rm -rf $(RESET_X_FAULT)
	mkdir -p $(RESET_X_FAULT)/rtl
	cp $(RTL_FILES) $(RESET_X_FAULT)/rtl/
	test "$$(grep -c -F "$(RESET_X_FAULT_FROM)" $(RESET_X_FAULT)/rtl/$(RESET_X_FAULT_FILE))" = 1
	sed -i "s/$(RESET_X_FAULT_FROM)/$(RESET_X_FAULT_TO)/" $(RESET_X_FAULT)/rtl/$(RESET_X_FAULT_FILE)
	test "$$(diff $(RESET_X_FAULT_SOURCE) $(RESET_X_FAULT)/rtl/$(RESET_X_FAULT_FILE) | grep -c '^>')" = 1
	! $(RESET_X_SCRIPT) $(RESET_X_FAULT) $(RESET_X_FAULT_RTL) | tee $(RESET_X_FAULT)/check.log
	grep -e '$(RESET_X_FAULT_MESSAGE)' $(RESET_X_FAULT)/simulation.log
