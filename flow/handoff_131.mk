# HAND-OFF 1.3.1
# Release 1.3's hand-off again, from ECO 2's final database as released, now
# that the export of the constraints times the handed-off database. It keeps
# release 1.3's inputs: the 900 MHz part's constraints, ECO 1's RTL and ECO
# 2's hold limits. The final database is linked into a folder of the
# hand-off's own, and its views and GDS are written there, so that ECO 2's
# build folder stays as it is.
H131 := $(ECO2)/handoff_131
H131_CHECKS := build/checks_eco2
H131_SDC_FUNC := constraints/psrx_func.sdc
H131_SDC_SHIFT := constraints/psrx_shift.sdc
H131_MANIFEST := runs/psrx_handoff_1.3.1_manifest.txt
H131_LINKED := 9_final.odb 9_final.def 9_final.v 9_final.spef 9_final_timing.rpt hold_buffers.txt scan_chains.txt
H131_STAMPS = $(RELEASE_STAMPS) $(ECO1_STAMPS) \
  $(addprefix $(ECO2)/,flops.stamp steps.stamp eco2_3_route.stamp 9_fill.stamp 9_final.stamp) \
  $(addprefix $(H131)/,views.stamp sdc.stamp handoff_reports.stamp)
H131_VARS = HB=$(H131) SDC_FUNC=$(H131_SDC_FUNC) SDC_SHIFT=$(H131_SDC_SHIFT) PART_SETTINGS= RTL_FILES="$(ECO_RTL)" \
  HOLD_CLASS_LIMITS="$(ECO2_HOLD_LIMITS)" HANDOFF_STAMPS="$(H131_STAMPS)"

.PHONY: handoff_131 handoff_131_checks

# DATABASE
# The links are made only where they are missing. ECO 2's stages are no
# prerequisites here, so that no call of this file can rebuild them; the
# final DEF must instead equal release 1.3's.
$(addprefix $(H131)/,$(H131_LINKED)) &:
	mkdir -p $(H131)
	for file in $(H131_LINKED); do \
	  test -f $(ECO2)/$$file || { echo "FAIL hand-off 1.3.1: $(ECO2)/$$file is missing"; exit 1; }; \
	  ln -sfn $(abspath $(ECO2))/$$file $(H131)/$$file || exit 1; \
	done
	grep ' $(ECO2)/9_final.def$$' runs/release_defs.sha256 | sed 's# $(ECO2)/# $(H131)/#' | sha256sum -c

# VIEWS AND GDS
# The views must equal release 1.3's committed ones.
$(H131)/views.stamp: $(H131)/9_final.odb flow/views.tcl $(H131_SDC_FUNC) FORCE
	$(call stamp,)

$(H131)/views/psrx.lef: $(H131)/views.stamp
	mkdir -p $(H131)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner BUILD_DIR=$(H131) SDC_FUNC=$(H131_SDC_FUNC) \
	    $(PNR_RUN) flow/views.tcl > $(H131)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call check_log,$(H131)/views/SS.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(H131)/views/TT.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(H131)/views/FF.log,$(PNR_LOG_FAILURES))
	for view in psrx.lef psrx_SS.lib psrx_TT.lib psrx_FF.lib; do \
	  cmp $(H131)/views/$$view views/eco2/$$view || exit 1; \
	done

$(H131)/views/psrx_SS.lib $(H131)/views/psrx_TT.lib $(H131)/views/psrx_FF.lib: $(H131)/views/psrx.lef

$(H131)/9_final.gds: $(H131)/9_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --top $(TOP) --macros "$(MACRO_NAMES)"

# HAND-OFF
# The manifest of the folder is also kept under runs/.
handoff_131: $(H131)/views/psrx.lef $(H131)/9_final.gds
	$(MAKE) --no-print-directory $(H131_VARS) handoff
	cp $(H131)/handoff/MANIFEST.txt $(H131_MANIFEST)

handoff_131_checks: handoff_131
	$(MAKE) --no-print-directory -k $(H131_VARS) CHECKS=$(H131_CHECKS) check_handoff_sdc check_handoff_pins

# SELFTEST
# The hand-off's own selftests on this folder, and two for the corners of
# the readback: figures without SS fail at SS, and figures whose check_setup
# block holds a gap fail at TT, where the slack is read but not compared.
H131_SELFTEST := $(H131)/readback_selftest

.PHONY: handoff_131_selftest

handoff_131_selftest: handoff_131
	$(MAKE) --no-print-directory -k $(H131_VARS) CHECKS=$(H131_CHECKS) handoff_selftest check_handoff_sdc_selftest
	mkdir -p $(H131_SELFTEST)
	awk '/^== / { keep = ($$2 != "SS") } keep' $(H131)/sdc/psrx_shift.figures > $(H131_SELFTEST)/no_slow.figures
	! grep -q "^== SS" $(H131_SELFTEST)/no_slow.figures
	! $(MAKE) --no-print-directory -s $(H131_VARS) sdc_readback SDC_CHECK_MODE=shift SDC_CHECK_CORNER=SS \
	  SDC_CHECK_FILE=$(H131)/sdc/psrx_shift.sdc SDC_CHECK_FIGURES=$(H131_SELFTEST)/no_slow.figures \
	  SDC_CHECK_OUT=$(H131_SELFTEST)/no_slow > /dev/null
	grep -q "^FAIL .* gives figures for SS max, which .* lacks" $(H131_SELFTEST)/no_slow.txt
	sed '/^== check_setup$$/a Warning: There is 1 unclocked register/latch pin.' $(H131)/sdc/psrx_shift.figures \
	  > $(H131_SELFTEST)/setup_gap.figures
	grep -q "^Warning: There is 1 unclocked" $(H131_SELFTEST)/setup_gap.figures
	! $(MAKE) --no-print-directory -s $(H131_VARS) sdc_readback SDC_CHECK_MODE=shift SDC_CHECK_CORNER=TT \
	  SDC_CHECK_FILE=$(H131)/sdc/psrx_shift.sdc SDC_CHECK_FIGURES=$(H131_SELFTEST)/setup_gap.figures \
	  SDC_CHECK_OUT=$(H131_SELFTEST)/setup_gap > /dev/null
	grep -q "^FAIL .* at check_setup where the project's constraints give 'Warning: There is 1 unclocked" \
	  $(H131_SELFTEST)/setup_gap.txt
	@echo "the readback fails at SS without SS figures and at TT on another check_setup result, as it must"
