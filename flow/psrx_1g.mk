# 1 GHZ SPEED GRADE
# A fresh layout of release 1.3's function (release 1.1's RTL with ECO 1's
# patch) at core_clk 1.000 ns, in release 1.3's outline and pins. The stages
# are the 900 MHz part's, run on the grade's own folder with its constraints
# and its settings file.
G1 := build/psrx_1g
G1_SDC_FUNC := constraints/psrx_1g_func.sdc
G1_SETTINGS := flow/psrx_1g_settings.tcl
G1_PINS := flow/psrx_1g_pins.txt
G1_SIGNOFF_CONFIG ?= signoff/psrx_1g.toml
G1_SIGNOFF_OUT ?= build/signoff_full_1g
G1_MAKE = $(MAKE) --no-print-directory DESIGN=psrx_1g BUILD_DIR=$(G1) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) \
  PART_FILES="$(G1_SETTINGS) $(G1_PINS)" RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=$(G1_SIGNOFF_CONFIG) ROUTE_START=7_scan_order

.PHONY: psrx_1g psrx_1g_place psrx_1g_synth psrx_1g_pins psrx_1g_pins_check psrx_1g_design sdc_parts sdc_parts_check \
	sdc_parts_selftest

# CONSTRAINTS OF BOTH PARTS
# Each part's functional constraints are written from one shared template;
# the check fails where a committed file is not what the template gives.
sdc_parts:
	python3 scripts/part_sdc.py --part psrx --out constraints/psrx_func.sdc
	python3 scripts/part_sdc.py --part psrx_1g --out $(G1_SDC_FUNC)

sdc_parts_check:
	python3 scripts/part_sdc.py --part psrx --out constraints/psrx_func.sdc --check
	python3 scripts/part_sdc.py --part psrx_1g --out $(G1_SDC_FUNC) --check

# Seen to fail once on a part's file edited alone.
sdc_parts_selftest:
	mkdir -p $(G1)/faults
	sed 's/-period 1000 /-period 950 /' $(G1_SDC_FUNC) > $(G1)/faults/edited_alone.sdc
	! python3 scripts/part_sdc.py --part psrx_1g --out $(G1)/faults/edited_alone.sdc --check
	@echo "sdc_parts_check fails on a part's file edited alone, as it must"

# PINS OF RELEASE 1.3
# The committed list is what release 1.3's final DEF gives, which
# make release_defs holds to its release run.
psrx_1g_pins: $(ECO2)/9_final.odb
	python3 scripts/pin_places.py --def $(ECO2)/9_final.def --out $(G1_PINS)

psrx_1g_pins_check: $(ECO2)/9_final.odb
	python3 scripts/pin_places.py --def $(ECO2)/9_final.def --out $(G1_PINS) --check

# DESIGN DESCRIPTION
# ECO 1's patched copy, with core_clk at 1.000 ns and the grade's constraints,
# so that the sign-off command runs the bench and the power workload at the
# grade's clock.
$(G1)/design.stamp: $(ECO)/design.json flow/eco1_design.py FORCE
	$(call stamp,)

$(G1)/design.json: $(G1)/design.stamp
	python3 flow/eco1_design.py --design $(ECO_SOURCE)/design.json --copy $(ECO_SOURCE) --out $@ \
	  --period core_clk=1.000 --sdc $(G1_SDC_FUNC) $(SDC_SHIFT)

psrx_1g_design: $(G1)/design.json

# LAYOUT
psrx_1g_synth: $(ECO)/design.json
	+$(G1_MAKE) synth

psrx_1g_place: $(ECO)/design.json
	+$(G1_MAKE) timing

psrx_1g: $(ECO)/design.json $(G1)/design.json
	+$(G1_MAKE) backend views

# SCAN ORDER
# A stage of the grade's flow between the clock trees and routing: the chains
# are ordered by clock tree and clock leaf as ECO 2 ordered them, from the
# flops and the scan steps of the tree database at the fast corner on
# placement estimates, each chain between its fixed scan ports. ECO 2's
# restitch script applies the order without routing; a passage between trees
# that finds no lockup latch of its tree takes a new one, and a latch that no
# passage needs goes. The rules run on the folder that the grade's make call
# gives.
SCAN_ORDER_CORNER := FF
SCAN_ORDER_MARGIN = $(shell sed -n 's/^set scan_order_bound \([0-9.]*\).*/\1/p' $(PART_SETTINGS))
SCAN_CLOCK_ORDER = $(shell sed -n 's/^set scan_clock_order {\(.*\)}.*/\1/p' flow/settings.tcl)
SCAN_CHAIN_COUNT = $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/settings.tcl)
SCAN_ORDER_FOLLOW = $(if $(shell sed -n 's/^set scan_follow_first_stages 1.*/1/p' $(PART_SETTINGS)),--follow-first-stages)

$(B)/scan_order_flops.stamp: $(B)/7_cts.odb flow/eco2_flops.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,)

$(B)/scan_order_flops.tsv: $(B)/scan_order_flops.stamp
	ECO_START_DB=$(B)/7_cts.odb ECO_FLOPS=$@.new $(PNR_RUN) flow/eco2_flops.tcl > $(B)/scan_order_flops.log 2>&1
	$(call check_log,$(B)/scan_order_flops.log,$(PNR_LOG_FAILURES))
	mv $@.new $@

$(B)/scan_order_steps.stamp: $(B)/7_cts.odb scripts/scan_steps.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON) FORCE
	$(call stamp,$(SCAN_ORDER_CORNER))

$(B)/scan_order_steps_func.tsv $(B)/scan_order_steps_shift.tsv &: $(B)/scan_order_steps.stamp
	for mode in func shift; do \
	  DATABASE=$(B)/7_cts.odb SPEF= CORNER=$(SCAN_ORDER_CORNER) MODE=$$mode REPORT=$(B)/scan_order_steps_$$mode.tsv.new \
	    $(PNR_RUN) scripts/scan_steps.tcl > $(B)/scan_order_steps_$$mode.log 2>&1 || exit 1; \
	  grep -q "^# end of steps" $(B)/scan_order_steps_$$mode.tsv.new || exit 1; \
	  mv $(B)/scan_order_steps_$$mode.tsv.new $(B)/scan_order_steps_$$mode.tsv; \
	done
	$(call check_log,$(B)/scan_order_steps_func.log,$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES))
	$(call check_log,$(B)/scan_order_steps_shift.log,$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES))

$(B)/scan_order_edits.tcl $(B)/scan_chains_ordered.txt &: $(B)/scan_order_flops.tsv $(B)/scan_order_steps_func.tsv \
  $(B)/scan_order_steps_shift.tsv flow/eco2_order.py flow/settings.tcl $(PART_FILES)
	python3 flow/eco2_order.py --flops $(B)/scan_order_flops.tsv --steps-func $(B)/scan_order_steps_func.tsv \
	  --steps-shift $(B)/scan_order_steps_shift.tsv --clock-order "$(SCAN_CLOCK_ORDER)" --chains $(SCAN_CHAIN_COUNT) \
	  --hold-margin $(SCAN_ORDER_MARGIN) --new-latches $(SCAN_ORDER_FOLLOW) --chains-out $(B)/scan_chains_ordered.txt \
	  --edits $(B)/scan_order_edits.tcl.new --prediction $(B)/scan_order_prediction.tsv \
	  --measurement $(B)/scan_order_measurement.txt | tee $(B)/scan_order.txt
	mv $(B)/scan_order_edits.tcl.new $(B)/scan_order_edits.tcl

$(B)/7_scan_order.stamp: $(B)/scan_order_edits.tcl flow/eco2.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(B)/7_scan_order.odb: $(B)/7_scan_order.stamp
	ECO_START_DB=$(B)/7_cts.odb ECO_EDITS=$(B)/scan_order_edits.tcl ECO_ROUTED=0 ECO_STAGE=7_scan_order \
	  $(PNR_RUN) flow/eco2.tcl > $(B)/7_scan_order.log 2>&1
	$(call check_log,$(B)/7_scan_order.log,$(PNR_LOG_FAILURES))
	cp $(B)/scan_chains_ordered.txt $(B)/scan_chains.txt

# PROBE OF THE HARQ MEMORY AT THE 900 MHZ PART'S LATENCY
# Not a test: the bench's workload at the grade's clock on two copies of ECO
# 1's source, one as it is (the memory answers 9,600 grade cycles, 9.6 us,
# after a code block is ready) and one with
# eco/probes/harq_900mhz_latency.patch, which has it answer 10.67 us after
# (the 900 MHz part's bound in time). It gives the grade's decode figure at
# both latencies and their difference. A run that prints no figure fails, and
# so does a figure above the specification's 100,000 core cycles.
G1_HARQ_PROBE := $(G1)/probe_harq
G1_DECODE_BOUND := 100000
.PHONY: psrx_1g_harq_probe
psrx_1g_harq_probe: $(ECO)/design.json
	rm -rf $(G1_HARQ_PROBE)
	for copy in base probe; do \
	  mkdir -p $(G1_HARQ_PROBE)/$$copy/source; \
	  cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(G1_HARQ_PROBE)/$$copy/source/ || exit 1; \
	done
	patch -s -p1 -d $(G1_HARQ_PROBE)/probe/source < eco/probes/harq_900mhz_latency.patch
	for copy in base probe; do \
	  { python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(ECO)/design.json; \
	    ls $(ECO_SOURCE)/tb/models/*.sv; } | sed "s#^$(ECO_SOURCE)/#$(G1_HARQ_PROBE)/$$copy/source/#" | awk '!seen[$$0]++' > $(G1_HARQ_PROBE)/$$copy/files.f; \
	done
	for copy in base probe; do \
	  $(call SIM_RUN,$(G1_HARQ_PROBE)/$$copy/files.f,psrx_tb,1,+test=workload +period_ns=1.000) > $(G1_HARQ_PROBE)/$$copy/workload.log 2>&1; \
	  echo "simulator exit $$?" >> $(G1_HARQ_PROBE)/$$copy/workload.log; \
	done
	python3 scripts/harq_probe.py --bound $(G1_DECODE_BOUND) \
	  --run "9.6 us (9,600 grade cycles)=$(G1_HARQ_PROBE)/base/workload.log" \
	  --run "10.67 us (900 MHz part's bound)=$(G1_HARQ_PROBE)/probe/workload.log" | tee $(G1_HARQ_PROBE)/summary.txt

# SETUP PATHS BY CLASS
# Release 1.3's final database timed at SS in both modes with the grade's
# constraints, the released ones left as they are; and the grade's own final
# database the same way. Each endpoint below +100 ps is listed with its worst
# path; scripts/setup_classes.py groups release 1.3's below 0 ps by class,
# and for the grade's record both databases' below +100 ps, so that the
# grade's worst paths by class stand beside release 1.3's (the grade's worst
# is above +50 ps).
G1_MEASURE := $(G1)/measure
G1_PATHS := $(G1)/paths
G1_PATHS_SIGNOFF ?= $(G1_SIGNOFF_OUT)
SETUP_PATHS_LIMIT := 100
.PHONY: psrx_1g_measure psrx_1g_paths setup_classes_selftest

# A third argument names a sign-off run of the same layout, whose
# parasitics the script then times on; without it, the flow's extraction.
define setup_paths
	mkdir -p $(2)
	for mode in func shift; do \
	  DATABASE=$(1)/9_final.odb SPEF=$(if $(3),$(3)/parasitics/SS.spef,$(1)/9_final.spef) CORNER=SS MODE=$$mode SDC_FUNC=$(G1_SDC_FUNC) \
	    REPORT=$(2)/$${mode}_SS.tsv.new SLACK_LIMIT_PS=$(SETUP_PATHS_LIMIT) \
	    $(PNR_RUN) scripts/setup_paths.tcl > $(2)/$${mode}_SS.log 2>&1 || exit 1; \
	  grep -q "^SETUP PATHS $$mode SS" $(2)/$${mode}_SS.log || exit 1; \
	  mv $(2)/$${mode}_SS.tsv.new $(2)/$${mode}_SS.tsv; \
	done
endef

psrx_1g_measure: $(ECO2)/9_final.odb
	$(call setup_paths,$(ECO2),$(G1_MEASURE))
	python3 scripts/setup_classes.py $(G1_MEASURE)/func_SS.tsv $(G1_MEASURE)/shift_SS.tsv | tee $(G1_MEASURE)/classes.txt

psrx_1g_paths: $(G1)/9_final.odb $(G1_MEASURE)/func_SS.tsv
	$(call setup_paths,$(G1),$(G1_PATHS),$(G1_PATHS_SIGNOFF))
	python3 scripts/setup_classes.py $(G1_PATHS)/func_SS.tsv $(G1_PATHS)/shift_SS.tsv --below $(SETUP_PATHS_LIMIT) \
	  --before $(G1_MEASURE)/func_SS.tsv $(G1_MEASURE)/shift_SS.tsv | tee $(G1_PATHS)/classes.txt

# The grouping stops on a report cut inside a line and on one without its
# header.
setup_classes_selftest: $(G1_MEASURE)/func_SS.tsv
	mkdir -p $(G1)/faults
	head -c 2000 $(G1_MEASURE)/func_SS.tsv > $(G1)/faults/cut.tsv
	! python3 scripts/setup_classes.py $(G1)/faults/cut.tsv > $(G1)/faults/cut.log 2>&1
	grep -q "fields, not 10\|is no number" $(G1)/faults/cut.log
	grep -v "^#" $(G1_MEASURE)/func_SS.tsv > $(G1)/faults/headless.tsv
	! python3 scripts/setup_classes.py $(G1)/faults/headless.tsv > $(G1)/faults/headless.log 2>&1
	grep -q "has no header" $(G1)/faults/headless.log
	@echo "setup_classes fails on both bad inputs, as it must"

$(G1_MEASURE)/func_SS.tsv:
	$(MAKE) --no-print-directory psrx_1g_measure

# THE PROJECT'S SCRIPTS ON THE GRADE'S DATABASE
# The hold report holds the scan steps within one clock tree to release
# 1.3's 255 buffers there; the floorplan check holds the grade to its own
# utilization and to release 1.3's pins.
G1_CHECKS := build/checks_1g
G1_HOLD_LIMITS := scan_same_tree=255
.PHONY: psrx_1g_checks psrx_1g_check_floorplan psrx_1g_lock psrx_1g_early psrx_1g_picture

psrx_1g_checks: $(G1)/9_final.odb
	$(MAKE) --no-print-directory -k BUILD_DIR=$(G1) CHECKS=$(G1_CHECKS) RTL_FILES="$(ECO_RTL)" SDC_FUNC=$(G1_SDC_FUNC) \
	  PART_SETTINGS=$(G1_SETTINGS) HOLD_CLASS_LIMITS="$(G1_HOLD_LIMITS)" SYNTH_NETLIST=$(G1)/1_synth.v checks

G1_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --scan-def $(G1)/3_scan_swap.def \
  --lef-dir $(PLATFORM_DIR)/lef --macros "$(MACRO_NAMES)" --settings flow/settings.tcl $(G1_SETTINGS) \
  --pins-from $(G1_PINS)

psrx_1g_check_floorplan: $(G1)/9_final.odb
	$(G1_FLOORPLAN_CHECK) --def $(G1)/9_final.def --final --row check_floorplan_1g

# The grade's lock and design check, as CI runs them, and the early sign-off
# on its placed DEF.
psrx_1g_lock: $(G1)/design.json
	signoff run $(G1_SIGNOFF_CONFIG) --only lock,design --out $(G1)/signoff_lock

psrx_1g_early: $(ECO)/design.json $(G1)/design.json
	+$(G1_MAKE) early

# PICTURE
$(G1)/psrx_route.png: $(G1)/9_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_picture.py --gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 1600

psrx_1g_picture: $(G1)/psrx_route.png

# The floorplan check on the grade's placed layout, as CI runs it; it must
# fail once on that layout with one scan pin moved along the edge.
.PHONY: psrx_1g_check_floorplan_place psrx_1g_check_floorplan_selftest
psrx_1g_check_floorplan_place: $(ECO)/design.json
	+$(G1_MAKE) $(G1)/6_scan_stitch.odb
	$(G1_FLOORPLAN_CHECK) --def $(G1)/6_scan_stitch.def --row check_floorplan_1g

psrx_1g_check_floorplan_selftest: $(ECO)/design.json
	+$(G1_MAKE) $(G1)/6_scan_stitch.odb
	mkdir -p $(G1)/faults
	sed -E '/^ *- scan_in\[3\] /,/;/s/\+ FIXED \( ([0-9]+) ([0-9]+) \)/+ FIXED ( 1\1 \2 )/' $(G1)/6_scan_stitch.def \
	  > $(G1)/faults/moved_pin.def
	! $(G1_FLOORPLAN_CHECK) --def $(G1)/faults/moved_pin.def --row check_floorplan_1g > $(G1)/faults/moved_pin.log
	grep -q "^FAIL pins_fixed: .*scan_in\[3\]" $(G1)/faults/moved_pin.log
	@echo "the grade's floorplan check fails on a moved scan pin, as it must"

# HAND-OFF OF THE GRADE
# The 15 files, the scan description, the hold and clock reports and the
# manifest, from the grade's final database and constraints.
G1_HANDOFF_VARS = HB=$(G1) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) RTL_FILES="$(ECO_RTL)"
.PHONY: psrx_1g_handoff psrx_1g_handoff_checks psrx_1g_handoff_selftest psrx_1g_release_views
psrx_1g_handoff: $(G1)/9_final.gds $(G1)/views/psrx.lef
	$(MAKE) --no-print-directory $(G1_HANDOFF_VARS) handoff

psrx_1g_handoff_checks: psrx_1g_handoff
	$(MAKE) --no-print-directory -k $(G1_HANDOFF_VARS) CHECKS=$(G1_CHECKS) check_handoff_sdc check_handoff_pins

psrx_1g_handoff_selftest: psrx_1g_handoff
	$(MAKE) --no-print-directory -k $(G1_HANDOFF_VARS) CHECKS=$(G1_CHECKS) handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest

psrx_1g_release_views: $(G1)/views/psrx.lef
	$(MAKE) --no-print-directory $(G1_HANDOFF_VARS) release_views

# The grade's order seen to fail: a flop table without the source of each
# flop's D cannot tell a synchronizer's first stage, so the order must stop.
.PHONY: psrx_1g_order_selftest
psrx_1g_order_selftest: $(G1)/scan_order_flops.tsv $(G1)/scan_order_steps_func.tsv $(G1)/scan_order_steps_shift.tsv
	rm -rf $(G1)/order_selftest && mkdir -p $(G1)/order_selftest
	cut -f 1-8 $(G1)/scan_order_flops.tsv > $(G1)/order_selftest/no_source.tsv
	! python3 flow/eco2_order.py --flops $(G1)/order_selftest/no_source.tsv --steps-func $(G1)/scan_order_steps_func.tsv \
	  --steps-shift $(G1)/scan_order_steps_shift.tsv --clock-order "$(SCAN_CLOCK_ORDER)" --chains $(SCAN_CHAIN_COUNT) \
	  --hold-margin 8 --new-latches --follow-first-stages --chains-out $(G1)/order_selftest/chains.txt \
	  --edits $(G1)/order_selftest/edits.tcl --prediction $(G1)/order_selftest/prediction.tsv \
	  --measurement $(G1)/order_selftest/measurement.txt > $(G1)/order_selftest/no_source.log
	grep -q "^FAIL eco2_order: --follow-first-stages needs the d_source column" $(G1)/order_selftest/no_source.log
	@echo "ORDER SELFTEST PASS: a flop table without the D sources stops the grade's order"

# The probe's reader seen to fail: a log above the bound, and one without
# BENCH PASS, must each fail it; a good log must pass.
.PHONY: psrx_1g_harq_probe_selftest
psrx_1g_harq_probe_selftest:
	rm -rf $(G1)/probe_selftest && mkdir -p $(G1)/probe_selftest
	printf 'FIGURE decode_cycles 89500\nBENCH PASS\nsimulator exit 0\n' > $(G1)/probe_selftest/good.log
	printf 'FIGURE decode_cycles 100001\nBENCH PASS\nsimulator exit 0\n' > $(G1)/probe_selftest/high.log
	printf 'FIGURE decode_cycles 89500\nBENCH FAIL\nsimulator exit 0\n' > $(G1)/probe_selftest/fail.log
	python3 scripts/harq_probe.py --bound $(G1_DECODE_BOUND) --run good=$(G1)/probe_selftest/good.log
	! python3 scripts/harq_probe.py --bound $(G1_DECODE_BOUND) --run good=$(G1)/probe_selftest/good.log --run high=$(G1)/probe_selftest/high.log
	! python3 scripts/harq_probe.py --bound $(G1_DECODE_BOUND) --run fail=$(G1)/probe_selftest/fail.log
	@echo "PROBE SELFTEST PASS: a figure above the bound and a failing bench each fail the reader"
