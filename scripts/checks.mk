# SIGN-OFF SCRIPTS OF THE PROJECT
# Each reads the newest checkpoint of the flow unless told otherwise, and
# each has a selftest that feeds it a bad input and expects it to fail.

CHECKS := build/checks
CHECK_DB ?= $(shell ls -v $(B)/[0-9]*_*.odb 2>/dev/null | tail -1)
CHECK_DEF ?= $(CHECK_DB:.odb=.def)
CHECK_SPEF ?= $(wildcard $(CHECK_DB:.odb=.spef))
CHECK_NETLIST ?= $(shell ls -v $(B)/[0-9]*_*.v 2>/dev/null | grep -v 1_synth | tail -1)
HOLD_BUFFER_LIST ?= $(B)/hold_buffers.txt
SCAN_CHAINS ?= $(B)/scan_chains.txt
PLACED_DB := $(B)/5_place.odb
CHECK_CORNERS := SS TT FF
HOLD_CLASS_LIMITS ?=
SYNTH_NETLIST ?= $(B)/1_synth.v
# Spare cells of a layout with spares, which the checks leave out of every
# class and hold to their ties; none by default.
CHECK_SPARES ?=

.PHONY: checks checks_selftest hold_report hold_report_selftest clock_report clock_report_selftest \
	vt_report vt_report_selftest reset_sim reset_sim_rtl reset_sim_netlist reset_sim_selftest \
	scan_description scan_description_selftest scan_shift scan_shift_selftest cfg_clk_out_report cfg_clk_out_report_selftest cells_by_unit cells_by_unit_selftest

checks: hold_report clock_report vt_report reset_sim scan_description scan_shift

checks_selftest: hold_report_selftest clock_report_selftest vt_report_selftest reset_sim_selftest \
	scan_description_selftest scan_shift_selftest

# HOLD
hold_report:
	mkdir -p $(CHECKS)/hold
	python3 scripts/hold_report.py --run "$(PNR_RUN)" --database "$(CHECK_DB)" --spef "$(CHECK_SPEF)" \
	  --hold-list "$(wildcard $(HOLD_BUFFER_LIST))" --out $(CHECKS)/hold --summary $(CHECKS)/hold_report.txt \
	  --classes $(CHECKS)/hold_classes.txt $(foreach limit,$(HOLD_CLASS_LIMITS),--class-limit $(limit)) \
	  $(if $(CHECK_SPARES),--spares "$(CHECK_SPARES)")

# Fails once on a list that calls every standard cell of a fifth of the die
# a hold buffer, and on copies of that run's reports: one without its class
# of SRAM macro pins, one set in which a buffer has lost its line, so that
# the classes no longer add up to the list, one in which the scan steps
# within one clock tree have lost an endpoint, so that the classes no longer
# add up to the session's endpoints, one with a limit of one buffer on the
# scan steps within one clock tree, and one report cut short.
hold_report_selftest:
	mkdir -p $(CHECKS)/faults/hold
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && $$3 !~ /^(fakeram|TAPCELL|FILLER|DECAP)/ && NR % 5 == 0 { print $$2 }' \
	  $(CHECK_DEF) > $(CHECKS)/faults/hold/hold_buffers.txt
	! python3 scripts/hold_report.py --run "$(PNR_RUN)" --database "$(CHECK_DB)" --spef "$(CHECK_SPEF)" \
	  --hold-list $(CHECKS)/faults/hold/hold_buffers.txt --out $(CHECKS)/faults/hold \
	  --summary $(CHECKS)/faults/hold/listed.txt > /dev/null
	grep -q "^FAIL hold buffers take" $(CHECKS)/faults/hold/listed.txt
	rm -rf $(CHECKS)/faults/hold_classes
	mkdir -p $(CHECKS)/faults/hold_classes
	cp $(CHECKS)/faults/hold/*.rpt $(CHECKS)/faults/hold_classes/
	sed -i '/^class macro /d' $(CHECKS)/faults/hold_classes/shift_TT.rpt
	! python3 scripts/hold_report.py --out $(CHECKS)/faults/hold_classes \
	  --summary $(CHECKS)/faults/hold_classes/missing.txt > /dev/null
	grep -q "^FAIL cannot read .*shift_TT.rpt: lacks class macro" $(CHECKS)/faults/hold_classes/missing.txt
	cp $(CHECKS)/faults/hold/shift_TT.rpt $(CHECKS)/faults/hold_classes/
	buffer=$$(awk '/^buffer / { print $$2; exit }' $(CHECKS)/faults/hold_classes/func_SS.rpt); \
	  test -n "$$buffer" && sed -i "/^buffer $$buffer /d" $(CHECKS)/faults/hold_classes/*.rpt
	! python3 scripts/hold_report.py --out $(CHECKS)/faults/hold_classes \
	  --summary $(CHECKS)/faults/hold_classes/short.txt > /dev/null
	grep -q "^FAIL hold buffers by class add up to [0-9]* cells and .* not [0-9]* and" $(CHECKS)/faults/hold_classes/short.txt
	cp $(CHECKS)/faults/hold/*.rpt $(CHECKS)/faults/hold_classes/
	awk '/^class scan_same_tree endpoints [1-9]/ { $$4 = $$4 - 1 } { print }' $(CHECKS)/faults/hold/func_FF.rpt \
	  > $(CHECKS)/faults/hold_classes/func_FF.rpt
	! python3 scripts/hold_report.py --out $(CHECKS)/faults/hold_classes \
	  --summary $(CHECKS)/faults/hold_classes/uncounted.txt > /dev/null
	grep -q "^FAIL the path classes of .*func_FF.rpt hold [0-9]* endpoints, not [0-9]*$$" \
	  $(CHECKS)/faults/hold_classes/uncounted.txt
	cp $(CHECKS)/faults/hold/*.rpt $(CHECKS)/faults/hold_classes/
	! python3 scripts/hold_report.py --out $(CHECKS)/faults/hold_classes --class-limit scan_same_tree=1 \
	  --summary $(CHECKS)/faults/hold_classes/limited.txt > /dev/null
	grep -q "^FAIL the class scan steps within one clock tree holds [0-9]* hold buffers, above its limit of 1$$" \
	  $(CHECKS)/faults/hold_classes/limited.txt
	head -3 $(CHECKS)/faults/hold/func_SS.rpt > $(CHECKS)/faults/hold/cut.rpt
	mv $(CHECKS)/faults/hold/cut.rpt $(CHECKS)/faults/hold/func_SS.rpt
	! python3 scripts/hold_report.py --out $(CHECKS)/faults/hold --summary $(CHECKS)/faults/hold/cut.txt > /dev/null
	grep -q "^FAIL cannot read .*func_SS.rpt: no end_of_figures" $(CHECKS)/faults/hold/cut.txt
	@echo "hold_report fails on all six bad inputs, as it must"

# CLOCK TREES
# One session a mode and corner; every report is written before the verdict.
define clock_sessions
	mkdir -p $(2)
	status=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  test -f "$(1)" || { echo "FAIL clock: database $(1) is missing" > $(2)/$${mode}_$${corner}.rpt; status=1; continue; }; \
	  CORNER=$$corner MODE=$$mode DATABASE=$(1) SPEF="$(3)" REPORT=$(2)/$${mode}_$${corner}.rpt SPARE_LIST="$(CHECK_SPARES)" \
	    $(PNR_RUN) -log $(2)/$${mode}_$${corner}.log scripts/clock_report.tcl > /dev/null || status=1; \
	  grep -q "^CLOCK PASS" $(2)/$${mode}_$${corner}.rpt || status=1; \
	done; done; \
	cat $(2)/*.rpt > $(2).txt; \
	if [ $$status = 0 ]; then echo "CLOCK PASS" >> $(2).txt; else echo "CLOCK FAIL" >> $(2).txt; fi; \
	grep -E "^(FAIL|CLOCK|excluded)" $(2).txt | sort | uniq -c; exit $$status
endef

clock_report:
	$(call clock_sessions,$(CHECK_DB),$(CHECKS)/clock,$(CHECK_SPEF))

# Fails on the placed database, which has no tree, and on a missing one. At
# the FF corner alone, it also fails on a copy of the database whose divider
# has another name, so that the excluded sink is missing and the generated
# clocks' source is not listed, and on an exclusion pattern that takes in
# divider_hold, a data register of core_clk.
clock_report_selftest:
	! $(MAKE) --no-print-directory CHECK_DB=$(PLACED_DB) CHECK_SPEF= CHECKS=$(CHECKS)/faults clock_report > /dev/null
	grep -q "^FAIL no clock tree in the database" $(CHECKS)/faults/clock.txt
	! $(MAKE) --no-print-directory CHECK_DB=$(CHECKS)/faults/no_such.odb CHECK_SPEF= CHECKS=$(CHECKS)/faults clock_report > /dev/null
	grep -q "^FAIL clock: database .* is missing" $(CHECKS)/faults/clock.txt
	mkdir -p $(CHECKS)/faults/renamed
	printf '%s\n' 'read_db $(CHECK_DB)' \
	  'set divider [[ord::get_db_block] findInst {u_clock_reset.divider$$_DFF_P_}]' \
	  '$$divider rename u_clock_reset.cfg_divider' \
	  'write_db $(CHECKS)/faults/renamed/renamed.odb' > $(CHECKS)/faults/renamed/rename.tcl
	$(PNR_RUN) -log $(CHECKS)/faults/renamed/rename.log $(CHECKS)/faults/renamed/rename.tcl > /dev/null
	! $(MAKE) --no-print-directory CHECK_DB=$(CHECKS)/faults/renamed/renamed.odb CHECK_SPEF= CHECK_CORNERS=FF \
	  CHECKS=$(CHECKS)/faults/renamed clock_report > /dev/null
	grep -q "^FAIL excluded sink u_clock_reset.divider\$$_DFF_P_ is not a register of the database" \
	  $(CHECKS)/faults/renamed/clock.txt
	grep -q "^FAIL u_clock_reset.cfg_divider is the source of cfg_clk, cfg_clk_out but is not a listed excluded sink" \
	  $(CHECKS)/faults/renamed/clock.txt
	rm $(CHECKS)/faults/renamed/renamed.odb
	! CLOCK_EXCLUDED_SINKS='u_clock_reset.divider*' $(MAKE) --no-print-directory CHECK_CORNERS=FF \
	  CHECKS=$(CHECKS)/faults/pattern clock_report > /dev/null
	grep -q "^FAIL u_clock_reset.divider_hold\$$_DFF_P_ would be left out of its domain but is the source of no generated clock" \
	  $(CHECKS)/faults/pattern/clock.txt
	@echo "clock_report fails on all four bad inputs, as it must"

# FORWARDED CLOCK
# A report without a limit, so it is not one of the checks. One session a
# corner. A session that ends without a verdict fails.
define cfg_clk_out_sessions
	mkdir -p $(2)
	status=0; for corner in $(CHECK_CORNERS); do \
	  rm -f $(2)/$$corner.rpt; \
	  CORNER=$$corner DATABASE="$(1)" SPEF="$(3)" REPORT=$(2)/$$corner.rpt \
	    $(PNR_RUN) -log $(2)/$$corner.log scripts/cfg_clk_out_timing.tcl > /dev/null || status=1; \
	  grep -q "^CFG_CLK_OUT PASS" $(2)/$$corner.rpt 2>/dev/null || { status=1; \
	    grep -q "^FAIL" $(2)/$$corner.rpt 2>/dev/null || \
	      echo "FAIL $$corner: the session ended without a verdict, see $(2)/$$corner.log" >> $(2)/$$corner.rpt; }; \
	done; \
	for corner in $(CHECK_CORNERS); do cat $(2)/$$corner.rpt; done > $(2).txt; \
	if [ $$status = 0 ]; then echo "CFG_CLK_OUT PASS" >> $(2).txt; else echo "CFG_CLK_OUT FAIL" >> $(2).txt; fi; \
	grep -E "^(corner  |SS |TT |FF |FAIL)" $(2).txt | awk '!/^corner  / || !header++'; tail -1 $(2).txt; exit $$status
endef

cfg_clk_out_report:
	$(call cfg_clk_out_sessions,$(CHECK_DB),$(CHECKS)/cfg_clk_out,$(CHECK_SPEF))

# Fails on a database that does not exist, on a SPEF that does not exist,
# and at FF on constraints without the cfg_clk_out generated clock, and on
# constraints that disable the port buffer of cfg_clk_out. The timer then
# takes cfg_clk_out as ideal and puts its edge at the port at 0 ps.
cfg_clk_out_report_selftest:
	mkdir -p $(CHECKS)/faults/cfg_clk_out
	! $(MAKE) --no-print-directory CHECK_DB=$(CHECKS)/faults/no_such.odb CHECK_SPEF= \
	  CHECKS=$(CHECKS)/faults cfg_clk_out_report > /dev/null
	grep -q "^FAIL database file .*no_such.odb is missing" $(CHECKS)/faults/cfg_clk_out.txt
	! $(MAKE) --no-print-directory CHECK_SPEF=$(CHECKS)/faults/no_such.spef CHECK_CORNERS=FF \
	  CHECKS=$(CHECKS)/faults cfg_clk_out_report > /dev/null
	grep -q "^FAIL parasitics file .*no_such.spef is missing" $(CHECKS)/faults/cfg_clk_out.txt
	sed '/cfg_clk_out/d' $(SDC_FUNC) > $(CHECKS)/faults/cfg_clk_out/no_forwarded_clock.sdc
	grep -q "create_generated_clock -name cfg_clk " $(CHECKS)/faults/cfg_clk_out/no_forwarded_clock.sdc
	! $(MAKE) --no-print-directory SDC_FUNC=$(CHECKS)/faults/cfg_clk_out/no_forwarded_clock.sdc CHECK_CORNERS=FF \
	  CHECKS=$(CHECKS)/faults/cfg_clk_out cfg_clk_out_report > /dev/null
	grep -q "^FAIL no clock cfg_clk_out in the constraints" $(CHECKS)/faults/cfg_clk_out/cfg_clk_out.txt
	cp $(SDC_FUNC) $(CHECKS)/faults/cfg_clk_out/port_disabled.sdc
	echo 'set_disable_timing [get_cells -of_objects [get_nets cfg_clk_out]]' >> $(CHECKS)/faults/cfg_clk_out/port_disabled.sdc
	! $(MAKE) --no-print-directory SDC_FUNC=$(CHECKS)/faults/cfg_clk_out/port_disabled.sdc CHECK_CORNERS=FF \
	  CHECKS=$(CHECKS)/faults/cfg_clk_out cfg_clk_out_report > /dev/null
	grep -q "^FAIL cfg_clk_out at its port is no later than cfg_clk at .*, so it is not timed through the tree" \
	  $(CHECKS)/faults/cfg_clk_out/cfg_clk_out.txt
	@echo "cfg_clk_out_report fails on all four bad inputs, as it must"

# THRESHOLD VOLTAGES
vt_report:
	mkdir -p $(CHECKS)
	python3 scripts/vt_report.py --def $(CHECK_DEF) --macros "$(MACRO_NAMES)" --summary $(CHECKS)/vt_report.txt \
	  $(if $(CHECK_SPARES),--spares "$(CHECK_SPARES)")

# Fails once on the layout with every RVT cell turned SLVT, and once on a
# layout cut off inside its components.
vt_report_selftest:
	mkdir -p $(CHECKS)/faults/vt
	sed -E 's/^(\s*- \S+ \S+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(CHECK_DEF) > $(CHECKS)/faults/vt/slvt.def
	! python3 scripts/vt_report.py --def $(CHECKS)/faults/vt/slvt.def --macros "$(MACRO_NAMES)" \
	  --summary $(CHECKS)/faults/vt/slvt.txt > /dev/null
	grep -q "^FAIL SLVT takes" $(CHECKS)/faults/vt/slvt.txt
	awk '/^END COMPONENTS/ { exit } { print }' $(CHECK_DEF) > $(CHECKS)/faults/vt/cut.def
	! python3 scripts/vt_report.py --def $(CHECKS)/faults/vt/cut.def --macros "$(MACRO_NAMES)" \
	  --summary $(CHECKS)/faults/vt/cut.txt > $(CHECKS)/faults/vt/cut.log
	grep -q "^FAIL vt: cannot read .*no complete COMPONENTS section" $(CHECKS)/faults/vt/cut.log
	@echo "vt_report fails on both bad inputs, as it must"

# CELLS BY UNIT
# A count for the plan, without a limit, so it is not one of the checks.
# The sign-off report, where there is one, must give the same totals.
CELLS_REPORT ?= $(wildcard $(SIGNOFF_OUT)/report.json)
CELLS_DEF ?= $(CHECK_DEF)

cells_by_unit:
	mkdir -p $(CHECKS)
	python3 scripts/cells_by_unit.py --synth $(B)/1_synth.v --def $(CELLS_DEF) --netlist $(CHECK_NETLIST) \
	  --hold-list $(HOLD_BUFFER_LIST) --lef-dir $(PLATFORM_DIR)/lef $(if $(CELLS_REPORT),--report $(CELLS_REPORT)) \
	  > $(CHECKS)/cells_by_unit.txt; status=$$?; cat $(CHECKS)/cells_by_unit.txt; exit $$status

# Fails once on a layout cut off inside its components, and once on one
# that has lost a standard cell, so that it no longer matches the final
# netlist.
cells_by_unit_selftest:
	mkdir -p $(CHECKS)/faults/cells
	awk '/^END COMPONENTS/ { exit } { print }' $(CHECK_DEF) > $(CHECKS)/faults/cells/cut.def
	! $(MAKE) --no-print-directory CELLS_DEF=$(CHECKS)/faults/cells/cut.def CELLS_REPORT= \
	  CHECKS=$(CHECKS)/faults/cells cells_by_unit > /dev/null
	grep -q "^FAIL cells_by_unit: cannot read .*cut.def: no complete COMPONENTS section" \
	  $(CHECKS)/faults/cells/cells_by_unit.txt
	awk '/^COMPONENTS / { $$2 = $$2 - 1; inside = 1 } /^END COMPONENTS/ { print; exit } \
	  inside && !dropped && /^ *- / && $$3 !~ /^(FILLER|TAPCELL|fakeram)/ { dropped = 1; next } { print }' \
	  $(CHECK_DEF) > $(CHECKS)/faults/cells/short.def
	! $(MAKE) --no-print-directory CELLS_DEF=$(CHECKS)/faults/cells/short.def CELLS_REPORT= \
	  CHECKS=$(CHECKS)/faults/cells cells_by_unit > /dev/null
	grep -q "^FAIL cells_by_unit: the DEF and the final netlist do not hold the same standard cells" \
	  $(CHECKS)/faults/cells/cells_by_unit.txt
	rm $(CHECKS)/faults/cells/cut.def $(CHECKS)/faults/cells/short.def
	@echo "cells_by_unit fails on both bad inputs, as it must"

# GATE MODELS
# The kit models one threshold voltage; the others are the same cells under
# their own names. The copies live in the build folder.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODELS := $(CHECKS)/models

$(MODELS)/models.f: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
	mkdir -p $(@D)
	rm -f $@
	for file in $^; do \
	  name=$$(basename $$file .v); \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${name}_$$vt.v; \
	    echo $(@D)/$${name}_$$vt.v >> $@; \
	  done; \
	done

MACRO_MODELS := $(wildcard tb/models/fakeram*.sv)

# RESET
# Four states from power-up on the RTL and on the synthesized netlist.
RESET_BENCH := scripts/reset_sim/reset_tb.sv

reset_sim: reset_sim_rtl reset_sim_netlist

reset_sim_rtl:
	mkdir -p $(CHECKS)/reset
	$(SIM_TOOL) sim --threads 2 $(RTL_FILES) tb/models/*.sv $(RESET_BENCH) --top reset_tb > $(CHECKS)/reset/rtl.log 2>&1; \
	  status=$$?; grep -E "unknown|edges|PASS|FAIL" $(CHECKS)/reset/rtl.log; \
	  grep -q "^PASS reset" $(CHECKS)/reset/rtl.log && [ $$status = 0 ]

reset_sim_netlist: $(MODELS)/models.f
	mkdir -p $(CHECKS)/reset
	test -f $(SYNTH_NETLIST) || { echo "FAIL reset: no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	$(SIM_TOOL) sim --threads 2 -nospecify -f $(MODELS)/models.f $(MACRO_MODELS) $(SYNTH_NETLIST) $(RESET_BENCH) \
	  --top reset_tb > $(CHECKS)/reset/netlist.log 2>&1; \
	  status=$$?; grep -E "unknown|edges|PASS|FAIL" $(CHECKS)/reset/netlist.log; \
	  grep -q "^PASS reset" $(CHECKS)/reset/netlist.log && [ $$status = 0 ]

# Fails on the RTL with the cfg_clk divider left without its hold, which
# leaves the divided clock unknown from power-up.
reset_sim_selftest:
	mkdir -p $(CHECKS)/faults/reset
	sed 's/divider_hold <= assert_sequence\[STOP_CYCLES-1\];/divider_hold <= 0;/' rtl/psrx_clock_reset.sv \
	  > $(CHECKS)/faults/reset/psrx_clock_reset.sv
	grep -q "divider_hold <= 0;" $(CHECKS)/faults/reset/psrx_clock_reset.sv
	! $(SIM_TOOL) sim --threads 2 $(filter-out rtl/psrx_clock_reset.sv,$(RTL_FILES)) $(CHECKS)/faults/reset/psrx_clock_reset.sv \
	  tb/models/*.sv $(RESET_BENCH) --top reset_tb > $(CHECKS)/faults/reset/run.log 2>&1
	grep -q "^cfg_clk_out unknown in" $(CHECKS)/faults/reset/run.log
	@echo "reset_sim fails on the bad input, as it must"

# SCAN DESCRIPTION
# The chains as traced in the database, in DEF scan chain syntax for the
# hand-off, held to the stitch's chain list. A description that fails is
# renamed to .failed. LOCKUP_CLOCK=leaf asks that every lockup latch share
# the leaf net of its launching flop, not only its stitched clock net.
SCAN_DESCRIPTION ?= $(CHECKS)/psrx.scandef
LOCKUP_CLOCK ?= stitched

define scan_describe
	mkdir -p $(dir $(3))
	rm -f $(3) $(3).failed $(3).txt
	DATABASE=$(1) CHAINS=$(2) SCANDEF=$(3) REPORT=$(3).txt LOCKUP_CLOCK=$(LOCKUP_CLOCK) SPARE_LIST="$(CHECK_SPARES)" \
	  $(PNR_RUN) -log $(3).log scripts/scan_description.tcl > /dev/null; \
	  status=$$?; grep -E "^(FAIL|SCAN)" $(3).txt; \
	  grep -q "^SCAN DESCRIPTION PASS" $(3).txt && [ $$status = 0 ]
endef

scan_description: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): FORCE
	$(call scan_describe,$(CHECK_DB),$(SCAN_CHAINS),$@)

# Fails on a missing database, on a copy of the database in which one
# chain's step from one clock tree to another bypasses its lockup latch and
# another chain's latch hangs on the first one's clock, and on a chain list
# with two neighbouring flops of chain 3 swapped.
scan_description_selftest:
	mkdir -p $(CHECKS)/faults/scan_description
	! $(MAKE) --no-print-directory CHECK_DB=$(CHECKS)/faults/no_such.odb \
	  SCAN_DESCRIPTION=$(CHECKS)/faults/scan_description/missing.scandef scan_description > /dev/null
	grep -q "^FAIL .*no_such.odb is missing" $(CHECKS)/faults/scan_description/missing.scandef.txt
	printf '%s\n' 'read_db $(CHECK_DB)' \
	  'set block [ord::get_db_block]' \
	  'set latches [lsort [lmap inst [$$block getInsts] { expr {[string match DLL* [[$$inst getMaster] getName]] ? [$$inst getName] : [continue]} }]]' \
	  'set bypassed [$$block findInst [lindex $$latches 0]]' \
	  'set moved [$$block findInst [lindex $$latches end]]' \
	  'set input [[$$bypassed findITerm D] getNet]' \
	  'foreach iterm [[[$$bypassed findITerm Q] getNet] getITerms] {' \
	  '  if {[$$iterm isInputSignal]} { $$iterm disconnect; $$iterm connect $$input }' \
	  '}' \
	  '[$$moved findITerm CLK] disconnect' \
	  '[$$moved findITerm CLK] connect [[$$bypassed findITerm CLK] getNet]' \
	  'puts "bypassed [$$bypassed getName], moved [$$moved getName]"' \
	  'write_db $(CHECKS)/faults/scan_description/bypassed.odb' > $(CHECKS)/faults/scan_description/bypass.tcl
	$(PNR_RUN) -log $(CHECKS)/faults/scan_description/bypass.log $(CHECKS)/faults/scan_description/bypass.tcl > /dev/null
	grep -q "^bypassed scan_lockup_.*, moved scan_lockup_" $(CHECKS)/faults/scan_description/bypass.log
	! $(MAKE) --no-print-directory CHECK_DB=$(CHECKS)/faults/scan_description/bypassed.odb \
	  SCAN_DESCRIPTION=$(CHECKS)/faults/scan_description/bypassed.scandef scan_description > /dev/null
	grep -q "^FAIL chain [0-9]* passes from .* to .* without a lockup latch" \
	  $(CHECKS)/faults/scan_description/bypassed.scandef.txt
	grep -q "^FAIL chain [0-9]*: lockup latch .* not by the [a-z]* clock net .* of the launching flop" \
	  $(CHECKS)/faults/scan_description/bypassed.scandef.txt
	rm $(CHECKS)/faults/scan_description/bypassed.odb
	awk '/^chain / { chain = $$2; place = -1; print; next } { place++ } \
	  chain == 3 && place == 10 { held = $$0; next } chain == 3 && place == 11 { print; print held; next } { print }' \
	  $(SCAN_CHAINS) > $(CHECKS)/faults/scan_description/swapped.txt
	! cmp -s $(SCAN_CHAINS) $(CHECKS)/faults/scan_description/swapped.txt
	! $(MAKE) --no-print-directory SCAN_CHAINS=$(CHECKS)/faults/scan_description/swapped.txt \
	  SCAN_DESCRIPTION=$(CHECKS)/faults/scan_description/swapped.scandef scan_description > /dev/null
	grep -q "^FAIL chain 3 differs from the chain file at 2 places, first at place 10" \
	  $(CHECKS)/faults/scan_description/swapped.scandef.txt
	@echo "scan_description fails on all three bad inputs, as it must"

# SCAN SHIFT
# The bench takes each flop's place from the chain list and from the scan
# description and checks both on the netlist.
SCAN_BENCH := scripts/scan_shift/scan_tb.sv

define scan_run
	test -f $(1) || { echo "FAIL scan: no netlist $(1)"; exit 1; }
	test -f $(2) || { echo "FAIL scan: no chain list $(2)"; exit 1; }
	test -f $(4) || { echo "FAIL scan: no scan description $(4)"; exit 1; }
	awk '/^chain/ { printf "%x\n", $$4 }' $(2) > $(3).lengths
	test $$(wc -l < $(3).lengths) = 16 || { echo "FAIL scan: $(2) does not list 16 chains"; exit 1; }
	mkdir -p $(3).places
	python3 scripts/scan_shift/scan_places.py --chains $(2) --description $(4) \
	  --include $(3).places/scan_places.svh $(if $(CHECK_SPARES),--spares "$(CHECK_SPARES)" --netlist $(1)) > $(3).places.txt; \
	  places=$$?; cat $(3).places.txt; \
	  test -f $(3).places/scan_places.svh || exit 1; \
	  $(SIM_TOOL) sim --threads 2 -nospecify -f $(MODELS)/models.f $(MACRO_MODELS) $(1) $(SCAN_BENCH) \
	  +incdir+$(3).places --top scan_tb +lengths=$(3).lengths > $(3).log 2>&1; \
	  status=$$?; grep -E "^(chain|places|PASS|FAIL|ERROR)" $(3).log; \
	  grep -q "FAIL scan" $(3).log || grep -q "^PASS scan" $(3).log || \
	    echo "FAIL scan: the simulation ended without a verdict, see $(3).log"; \
	  grep -q "^PASS scan" $(3).log && [ $$status = 0 ] && [ $$places = 0 ]
endef

scan_shift: $(MODELS)/models.f $(SCAN_DESCRIPTION)
	mkdir -p $(CHECKS)/scan
	$(call scan_run,$(CHECK_NETLIST),$(SCAN_CHAINS),$(CHECKS)/scan/shift,$(SCAN_DESCRIPTION))

# Fails once on a netlist whose first stitched flop takes a constant, once
# on a chain list that makes chain 5 one flop longer than it is, and once on
# a chain list with two neighbouring flops of chain 3 swapped, which keeps
# every length and so fails on the flops' places alone.
scan_shift_selftest: $(MODELS)/models.f $(SCAN_DESCRIPTION)
	mkdir -p $(CHECKS)/faults/scan
	awk '!done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)"); done = 1 } { print }' \
	  $(CHECK_NETLIST) > $(CHECKS)/faults/scan/broken.v
	! $(MAKE) --no-print-directory -s scan_run_fault NETLIST=$(CHECKS)/faults/scan/broken.v \
	  CHAINS=$(SCAN_CHAINS) DESCRIPTION=$(SCAN_DESCRIPTION) OUT=$(CHECKS)/faults/scan/broken > /dev/null
	grep -q "FAIL scan: .* bits wrong" $(CHECKS)/faults/scan/broken.log
	awk '/^chain 5 / { $$4 = $$4 + 1 } { print }' $(SCAN_CHAINS) > $(CHECKS)/faults/scan/longer.txt
	! $(MAKE) --no-print-directory -s scan_run_fault NETLIST=$(CHECK_NETLIST) \
	  CHAINS=$(CHECKS)/faults/scan/longer.txt DESCRIPTION=$(SCAN_DESCRIPTION) OUT=$(CHECKS)/faults/scan/longer > /dev/null
	grep -q "^chain 5, cycle" $(CHECKS)/faults/scan/longer.log
	awk '/^chain / { chain = $$2; place = -1; print; next } { place++ } \
	  chain == 3 && place == 10 { held = $$0; next } chain == 3 && place == 11 { print; print held; next } { print }' \
	  $(SCAN_CHAINS) > $(CHECKS)/faults/scan/swapped.txt
	! cmp -s $(SCAN_CHAINS) $(CHECKS)/faults/scan/swapped.txt
	! $(MAKE) --no-print-directory -s scan_run_fault NETLIST=$(CHECK_NETLIST) \
	  CHAINS=$(CHECKS)/faults/scan/swapped.txt DESCRIPTION=$(SCAN_DESCRIPTION) OUT=$(CHECKS)/faults/scan/swapped > /dev/null
	grep -q "^FAIL scan: chain 3 place 1[01] flop .* holds [01]*, expected [01]* (chain list)$$" \
	  $(CHECKS)/faults/scan/swapped.log
	! grep -q "bits wrong" $(CHECKS)/faults/scan/swapped.log
	@echo "scan_shift fails on all three bad inputs, as it must"

.PHONY: scan_run_fault
scan_run_fault:
	$(call scan_run,$(NETLIST),$(CHAINS),$(OUT),$(DESCRIPTION))
