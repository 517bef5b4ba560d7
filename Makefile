include tools/tools.mk

DESIGN ?= psrx
TOP ?= psrx
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 scripts/design_files.py design.json)
SDC_FUNC ?= constraints/psrx_func.sdc
SDC_SHIFT ?= constraints/psrx_shift.sdc
MACRO_NAMES := fakeram7_256x256 fakeram_256x128 fakeram7_2048x39
RESET_PORTS ?= $(shell python3 scripts/design_files.py design.json resets)
SIGNOFF_CONFIG ?= signoff/psrx.toml
SIGNOFF_VARS ?=

B := $(BUILD_DIR)
FLOW_COMMON := flow/common.tcl flow/settings.tcl

export PLATFORM_DIR THREADS TOP MACRO_NAMES SDC_FUNC SDC_SHIFT RESET_PORTS
export BUILD_DIR := $(B)

.PHONY: all synth floorplan scan_swap pdn place scan_stitch timing flow equiv early check_floorplan \
	check_floorplan_selftest signoff_bench ci clean FORCE
.DELETE_ON_ERROR:

all: flow

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes: the stamp is
# rewritten on every call, but keeps its date while its content stays the same.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define check_log
	@if grep -E '$(2)' $(1) | grep -v -E 'Warning: There are [0-9]+ unconstrained' > $(1).faults; then \
	  cat $(1).faults; echo "FLOW FAIL: see $(1)"; exit 1; fi
endef

# SYNTHESIS
$(B)/1_synth.stamp: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) flow/settings.tcl tools/tools.mk FORCE
	$(call stamp,$(TOP) $(RTL_FILES))

$(B)/1_synth.v: $(B)/1_synth.stamp
	mkdir -p $(B)/synth
	SYNTH_OUT=$(B)/synth SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(B)/1_synth.log 2>&1
	$(call check_log,$(B)/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(B)/synth/synth.v $@

synth: $(B)/1_synth.v

# FLOORPLAN
$(B)/2_floorplan.stamp: $(B)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call stamp,)

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	NETLIST=$(B)/1_synth.v $(PNR_RUN) -log $(B)/2_floorplan.log flow/floorplan.tcl > /dev/null
	$(call check_log,$(B)/2_floorplan.log,$(PNR_LOG_FAILURES))

floorplan: $(B)/2_floorplan.odb

# SCAN SWAP
$(B)/3_scan_swap.stamp: $(B)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)

$(B)/3_scan_swap.odb: $(B)/3_scan_swap.stamp
	$(PNR_RUN) -log $(B)/3_scan_swap.log flow/scan_swap.tcl > /dev/null
	$(call check_log,$(B)/3_scan_swap.log,$(PNR_LOG_FAILURES))

scan_swap: $(B)/3_scan_swap.odb

# POWER GRID
$(B)/4_pdn.stamp: $(B)/3_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)

$(B)/4_pdn.odb: $(B)/4_pdn.stamp
	$(PNR_RUN) -log $(B)/4_pdn.log flow/pdn.tcl > /dev/null
	$(call check_log,$(B)/4_pdn.log,$(PNR_LOG_FAILURES))

pdn: $(B)/4_pdn.odb

# GLOBAL PLACEMENT
$(B)/5_place.stamp: $(B)/4_pdn.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call stamp,)

$(B)/5_place.odb: $(B)/5_place.stamp
	$(PNR_RUN) -log $(B)/5_place.log flow/place.tcl > /dev/null
	$(call check_log,$(B)/5_place.log,$(PNR_LOG_FAILURES))

place: $(B)/5_place.odb

# SCAN STITCH
$(B)/6_scan_stitch.stamp: $(B)/5_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE
	$(call stamp,)

$(B)/6_scan_stitch.odb: $(B)/6_scan_stitch.stamp
	$(PNR_RUN) -log $(B)/6_scan_stitch.log flow/scan_stitch.tcl > /dev/null
	$(call check_log,$(B)/6_scan_stitch.log,$(PNR_LOG_FAILURES))

scan_stitch: $(B)/6_scan_stitch.odb

# TIMING AT PLACEMENT
$(B)/7_timing.stamp: $(B)/6_scan_stitch.odb flow/timing_report.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(B)/7_timing.rpt: $(B)/7_timing.stamp
	mkdir -p runs/timing
	status=0; for mode in func shift; do \
	  REPORT_MODE=$$mode REPORT=$(B)/7_timing_$$mode.rpt \
	    $(PNR_RUN) -log $(B)/7_timing_$$mode.log flow/timing_report.tcl > /dev/null || status=1; \
	  cp $(B)/7_timing_$$mode.rpt runs/timing/$(DESIGN)_place_$$mode.rpt || status=1; \
	done; exit $$status
	$(call check_log,$(B)/7_timing_func.log,$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES))
	$(call check_log,$(B)/7_timing_shift.log,$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES))
	cat $(B)/7_timing_func.rpt $(B)/7_timing_shift.rpt > $@

timing: $(B)/7_timing.rpt

flow: $(B)/7_timing.rpt

# EQUIVALENCE
$(B)/equiv.stamp: $(B)/6_scan_stitch.odb $(RTL_FILES) tools/equiv.sh tools/equiv.yaml FORCE
	$(call stamp,$(TOP) $(RTL_FILES))

$(B)/equiv.ok: $(B)/equiv.stamp
	EQUIV_DIR=$(B)/equiv NETLIST=$(B)/6_scan_stitch.v RTL_FILES="$(RTL_FILES)" $(EQUIV_RUN)
	touch $@

equiv: $(B)/equiv.ok

# SIGN-OFF EARLY, FLOORPLAN CHECK
early: $(B)/6_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(B)/6_scan_stitch.def

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --scan-def $(B)/3_scan_swap.def \
  --lef-dir $(PLATFORM_DIR)/lef --macros "$(MACRO_NAMES)"

check_floorplan: $(B)/6_scan_stitch.odb
	$(FLOORPLAN_CHECK) --def $(B)/6_scan_stitch.def --settings flow/settings.tcl

# The check must be seen to fail: once on a layout with a mirrored macro (MX
# turns its pins away), once on settings that route signals on M9.
check_floorplan_selftest: $(B)/6_scan_stitch.odb
	mkdir -p $(B)/faults
	sed -E '0,/fakeram7_2048x39 \+ FIXED \( ([0-9]+) ([0-9]+) \) N ;/s//fakeram7_2048x39 + FIXED ( \1 \2 ) FS ;/' \
	  $(B)/6_scan_stitch.def > $(B)/faults/mirrored_macro.def
	! $(FLOORPLAN_CHECK) --def $(B)/faults/mirrored_macro.def --settings flow/settings.tcl > $(B)/faults/mirrored_macro.log
	grep -q "^FAIL orientation:" $(B)/faults/mirrored_macro.log
	sed -E 's/^set signal_layers .*/set signal_layers {M2 M9}/' flow/settings.tcl > $(B)/faults/signal_m9.tcl
	! $(FLOORPLAN_CHECK) --def $(B)/6_scan_stitch.def --settings $(B)/faults/signal_m9.tcl > $(B)/faults/signal_m9.log
	grep -q "^FAIL signal_layers:" $(B)/faults/signal_m9.log
	@echo "check_floorplan fails on both bad inputs, as it must"

# CI
signoff_bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci: signoff_bench flow equiv early check_floorplan check_floorplan_selftest

clean:
	rm -rf $(B)
