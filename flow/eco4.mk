# ECO 4: SLVERR ON UNMAPPED CONFIGURATION ADDRESSES, IN METAL ONLY (RELEASE 1.6)
# The RTL and bench patches go onto a copy of ECO 1's patched source, which
# is synthesized as the reference netlist. On release 1.5's final database
# the new logic is mapped onto spares, only the changed nets are routed,
# with every other net held, and their wires are spliced into the patched
# DEF. No cell is placed, moved, resized, added or removed.
G1M := build/psrx_1g_metal
G1M_SOURCE := $(G1M)/source
G1M_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_slverr.patch $(wildcard eco/tb_slverr.patch)
G1M_RTL = $(shell python3 scripts/design_files.py $(G1M)/design.json)
G1M_SIGNOFF_CONFIG ?= signoff/psrx_1g_metal.toml
G1M_SIGNOFF_OUT ?= build/signoff_full_1g_metal
G1M_ENV = BUILD_DIR=$(G1M) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS)
G1M_REFERENCE := $(G1M)/reference
G1M_MAKE = $(MAKE) --no-print-directory DESIGN=psrx_1g_metal BUILD_DIR=$(G1M_REFERENCE) SDC_FUNC=$(G1_SDC_FUNC) \
  PART_SETTINGS=$(G1_SETTINGS) PART_FILES="$(G1_SETTINGS) $(G1_PINS)" RTL_FILES="$(G1M_RTL)"

.PHONY: psrx_1g_metal psrx_1g_metal_design psrx_1g_metal_synth psrx_1g_metal_map psrx_1g_metal_release_views \
	psrx_1g_metal_picture

# PATCHED COPY
$(G1M)/source.stamp: $(G1M_PATCHES) design.json flow/eco1_design.py $(shell find rtl tb -type f) FORCE
	$(call stamp,)

$(G1M)/source/design.json: $(G1M)/source.stamp
	rm -rf $(G1M_SOURCE)
	mkdir -p $(G1M_SOURCE)
	cp -r rtl tb design.json $(G1M_SOURCE)/
	for patch in $(G1M_PATCHES); do patch -s -p1 -d $(G1M_SOURCE) < $$patch || exit 1; done

$(G1M)/design.stamp: $(G1M)/source/design.json flow/eco1_design.py FORCE
	$(call stamp,)

$(G1M)/design.json: $(G1M)/design.stamp
	python3 flow/eco1_design.py --design $(G1M_SOURCE)/design.json --copy $(G1M_SOURCE) --out $@ \
	  --period core_clk=1.000 --sdc $(G1_SDC_FUNC) $(SDC_SHIFT)

psrx_1g_metal_design: $(G1M)/design.json

# REFERENCE NETLIST
# The grade's synthesis of the patched copy, with the grade's constraints
# and settings, in a folder of its own.
# The synthesis call itself runs with that folder as its build folder, where
# the top Makefile's rule makes the netlist.
ifneq ($(B),$(G1M_REFERENCE))
$(G1M_REFERENCE)/1_synth.v: $(G1M)/design.json FORCE
	+$(G1M_MAKE) synth
endif

psrx_1g_metal_synth: $(G1M_REFERENCE)/1_synth.v

# MAPPING
$(G1M)/eco4_edits.stamp: $(G1S)/9_final.odb $(G1S)/spares.tsv $(G1S)/scan_chains.txt flow/eco4_map.py \
  flow/netlist_logic.py FORCE
	$(call stamp,)

$(G1M)/eco4_edits.tcl $(G1M)/spares.tsv $(G1M)/scan_chains.txt &: $(G1M)/eco4_edits.stamp
	python3 flow/eco4_map.py --netlist $(G1S)/9_final.v --def $(G1S)/9_final.def \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --spares $(G1S)/spares.tsv --chains $(G1S)/scan_chains.txt \
	  --edits $(G1M)/eco4_edits.tcl.new --mapping $(G1M)/eco4_mapping.tsv --spares-out $(G1M)/spares.tsv \
	  --chains-out $(G1M)/scan_chains.txt | tee $(G1M)/eco4_map.txt
	mv $(G1M)/eco4_edits.tcl.new $(G1M)/eco4_edits.tcl

psrx_1g_metal_map: $(G1M)/eco4_edits.tcl

$(G1M)/hold_buffers.txt: $(G1S)/hold_buffers.txt
	cp $< $@

# CONNECTIONS
$(G1M)/eco4_patched.stamp: $(G1M)/eco4_edits.tcl flow/eco4.tcl $(G1S_PARTS) FORCE
	$(call stamp,)

$(G1M)/eco4_patched.def: $(G1M)/eco4_patched.stamp
	ECO_START_DB=$(G1S)/9_final.odb ECO_EDITS=$(G1M)/eco4_edits.tcl $(G1M_ENV) \
	  $(PNR_RUN) flow/eco4.tcl > $(G1M)/eco4_patched.log 2>&1
	$(call check_log,$(G1M)/eco4_patched.log,$(PNR_LOG_FAILURES))

# ROUTE AND SPLICE
$(G1M)/eco4_scratch.stamp: $(G1M)/eco4_patched.def flow/eco4_route.tcl $(G1S_PARTS) FORCE
	$(call stamp,)

# A round whose route keeps a fault on a branch leaves that branch's anchor
# piece out of the next one, three rounds at most.
$(G1M)/eco4_scratch.def: $(G1M)/eco4_scratch.stamp
	rm -f $(G1M)/eco4_anchor_exclude.txt
	for round in 1 2 3; do \
	  $(G1M_ENV) $(PNR_RUN) flow/eco4_route.tcl > $(G1M)/eco4_scratch.log 2>&1 || exit 1; \
	  cp $(G1M)/eco4_scratch.log $(G1M)/eco4_scratch_$$round.log; \
	  grep -q "^ECO 4: 0 real faults after the route" $(G1M)/eco4_scratch.log && break; \
	done
	$(call check_log,$(G1M)/eco4_scratch.log,$(PNR_LOG_FAILURES))
	grep -q "^ECO 4: 0 changed nets without a wire" $(G1M)/eco4_scratch.log
	grep -q "^ECO 4: 0 real faults after the route" $(G1M)/eco4_scratch.log

$(G1M)/eco4_routed.def: $(G1M)/eco4_scratch.def flow/eco4_splice.py
	python3 flow/eco4_splice.py --patched $(G1M)/eco4_patched.def --scratch $(G1M)/eco4_scratch.def \
	  --nets $(G1M)/eco4_nets.txt --branches $(G1M)/eco4_branch_nets.txt --drc $(G1M)/eco4_route_drc.rpt --out $@.new
	mv $@.new $@

# The spliced layout may hold no design rule fault in the changed area that
# ECO 3's final database does not hold there.
$(G1M)/eco4_drc.txt: $(G1M)/9_fill.odb flow/eco4_drc.tcl
	rm -f $(G1M)/eco4_drc_box.txt
	DRC_DB=$(G1M)/9_fill.odb DRC_REPORT=$(G1M)/eco4_drc_final.rpt $(G1M_ENV) \
	  $(PNR_RUN) flow/eco4_drc.tcl > $(G1M)/eco4_drc_final.log 2>&1
	DRC_DB=$(G1S)/9_final.odb DRC_REPORT=$(G1M)/eco4_drc_start.rpt $(G1M_ENV) \
	  $(PNR_RUN) flow/eco4_drc.tcl > $(G1M)/eco4_drc_start.log 2>&1
	grep -h "^ECO 4 DRC" $(G1M)/eco4_drc_final.log $(G1M)/eco4_drc_start.log | tee $@.new
	start=$$(grep -c "violation type" $(G1M)/eco4_drc_start.rpt); final=$$(grep -c "violation type" $(G1M)/eco4_drc_final.rpt); \
	  echo "ECO 4 DRC: $$start in the start, $$final after the change" | tee -a $@.new; \
	  [ $$final -le $$start ] || { echo "FLOW FAIL: ECO 4 adds design rule faults"; exit 1; }
	mv $@.new $@

$(G1M)/9_fill.stamp: $(G1M)/eco4_routed.def flow/eco4_load.tcl $(G1S_PARTS) FORCE
	$(call stamp,)

$(G1M)/9_fill.odb: $(G1M)/9_fill.stamp
	$(G1M_ENV) SPARE_LIST=$(G1M)/spares.tsv $(PNR_RUN) flow/eco4_load.tcl > $(G1M)/9_fill.log 2>&1
	$(call check_log,$(G1M)/9_fill.log,$(PNR_LOG_FAILURES))

# FINAL DATABASE, GDS AND VIEWS
$(G1M)/9_final.stamp: $(G1M)/9_fill.odb flow/final.tcl $(G1S_PARTS) $(G1_SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(G1M)/9_final.odb: $(G1M)/9_final.stamp
	$(G1M_ENV) $(PNR_RUN) flow/final.tcl > $(G1M)/9_final.log 2>&1
	$(call check_log,$(G1M)/9_final.log,$(PNR_LOG_FAILURES))
	cat $(G1M)/9_final_timing.rpt

$(G1M)/9_final.gds: $(G1M)/9_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(G1M)/9_final.def --out $@ --top $(TOP) --macros "$(MACRO_NAMES)"

$(G1M)/views.stamp: $(G1M)/9_final.odb flow/views.tcl $(G1_SDC_FUNC) FORCE
	$(call stamp,)

$(G1M)/views/psrx.lef: $(G1M)/views.stamp
	mkdir -p $(G1M)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(G1M_ENV) $(PNR_RUN) flow/views.tcl > $(G1M)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call check_log,$(G1M)/views/SS.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(G1M)/views/TT.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(G1M)/views/FF.log,$(PNR_LOG_FAILURES))

$(G1M)/views/spares.tsv: $(G1M)/spares.tsv $(G1M)/views/psrx.lef
	cp $< $@

psrx_1g_metal: $(G1M_REFERENCE)/1_synth.v $(G1M)/eco4_drc.txt $(G1M)/9_final.gds $(G1M)/views/psrx.lef $(G1M)/views/spares.tsv $(G1M)/hold_buffers.txt

psrx_1g_metal_release_views: $(G1M)/views/psrx.lef $(G1M)/views/spares.tsv
	mkdir -p views/psrx_1g_metal
	cp $(G1M)/views/psrx.lef $(G1M)/views/psrx_*.lib $(G1M)/views/spares.tsv views/psrx_1g_metal/
	cp $(G1M)/eco4_mapping.tsv views/psrx_1g_metal/

# PICTURE
$(G1M)/psrx_route.png: $(G1M)/9_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_picture.py --gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 1600

psrx_1g_metal_picture: $(G1M)/psrx_route.png

# The sign-off configuration names the one sink that ECO 4 adds to a clock
# tree from a committed copy, which the frozen check holds to the layout.
.PHONY: psrx_1g_metal_sink
psrx_1g_metal_sink: $(G1M)/eco4_edits.tcl
	flop=$$(awk -F'\t' '$$1 == "flop" && $$4 == "CLK" { print $$3 }' $(G1M)/eco4_mapping.tsv); \
	test -n "$$flop" || { echo "FLOW FAIL: no flop in $(G1M)/eco4_mapping.tsv"; exit 1; }; \
	{ echo "# Generated by make psrx_1g_metal_sink from ECO 4's mapping: the spare flop that ECO 4"; \
	  echo "# puts on a cfg_clk leaf, the one sink that it adds to a clock tree."; \
	  echo "[frozen]"; echo "except = [\"$$flop\"]"; } > signoff/psrx_1g_metal.sink.toml

# THE PROJECT'S SCRIPTS ON ECO 4'S LAYOUT
# The spare-cell checks with ECO 4's folder, spare list, chains, RTL and
# reference netlist: the shift through every chain with the new flop, the
# four-state reset simulation, the clock report with the leaf that gained
# a sink, and the hold report.
G1M_SPARES_VARS = SPARES_LAYOUT=$(G1M) SPARES_CHECKS=build/checks_1g_metal SPARES_RTL="$(G1M_RTL)" \
  SPARES_SYNTH_NETLIST=$(G1M_REFERENCE)/1_synth.v SPARES_ROW=check_floorplan_1g_metal
.PHONY: psrx_1g_metal_checks psrx_1g_metal_check_floorplan psrx_1g_metal_spares_selftest
psrx_1g_metal_checks:
	$(MAKE) --no-print-directory $(G1M_SPARES_VARS) psrx_1g_spares_checks

psrx_1g_metal_check_floorplan:
	$(MAKE) --no-print-directory $(G1M_SPARES_VARS) psrx_1g_spares_check_floorplan

psrx_1g_metal_spares_selftest:
	$(MAKE) --no-print-directory $(G1M_SPARES_VARS) psrx_1g_spares_selftest

# HAND-OFF OF RELEASE 1.6
# The grade's hand-off from ECO 4's database, with its spare list and its
# mapping, from ECO 4's RTL.
G1M_HANDOFF_VARS = HB=$(G1M) SDC_FUNC=$(G1_SDC_FUNC) PART_SETTINGS=$(G1_SETTINGS) RTL_FILES="$(G1M_RTL)"
.PHONY: psrx_1g_metal_handoff psrx_1g_metal_handoff_checks psrx_1g_metal_handoff_selftest
psrx_1g_metal_handoff: $(G1M)/9_final.gds $(G1M)/views/psrx.lef $(G1M)/hold_buffers.txt
	$(MAKE) --no-print-directory $(G1M_HANDOFF_VARS) handoff

psrx_1g_metal_handoff_checks: psrx_1g_metal_handoff
	$(MAKE) --no-print-directory -k $(G1M_HANDOFF_VARS) CHECKS=build/checks_1g_metal check_handoff_sdc check_handoff_pins

psrx_1g_metal_handoff_selftest: psrx_1g_metal_handoff
	$(MAKE) --no-print-directory -k $(G1M_HANDOFF_VARS) CHECKS=build/checks_1g_metal handoff_selftest \
	  check_handoff_sdc_selftest check_handoff_pins_selftest

# The mapping seen to fail: once on a netlist whose bvalid port follows its
# register's QN through a buffer in place of the inverter, so that the QN
# is no longer the inverted bvalid, and once on a spare list without a
# NAND2.
.PHONY: psrx_1g_metal_map_selftest
G1M_MAP_FAULTS := $(G1M)/map_faults
psrx_1g_metal_map_selftest: $(G1M)/eco4_edits.tcl
	rm -rf $(G1M_MAP_FAULTS) && mkdir -p $(G1M_MAP_FAULTS)
	driver=$$(python3 -c 'import sys; sys.path.insert(0, "flow"); from netlist_logic import Netlist; \
	  n = Netlist("$(G1S)/9_final.v", {}); b = n.driver["cfg_axi_bvalid"][0]; print(n.driver[n.net(b, "A")][0])'); \
	sed -E "s/^( *)INVx1_ASAP7_75t_R $$driver \(/\1BUFx2_ASAP7_75t_R $$driver (/" $(G1S)/9_final.v > $(G1M_MAP_FAULTS)/buffered.v; \
	grep -q "BUFx2_ASAP7_75t_R $$driver (" $(G1M_MAP_FAULTS)/buffered.v
	! $(MAKE) --no-print-directory -s psrx_1g_metal_map_run MAP_NETLIST=$(G1M_MAP_FAULTS)/buffered.v \
	  MAP_SPARES=$(G1S)/spares.tsv MAP_OUT=$(G1M_MAP_FAULTS)/buffered > $(G1M_MAP_FAULTS)/buffered.log
	grep -q "^FAIL eco4_map: cfg_axi_bvalid is not its register's inverted QN" $(G1M_MAP_FAULTS)/buffered.log
	grep -v "_nand2	" $(G1S)/spares.tsv > $(G1M_MAP_FAULTS)/no_nand2.tsv
	! $(MAKE) --no-print-directory -s psrx_1g_metal_map_run MAP_NETLIST=$(G1S)/9_final.v \
	  MAP_SPARES=$(G1M_MAP_FAULTS)/no_nand2.tsv MAP_OUT=$(G1M_MAP_FAULTS)/no_nand2 > $(G1M_MAP_FAULTS)/no_nand2.log
	grep -q "^FAIL eco4_map: no free spare nand2 for w_hi_a" $(G1M_MAP_FAULTS)/no_nand2.log
	@echo "MAP SELFTEST PASS: a bvalid of the other polarity and a list without a NAND2 each stop the mapping"

.PHONY: psrx_1g_metal_map_run
psrx_1g_metal_map_run:
	mkdir -p $(MAP_OUT)
	python3 flow/eco4_map.py --netlist $(MAP_NETLIST) --def $(G1S)/9_final.def --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  --spares $(MAP_SPARES) --chains $(G1S)/scan_chains.txt --edits $(MAP_OUT)/edits.tcl \
	  --mapping $(MAP_OUT)/mapping.tsv --spares-out $(MAP_OUT)/spares.tsv --chains-out $(MAP_OUT)/chains.txt

# SETUP PATHS BY CLASS, BEFORE AND AFTER
# Release 1.5's and ECO 4's final databases timed at SS in both modes with
# the grade's constraints, on the flow's extraction of each, so that the
# two stand side by side; every endpoint below +100 ps is listed, grouped by
# class, ECO 4's beside release 1.5's.
.PHONY: psrx_1g_metal_paths
psrx_1g_metal_paths: $(G1M)/9_final.odb $(G1S)/9_final.odb
	$(call setup_paths,$(G1S),$(G1S)/paths)
	$(call setup_paths,$(G1M),$(G1M)/paths)
	python3 scripts/setup_classes.py $(G1M)/paths/func_SS.tsv $(G1M)/paths/shift_SS.tsv --below $(SETUP_PATHS_LIMIT) \
	  --before $(G1S)/paths/func_SS.tsv $(G1S)/paths/shift_SS.tsv | tee $(G1M)/paths/classes.txt

# WHAT THE MASKS SEE
# Every shape that differs between release 1.5's GDS and ECO 4's, by layer,
# and a picture of them alone. Slow: about nine minutes on one core.
.PHONY: psrx_1g_metal_change
psrx_1g_metal_change: $(G1M)/9_final.gds $(G1S)/9_final.gds scripts/gds_change.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_change.py --before $(G1S)/9_final.gds --after $(G1M)/9_final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(G1M)/eco4_change.png --report $(G1M)/eco4_change.txt
