# HAND-OFF CHECKS
# Both read the hand-off folder as it is handed over, so that they can run on
# any copy of it.

HANDOFF_DIR ?= $(HB)/handoff
HANDOFF_CHECKS ?= $(CHECKS)/handoff
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults
FINAL_TIMING_REPORT ?= $(HB)/9_final_timing.rpt

.PHONY: check_handoff_sdc check_handoff_sdc_selftest check_handoff_pins check_handoff_pins_selftest

# CONSTRAINTS
HANDOFF_SDC_CHECK = python3 scripts/check_handoff_sdc.py --run "$(PNR_RUN)" --handoff $(HANDOFF_DIR) --top $(TOP) \
  --log-failures '$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES)'

check_handoff_sdc:
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_SDC_CHECK) --flow-report $(FINAL_TIMING_REPORT) --out $(HANDOFF_CHECKS)/sdc \
	  --summary $(HANDOFF_CHECKS)/sdc.txt

# Fails once on func constraints whose core_clk is renamed, once on shift
# constraints that name a port the netlist lacks, once on a flow report whose
# func setup slack at the slow corner is 2 ps better than the hand-off's, and
# once on a missing SPEF.
check_handoff_sdc_selftest:
	mkdir -p $(HANDOFF_FAULTS)
	sed -E 's/^(create_clock -name) core_clk /\1 core_clock /' $(HANDOFF_DIR)/$(TOP)_func.sdc \
	  > $(HANDOFF_FAULTS)/renamed_clock.sdc
	grep -q "^create_clock -name core_clock " $(HANDOFF_FAULTS)/renamed_clock.sdc
	! $(HANDOFF_SDC_CHECK) --flow-report $(FINAL_TIMING_REPORT) --modes func --corners SS \
	  --swap $(TOP)_func.sdc=$(HANDOFF_FAULTS)/renamed_clock.sdc --out $(HANDOFF_FAULTS)/renamed_clock \
	  --summary $(HANDOFF_FAULTS)/renamed_clock.txt > /dev/null
	grep -q "^FAIL func SS: .*core_clk" $(HANDOFF_FAULTS)/renamed_clock.txt
	sed 's/{fe_re_valid}/{fe_re_ready}/' $(HANDOFF_DIR)/$(TOP)_shift.sdc > $(HANDOFF_FAULTS)/no_such_port.sdc
	grep -q "{fe_re_ready}" $(HANDOFF_FAULTS)/no_such_port.sdc
	! $(HANDOFF_SDC_CHECK) --flow-report $(FINAL_TIMING_REPORT) --modes shift --corners SS \
	  --swap $(TOP)_shift.sdc=$(HANDOFF_FAULTS)/no_such_port.sdc --out $(HANDOFF_FAULTS)/no_such_port \
	  --summary $(HANDOFF_FAULTS)/no_such_port.txt > /dev/null
	grep -q "^FAIL shift SS: .*fe_re_ready" $(HANDOFF_FAULTS)/no_such_port.txt
	awk '$$1 == "func" && $$2 == "slow" { $$3 = sprintf("%.2f", $$3 + 2) } { print }' $(FINAL_TIMING_REPORT) \
	  > $(HANDOFF_FAULTS)/flow_timing.rpt
	! $(HANDOFF_SDC_CHECK) --flow-report $(HANDOFF_FAULTS)/flow_timing.rpt --modes func --corners SS \
	  --out $(HANDOFF_FAULTS)/slack --summary $(HANDOFF_FAULTS)/slack.txt > /dev/null
	grep -q "^FAIL func SS: setup slack .* apart" $(HANDOFF_FAULTS)/slack.txt
	! $(HANDOFF_SDC_CHECK) --flow-report $(FINAL_TIMING_REPORT) --modes func --corners TT \
	  --swap $(TOP)_TT.spef=$(HANDOFF_FAULTS)/no_such.spef --out $(HANDOFF_FAULTS)/missing_spef \
	  --summary $(HANDOFF_FAULTS)/missing_spef.txt > /dev/null
	grep -q "^FAIL func TT: missing .*no_such.spef" $(HANDOFF_FAULTS)/missing_spef.txt
	@echo "check_handoff_sdc fails on all four bad inputs, as it must"

# PINS
HANDOFF_PINS_CHECK = python3 scripts/check_handoff_pins.py --handoff $(HANDOFF_DIR) --top $(TOP) \
  --settings flow/settings.tcl --floorplan flow/floorplan.tcl

check_handoff_pins:
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_PINS_CHECK) --summary $(HANDOFF_CHECKS)/pins.txt

# Fails once on a LEF with its first M5 pin moved to M4, once on an FF view
# whose fe_re_data bus is one bit narrower, once on a TT view with a line that
# is no Liberty statement, and once on a missing DEF.
check_handoff_pins_selftest:
	mkdir -p $(HANDOFF_FAULTS)
	awk '!done && /LAYER M5 ;/ { sub(/M5/, "M4"); done = 1 } { print }' $(HANDOFF_DIR)/$(TOP).lef \
	  > $(HANDOFF_FAULTS)/moved_pin.lef
	! $(HANDOFF_PINS_CHECK) --swap $(TOP).lef=$(HANDOFF_FAULTS)/moved_pin.lef \
	  --summary $(HANDOFF_FAULTS)/moved_pin.txt > /dev/null
	grep -q "^FAIL lef edge/layer: .* on M4 in the LEF, placed .* on M5" $(HANDOFF_FAULTS)/moved_pin.txt
	sed -E '/^ *type \("fe_re_data"\)/,/\}/ { s/bit_width : 48;/bit_width : 47;/; s/bit_from : 47;/bit_from : 46;/ }' \
	  $(HANDOFF_DIR)/$(TOP)_FF.lib > $(HANDOFF_FAULTS)/narrow_bus.lib
	! $(HANDOFF_PINS_CHECK) --swap $(TOP)_FF.lib=$(HANDOFF_FAULTS)/narrow_bus.lib \
	  --summary $(HANDOFF_FAULTS)/narrow_bus.txt > /dev/null
	grep -q "^FAIL $(TOP)_FF.lib width: fe_re_data is \[46:0\], 47 bits, the netlist has \[47:0\], 48 bits" \
	  $(HANDOFF_FAULTS)/narrow_bus.txt
	sed '/^ *cell *("$(TOP)")/a\    fe_re_data[48] is wider' $(HANDOFF_DIR)/$(TOP)_TT.lib > $(HANDOFF_FAULTS)/stray_line.lib
	! $(HANDOFF_PINS_CHECK) --swap $(TOP)_TT.lib=$(HANDOFF_FAULTS)/stray_line.lib \
	  --summary $(HANDOFF_FAULTS)/stray_line.txt > /dev/null
	grep -q "^FAIL cannot read .*stray_line.lib:[0-9]*: unparsed line" $(HANDOFF_FAULTS)/stray_line.txt
	! $(HANDOFF_PINS_CHECK) --swap $(TOP).def=$(HANDOFF_FAULTS)/no_such.def \
	  --summary $(HANDOFF_FAULTS)/missing_def.txt > /dev/null
	grep -q "^FAIL missing: $(TOP).def" $(HANDOFF_FAULTS)/missing_def.txt
	@echo "check_handoff_pins fails on all four bad inputs, as it must"
