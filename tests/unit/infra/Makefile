include $(abspath ../../../tools/tools.mk)

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/infra
BUILD_JOBS ?= 2
# The bench programs run for well under a second each, so they are compiled
# without optimization, which saves about a third of the compile time.
VERILATOR_FLAGS := --binary --timing -j $(BUILD_JOBS) -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY
FIFO_RTL := $(addprefix $(ROOT)/rtl/, psrx_sync.sv psrx_async_fifo_handshake.sv psrx_async_fifo.sv)

# Clock pairs: core against fab, fe against core, and unrelated periods.
FIFO_RUNS := 1111:1876 1876:1111 8138:1111 1111:8138 2903:3697 1000:1001

.PHONY: test fifo clock_reset config ports four_state faults lint clean

test: fifo clock_reset config ports four_state faults

# Depths in use: 1 (soft-bit input), 2 (soft-bit and decoded outputs), 4 (front end).
FIFO_DEPTHS := 1 2 4

fifo: $(foreach depth,$(FIFO_DEPTHS),$(BUILD)/fifo$(depth)/Vtb_async_fifo)
	@for depth in $(FIFO_DEPTHS); do for run in $(FIFO_RUNS); do \
	  $(BUILD)/fifo$$depth/Vtb_async_fifo +seed=$${run%%:*} +write_ps=$${run%%:*} +read_ps=$${run##*:} | grep -E '^(PASS|FAIL)' || exit 1; \
	done; done | tee $(BUILD)/fifo.log
	@! grep -q FAIL $(BUILD)/fifo.log

$(BUILD)/fifo%/Vtb_async_fifo: tb_async_fifo.sv $(FIFO_RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GDEPTH=$* --top-module tb_async_fifo -Mdir $(@D) $(FIFO_RTL) tb_async_fifo.sv

clock_reset: $(BUILD)/clock_reset/Vtb_clock_reset
	$< | tee $(BUILD)/clock_reset.log
	@grep -q '^PASS' $(BUILD)/clock_reset.log

$(BUILD)/clock_reset/Vtb_clock_reset: clock_reset.f tb_clock_reset.sv
	mkdir -p $(@D)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_clock_reset -Mdir $(@D) -f tests/unit/infra/clock_reset.f

config: $(BUILD)/config/Vtb_config
	$< | tee $(BUILD)/config.log
	@grep -q '^PASS' $(BUILD)/config.log

$(BUILD)/config/Vtb_config: config.f tb_config.sv
	mkdir -p $(@D)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_config -Mdir $(@D) -f tests/unit/infra/config.f

# PORT UNITS
PORT_RTL := $(addprefix $(ROOT)/rtl/, psrx_sync.sv psrx_async_fifo_handshake.sv psrx_async_fifo.sv psrx_stream_out.sv)
PORT_BENCHES := softbit_out softbit_in decoded_out fe_port

ports: $(foreach bench,$(PORT_BENCHES),$(BUILD)/$(bench)/bench)
	@for bench in $(PORT_BENCHES); do \
	  $(BUILD)/$$bench/bench | grep -E '^(PASS|FAIL|FIGURE)' || exit 1; \
	done | tee $(BUILD)/ports.log
	@test $$(grep -c '^PASS' $(BUILD)/ports.log) -eq 4

$(BUILD)/%/bench: tb_%.sv $(PORT_RTL) $(ROOT)/rtl/psrx_%.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_$* -Mdir $(@D) -o bench $(PORT_RTL) $(ROOT)/rtl/psrx_$*.sv tb_$*.sv

# Four-state runs from power-up, every register unknown.
four_state:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(call SIM_RUN,tests/unit/infra/clock_reset.f,tb_clock_reset,1) > $(BUILD)/four_state.log 2>&1 \
	  && $(call SIM_RUN,tests/unit/infra/config.f,tb_config,1) >> $(BUILD)/four_state.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/four_state.log; exit $$status
	@test $$(grep -c '^PASS' $(BUILD)/four_state.log) -eq 2
	@! grep -q '^FAIL' $(BUILD)/four_state.log

# MEETING-POINT FAULTS
# Scratch copies of the configuration unit and its queue hold one fault for
# each meeting point of the interface specification, each switched on by a
# plusarg, and tb_config must fail on that point's check under each of them.
FAULTS := push_strobe irq_status read_write
FAULT_RTL := psrx_desc_queue.sv psrx_config.sv

faults: $(BUILD)/faults/Vtb_config
	@for fault in $(FAULTS); do \
	  $< +fault=$$fault > $(BUILD)/faults/$$fault.log 2>&1; \
	  if grep -q '^FAIL tb_config' $(BUILD)/faults/$$fault.log \
	     && grep -q "^FAIL meeting $$fault" $(BUILD)/faults/$$fault.log; then \
	    echo "fault $$fault: tb_config fails, $$(grep -c "^FAIL meeting $$fault" $(BUILD)/faults/$$fault.log) $$fault checks"; \
	  else \
	    echo "FAIL fault $$fault: tb_config did not fail on it, see $(BUILD)/faults/$$fault.log"; \
	  fi; \
	done | tee $(BUILD)/faults.log
	@! grep -q '^FAIL' $(BUILD)/faults.log

$(BUILD)/faults/Vtb_config: config.f tb_config.sv make_faults.py $(addprefix $(ROOT)/rtl/,$(FAULT_RTL))
	mkdir -p $(@D)
	python3 make_faults.py $(ROOT) $(@D)/rtl
	sed $(foreach file,$(FAULT_RTL),-e 's#^rtl/$(file)$$#$(@D)/rtl/$(file)#') config.f > $(@D)/config.f
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_config -Mdir $(@D) -f $(@D)/config.f

lint:
	cd $(ROOT) && for top in psrx_clock_reset psrx_fe_port psrx_softbit_out psrx_softbit_in psrx_decoded_out psrx_config; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top tests/unit/infra/lint.vlt rtl/psrx_pkg.sv rtl/psrx_sync.sv rtl/psrx_reset_sync.sv \
	    rtl/psrx_clock_buffer.sv rtl/psrx_clock_mux.sv rtl/psrx_clock_reset.sv rtl/psrx_async_fifo_handshake.sv \
	    rtl/psrx_async_fifo.sv rtl/psrx_stream_out.sv rtl/psrx_fe_port.sv \
	    rtl/psrx_softbit_out.sv rtl/psrx_softbit_in.sv rtl/psrx_decoded_out.sv rtl/psrx_axil_slave.sv \
	    rtl/psrx_desc_queue.sv rtl/psrx_desc_check.sv rtl/psrx_config.sv \
	    tb/models/BUFx4_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv tb/models/AO22x2_ASAP7_75t_L.sv || exit 1; \
	done

clean:
	rm -rf $(BUILD)
