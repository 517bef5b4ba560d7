# SIGN-OFF SCRIPTS OF THE PROJECT
# Each reads the newest checkpoint of the flow unless told otherwise, and
# each has a selftest that feeds it a bad input and expects it to fail.

CHECKS := build/checks
CHECK_DB ?= $(shell ls -v $(B)/[0-9]*_*.odb 2>/dev/null | tail -1)
CHECK_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_SPEF ?= $(wildcard $(CHECK_DB:.odb=.spef))
HOLD_BUFFER_LIST ?= $(B)/hold_buffers.txt

.PHONY: checks hold_report hold_report_selftest checks_selftest

checks: hold_report

checks_selftest: hold_report_selftest

# HOLD
hold_report:
	mkdir -p $(CHECKS)/hold
	python3 scripts/hold_report.py --run "$(PNR_RUN)" --database "$(CHECK_DB)" --spef "$(CHECK_SPEF)" \
	  --hold-list "$(wildcard $(HOLD_BUFFER_LIST))" --out $(CHECKS)/hold --summary $(CHECKS)/hold_report.txt

# Fails once on a list that calls every standard cell of a fifth of the die
# a hold buffer, and once on a report cut short.
hold_report_selftest:
	mkdir -p $(CHECKS)/faults/hold
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && $$3 !~ /^(fakeram|TAPCELL|FILLER|DECAP)/ && NR % 5 == 0 { print $$2 }' \
	  $(CHECK_DEF) > $(CHECKS)/faults/hold/hold_buffers.txt
	! python3 scripts/hold_report.py --run "$(PNR_RUN)" --database "$(CHECK_DB)" --spef "$(CHECK_SPEF)" \
	  --hold-list $(CHECKS)/faults/hold/hold_buffers.txt --out $(CHECKS)/faults/hold \
	  --summary $(CHECKS)/faults/hold/listed.txt > /dev/null
	grep -q "^FAIL hold buffers take" $(CHECKS)/faults/hold/listed.txt
	head -3 $(CHECKS)/faults/hold/func_SS.rpt > $(CHECKS)/faults/hold/cut.rpt
	mv $(CHECKS)/faults/hold/cut.rpt $(CHECKS)/faults/hold/func_SS.rpt
	! python3 scripts/hold_report.py --out $(CHECKS)/faults/hold --summary $(CHECKS)/faults/hold/cut.txt > /dev/null
	grep -q "^FAIL cannot read .*func_SS.rpt: no end_of_figures" $(CHECKS)/faults/hold/cut.txt
	@echo "hold_report fails on both bad inputs, as it must"
