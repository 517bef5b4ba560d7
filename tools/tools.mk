# Tool commands of the flow. The top Makefile names steps only through these.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
EQUIV_RUN = tools/equiv.sh

# Four-state simulation: $(call SIM_RUN,FILE_LIST,TOP,SEED,PLUSARGS). It builds
# and runs at once and exits 1 on $error or a failed assertion.
SIM_THREADS ?= 1
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4)

# Log lines that stop the flow. Layout stages stop on errors and on a supply
# that the grid leaves open; the timing stage, which reads the constraints
# against the stitched netlist, also on any object that they name in vain.
PNR_LOG_FAILURES := ERROR|PSM-0069|PDN-0110|PDN-0179
SDC_LOG_FAILURES := STA-0366|STA-0363|STA-0349|STA-0361|STA-0351|STA-0473|STA-0138|STA-9736|not found
SYNTH_LOG_FAILURES := ERROR

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
