include $(abspath ../../../tools/tools.mk)

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/infra
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY
FIFO_RTL := $(addprefix $(ROOT)/rtl/, psrx_sync.sv psrx_async_fifo_handshake.sv psrx_async_fifo.sv)

# Clock pairs: core against fab, fe against core, and unrelated periods.
FIFO_RUNS := 1111:1876 1876:1111 8138:1111 1111:8138 2903:3697 1000:1001

.PHONY: test fifo clock_reset config ports four_state lint clean

test: fifo clock_reset config ports four_state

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
	cd $(ROOT) && $(SIM_TOOL) sim -f tests/unit/infra/clock_reset.f --top tb_clock_reset | tee $(BUILD)/four_state.log
	cd $(ROOT) && $(SIM_TOOL) sim -f tests/unit/infra/config.f --top tb_config | tee -a $(BUILD)/four_state.log
	@test $$(grep -c '^PASS' $(BUILD)/four_state.log) -eq 2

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
