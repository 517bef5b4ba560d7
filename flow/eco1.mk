# ECO 1: SECOND SOFT-BIT INPUT ENTRY
# A functional ECO on the final database of the release. The patches in eco/
# go onto a copy of the RTL and bench, the copy is synthesized as the ECO's
# reference netlist, and the edits that reach it from the routed database
# are written from the two netlists.
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_CHANGED := u_softbit_in\.u_fifo\.(memory|write_binary|write_gray|read_binary|read_gray|u_read_pointer_sync|u_write_pointer_sync)
ECO_RTL = $(shell python3 scripts/design_files.py $(ECO)/design.json)

.PHONY: eco eco_source eco_removed_list eco_bench eco_synth eco_route eco_views eco_checks eco_check_floorplan eco_picture

# PATCHED COPY
$(ECO)/source.stamp: $(ECO_PATCHES) design.json flow/eco1_design.py $(shell find rtl tb -type f) FORCE
	$(call stamp,)

$(ECO)/design.json: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 flow/eco1_design.py --design $(ECO_SOURCE)/design.json --copy $(ECO_SOURCE) --out $@

eco_source: $(ECO)/design.json

# The ECO's lock, design and bench, as CI runs them.
eco_bench: $(ECO)/design.json
	signoff run signoff/psrx_eco1.toml --only lock,design,bench --out $(ECO)/signoff_bench

# REFERENCE NETLIST
$(ECO)/1_synth.stamp: $(ECO)/design.json $(SDC_FUNC) $(SYNTH_SCRIPT) flow/settings.tcl tools/tools.mk FORCE
	$(call stamp,)

$(ECO)/1_synth.v: $(ECO)/1_synth.stamp
	mkdir -p $(ECO)/synth
	SYNTH_OUT=$(ECO)/synth SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(ECO_RTL)" \
	  $(SYNTH_RUN) > $(ECO)/1_synth.log 2>&1
	$(call check_log,$(ECO)/1_synth.log,$(SYNTH_LOG_FAILURES))
	cp $(ECO)/synth/synth.v $@

eco_synth: $(ECO)/1_synth.v

# EDITS
$(ECO)/eco1_edits.stamp: $(ECO)/1_synth.v $(B)/9_final.odb flow/eco_patch.py flow/settings.tcl FORCE
	$(call stamp,$(ECO_CHANGED))

$(ECO)/eco1_edits.tcl: $(ECO)/eco1_edits.stamp
	python3 flow/eco_patch.py --synth $(ECO)/1_synth.v --routed $(B)/9_final.v \
	  --chains $(B)/scan_chains.txt --changed '$(ECO_CHANGED)' \
	  --swap "$$(sed -n '/^set scan_swap_pairs {/,/^}/p' flow/settings.tcl | sed '1d;$$d')" \
	  --edits $@.new --chains-out $(ECO)/scan_chains.txt --summary $(ECO)/eco1_edits.txt \
	  --removed $(ECO)/eco1_removed.toml
	mv $@.new $@

# The sign-off configuration lists the removed start cells from a committed
# copy of this list, which the frozen check holds to the database.
eco_removed_list: $(ECO)/eco1_edits.tcl
	cp $(ECO)/eco1_removed.toml signoff/psrx_eco1.removed.toml

# EDIT, REPAIR AND ROUTE
# One session, since the router follows the edits incrementally; it saves a
# database after each of the three steps.
$(ECO)/eco1_3_route.stamp: $(ECO)/eco1_edits.tcl flow/eco1.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(ECO)/eco1_3_route.odb: $(ECO)/eco1_3_route.stamp
	ECO_START_DB=$(B)/9_final.odb ECO_EDITS=$(ECO)/eco1_edits.tcl BUILD_DIR=$(ECO) \
	  $(PNR_RUN) flow/eco1.tcl > $(ECO)/eco1_3_route.log 2>&1
	$(call check_log,$(ECO)/eco1_3_route.log,$(PNR_LOG_FAILURES))

eco_route: $(ECO)/eco1_3_route.odb

# FILL, FINAL DATABASE, GDS AND VIEWS
# The release's own stage scripts, on the ECO's folder.
$(ECO)/9_fill.stamp: $(ECO)/eco1_3_route.odb flow/eco1_fill.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,)

$(ECO)/9_fill.odb: $(ECO)/9_fill.stamp
	BUILD_DIR=$(ECO) $(PNR_RUN) flow/eco1_fill.tcl > $(ECO)/9_fill.log 2>&1
	$(call check_log,$(ECO)/9_fill.log,$(PNR_LOG_FAILURES))

$(ECO)/9_final.stamp: $(ECO)/9_fill.odb flow/final.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(ECO)/9_final.odb: $(ECO)/9_final.stamp
	BUILD_DIR=$(ECO) $(PNR_RUN) flow/final.tcl > $(ECO)/9_final.log 2>&1
	$(call check_log,$(ECO)/9_final.log,$(PNR_LOG_FAILURES))
	cat $(ECO)/9_final_timing.rpt

$(ECO)/9_final.gds: $(ECO)/9_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO)/9_final.def --out $@ --top $(TOP) --macros "$(MACRO_NAMES)"

$(ECO)/views.stamp: $(ECO)/9_final.odb flow/views.tcl $(SDC_FUNC) FORCE
	$(call stamp,)

$(ECO)/views/psrx.lef: $(ECO)/views.stamp
	mkdir -p $(ECO)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner BUILD_DIR=$(ECO) $(PNR_RUN) flow/views.tcl > $(ECO)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call check_log,$(ECO)/views/SS.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(ECO)/views/TT.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(ECO)/views/FF.log,$(PNR_LOG_FAILURES))

eco_views: $(ECO)/views/psrx.lef

eco: $(ECO)/9_final.gds $(ECO)/views/psrx.lef

# THE PROJECT'S SCRIPTS ON THE ECO DATABASE
# The same targets as on the release, pointed at the ECO's folder, its
# patched RTL and its chains.
ECO_CHECKS := build/checks_eco1

eco_checks: $(ECO)/9_final.odb
	$(MAKE) --no-print-directory -k BUILD_DIR=$(ECO) CHECKS=$(ECO_CHECKS) RTL_FILES="$(ECO_RTL)" checks

eco_check_floorplan: $(ECO)/9_final.odb
	$(FLOORPLAN_CHECK) --def $(ECO)/9_final.def --settings flow/settings.tcl --final --row check_floorplan_eco1


# PICTURE OF THE ECO
$(ECO)/psrx_route.png: $(ECO)/9_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_picture.py --gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 1600

eco_picture: $(ECO)/psrx_route.png

# PROBE OF THE SOFT-BIT INPUT
# Not a test: the bench run workload on a copy of the ECO's source with
# eco/probes/si_takes.patch, which prints each core_clk take of the soft-bit
# stream, and a summary of the cycles in which the FIFO was empty against
# those in which the back end held the stream (scripts/si_takes.py).
ECO_PROBE := $(ECO)/probe_si
.PHONY: eco_probe_si eco_probe_si_selftest
eco_probe_si: $(ECO)/design.json
	rm -rf $(ECO_PROBE)
	mkdir -p $(ECO_PROBE)/source
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_PROBE)/source/
	patch -s -p1 -d $(ECO_PROBE)/source < eco/probes/si_takes.patch
	{ python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(ECO)/design.json; \
	  ls $(ECO_SOURCE)/tb/models/*.sv; } | sed 's#^$(ECO_SOURCE)/#$(ECO_PROBE)/source/#' | awk '!seen[$$0]++' > $(ECO_PROBE)/files.f
	$(call SIM_RUN,$(ECO_PROBE)/files.f,psrx_tb,1,+test=workload +period_ns=1.111) > $(ECO_PROBE)/workload.log 2>&1
	python3 scripts/si_takes.py --log $(ECO_PROBE)/workload.log --out $(ECO_PROBE)/summary.txt

# The summary fails on a log without probe lines.
eco_probe_si_selftest:
	mkdir -p $(ECO_PROBE)_selftest
	echo "BENCH PASS" > $(ECO_PROBE)_selftest/empty.log
	! python3 scripts/si_takes.py --log $(ECO_PROBE)_selftest/empty.log --out $(ECO_PROBE)_selftest/summary.txt > $(ECO_PROBE)_selftest/result.txt
	grep -q "^FAIL si_takes: no SITAKE line" $(ECO_PROBE)_selftest/result.txt
	@echo "si_takes fails on a log without probe lines, as it must"
