# BACKEND STAGES
# Clock tree to GDS and the hand-off views. Each stage writes its checkpoint
# beside the front stages' and reruns only when its stamp changes.

BACKEND_COMMON := flow/corners.tcl flow/settings.tcl $(PART_FILES)
SIGNOFF_OUT ?= build/signoff_full
ECO_SIGNOFF_CONFIG ?= signoff/psrx_eco1.toml
ECO_SIGNOFF_OUT ?= build/signoff_full_eco1
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
VIEW_CORNERS := SS TT FF
PYTHON_EXE ?= python3

.PHONY: cts route route_eco fill final gds picture views signoff backend

# CLOCK TREE
$(B)/7_cts.stamp: $(B)/6_scan_stitch.odb flow/cts.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(B)/7_cts.odb: $(B)/7_cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(B)/7_cts.log 2>&1
	$(call check_log,$(B)/7_cts.log,$(PNR_LOG_FAILURES))

cts: $(B)/7_cts.odb

# ROUTING
# From the clock tree stage, or from the stage that a part's flow puts after it.
ROUTE_START ?= 7_cts
$(B)/8_route.stamp: $(B)/$(ROUTE_START).odb flow/route.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(B)/8_route.odb: $(B)/8_route.stamp
	ROUTE_FROM=$(ROUTE_START) $(PNR_RUN) flow/route.tcl > $(B)/8_route.log 2>&1
	$(call check_log,$(B)/8_route.log,$(PNR_LOG_FAILURES))

route: $(B)/8_route.odb

# ECO ON THE ROUTED DATABASE
# The last timing misses, repaired on extracted wires and routed again.
$(B)/8_eco.stamp: $(B)/8_route.odb flow/eco.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(B)/8_eco.odb: $(B)/8_eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(B)/8_eco.log 2>&1
	$(call check_log,$(B)/8_eco.log,$(PNR_LOG_FAILURES))

route_eco: $(B)/8_eco.odb

# FILL
$(B)/9_fill.stamp: $(B)/8_eco.odb flow/fill.tcl $(BACKEND_COMMON) FORCE
	$(call stamp,)

$(B)/9_fill.odb: $(B)/9_fill.stamp
	$(PNR_RUN) flow/fill.tcl > $(B)/9_fill.log 2>&1
	$(call check_log,$(B)/9_fill.log,$(PNR_LOG_FAILURES))

fill: $(B)/9_fill.odb

# FINAL DATABASE, NETLIST AND PARASITICS
$(B)/9_final.stamp: $(B)/9_fill.odb flow/final.tcl $(BACKEND_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,)

$(B)/9_final.odb: $(B)/9_final.stamp
	$(PNR_RUN) flow/final.tcl > $(B)/9_final.log 2>&1
	$(call check_log,$(B)/9_final.log,$(PNR_LOG_FAILURES))
	cat $(B)/9_final_timing.rpt

final: $(B)/9_final.odb

# GDS
$(B)/9_final.gds: $(B)/9_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(B)/9_final.def --out $@ --top $(TOP) --macros "$(MACRO_NAMES)"

gds: $(B)/9_final.gds

# PICTURE
# The routing metals of the final GDS, for the README (runs/ keeps a copy).
$(B)/psrx_route.png: $(B)/9_final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/gds_picture.py --gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 1600

picture: $(B)/psrx_route.png

# HAND-OFF VIEWS
# One session a corner, so that no view takes another corner's delays.
$(B)/views.stamp: $(B)/9_final.odb flow/views.tcl $(SDC_FUNC) FORCE
	$(call stamp,)

$(B)/views/psrx.lef: $(B)/views.stamp
	mkdir -p $(B)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(B)/views/$$corner.log 2>&1 || exit 1; \
	done
	$(call check_log,$(B)/views/SS.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(B)/views/TT.log,$(PNR_LOG_FAILURES))
	$(call check_log,$(B)/views/FF.log,$(PNR_LOG_FAILURES))

views: $(B)/views/psrx.lef

backend: $(B)/9_final.gds

# FULL SIGN-OFF
# Release 1.8's two parts (flow/release.mk). The earlier releases' builds
# follow: every stage to GDS and the views of release 1.1, ECO 1, ECO 2, the
# 1 GHz grade, ECO 3 and ECO 4, whose final DEFs runs/release_defs.sha256
# keeps for releases 1.1 to 1.5. Each step runs even when one before it
# fails. The runs go one after another, since two side by side ran out of
# memory.
ECO2_SIGNOFF_CONFIG ?= signoff/psrx_eco2.toml
ECO2_SIGNOFF_OUT ?= build/signoff_full_eco2
ALL_DATABASES := $(B)/9_final.gds $(B)/views/psrx.lef $(ECO)/9_final.gds $(ECO)/views/psrx.lef \
  $(ECO2)/9_final.gds $(ECO2)/views/psrx.lef

.PHONY: release_defs signoff_all signoff_release16 psrx_1g_signoff_checks psrx_1g_spares_signoff psrx_1g_spares_signoff_checks \
	psrx_1g_metal_signoff_checks

# The final DEFs of every release: 1.1, 1.2 and 1.3, the 1 GHz grade of
# release 1.4 and its spare cells of release 1.5.
release_defs: $(B)/9_final.odb $(ECO)/9_final.odb $(ECO2)/9_final.odb psrx_1g psrx_1g_spares
	sha256sum -c runs/release_defs.sha256

# The project's scripts on the grade's, ECO 3's and ECO 4's databases.
psrx_1g_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_1g_checks psrx_1g_check_floorplan psrx_1g_pins_check sdc_parts_check \
	  psrx_1g_paths

psrx_1g_spares_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_1g_spares_checks psrx_1g_spares_check_floorplan psrx_1g_spares_selftest \
	  psrx_1g_pins_check sdc_parts_check

psrx_1g_metal_signoff_checks:
	$(MAKE) --no-print-directory -k psrx_1g_metal_checks psrx_1g_metal_check_floorplan psrx_1g_metal_spares_selftest \
	  psrx_1g_metal_map_selftest psrx_1g_pins_check sdc_parts_check psrx_1g_metal_paths

# Release 1.8: both parts built and signed off, each with its scripts
# (flow/release.mk).
signoff: release_$(REL)_signoff

# RELEASES 1.1 TO 1.6
# The targets below build and sign off the earlier releases. Their inputs
# have changed since (the constraints' crossing bound and the sign-off
# configurations' reasons), so their final DEFs equal their release runs'
# only at commit d90ded8, where make signoff still built them.
signoff_release16: $(ALL_DATABASES) psrx_1g psrx_1g_spares psrx_1g_metal
	status=0; \
	$(MAKE) --no-print-directory release_defs || status=1; \
	signoff run $(G1M_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(G1M_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_metal_signoff_checks || status=1; \
	exit $$status

# Release 1.5's sign-off: ECO 3 with its scripts, after the same builds.
psrx_1g_spares_signoff: $(ALL_DATABASES) psrx_1g psrx_1g_spares
	status=0; \
	$(MAKE) --no-print-directory release_defs || status=1; \
	signoff run $(G1S_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(G1S_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_spares_signoff_checks || status=1; \
	exit $$status

# All six configurations, each with its own scripts.
signoff_all: $(ALL_DATABASES) psrx_1g psrx_1g_spares psrx_1g_metal
	status=0; \
	$(MAKE) --no-print-directory release_defs || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco_checks || status=1; \
	signoff run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco2_checks eco2_check_floorplan eco2_order_selftest || status=1; \
	signoff run $(G1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(G1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_signoff_checks || status=1; \
	signoff run $(G1S_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(G1S_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_spares_signoff_checks || status=1; \
	signoff run $(G1M_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(G1M_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k psrx_1g_metal_signoff_checks || status=1; \
	exit $$status
