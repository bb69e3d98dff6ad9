# Where the static drop comes from, read from the voltage and current files
# of an IR run (checks/ir_breakdown.py). Included by the Makefile.
#
#   make ir-breakdown IR_FILES=build/signoff/ir_final/ir
#     after `signoff run signoff/realgar_msu.toml --only power,ir --out
#     build/signoff/ir_final` on a final database, or on the estimator's
#     files (IR_EM=1 make ir-estimate, then IR_FILES=build/ir/estimate)
#   make ir-breakdown-fault IR_FILES=...
#     the script must fail on a copy of the VDD voltage file with one
#     voltage replaced by text, and on a missing current file

IR_FILES ?= build/signoff/ir_final/ir
IR_BREAKDOWN_OUT ?= build/ir/breakdown

.PHONY: ir-breakdown ir-breakdown-fault
ir-breakdown:
	python3 checks/ir_breakdown.py --dir $(IR_FILES)

ir-breakdown-fault:
	@mkdir -p $(IR_BREAKDOWN_OUT)/bad_value $(IR_BREAKDOWN_OUT)/missing
	awk -F, 'NR == 2 { $$NF = "not-a-number" } { print }' OFS=, $(IR_FILES)/VDD.voltage.csv \
	  > $(IR_BREAKDOWN_OUT)/bad_value/VDD.voltage.csv
	cp $(IR_FILES)/VDD.current.csv $(IR_BREAKDOWN_OUT)/bad_value/VDD.current.csv
	if python3 checks/ir_breakdown.py --dir $(IR_BREAKDOWN_OUT)/bad_value --net VDD \
	  > $(IR_BREAKDOWN_OUT)/bad_value.log; then \
	  echo "ir breakdown: the script passed a voltage that is not a number"; exit 1; fi
	grep "is not a number" $(IR_BREAKDOWN_OUT)/bad_value.log
	cp $(IR_FILES)/VDD.voltage.csv $(IR_BREAKDOWN_OUT)/missing/VDD.voltage.csv
	rm -f $(IR_BREAKDOWN_OUT)/missing/VDD.current.csv
	if python3 checks/ir_breakdown.py --dir $(IR_BREAKDOWN_OUT)/missing --net VDD \
	  > $(IR_BREAKDOWN_OUT)/missing.log; then \
	  echo "ir breakdown: the script passed a missing current file"; exit 1; fi
	grep "no file" $(IR_BREAKDOWN_OUT)/missing.log
	@echo "ir breakdown: the script failed on both faults, as it must"
