# HAND-OFF TO CHIP INTEGRATION
# One folder with the routed block, its views, netlist, parasitics,
# constraints by mode, its hold and clock reports and its scan description,
# and a manifest of them.

# ECO 2's database is handed off (release 1.3); HB=build/psrx_eco1 hands off
# release 1.2's and HB=build/psrx release 1.1's. make psrx_1g_handoff hands
# off the 1 GHz grade's with its own constraints, and psrx_1g_spares_handoff
# and psrx_1g_metal_handoff those of ECO 3 and ECO 4, with their spare lists.
HB ?= $(ECO2)
HANDOFF_DIR ?= $(HB)/handoff
SDC_EXPORT := $(HB)/sdc
HANDOFF_REPORTS := $(HB)/handoff_reports
HANDOFF_SELFTEST := $(HB)/handoff_selftest
HANDOFF_MODES := func shift

.PHONY: handoff handoff_selftest release_views

# CONSTRAINTS BY MODE
# Written by the timer from the project's constraints on the final database,
# then read back alone on the final netlist, one corner a session. A check:
# mode, corner, constraints, figures to match, report prefix.
define sdc_check
	rm -f $(5).txt
	EXPORT_MODE=$(1) EXPORT_STEP=check EXPORT_DIR=$(dir $(5)) BUILD_DIR=$(HB) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_FIGURES=$(4) \
	  CHECK_REPORT=$(5).txt $(PNR_RUN) flow/export_sdc.tcl > $(5).log 2>&1 \
	  || echo "FAIL $(3) at $(2): the session stopped, see $(5).log" >> $(5).txt
	awk '/^SDC READ BEGIN/ { inside = 1; next } /^SDC READ END/ { inside = 0 } \
	  inside && /WARNING|ERROR|not found/ { print "FAIL read: " $$0 }' $(5).log >> $(5).txt
	cat $(5).txt
	! grep -q "^FAIL" $(5).txt && grep -q "^SDC PASS" $(5).txt
endef

$(HB)/sdc.stamp: $(HB)/9_final.odb $(HB)/9_final.spef $(HB)/9_final.v flow/export_sdc.tcl flow/handoff.mk $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(foreach mode,$(HANDOFF_MODES),$(SDC_EXPORT)/psrx_$(mode).sdc) &: $(HB)/sdc.stamp
	mkdir -p $(SDC_EXPORT)
	for mode in $(HANDOFF_MODES); do \
	  EXPORT_MODE=$$mode EXPORT_STEP=export EXPORT_DIR=$(SDC_EXPORT) BUILD_DIR=$(HB) \
	    $(PNR_RUN) flow/export_sdc.tcl > $(SDC_EXPORT)/export_$$mode.log 2>&1 || exit 1; \
	done
	$(call check_log,$(SDC_EXPORT)/export_func.log,$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES))
	$(call check_log,$(SDC_EXPORT)/export_shift.log,$(PNR_LOG_FAILURES)|$(SDC_LOG_FAILURES))
	$(call sdc_check,func,SS,$(SDC_EXPORT)/psrx_func.sdc,$(SDC_EXPORT)/psrx_func.figures,$(SDC_EXPORT)/check_func_SS)
	$(call sdc_check,func,TT,$(SDC_EXPORT)/psrx_func.sdc,$(SDC_EXPORT)/psrx_func.figures,$(SDC_EXPORT)/check_func_TT)
	$(call sdc_check,func,FF,$(SDC_EXPORT)/psrx_func.sdc,$(SDC_EXPORT)/psrx_func.figures,$(SDC_EXPORT)/check_func_FF)
	$(call sdc_check,shift,SS,$(SDC_EXPORT)/psrx_shift.sdc,$(SDC_EXPORT)/psrx_shift.figures,$(SDC_EXPORT)/check_shift_SS)
	$(call sdc_check,shift,TT,$(SDC_EXPORT)/psrx_shift.sdc,$(SDC_EXPORT)/psrx_shift.figures,$(SDC_EXPORT)/check_shift_TT)
	$(call sdc_check,shift,FF,$(SDC_EXPORT)/psrx_shift.sdc,$(SDC_EXPORT)/psrx_shift.figures,$(SDC_EXPORT)/check_shift_FF)

# HOLD AND CLOCK REPORTS
# The project's own reports, run on the final database into a folder of the
# hand-off's, and again whenever the database or the report scripts change.
HANDOFF_SPARES := $(if $(filter $(G1S) $(G1M) $(R1S),$(HB)),$(HB)/views/spares.tsv)

$(HB)/handoff_reports.stamp: $(HB)/9_final.odb $(HB)/9_final.spef $(HB)/9_final.v $(HB)/hold_buffers.txt \
  $(HB)/scan_chains.txt $(HANDOFF_SPARES) scripts/checks.mk scripts/hold_report.py scripts/hold_report.tcl scripts/clock_report.tcl \
  scripts/scan_description.tcl scripts/scan_shift/scan_places.py scripts/scan_shift/scan_tb.sv FORCE
	$(call stamp,)

# The clock tree, routing and ECO stages write the list of hold buffers.
$(HB)/hold_buffers.txt: $(HB)/9_final.odb

# The scan description is written from the final database and checked
# against the final netlist by the scan shift simulation. It is written
# under another name than the hand-off's copy, so that the inner make call
# does not take this rule for the description's own.
$(HANDOFF_REPORTS)/hold_report.txt $(HANDOFF_REPORTS)/clock.txt $(HANDOFF_REPORTS)/psrx.scandef &: \
  $(HB)/handoff_reports.stamp
	$(MAKE) --no-print-directory CHECKS=$(HANDOFF_REPORTS) CHECK_DB=$(HB)/9_final.odb CHECK_SPEF=$(HB)/9_final.spef \
	  CHECK_NETLIST=$(HB)/9_final.v SCAN_CHAINS=$(HB)/scan_chains.txt HOLD_BUFFER_LIST=$(HB)/hold_buffers.txt \
	  SCAN_DESCRIPTION=$(HANDOFF_REPORTS)/scan/psrx.scandef \
	  $(if $(filter $(ECO2),$(HB)),HOLD_CLASS_LIMITS="$(ECO2_HOLD_LIMITS)") \
	  $(if $(filter $(G1) $(G1S) $(G1M) $(R9) $(R1S),$(HB)),HOLD_CLASS_LIMITS="$(G1_HOLD_LIMITS)") \
	  $(if $(HANDOFF_SPARES),CHECK_SPARES=$(HANDOFF_SPARES)) hold_report clock_report scan_shift
	cp $(HANDOFF_REPORTS)/scan/psrx.scandef $(HANDOFF_REPORTS)/psrx.scandef

# FILES
# Each entry: name in the hand-off, stage of the flow, built file. The three
# SPEF names carry one extraction, since the kit has one set of RC rules.
HANDOFF_ENTRIES := \
  psrx.odb:final:$(HB)/9_final.odb \
  psrx.def:final:$(HB)/9_final.def \
  psrx.gds:gds:$(HB)/9_final.gds \
  psrx.lef:views:$(HB)/views/psrx.lef \
  psrx_SS.lib:views:$(HB)/views/psrx_SS.lib \
  psrx_TT.lib:views:$(HB)/views/psrx_TT.lib \
  psrx_FF.lib:views:$(HB)/views/psrx_FF.lib \
  psrx.v:final:$(HB)/9_final.v \
  psrx_SS.spef:final:$(HB)/9_final.spef \
  psrx_TT.spef:final:$(HB)/9_final.spef \
  psrx_FF.spef:final:$(HB)/9_final.spef \
  psrx_func.sdc:sdc_export:$(SDC_EXPORT)/psrx_func.sdc \
  psrx_shift.sdc:sdc_export:$(SDC_EXPORT)/psrx_shift.sdc \
  psrx_hold_report.txt:hold_report:$(HANDOFF_REPORTS)/hold_report.txt \
  psrx_clock_report.txt:clock_report:$(HANDOFF_REPORTS)/clock.txt \
  psrx.scandef:scan_description:$(HANDOFF_REPORTS)/psrx.scandef \
  $(if $(HANDOFF_SPARES),psrx_spares.tsv:spares:$(HANDOFF_SPARES)) \
  $(if $(filter $(G1M),$(HB)),psrx_eco4_mapping.tsv:eco4_map:$(HB)/eco4_mapping.tsv)

handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_stage = $(word 2,$(subst :, ,$(1)))
handoff_source = $(word 3,$(subst :, ,$(1)))

# The Liberty files are written in the same sessions as the LEF.
$(HB)/views/psrx_SS.lib $(HB)/views/psrx_TT.lib $(HB)/views/psrx_FF.lib: $(HB)/views/psrx.lef

define handoff_copy
$(HANDOFF_DIR)/$(call handoff_name,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_copy,$(entry))))

HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_DIR)/$(call handoff_name,$(entry)))

# MANIFEST
# Rewritten on every call, since the commit and the work tree can change
# while the files stay the same. It refuses a build whose stamps no longer
# match the work tree.
RELEASE_STAMPS := $(addprefix $(B)/,1_synth.stamp 2_floorplan.stamp 3_scan_swap.stamp 4_pdn.stamp 5_place.stamp \
  6_scan_stitch.stamp 7_cts.stamp 8_route.stamp 8_eco.stamp 9_fill.stamp 9_final.stamp)
ECO1_STAMPS := $(addprefix $(ECO)/,source.stamp 1_synth.stamp eco1_edits.stamp eco1_3_route.stamp 9_fill.stamp 9_final.stamp)
ifeq ($(HB),$(ECO2))
HANDOFF_STAMPS := $(RELEASE_STAMPS) $(ECO1_STAMPS) $(addprefix $(ECO2)/,flops.stamp steps.stamp eco2_3_route.stamp \
  9_fill.stamp 9_final.stamp views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/eco2
else ifeq ($(HB),$(G1))
HANDOFF_STAMPS := $(addprefix $(G1)/,1_synth.stamp 2_floorplan.stamp 3_scan_swap.stamp 4_pdn.stamp 5_place.stamp \
  6_scan_stitch.stamp 7_cts.stamp scan_order_flops.stamp scan_order_steps.stamp 7_scan_order.stamp 8_route.stamp \
  8_eco.stamp 9_fill.stamp 9_final.stamp views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/psrx_1g
else ifeq ($(HB),$(G1S))
HANDOFF_STAMPS := $(addprefix $(G1)/,1_synth.stamp 2_floorplan.stamp 3_scan_swap.stamp 4_pdn.stamp 5_place.stamp \
  6_scan_stitch.stamp 7_cts.stamp scan_order_flops.stamp scan_order_steps.stamp 7_scan_order.stamp 8_route.stamp \
  8_eco.stamp 9_fill.stamp 9_final.stamp) $(addprefix $(G1S)/,eco3_edits.stamp eco3_route.stamp 9_fill.stamp \
  9_final.stamp views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/psrx_1g_spares
else ifeq ($(HB),$(G1M))
HANDOFF_STAMPS := $(addprefix $(G1)/,1_synth.stamp 2_floorplan.stamp 3_scan_swap.stamp 4_pdn.stamp 5_place.stamp \
  6_scan_stitch.stamp 7_cts.stamp scan_order_flops.stamp scan_order_steps.stamp 7_scan_order.stamp 8_route.stamp \
  8_eco.stamp 9_fill.stamp 9_final.stamp) $(addprefix $(G1S)/,eco3_edits.stamp eco3_route.stamp 9_fill.stamp \
  9_final.stamp) $(addprefix $(G1M)/,source.stamp design.stamp reference/1_synth.stamp eco4_edits.stamp \
  eco4_patched.stamp eco4_scratch.stamp 9_fill.stamp 9_final.stamp views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/psrx_1g_metal
else ifeq ($(HB),$(R9))
HANDOFF_STAMPS := $(addprefix $(R9)/,source.stamp 1_synth.stamp 2_floorplan.stamp 3_scan_swap.stamp 4_pdn.stamp 5_place.stamp \
  6_scan_stitch.stamp 7_cts.stamp scan_order_flops.stamp scan_order_steps.stamp 7_scan_order.stamp 8_route.stamp \
  8_eco.stamp 9_fill.stamp 9_final.stamp views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/psrx_$(REL)
else ifeq ($(HB),$(R1S))
HANDOFF_STAMPS := $(addprefix $(R1)/,source.stamp 1_synth.stamp 2_floorplan.stamp 3_scan_swap.stamp 4_pdn.stamp 5_place.stamp \
  6_scan_stitch.stamp 7_cts.stamp scan_order_flops.stamp scan_order_steps.stamp 7_scan_order.stamp 8_route.stamp \
  8_eco.stamp 9_fill.stamp 9_final.stamp) $(addprefix $(R1S)/,eco3_edits.stamp eco3_route.stamp 9_fill.stamp \
  9_final.stamp views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/psrx_1g_$(REL)
else ifeq ($(HB),$(ECO))
HANDOFF_STAMPS := $(RELEASE_STAMPS) $(ECO1_STAMPS) $(addprefix $(ECO)/,views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views/eco1
else
HANDOFF_STAMPS := $(RELEASE_STAMPS) $(addprefix $(HB)/,views.stamp sdc.stamp handoff_reports.stamp)
VIEWS_DIR := views
endif

MANIFEST_ENTRIES = $(foreach entry,$(HANDOFF_ENTRIES),--entry $(call handoff_name,$(entry)) \
  $(call handoff_stage,$(entry)) $(patsubst $(HB)/%,%,$(call handoff_source,$(entry))))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/manifest.py FORCE
	python3 scripts/manifest.py write --folder $(HANDOFF_DIR) --out $@ --build $(HB) \
	  $(foreach stamp,$(HANDOFF_STAMPS),--stamp $(stamp)) $(MANIFEST_ENTRIES)
	python3 scripts/manifest.py verify --folder $(HANDOFF_DIR) --manifest $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# RELEASED VIEWS
# The committed views are copies of the built ones, which sign-off compares.
release_views: $(HB)/views/psrx.lef
	mkdir -p $(VIEWS_DIR)
	cp $(HB)/views/psrx.lef $(HB)/views/psrx_SS.lib $(HB)/views/psrx_TT.lib $(HB)/views/psrx_FF.lib $(VIEWS_DIR)/

# SELFTEST
# The readback fails once on the project's own functional constraints, which
# source a file of the sign-off installation, once on exported ones whose
# core_clk period is cut to 900 ps, which neither part has, and once at TT on exported ones whose
# driving cells name the SS library. The manifest fails once on a views stamp
# whose hash of flow/views.tcl differs from the work tree, and its check once
# on a manifest with one hash changed.
.PHONY: sdc_readback
sdc_readback:
	$(call sdc_check,$(SDC_CHECK_MODE),$(SDC_CHECK_CORNER),$(SDC_CHECK_FILE),$(SDC_CHECK_FIGURES),$(SDC_CHECK_OUT))

handoff_selftest: $(SDC_EXPORT)/psrx_func.sdc $(HANDOFF_DIR)/MANIFEST.txt
	mkdir -p $(HANDOFF_SELFTEST)
	! $(MAKE) --no-print-directory -s sdc_readback SDC_CHECK_MODE=func SDC_CHECK_CORNER=SS SDC_CHECK_FILE=$(SDC_FUNC) \
	  SDC_CHECK_FIGURES=$(SDC_EXPORT)/psrx_func.figures SDC_CHECK_OUT=$(HANDOFF_SELFTEST)/sourced > /dev/null
	grep -q "^FAIL .* sources a file" $(HANDOFF_SELFTEST)/sourced.txt
	sed -E 's/^(create_clock -name core_clk -period) [0-9.]+ /\1 900.0000 /' $(SDC_EXPORT)/psrx_func.sdc \
	  > $(HANDOFF_SELFTEST)/short_period.sdc
	grep -q "^create_clock -name core_clk -period 900.0000 " $(HANDOFF_SELFTEST)/short_period.sdc
	! $(MAKE) --no-print-directory -s sdc_readback SDC_CHECK_MODE=func SDC_CHECK_CORNER=SS SDC_CHECK_FILE=$(HANDOFF_SELFTEST)/short_period.sdc \
	  SDC_CHECK_FIGURES=$(SDC_EXPORT)/psrx_func.figures SDC_CHECK_OUT=$(HANDOFF_SELFTEST)/short_period > /dev/null
	grep -q "^FAIL .* where the project's constraints give" $(HANDOFF_SELFTEST)/short_period.txt
	sed -E 's/^set_driving_cell /set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 /' \
	  $(SDC_EXPORT)/psrx_func.sdc > $(HANDOFF_SELFTEST)/slow_library.sdc
	grep -q "^set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS" $(HANDOFF_SELFTEST)/slow_library.sdc
	! $(MAKE) --no-print-directory -s sdc_readback SDC_CHECK_MODE=func SDC_CHECK_CORNER=TT SDC_CHECK_FILE=$(HANDOFF_SELFTEST)/slow_library.sdc \
	  SDC_CHECK_FIGURES=$(SDC_EXPORT)/psrx_func.figures SDC_CHECK_OUT=$(HANDOFF_SELFTEST)/slow_library > /dev/null
	grep -q "^FAIL .*no library is named asap7sc7p5t_INVBUF_LVT_SS" $(HANDOFF_SELFTEST)/slow_library.txt
	awk 'BEGIN { OFS = "  " } $$2 == "flow/views.tcl" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print }' \
	  $(HB)/views.stamp > $(HANDOFF_SELFTEST)/views.stamp
	! grep -q "$$(sha256sum flow/views.tcl | cut -c1-64)" $(HANDOFF_SELFTEST)/views.stamp
	! python3 scripts/manifest.py write --folder $(HANDOFF_DIR) --out $(HANDOFF_SELFTEST)/stale_MANIFEST.txt --build $(HB) \
	  --stamp $(HANDOFF_SELFTEST)/views.stamp $(MANIFEST_ENTRIES) > $(HANDOFF_SELFTEST)/stale.log 2>&1
	grep -q "^FAIL manifest: the build is not that of the work tree, which changed in flow/views.tcl" $(HANDOFF_SELFTEST)/stale.log
	awk '!done && $$NF ~ /^[0-9a-f]{64}$$/ { $$NF = (substr($$NF, 1, 1) == "0" ? "1" : "0") substr($$NF, 2); done = 1 } { print }' \
	  $(HANDOFF_DIR)/MANIFEST.txt > $(HANDOFF_SELFTEST)/MANIFEST.txt
	! python3 scripts/manifest.py verify --folder $(HANDOFF_DIR) --manifest $(HANDOFF_SELFTEST)/MANIFEST.txt \
	  > $(HANDOFF_SELFTEST)/manifest.log
	grep -q "^FAIL .* SHA-256 differs" $(HANDOFF_SELFTEST)/manifest.log
	@echo "the readback, the manifest and its check fail on every bad input, as they must"
