# THE PROJECT'S SCRIPTS ON A LAYOUT WITH SPARE CELLS
# The grade's checks and floorplan check on ECO 3's layout, with its spare
# list. ECO 4's layout runs the same targets with its own folder and list.
# The hold buffers and chains are the layout's own where it writes them, or
# else those of the grade, which ECO 3 does not change.
SPARES_LAYOUT ?= build/psrx_1g_spares
SPARES_LIST ?= $(SPARES_LAYOUT)/spares.tsv
SPARES_CHECKS ?= build/checks_1g_spares
SPARES_BASE ?= $(G1)
SPARES_RTL ?= $(ECO_RTL)
SPARES_SYNTH_NETLIST ?= $(SPARES_BASE)/1_synth.v
SPARES_CHAINS ?= $(firstword $(wildcard $(SPARES_LAYOUT)/scan_chains.txt) $(SPARES_BASE)/scan_chains.txt)
SPARES_HOLD_BUFFERS ?= $(firstword $(wildcard $(SPARES_LAYOUT)/hold_buffers.txt) $(SPARES_BASE)/hold_buffers.txt)
SPARES_ROW ?= check_floorplan_1g_spares
SPARES_FAULTS = $(SPARES_CHECKS)/faults

SPARES_CHECK_VARS = BUILD_DIR=$(SPARES_LAYOUT) CHECKS=$(SPARES_CHECKS) RTL_FILES="$(SPARES_RTL)" SDC_FUNC=$(G1_SDC_FUNC) \
  PART_SETTINGS=$(G1_SETTINGS) HOLD_CLASS_LIMITS="$(G1_HOLD_LIMITS)" SYNTH_NETLIST=$(SPARES_SYNTH_NETLIST) \
  HOLD_BUFFER_LIST=$(SPARES_HOLD_BUFFERS) SCAN_CHAINS=$(SPARES_CHAINS)

.PHONY: psrx_1g_spares_checks psrx_1g_spares_check_floorplan psrx_1g_spares_selftest

# No layout is a prerequisite, so that these targets never rebuild one; a
# missing database or list fails the scripts instead.
psrx_1g_spares_checks:
	$(MAKE) --no-print-directory -k $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_LIST) checks

psrx_1g_spares_check_floorplan:
	$(G1_FLOORPLAN_CHECK) --def $(SPARES_LAYOUT)/9_final.def --final --row $(SPARES_ROW) --spares $(SPARES_LIST)

# SELFTEST
# Bad lists made from the good one: one spare flop left off, one that also
# names a flop of chain 0, one that also names a hold buffer, an empty one
# and a missing one. Each must fail the scripts named below with its reason.
psrx_1g_spares_selftest:
	rm -rf $(SPARES_FAULTS)
	mkdir -p $(SPARES_FAULTS)
	test -s $(SPARES_LIST)

	awk -F'\t' '!done && $$2 ~ /^SDFH/ { print $$1 > "$(SPARES_FAULTS)/left_off.txt"; done = 1; next } { print }' \
	  $(SPARES_LIST) > $(SPARES_FAULTS)/left_off.tsv
	test -s $(SPARES_FAULTS)/left_off.txt
	! $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_FAULTS)/left_off.tsv \
	  SCAN_DESCRIPTION=$(SPARES_FAULTS)/left_off.scandef scan_description > /dev/null
	grep -q "^FAIL 1 scan flops are on no chain, first $$(cat $(SPARES_FAULTS)/left_off.txt)$$" \
	  $(SPARES_FAULTS)/left_off.scandef.txt
	grep -q "^FAIL SDFH flop $$(cat $(SPARES_FAULTS)/left_off.txt) is not listed but has SI tied or open" \
	  $(SPARES_FAULTS)/left_off.scandef.txt

	flop=$$(awk 'NR > 1 && /^  [^\\]*$$/ { print $$1; exit }' $(SPARES_CHAINS)); \
	  awk -v flop="$$flop" '$$1 == "-" && $$2 == flop { print $$2 "\t" $$3; exit }' $(SPARES_LAYOUT)/9_final.def \
	  > $(SPARES_FAULTS)/chain_flop.txt
	cut -f2 $(SPARES_FAULTS)/chain_flop.txt | grep -q "^SDFH"
	{ cat $(SPARES_LIST); awk '{ print $$1 "\t" $$2 "\t0\t0\tfault\tgrid\tnone\t0" }' $(SPARES_FAULTS)/chain_flop.txt; } \
	  > $(SPARES_FAULTS)/chain_flop.tsv
	! $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_FAULTS)/chain_flop.tsv \
	  SCAN_DESCRIPTION=$(SPARES_FAULTS)/chain_flop.scandef scan_description > /dev/null
	grep -q "^FAIL listed spare $$(cut -f1 $(SPARES_FAULTS)/chain_flop.txt) is on chain 0$$" \
	  $(SPARES_FAULTS)/chain_flop.scandef.txt
	! $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_FAULTS)/chain_flop.tsv \
	  CHECKS=$(SPARES_FAULTS)/chain_flop CHECK_CORNERS=FF clock_report > /dev/null
	grep -q "^FAIL listed spare $$(cut -f1 $(SPARES_FAULTS)/chain_flop.txt) has CLK on the clock net" \
	  $(SPARES_FAULTS)/chain_flop/clock.txt
	! $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_FAULTS)/chain_flop.tsv \
	  CHECKS=$(SPARES_FAULTS)/chain_flop vt_report > /dev/null
	grep -q "^FAIL listed spare $$(cut -f1 $(SPARES_FAULTS)/chain_flop.txt) has [A-Z]* on .*, which no tie cell drives" \
	  $(SPARES_FAULTS)/chain_flop/vt_report.txt
	! $(G1_FLOORPLAN_CHECK) --def $(SPARES_LAYOUT)/9_final.def --final --row $(SPARES_ROW) \
	  --spares $(SPARES_FAULTS)/chain_flop.tsv > $(SPARES_FAULTS)/chain_flop/floorplan.log
	grep -q "^FAIL spares_off_chains: .*$$(cut -f1 $(SPARES_FAULTS)/chain_flop.txt)" $(SPARES_FAULTS)/chain_flop/floorplan.log

	buffer=$$(head -1 $(SPARES_HOLD_BUFFERS)); \
	  awk -v buffer="$$buffer" '$$1 == "-" && $$2 == buffer { print $$2 "\t" $$3; exit }' $(SPARES_LAYOUT)/9_final.def \
	  > $(SPARES_FAULTS)/hold_buffer.txt
	test -s $(SPARES_FAULTS)/hold_buffer.txt
	{ cat $(SPARES_LIST); awk '{ print $$1 "\t" $$2 "\t0\t0\tfault\tgrid\tnone\t0" }' $(SPARES_FAULTS)/hold_buffer.txt; } \
	  > $(SPARES_FAULTS)/hold_buffer.tsv
	! $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_FAULTS)/hold_buffer.tsv \
	  CHECKS=$(SPARES_FAULTS)/hold_buffer hold_report > /dev/null
	grep -q "^FAIL listed spare $$(cut -f1 $(SPARES_FAULTS)/hold_buffer.txt) is on the hold buffer list$$" \
	  $(SPARES_FAULTS)/hold_buffer/hold_report.txt

	grep "^#" $(SPARES_LIST) > $(SPARES_FAULTS)/empty.tsv
	! $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) CHECK_SPARES=$(SPARES_FAULTS)/empty.tsv \
	  CHECKS=$(SPARES_FAULTS)/empty vt_report > $(SPARES_FAULTS)/empty.log
	grep -q "^FAIL vt: cannot read spare list .* names no instance" $(SPARES_FAULTS)/empty.log
	! $(G1_FLOORPLAN_CHECK) --def $(SPARES_LAYOUT)/9_final.def --final --row $(SPARES_ROW) \
	  --spares $(SPARES_FAULTS)/no_such.tsv > $(SPARES_FAULTS)/missing.log
	grep -q "^FAIL spare_list: cannot read the spare list" $(SPARES_FAULTS)/missing.log
	@echo "the scripts fail on all five bad spare lists, as they must"
