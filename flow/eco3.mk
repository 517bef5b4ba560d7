# ECO 3: SPARE CELLS ON THE 1 GHZ GRADE (RELEASE 1.5)
# On release 1.4's final database: spare clusters on free sites, a tie of
# its own for each constant output's buffer, the tie nets routed
# incrementally, then fill, the final database, GDS and views. The grade's
# constraints and settings stay.
G1S := build/psrx_1g_spares
# The final database that the spares go onto.
G1S_START ?= $(G1)
G1S_SIGNOFF_CONFIG ?= signoff/psrx_1g_spares.toml
G1S_SIGNOFF_OUT ?= build/signoff_full_1g_spares
G1S_ENV = BUILD_DIR=$(G1S) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS)
G1S_PARTS := $(BACKEND_COMMON) $(G1_SETTINGS)
SPARE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(MACRO_NAMES)))
# Grid pitch from the placeable area: 36,864 um2 over 130 clusters gives
# 16.8 um; a tile of 17 um gets a cluster where half of it is placeable.
# The configuration port's group: 3 x 3 points 10 um apart around its
# slave's flops. The constant outputs' buffers: bresp[0] keeps the start's
# tie, the others get their own.
SPARE_ARGS := --pitch 17 --tile-share 0.5 --halo $(shell sed -n 's/^set macro_halo_pin \([0-9.]*\).*/\1/p' flow/settings.tcl) \
  --config-pattern '^u_config\.u_slave\.' --config-offsets 10 --config-radius 30
# A layout with SLVERR in its RTL drives bit 1 of each response, and gives
# only bit 0 to ties.
CONSTANT_OUTPUTS ?= cfg_axi_bresp[0] cfg_axi_bresp[1] cfg_axi_rresp[0] cfg_axi_rresp[1]

.PHONY: psrx_1g_spares psrx_1g_spares_list psrx_1g_spares_views psrx_1g_spares_picture

# The buffers of the constant outputs, found from the start DEF's nets.
$(G1S)/eco3_edits.stamp: $(G1S_START)/9_final.odb flow/eco3_spares.py flow/settings.tcl FORCE
	$(call stamp,$(SPARE_ARGS) $(CONSTANT_OUTPUTS))

$(G1S)/eco3_edits.tcl $(G1S)/spares.tsv &: $(G1S)/eco3_edits.stamp
	buffers=$$(for port in $(CONSTANT_OUTPUTS); do \
	  grep -F -- "- $$port ( PIN $$port )" $(G1S_START)/9_final.def | sed -n 's/.*( PIN [^)]* ) ( \([^ ]*\) Y ).*/\1/p'; done); \
	[ $$(echo $$buffers | wc -w) -eq $(words $(CONSTANT_OUTPUTS)) ] || { echo "FLOW FAIL: not one buffer on each constant output"; exit 1; }; \
	python3 flow/eco3_spares.py --def $(G1S_START)/9_final.def --lef $(SPARE_LEFS) $(SPARE_ARGS) \
	  --port-buffers $$buffers --keep-tie $$(echo $$buffers | cut -d' ' -f1) \
	  --edits $(G1S)/eco3_edits.tcl.new --list $(G1S)/spares.tsv --report $(G1S)/spares_report.txt
	mv $(G1S)/eco3_edits.tcl.new $(G1S)/eco3_edits.tcl

$(G1S)/eco3_route.stamp: $(G1S)/eco3_edits.tcl flow/eco3.tcl $(G1S_PARTS) FORCE
	$(call stamp,)

$(G1S)/eco3_route.odb: $(G1S)/eco3_route.stamp
	ECO_START_DB=$(G1S_START)/9_final.odb ECO_EDITS=$(G1S)/eco3_edits.tcl $(G1S_ENV) \
	  $(PNR_RUN) flow/eco3.tcl > $(G1S)/eco3_route.log 2>&1
	$(call check_log,$(G1S)/eco3_route.log,$(PNR_LOG_FAILURES))
	grep -q "^ECO 3: 0 start cells moved" $(G1S)/eco3_route.log

$(G1S)/9_fill.stamp: $(G1S)/eco3_route.odb flow/eco3_fill.tcl $(G1S_PARTS) FORCE
	$(call stamp,)

$(G1S)/9_fill.odb: $(G1S)/9_fill.stamp
	$(G1S_ENV) $(PNR_RUN) flow/eco3_fill.tcl > $(G1S)/9_fill.log 2>&1
	$(call check_log,$(G1S)/9_fill.log,$(PNR_LOG_FAILURES))

$(G1S)/9_final.stamp: $(G1S)/9_fill.odb flow/final.tcl $(G1S_PARTS) $(G1_SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(G1S)/9_final.odb: $(G1S)/9_final.stamp
	$(G1S_ENV) $(PNR_RUN) flow/final.tcl > $(G1S)/9_final.log 2>&1
	$(call check_log,$(G1S)/9_final.log,$(PNR_LOG_FAILURES))
	cat $(G1S)/9_final_timing.rpt

$(G1S)/9_final.gds: $(G1S)/9_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(G1S)/9_final.def --out $@ --top $(TOP) --macros "$(MACRO_NAMES)"

$(G1S)/views.stamp: $(G1S)/9_final.odb flow/views.tcl $(G1_SDC_FUNC) FORCE
	$(call stamp,)

$(G1S)/views/psrx.lef: $(G1S)/views.stamp
	mkdir -p $(G1S)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(G1S_ENV) $(PNR_RUN) flow/views.tcl > $(G1S)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call check_log,$(G1S)/views/SS.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(G1S)/views/TT.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(G1S)/views/FF.log,$(PNR_LOG_FAILURES))

$(G1S)/views/spares.tsv: $(G1S)/spares.tsv $(G1S)/views/psrx.lef
	cp $< $@

psrx_1g_spares_views: $(G1S)/views/psrx.lef $(G1S)/views/spares.tsv

# The chains and the hold buffers are release 1.4's: ECO 3 adds no flop to a
# chain and no buffer to a path.
$(G1S)/scan_chains.txt $(G1S)/hold_buffers.txt &: $(G1S_START)/9_final.odb
	mkdir -p $(G1S)
	cp $(G1S_START)/scan_chains.txt $(G1S_START)/hold_buffers.txt $(G1S)/

psrx_1g_spares: $(G1S)/9_final.gds $(G1S)/views/psrx.lef $(G1S)/views/spares.tsv $(G1S)/scan_chains.txt $(G1S)/hold_buffers.txt

# The committed views and spare list, which [[rebuilt]] holds to the build.
psrx_1g_spares_release_views: $(G1S)/views/psrx.lef $(G1S)/views/spares.tsv
	mkdir -p views/psrx_1g_spares
	cp $(G1S)/views/psrx.lef $(G1S)/views/psrx_*.lib $(G1S)/views/spares.tsv views/psrx_1g_spares/

# PICTURE
$(G1S)/psrx_route.png: $(G1S)/9_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_picture.py --gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 1600

psrx_1g_spares_picture: $(G1S)/psrx_route.png

# HAND-OFF OF RELEASE 1.5
# The grade's hand-off from ECO 3's database, with the spare list.
G1S_HANDOFF_VARS = HB=$(G1S) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) RTL_FILES="$(ECO_RTL)"
.PHONY: psrx_1g_spares_handoff psrx_1g_spares_handoff_checks psrx_1g_spares_handoff_selftest
psrx_1g_spares_handoff: $(G1S)/9_final.gds $(G1S)/views/psrx.lef $(G1S)/scan_chains.txt $(G1S)/hold_buffers.txt
	$(MAKE) --no-print-directory $(G1S_HANDOFF_VARS) handoff

psrx_1g_spares_handoff_checks: psrx_1g_spares_handoff
	$(MAKE) --no-print-directory -k $(G1S_HANDOFF_VARS) CHECKS=build/checks_1g_spares check_handoff_sdc check_handoff_pins

psrx_1g_spares_handoff_selftest: psrx_1g_spares_handoff
	$(MAKE) --no-print-directory -k $(G1S_HANDOFF_VARS) CHECKS=build/checks_1g_spares handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest
