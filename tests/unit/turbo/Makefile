ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/turbo
# The window of the built block unless WINDOW is given.
WINDOW ?= $(shell sed -n 's/^ *localparam int SISO_WINDOW = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/psrx_pkg.sv)
BUILD_JOBS ?= 2

RTL := $(addprefix $(ROOT)/rtl/, psrx_pkg.sv psrx_clock_gate.sv psrx_sram_2048x39.sv \
	psrx_siso_acs.sv psrx_siso_llr.sv psrx_siso.sv psrx_qpp_table.sv psrx_qpp_address.sv \
	psrx_crc24.sv psrx_turbo_readout.sv psrx_turbo_decoder.sv)
MODELS := $(ROOT)/tb/models/fakeram7_2048x39.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: test lint clean

test: $(BUILD)/obj/Vpsrx_turbo_decoder_tb $(BUILD)/cases.txt
	$(BUILD)/obj/Vpsrx_turbo_decoder_tb +cases=$(BUILD)/cases.txt | tee $(BUILD)/test.log
	@grep -q '^PASS' $(BUILD)/test.log

$(BUILD)/cases.txt: make_cases.py $(ROOT)/model/psrx_model/turbo.py
	mkdir -p $(BUILD)
	python3 make_cases.py --window $(WINDOW) $@

$(BUILD)/obj/Vpsrx_turbo_decoder_tb: psrx_turbo_decoder_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		-GWINDOW=$(WINDOW) --top-module psrx_turbo_decoder_tb -Mdir $(BUILD)/obj \
		$(MODELS) $(RTL) psrx_turbo_decoder_tb.sv

lint:
	verilator --lint-only -Wall --top-module psrx_turbo_decoder $(MODELS) $(RTL)

clean:
	rm -rf $(BUILD)
