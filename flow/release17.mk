# RELEASE 1.7: BOTH PARTS LAID OUT FROM THE REPAIRED RTL
# The repair patches go onto each part's patched copy: ECO 1's for the 900
# MHz part, ECO 1's and ECO 4's for the grade. Each part is then laid out
# afresh with the grade's stages (scan order by clock tree after the trees)
# in release 1.3's outline and pins, and the grade takes ECO 3's spares on
# its final database.
R9 := build/psrx_17
R1 := build/psrx_1g_17
R1S := build/psrx_1g_17_spares
R9_SDC_FUNC := constraints/psrx_func.sdc
R9_SETTINGS := flow/psrx_17_settings.tcl
R9_SIGNOFF_CONFIG ?= signoff/psrx_17.toml
R1_SIGNOFF_CONFIG ?= signoff/psrx_1g_17.toml
R9_SIGNOFF_OUT ?= build/signoff_full_17
R1_SIGNOFF_OUT ?= build/signoff_full_1g_17
REPAIR_PATCHES := eco/rtl_repair.patch eco/tb_repair.patch
R9_PATCHES := eco/rtl.patch eco/tb.patch $(REPAIR_PATCHES)
R1_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_slverr.patch eco/tb_slverr.patch $(REPAIR_PATCHES)
R9_RTL = $(shell python3 scripts/design_files.py $(R9)/design.json)
R1_RTL = $(shell python3 scripts/design_files.py $(R1)/design.json)

R9_MAKE = $(MAKE) --no-print-directory DESIGN=psrx_17 BUILD_DIR=$(R9) SDC_FUNC=$(R9_SDC_FUNC) PART_SETTINGS=$(R9_SETTINGS) \
  PART_FILES="$(R9_SETTINGS) $(G1_PINS)" RTL_FILES="$(R9_RTL)" SIGNOFF_CONFIG=$(R9_SIGNOFF_CONFIG) ROUTE_START=7_scan_order
R1_MAKE = $(MAKE) --no-print-directory DESIGN=psrx_1g_17 BUILD_DIR=$(R1) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) \
  PART_FILES="$(G1_SETTINGS) $(G1_PINS)" RTL_FILES="$(R1_RTL)" SIGNOFF_CONFIG=$(R1_SIGNOFF_CONFIG) ROUTE_START=7_scan_order
R1S_MAKE = $(MAKE) --no-print-directory G1S=$(R1S) G1S_START=$(R1) CONSTANT_OUTPUTS="cfg_axi_bresp[0] cfg_axi_rresp[0]"

.PHONY: psrx_17 psrx_17_design psrx_1g_17 psrx_1g_17_design psrx_1g_17_layout release17 release17_bench release17_signoff \
	repair_runs_before

# PATCHED COPIES
define patched_copy
	rm -rf $(1)/source
	mkdir -p $(1)/source
	cp -r rtl tb design.json $(1)/source/
	for patch in $(2); do patch -s -p1 -d $(1)/source < $$patch || exit 1; done
endef

$(R9)/source.stamp: $(R9_PATCHES) design.json flow/eco1_design.py $(R9_SDC_FUNC) $(SDC_SHIFT) $(shell find rtl tb -type f) FORCE
	$(call stamp,)

$(R9)/design.json: $(R9)/source.stamp
	$(call patched_copy,$(R9),$(R9_PATCHES))
	python3 flow/eco1_design.py --design $(R9)/source/design.json --copy $(R9)/source --out $@ \
	  --sdc $(R9_SDC_FUNC) $(SDC_SHIFT)

$(R1)/source.stamp: $(R1_PATCHES) design.json flow/eco1_design.py $(G1_SDC_FUNC) $(SDC_SHIFT) $(shell find rtl tb -type f) FORCE
	$(call stamp,)

$(R1)/design.json: $(R1)/source.stamp
	$(call patched_copy,$(R1),$(R1_PATCHES))
	python3 flow/eco1_design.py --design $(R1)/source/design.json --copy $(R1)/source --out $@ \
	  --period core_clk=1.000 --sdc $(G1_SDC_FUNC) $(SDC_SHIFT)

psrx_17_design: $(R9)/design.json

psrx_1g_17_design: $(R1)/design.json

# The lock, design and bench checks of both copies.
release17_bench: $(R9)/design.json $(R1)/design.json
	signoff run $(R9_SIGNOFF_CONFIG) --only lock,design,bench --out $(R9)/signoff_bench
	signoff run $(R1_SIGNOFF_CONFIG) --only lock,design,bench --out $(R1)/signoff_bench

# THE REPAIR'S RUNS BEFORE THE REPAIR
# Each test that the bench patch adds for the repair, run alone, must fail
# on the copy without the RTL patch, on both parts. The design description
# runs them behind earlier tests (tb/README.rst in the patched copy, Runs).
REPAIR_RUNS := cut_subframe reset_in_flight stranded_packet report_pair descriptor_reset drop_count_reset undecoded_errors
REPAIR_BEFORE := build/repair_before

repair_runs_before:
	rm -rf $(REPAIR_BEFORE)
	mkdir -p $(REPAIR_BEFORE)
	$(call patched_copy,$(REPAIR_BEFORE)/psrx,eco/rtl.patch eco/tb.patch eco/tb_repair.patch)
	$(call patched_copy,$(REPAIR_BEFORE)/psrx_1g,eco/rtl.patch eco/tb.patch eco/rtl_slverr.patch eco/tb_slverr.patch eco/tb_repair.patch)
	for part in psrx psrx_1g; do \
	  copy=$(REPAIR_BEFORE)/$$part/source; \
	  { python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	      $$copy/design.json | sed "s#^#$$copy/#"; ls $$copy/tb/models/*.sv; } | awk '!seen[$$0]++' > $(REPAIR_BEFORE)/$$part/files.f \
	    || exit 1; \
	done
	for run in $(REPAIR_RUNS); do \
	  grep -q "^+.*\"+test=.*$$run" eco/tb_repair.patch || { echo "REPAIR RUNS FAIL: the design description runs no $$run"; exit 1; }; \
	done
	status=0; for part in psrx:1.111 psrx_1g:1.000; do \
	  name=$${part%%:*}; \
	  for run in $(REPAIR_RUNS); do \
	    $(call SIM_RUN,$(REPAIR_BEFORE)/$$name/files.f,psrx_tb,1,+test=$$run +period_ns=$${part##*:}) \
	      > $(REPAIR_BEFORE)/$$name/$$run.log 2>&1; \
	    if grep -q "^BENCH FAIL" $(REPAIR_BEFORE)/$$name/$$run.log; then echo "$$name $$run: fails without the repair, as it must"; \
	    else echo "REPAIR RUNS FAIL: $$name $$run does not fail without the repair"; status=1; fi; \
	  done; \
	done; exit $$status
	@echo "REPAIR RUNS PASS: every run of the repair fails on both parts without it"

# LAYOUT
psrx_17: $(R9)/design.json
	+$(R9_MAKE) backend views

psrx_1g_17_layout: $(R1)/design.json
	+$(R1_MAKE) backend views

psrx_1g_17: psrx_1g_17_layout
	+$(R1S_MAKE) psrx_1g_spares

release17: psrx_17 psrx_1g_17

# THE PROJECT'S SCRIPTS ON BOTH PARTS
# Each part's scan steps within one clock tree are held to release 1.3's
# 255 hold buffers, and its final pins to release 1.3's list.
R9_CHECKS := build/checks_17
R1_CHECKS := build/checks_1g_17
R9_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --scan-def $(R9)/3_scan_swap.def \
  --lef-dir $(PLATFORM_DIR)/lef --macros "$(MACRO_NAMES)" --settings flow/settings.tcl $(R9_SETTINGS) \
  --pins-from $(G1_PINS)
R1_SPARES_VARS = SPARES_LAYOUT=$(R1S) SPARES_CHECKS=$(R1_CHECKS) SPARES_BASE=$(R1) SPARES_RTL="$(R1_RTL)" \
  SPARES_ROW=check_floorplan_1g_17 G1=$(R1)

.PHONY: psrx_17_checks psrx_17_check_floorplan psrx_1g_17_checks psrx_1g_17_check_floorplan psrx_1g_17_selftest \
	psrx_17_signoff_checks psrx_1g_17_signoff_checks psrx_17_early psrx_1g_17_early psrx_1g_17_order_selftest \
	psrx_17_picture psrx_1g_17_picture release17_views

psrx_17_checks:
	$(MAKE) --no-print-directory -k BUILD_DIR=$(R9) CHECKS=$(R9_CHECKS) RTL_FILES="$(R9_RTL)" SDC_FUNC=$(R9_SDC_FUNC) \
	  PART_SETTINGS=$(R9_SETTINGS) HOLD_CLASS_LIMITS="$(G1_HOLD_LIMITS)" SYNTH_NETLIST=$(R9)/1_synth.v checks

psrx_17_check_floorplan:
	$(R9_FLOORPLAN_CHECK) --def $(R9)/9_final.def --final --row check_floorplan_17

psrx_1g_17_checks:
	$(MAKE) --no-print-directory -k $(R1_SPARES_VARS) psrx_1g_spares_checks

psrx_1g_17_check_floorplan:
	$(MAKE) --no-print-directory $(R1_SPARES_VARS) psrx_1g_spares_check_floorplan

psrx_1g_17_selftest:
	$(MAKE) --no-print-directory $(R1_SPARES_VARS) psrx_1g_spares_selftest

psrx_17_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_17_checks psrx_17_check_floorplan sdc_parts_check

psrx_1g_17_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_1g_17_checks psrx_1g_17_check_floorplan psrx_1g_17_selftest sdc_parts_check

# The early sign-off on each part's placed DEF, and the order's selftest on
# the grade's clock-tree stage, as CI runs them.
psrx_17_early: $(R9)/design.json
	+$(R9_MAKE) early

psrx_1g_17_early: $(R1)/design.json
	+$(R1_MAKE) early

psrx_1g_17_order_selftest: $(R1)/design.json
	+$(R1_MAKE) $(R1)/scan_order_flops.tsv $(R1)/scan_order_steps_func.tsv $(R1)/scan_order_steps_shift.tsv
	$(MAKE) --no-print-directory G1=$(R1) psrx_1g_order_selftest

# PICTURES AND RELEASED VIEWS
psrx_17_picture: psrx_17
	+$(R9_MAKE) picture

psrx_1g_17_picture: psrx_1g_17
	+$(R1S_MAKE) psrx_1g_spares_picture

# The committed views and spare list, which [[rebuilt]] holds to the build.
release17_views: psrx_17 psrx_1g_17
	mkdir -p views/psrx_17 views/psrx_1g_17
	cp $(R9)/views/psrx.lef $(R9)/views/psrx_*.lib views/psrx_17/
	cp $(R1S)/views/psrx.lef $(R1S)/views/psrx_*.lib $(R1S)/views/spares.tsv views/psrx_1g_17/

# HAND-OFF OF BOTH PARTS
R9_HANDOFF_VARS = HB=$(R9) SDC_FUNC=$(R9_SDC_FUNC) PART_SETTINGS=$(R9_SETTINGS) RTL_FILES="$(R9_RTL)"
R1_HANDOFF_VARS = HB=$(R1S) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) RTL_FILES="$(R1_RTL)"
.PHONY: psrx_17_handoff psrx_17_handoff_checks psrx_17_handoff_selftest psrx_1g_17_handoff psrx_1g_17_handoff_checks \
	psrx_1g_17_handoff_selftest

psrx_17_handoff: psrx_17
	$(MAKE) --no-print-directory $(R9_HANDOFF_VARS) handoff

psrx_17_handoff_checks: psrx_17_handoff
	$(MAKE) --no-print-directory -k $(R9_HANDOFF_VARS) CHECKS=$(R9_CHECKS) check_handoff_sdc check_handoff_pins

psrx_17_handoff_selftest: psrx_17_handoff
	$(MAKE) --no-print-directory -k $(R9_HANDOFF_VARS) CHECKS=$(R9_CHECKS) handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest

psrx_1g_17_handoff: psrx_1g_17
	$(MAKE) --no-print-directory $(R1_HANDOFF_VARS) handoff

psrx_1g_17_handoff_checks: psrx_1g_17_handoff
	$(MAKE) --no-print-directory -k $(R1_HANDOFF_VARS) CHECKS=$(R1_CHECKS) check_handoff_sdc check_handoff_pins

psrx_1g_17_handoff_selftest: psrx_1g_17_handoff
	$(MAKE) --no-print-directory -k $(R1_HANDOFF_VARS) CHECKS=$(R1_CHECKS) handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest

# SIGN-OFF OF RELEASE 1.7
# Both parts built, then each signed off and its project's scripts run, the
# two parts side by side with SIGNOFF_CORES each (two full runs at six cores
# each peaked below 30 GB). Each step runs even when one before it fails.
.PHONY: psrx_17_signoff psrx_1g_17_signoff
release17_signoff: release17
	$(MAKE) --no-print-directory -k -j2 psrx_17_signoff psrx_1g_17_signoff

psrx_17_signoff:
	status=0; \
	signoff run $(R9_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(R9_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_17_signoff_checks || status=1; \
	exit $$status

psrx_1g_17_signoff:
	status=0; \
	signoff run $(R1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(R1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_17_signoff_checks || status=1; \
	exit $$status

# CI PIECES
.PHONY: psrx_17_ci psrx_1g_17_ci
psrx_17_ci: $(R9)/design.json
	+$(R9_MAKE) -j3 timing equiv early
	$(MAKE) --no-print-directory psrx_17_check_floorplan_place psrx_17_check_floorplan_selftest

psrx_1g_17_ci: $(R1)/design.json
	+$(R1_MAKE) early
	$(MAKE) --no-print-directory psrx_1g_17_order_selftest


# The 900 MHz part's timing at placement and equivalence of its stitched
# netlist, the floorplan check on its placed layout, which must fail once
# with one scan pin moved along the edge, and the grade's bench.
.PHONY: psrx_17_timing psrx_17_equiv psrx_17_check_floorplan_place psrx_17_check_floorplan_selftest psrx_1g_17_bench
psrx_17_timing: $(R9)/design.json
	+$(R9_MAKE) timing

psrx_17_equiv: $(R9)/design.json
	+$(R9_MAKE) equiv

psrx_17_check_floorplan_place: $(R9)/design.json
	+$(R9_MAKE) $(R9)/6_scan_stitch.odb
	$(R9_FLOORPLAN_CHECK) --def $(R9)/6_scan_stitch.def --row check_floorplan_17

psrx_17_check_floorplan_selftest: $(R9)/design.json
	+$(R9_MAKE) $(R9)/6_scan_stitch.odb
	mkdir -p $(R9)/faults
	sed -E '/^ *- scan_in\[3\] /,/;/s/\+ FIXED \( ([0-9]+) ([0-9]+) \)/+ FIXED ( 1\1 \2 )/' $(R9)/6_scan_stitch.def \
	  > $(R9)/faults/moved_pin.def
	! $(R9_FLOORPLAN_CHECK) --def $(R9)/faults/moved_pin.def --row check_floorplan_17 > $(R9)/faults/moved_pin.log
	grep -q "^FAIL pins_fixed: .*scan_in\[3\]" $(R9)/faults/moved_pin.log
	@echo "the 900 MHz part's floorplan check fails on a moved scan pin, as it must"

psrx_1g_17_bench: $(R1)/design.json
	signoff run $(R1_SIGNOFF_CONFIG) --only lock,design,bench --out $(R1)/signoff_bench
