# UNIT BENCHES
# Every bench builds and runs in its own folder under $(UNIT), side by side in
# THREADS jobs with one build job each. A bench passes only when it exits 0 and
# its log holds the expected verdict lines and no FAIL line, so a bench that
# crashes or prints nothing fails.
UNIT := $(abspath $(B))/unit
UNIT_BENCHES := infra turbo frontend backend idft

unit_command_infra = $(MAKE) --no-print-directory -C tests/unit/infra BUILD=$(UNIT)/infra BUILD_JOBS=1 test
unit_command_turbo = $(MAKE) --no-print-directory -C tests/unit/turbo BUILD=$(UNIT)/turbo BUILD_JOBS=1 test
unit_command_frontend = BUILD=$(UNIT)/frontend BUILD_JOBS=1 sh tests/unit/frontend/run.sh
unit_command_backend = BUILD=$(UNIT)/backend BUILD_JOBS=1 sh tests/unit/backend/run.sh
unit_command_idft = BUILD=$(UNIT)/idft BUILD_JOBS=1 sh tests/unit/idft/run.sh

# Verdict lines of each log, as pairs of pattern and count. infra has 18 FIFO
# runs, the clock and configuration benches in both simulators, four port
# benches and three meeting-point faults; the IDFT bench prints one line for
# each of the 24 sizes of the transform plan.
unit_verdicts_infra := '^PASS' 26 '^fault [a-z_]+: tb_config fails' 3
unit_verdicts_turbo := '^PASS 12 code blocks$$' 1
unit_verdicts_frontend := '^PASS$$' 1
unit_verdicts_backend := '^8 passed, 0 failed$$' 1
unit_verdicts_idft := '^PASS$$' 1 '^size +[0-9]+ +cycles' 24

.PHONY: unit unit_benches unit_selftest unit_order $(addprefix unit_,$(UNIT_BENCHES))

unit: unit_selftest
	@mkdir -p $(UNIT)
	@rm -f $(UNIT)/summary.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(THREADS) unit_benches; status=$$?; \
	sort $(UNIT)/summary.txt; \
	echo "unit benches: $$(( $$(date +%s) - start )) s with $(THREADS) jobs"; exit $$status

unit_benches: $(addprefix unit_,$(UNIT_BENCHES))

$(addprefix unit_,$(UNIT_BENCHES)): unit_%:
	@mkdir -p $(UNIT)
	+@start=$$(date +%s); \
	$(unit_command_$*) > $(UNIT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="exit $$status"; \
	set -- $(unit_verdicts_$*); \
	while [ $$# -gt 0 ]; do \
	  verdict="$$verdict, $$(grep -c -E "$$1" $(UNIT)/$*.log) of $$2 '$$1'"; \
	  [ "$$(grep -c -E "$$1" $(UNIT)/$*.log)" -eq "$$2" ] || status=1; \
	  shift 2; \
	done; \
	if grep -q '^FAIL' $(UNIT)/$*.log; then status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS $* $$seconds s" >> $(UNIT)/summary.txt; \
	else \
	  grep -E '^FAIL|FAIL$$' $(UNIT)/$*.log | head -20; \
	  echo "FAIL $* $$seconds s: $$verdict, see $(UNIT)/$*.log" | tee -a $(UNIT)/summary.txt; \
	  exit 1; \
	fi

# The verdict must be seen to fail: on a bench that prints nothing, on one that
# prints its verdict and then crashes, and on one short of its size lines.
UNIT_SELFTEST := $(UNIT)/selftest

unit_selftest:
	@mkdir -p $(UNIT_SELFTEST)
	! $(MAKE) --no-print-directory unit_frontend UNIT=$(UNIT_SELFTEST) 'unit_command_frontend=true' \
	  > $(UNIT_SELFTEST)/silent.log 2>&1
	grep -q '^FAIL frontend .*: exit 0, 0 of 1' $(UNIT_SELFTEST)/silent.log
	! $(MAKE) --no-print-directory unit_turbo UNIT=$(UNIT_SELFTEST) \
	  'unit_command_turbo=sh -c "echo PASS 12 code blocks; exit 139"' > $(UNIT_SELFTEST)/crash.log 2>&1
	grep -q '^FAIL turbo .*: exit 139, 1 of 1' $(UNIT_SELFTEST)/crash.log
	! $(MAKE) --no-print-directory unit_idft UNIT=$(UNIT_SELFTEST) 'unit_command_idft=echo PASS' \
	  > $(UNIT_SELFTEST)/short.log 2>&1
	grep -q '^FAIL idft .*: exit 0, 1 of 1 .*, 0 of 24' $(UNIT_SELFTEST)/short.log
	@echo "unit verdicts fail on a silent bench, a crash and missing lines, as they must"

# SIMULATOR ORDERING
# Registers behind the clock gate (tb_gate_order), the front end's unit bench
# and the workload_fast run of the top-level bench, each in the four-state
# simulator and in Verilator. Each must pass in both, the front end's event
# logs must match line by line, and the other runs must print the same result
# lines, which for the top level hold digests of every stream beat.
ORDER := $(UNIT)/order
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ORDER_TOP_FILES = $(RTL_FILES) $(filter-out $(BENCH_FILES),$(sort $(wildcard tb/models/*.sv))) $(BENCH_FILES) \
	tests/unit/order/psrx_tb_trace.sv
unit_order: SIM_THREADS = $(THREADS)
unit_order: unit_frontend
	@mkdir -p $(ORDER)/frontend $(ORDER)/top
	@sed 's#^#$(CURDIR)/#' tests/unit/order/gate_order.f > $(ORDER)/gate_order.f
	@sed 's#^#$(CURDIR)/#' tests/unit/frontend/frontend.f > $(ORDER)/frontend.f
	@for file in $(ORDER_TOP_FILES); do echo $(CURDIR)/$$file; done > $(ORDER)/top.f

	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_gate_order \
	  -Mdir $(ORDER)/gate_order -f $(ORDER)/gate_order.f > $(ORDER)/gate_order_build.log 2>&1
	$(ORDER)/gate_order/Vtb_gate_order > $(ORDER)/gate_order_verilator.log 2>&1
	$(call SIM_RUN,$(ORDER)/gate_order.f,tb_gate_order,1) > $(ORDER)/gate_order_sim.log 2>&1
	grep -q '^PASS tb_gate_order' $(ORDER)/gate_order_verilator.log
	grep -q '^PASS tb_gate_order' $(ORDER)/gate_order_sim.log
	python3 tests/unit/order/compare.py results $(ORDER)/gate_order_verilator.log $(ORDER)/gate_order_sim.log \
	  | tee $(ORDER)/gate_order_compare.log

	cp $(UNIT)/frontend/vectors/stimulus.hex $(UNIT)/frontend/vectors/descriptors.hex \
	  $(UNIT)/frontend/vectors/expected.json $(ORDER)/frontend/
	cd $(ORDER)/frontend && $(call SIM_RUN,$(ORDER)/frontend.f,tb_frontend,1) > $(ORDER)/frontend_sim.log 2>&1
	python3 tests/unit/frontend/check_results.py $(ORDER)/frontend > $(ORDER)/frontend_check.log
	grep -q '^PASS$$' $(ORDER)/frontend_check.log
	python3 tests/unit/order/compare.py log $(UNIT)/frontend/vectors/frontend.log $(ORDER)/frontend/frontend.log \
	  | tee $(ORDER)/frontend_compare.log

	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module psrx_tb \
	  -Mdir $(ORDER)/top/obj -f $(ORDER)/top.f > $(ORDER)/top_build.log 2>&1
	$(ORDER)/top/obj/Vpsrx_tb +test=workload_fast +period_ns=1.111 > $(ORDER)/top_verilator.log 2>&1
	$(call SIM_RUN,$(ORDER)/top.f,psrx_tb,1,+test=workload_fast +period_ns=1.111) > $(ORDER)/top_sim.log 2>&1
	grep -q '^BENCH PASS' $(ORDER)/top_verilator.log
	grep -q '^BENCH PASS' $(ORDER)/top_sim.log
	python3 tests/unit/order/compare.py results $(ORDER)/top_verilator.log $(ORDER)/top_sim.log \
	  | tee $(ORDER)/top_compare.log
	test $$(cat $(addprefix $(ORDER)/,gate_order_compare.log frontend_compare.log top_compare.log) | grep -c '^MATCH') -eq 3

# The checks must be seen to fail: the gate check on a clock gate model whose
# output changes after the registers have taken their new values, and the
# comparison on a front-end log with one value changed and on a top-level log
# without its verdict line.
	sed 's/^  assign GCLK = CLK & enable_latched;/  always @(CLK or enable_latched) GCLK <= CLK \& enable_latched;/' \
	  tb/models/ICGx1_ASAP7_75t_L.sv > $(ORDER)/late_gate.sv
	! cmp -s tb/models/ICGx1_ASAP7_75t_L.sv $(ORDER)/late_gate.sv
	sed 's#.*/ICGx1_ASAP7_75t_L.sv$$#$(ORDER)/late_gate.sv#' $(ORDER)/gate_order.f > $(ORDER)/late_gate.f
	$(call SIM_RUN,$(ORDER)/late_gate.f,tb_gate_order,1) > $(ORDER)/late_gate_sim.log 2>&1 || true
	grep -q '^FAIL gate_order open gate' $(ORDER)/late_gate_sim.log
	sed '100s/[0-9a-f]*$$/00000000/' $(UNIT)/frontend/vectors/frontend.log > $(ORDER)/frontend_altered.log
	! python3 tests/unit/order/compare.py log $(UNIT)/frontend/vectors/frontend.log $(ORDER)/frontend_altered.log \
	  > $(ORDER)/frontend_altered_result.log
	grep -q '^DIFFER: 1 of' $(ORDER)/frontend_altered_result.log
	grep -v '^BENCH PASS' $(ORDER)/top_sim.log > $(ORDER)/top_sim_cut.log
	! python3 tests/unit/order/compare.py results $(ORDER)/top_verilator.log $(ORDER)/top_sim_cut.log \
	  > $(ORDER)/top_sim_cut_result.log
	grep -q '^DIFFER' $(ORDER)/top_sim_cut_result.log
	@echo "simulators agree on all three runs, and each check fails on its bad input"
