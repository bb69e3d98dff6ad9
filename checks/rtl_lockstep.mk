# Lockstep simulation of the RTL against the final netlist: random inputs
# from reset, each output of the RTL that is 0 or 1 compared with the
# netlist's in every cycle, data outputs while their valid is high
# (tb/rtl_lockstep_tb.sv, run by checks/rtl_lockstep.sh). The fault check
# plants an inverter in place of the output buffer of l2_spill_data[0] and
# must see the check fail on that bit. Included by the Makefile.

RTL_LOCKSTEP_SCRIPT = checks/rtl_lockstep.sh
RTL_LOCKSTEP_NETLIST ?= $(FLOW_BUILD)/6_final.v
RTL_LOCKSTEP_BUILD = build/rtl_lockstep
RTL_LOCKSTEP_FAULT_MESSAGE = ^rtl_lockstep_tb: difference: l2_spill_data\[0\] in cycle

.PHONY: check-rtl-lockstep check-rtl-lockstep-fault
check-rtl-lockstep:
	$(RTL_LOCKSTEP_SCRIPT) $(RTL_LOCKSTEP_BUILD)/final $(RTL_LOCKSTEP_NETLIST) $(RTL_FILES)

# One seed is enough for the fault: the check must fail, and its log must
# name the planted bit
check-rtl-lockstep-fault:
	mkdir -p $(RTL_LOCKSTEP_BUILD)
	! FAULT=spill_data_0 LOCKSTEP_SEEDS=1 $(RTL_LOCKSTEP_SCRIPT) $(RTL_LOCKSTEP_BUILD)/fault \
	  $(RTL_LOCKSTEP_NETLIST) $(RTL_FILES) | tee $(RTL_LOCKSTEP_BUILD)/fault.log
	grep -e 'rtl lockstep netlist: fault: ' $(RTL_LOCKSTEP_BUILD)/fault.log
	grep -e '$(RTL_LOCKSTEP_FAULT_MESSAGE)' $(RTL_LOCKSTEP_BUILD)/fault/run_1.log
