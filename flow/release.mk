# RELEASE 1.8: BOTH PARTS LAID OUT FROM THE REPAIRED RTL
# The two repairs' patches go onto each part's patched copy: ECO 1's for the
# 900 MHz part, ECO 1's and ECO 4's for the grade. Each part is then laid out
# afresh with the grade's stages (scan order by clock tree after the trees)
# in release 1.3's outline and pins, and the grade takes ECO 3's spares on
# its final database. Release 1.7's build, without the second repair, is
# this file at commit adcca98, where it was flow/release17.mk. The
# Makefile sets REL.
R9 := build/psrx_$(REL)
R1 := build/psrx_1g_$(REL)
R1S := build/psrx_1g_$(REL)_spares
R9_SDC_FUNC := constraints/psrx_func.sdc
R9_SETTINGS := flow/psrx_$(REL)_settings.tcl
R9_SIGNOFF_CONFIG ?= signoff/psrx_$(REL).toml
R1_SIGNOFF_CONFIG ?= signoff/psrx_1g_$(REL).toml
R9_SIGNOFF_OUT ?= build/signoff_full_$(REL)
R1_SIGNOFF_OUT ?= build/signoff_full_1g_$(REL)
REPAIR_PATCHES := eco/rtl_repair.patch eco/tb_repair.patch eco/rtl_repair2.patch eco/tb_repair2.patch
R9_PATCHES := eco/rtl.patch eco/tb.patch $(REPAIR_PATCHES)
R1_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_slverr.patch eco/tb_slverr.patch $(REPAIR_PATCHES)
R9_RTL = $(shell python3 scripts/design_files.py $(R9)/design.json)
R1_RTL = $(shell python3 scripts/design_files.py $(R1)/design.json)

R9_MAKE = $(MAKE) --no-print-directory DESIGN=psrx_$(REL) BUILD_DIR=$(R9) SDC_FUNC=$(R9_SDC_FUNC) PART_SETTINGS=$(R9_SETTINGS) \
  PART_FILES="$(R9_SETTINGS) $(G1_PINS)" RTL_FILES="$(R9_RTL)" SIGNOFF_CONFIG=$(R9_SIGNOFF_CONFIG) ROUTE_START=7_scan_order
R1_MAKE = $(MAKE) --no-print-directory DESIGN=psrx_1g_$(REL) BUILD_DIR=$(R1) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) \
  PART_FILES="$(G1_SETTINGS) $(G1_PINS)" RTL_FILES="$(R1_RTL)" SIGNOFF_CONFIG=$(R1_SIGNOFF_CONFIG) ROUTE_START=7_scan_order
R1S_MAKE = $(MAKE) --no-print-directory G1S=$(R1S) G1S_START=$(R1) CONSTANT_OUTPUTS="cfg_axi_bresp[0] cfg_axi_rresp[0]"

.PHONY: psrx_$(REL) psrx_$(REL)_design psrx_1g_$(REL) psrx_1g_$(REL)_design psrx_1g_$(REL)_layout release_$(REL) release_$(REL)_bench release_$(REL)_signoff \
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

psrx_$(REL)_design: $(R9)/design.json

psrx_1g_$(REL)_design: $(R1)/design.json

# The lock, design and bench checks of both copies.
release_$(REL)_bench: $(R9)/design.json $(R1)/design.json
	signoff run $(R9_SIGNOFF_CONFIG) --only lock,design,bench --out $(R9)/signoff_bench
	signoff run $(R1_SIGNOFF_CONFIG) --only lock,design,bench --out $(R1)/signoff_bench

# THE REPAIRS' RUNS BEFORE EACH REPAIR
# Each test that a bench patch adds for a repair, run alone, must fail on
# both parts' copies without that repair's RTL patch. The design description
# runs them behind earlier tests (tb/README.rst in the patched copy, Runs).
REPAIR_RUNS := cut_subframe reset_in_flight stranded_packet report_pair descriptor_reset drop_count_reset undecoded_errors
REPAIR2_RUNS := held_symbols stale_drops
REPAIR_BEFORE := build/repair_before
REPAIR2_BEFORE := build/repair2_before
PATCHES_900 := eco/rtl.patch eco/tb.patch
PATCHES_1G := eco/rtl.patch eco/tb.patch eco/rtl_slverr.patch eco/tb_slverr.patch

# $(call runs_before,FOLDER,PATCHES,BENCH_PATCH,RUNS)
define runs_before
	rm -rf $(1)
	mkdir -p $(1)
	$(call patched_copy,$(1)/psrx,$(PATCHES_900) $(2))
	$(call patched_copy,$(1)/psrx_1g,$(PATCHES_1G) $(2))
	for part in psrx psrx_1g; do \
	  copy=$(1)/$$part/source; \
	  { python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	      $$copy/design.json | sed "s#^#$$copy/#"; ls $$copy/tb/models/*.sv; } | awk '!seen[$$0]++' > $(1)/$$part/files.f \
	    || exit 1; \
	done
	for run in $(4); do \
	  grep -q "^+.*\"+test=.*$$run" $(3) || { echo "REPAIR RUNS FAIL: the design description runs no $$run"; exit 1; }; \
	done
	status=0; for part in psrx:1.111 psrx_1g:1.000; do \
	  name=$${part%%:*}; \
	  for run in $(4); do \
	    $(call SIM_RUN,$(1)/$$name/files.f,psrx_tb,1,+test=$$run +period_ns=$${part##*:}) \
	      > $(1)/$$name/$$run.log 2>&1; \
	    if grep -q "^BENCH FAIL" $(1)/$$name/$$run.log; then echo "$$name $$run: fails without the repair, as it must"; \
	    else echo "REPAIR RUNS FAIL: $$name $$run does not fail without the repair"; status=1; fi; \
	  done; \
	done; exit $$status
endef

.PHONY: repair2_runs_before
repair_runs_before:
	$(call runs_before,$(REPAIR_BEFORE),eco/tb_repair.patch,eco/tb_repair.patch,$(REPAIR_RUNS))
	@echo "REPAIR RUNS PASS: every run of the repair fails on both parts without it"

repair2_runs_before:
	$(call runs_before,$(REPAIR2_BEFORE),eco/rtl_repair.patch eco/tb_repair.patch eco/tb_repair2.patch,eco/tb_repair2.patch,$(REPAIR2_RUNS))
	@echo "REPAIR RUNS PASS: every run of the second repair fails on both parts without it"

# LAYOUT
psrx_$(REL): $(R9)/design.json
	+$(R9_MAKE) backend views

psrx_1g_$(REL)_layout: $(R1)/design.json
	+$(R1_MAKE) backend views

psrx_1g_$(REL): psrx_1g_$(REL)_layout
	+$(R1S_MAKE) psrx_1g_spares

release_$(REL): psrx_$(REL) psrx_1g_$(REL)

# THE PROJECT'S SCRIPTS ON BOTH PARTS
# Each part's scan steps within one clock tree are held to release 1.3's
# 255 hold buffers, and its final pins to release 1.3's list.
R9_CHECKS := build/checks_$(REL)
R1_CHECKS := build/checks_1g_$(REL)
R9_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --scan-def $(R9)/3_scan_swap.def \
  --lef-dir $(PLATFORM_DIR)/lef --macros "$(MACRO_NAMES)" --settings flow/settings.tcl $(R9_SETTINGS) \
  --pins-from $(G1_PINS)
R1_SPARES_VARS = SPARES_LAYOUT=$(R1S) SPARES_CHECKS=$(R1_CHECKS) SPARES_BASE=$(R1) SPARES_RTL="$(R1_RTL)" \
  SPARES_ROW=check_floorplan_1g_$(REL) G1=$(R1)

.PHONY: psrx_$(REL)_checks psrx_$(REL)_check_floorplan psrx_1g_$(REL)_checks psrx_1g_$(REL)_check_floorplan psrx_1g_$(REL)_selftest \
	psrx_$(REL)_signoff_checks psrx_1g_$(REL)_signoff_checks psrx_$(REL)_early psrx_1g_$(REL)_early psrx_1g_$(REL)_order_selftest \
	psrx_$(REL)_picture psrx_1g_$(REL)_picture release_$(REL)_views

psrx_$(REL)_checks:
	$(MAKE) --no-print-directory -k BUILD_DIR=$(R9) CHECKS=$(R9_CHECKS) RTL_FILES="$(R9_RTL)" SDC_FUNC=$(R9_SDC_FUNC) \
	  PART_SETTINGS=$(R9_SETTINGS) HOLD_CLASS_LIMITS="$(G1_HOLD_LIMITS)" SYNTH_NETLIST=$(R9)/1_synth.v checks

psrx_$(REL)_check_floorplan:
	$(R9_FLOORPLAN_CHECK) --def $(R9)/9_final.def --final --row check_floorplan_$(REL)

psrx_1g_$(REL)_checks:
	$(MAKE) --no-print-directory -k $(R1_SPARES_VARS) psrx_1g_spares_checks

psrx_1g_$(REL)_check_floorplan:
	$(MAKE) --no-print-directory $(R1_SPARES_VARS) psrx_1g_spares_check_floorplan

psrx_1g_$(REL)_selftest:
	$(MAKE) --no-print-directory $(R1_SPARES_VARS) psrx_1g_spares_selftest

psrx_$(REL)_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_$(REL)_checks psrx_$(REL)_check_floorplan sdc_parts_check

psrx_1g_$(REL)_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_1g_$(REL)_checks psrx_1g_$(REL)_check_floorplan psrx_1g_$(REL)_selftest sdc_parts_check

# The early sign-off on each part's placed DEF, and the order's selftest on
# the grade's clock-tree stage, as CI runs them.
psrx_$(REL)_early: $(R9)/design.json
	+$(R9_MAKE) early

psrx_1g_$(REL)_early: $(R1)/design.json
	+$(R1_MAKE) early

psrx_1g_$(REL)_order_selftest: $(R1)/design.json
	+$(R1_MAKE) $(R1)/scan_order_flops.tsv $(R1)/scan_order_steps_func.tsv $(R1)/scan_order_steps_shift.tsv
	$(MAKE) --no-print-directory G1=$(R1) psrx_1g_order_selftest

# PICTURES AND RELEASED VIEWS
psrx_$(REL)_picture: psrx_$(REL)
	+$(R9_MAKE) picture

psrx_1g_$(REL)_picture: psrx_1g_$(REL)
	+$(R1S_MAKE) psrx_1g_spares_picture

# The committed views and spare list, which [[rebuilt]] holds to the build.
release_$(REL)_views: psrx_$(REL) psrx_1g_$(REL)
	mkdir -p views/psrx_$(REL) views/psrx_1g_$(REL)
	cp $(R9)/views/psrx.lef $(R9)/views/psrx_*.lib views/psrx_$(REL)/
	cp $(R1S)/views/psrx.lef $(R1S)/views/psrx_*.lib $(R1S)/views/spares.tsv views/psrx_1g_$(REL)/

# HAND-OFF OF BOTH PARTS
R9_HANDOFF_VARS = HB=$(R9) SDC_FUNC=$(R9_SDC_FUNC) PART_SETTINGS=$(R9_SETTINGS) RTL_FILES="$(R9_RTL)"
R1_HANDOFF_VARS = HB=$(R1S) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) RTL_FILES="$(R1_RTL)"
.PHONY: psrx_$(REL)_handoff psrx_$(REL)_handoff_checks psrx_$(REL)_handoff_selftest psrx_1g_$(REL)_handoff psrx_1g_$(REL)_handoff_checks \
	psrx_1g_$(REL)_handoff_selftest

psrx_$(REL)_handoff: psrx_$(REL)
	$(MAKE) --no-print-directory $(R9_HANDOFF_VARS) handoff

psrx_$(REL)_handoff_checks: psrx_$(REL)_handoff
	$(MAKE) --no-print-directory -k $(R9_HANDOFF_VARS) CHECKS=$(R9_CHECKS) check_handoff_sdc check_handoff_pins

psrx_$(REL)_handoff_selftest: psrx_$(REL)_handoff
	$(MAKE) --no-print-directory -k $(R9_HANDOFF_VARS) CHECKS=$(R9_CHECKS) handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest

psrx_1g_$(REL)_handoff: psrx_1g_$(REL)
	$(MAKE) --no-print-directory $(R1_HANDOFF_VARS) handoff

psrx_1g_$(REL)_handoff_checks: psrx_1g_$(REL)_handoff
	$(MAKE) --no-print-directory -k $(R1_HANDOFF_VARS) CHECKS=$(R1_CHECKS) check_handoff_sdc check_handoff_pins

psrx_1g_$(REL)_handoff_selftest: psrx_1g_$(REL)_handoff
	$(MAKE) --no-print-directory -k $(R1_HANDOFF_VARS) CHECKS=$(R1_CHECKS) handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest

# SIGN-OFF OF RELEASE 1.8
# Both parts built, then each signed off and its project's scripts run, the
# two parts side by side with SIGNOFF_CORES each (two full runs at six cores
# each peaked below 30 GB). Each step runs even when one before it fails.
.PHONY: psrx_$(REL)_signoff psrx_1g_$(REL)_signoff
release_$(REL)_signoff: release_$(REL)
	$(MAKE) --no-print-directory -k -j2 psrx_$(REL)_signoff psrx_1g_$(REL)_signoff

psrx_$(REL)_signoff:
	status=0; \
	signoff run $(R9_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(R9_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_$(REL)_signoff_checks || status=1; \
	exit $$status

psrx_1g_$(REL)_signoff:
	status=0; \
	signoff run $(R1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(R1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_$(REL)_signoff_checks || status=1; \
	exit $$status

# CI PIECES
.PHONY: psrx_$(REL)_ci psrx_1g_$(REL)_ci
psrx_$(REL)_ci: $(R9)/design.json
	+$(R9_MAKE) -j3 timing equiv early
	$(MAKE) --no-print-directory psrx_$(REL)_check_floorplan_place psrx_$(REL)_check_floorplan_selftest

psrx_1g_$(REL)_ci: $(R1)/design.json
	+$(R1_MAKE) early
	$(MAKE) --no-print-directory psrx_1g_$(REL)_order_selftest


# The 900 MHz part's timing at placement and equivalence of its stitched
# netlist, the floorplan check on its placed layout, which must fail once
# with one scan pin moved along the edge, and the grade's bench.
.PHONY: psrx_$(REL)_timing psrx_$(REL)_equiv psrx_$(REL)_check_floorplan_place psrx_$(REL)_check_floorplan_selftest psrx_1g_$(REL)_bench
psrx_$(REL)_timing: $(R9)/design.json
	+$(R9_MAKE) timing

psrx_$(REL)_equiv: $(R9)/design.json
	+$(R9_MAKE) equiv

psrx_$(REL)_check_floorplan_place: $(R9)/design.json
	+$(R9_MAKE) $(R9)/6_scan_stitch.odb
	$(R9_FLOORPLAN_CHECK) --def $(R9)/6_scan_stitch.def --row check_floorplan_$(REL)

psrx_$(REL)_check_floorplan_selftest: $(R9)/design.json
	+$(R9_MAKE) $(R9)/6_scan_stitch.odb
	mkdir -p $(R9)/faults
	sed -E '/^ *- scan_in\[3\] /,/;/s/\+ FIXED \( ([0-9]+) ([0-9]+) \)/+ FIXED ( 1\1 \2 )/' $(R9)/6_scan_stitch.def \
	  > $(R9)/faults/moved_pin.def
	! $(R9_FLOORPLAN_CHECK) --def $(R9)/faults/moved_pin.def --row check_floorplan_$(REL) > $(R9)/faults/moved_pin.log
	grep -q "^FAIL pins_fixed: .*scan_in\[3\]" $(R9)/faults/moved_pin.log
	@echo "the 900 MHz part's floorplan check fails on a moved scan pin, as it must"

psrx_1g_$(REL)_bench: $(R1)/design.json
	signoff run $(R1_SIGNOFF_CONFIG) --only lock,design,bench --out $(R1)/signoff_bench
