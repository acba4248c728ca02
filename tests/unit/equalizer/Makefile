include ../../../tools/tools.mk

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_eq
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(ROOT)/rtl/brx_equalizer.sv $(ROOT)/rtl/brx_eq_burst.sv $(ROOT)/rtl/brx_eq_setup.sv \
       $(ROOT)/rtl/brx_eq_cmul.sv $(ROOT)/rtl/brx_eq_fb.sv $(ROOT)/rtl/brx_clock_gate.sv

.PHONY: run vectors lint

PRED_ORDER ?= 8

run: $(BUILD)/files.f $(BUILD)/stimulus.hex
	cd $(BUILD) && $(call sim,files.f,tb_equalizer,)

vectors $(BUILD)/stimulus.hex: gen_vectors.py $(ROOT)/model/equalizer.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py $(BUILD) $(PRED_ORDER)

$(BUILD)/files.f: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' -I$(BUILD) $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v $(RTL) $(CURDIR)/tb_equalizer.sv > $@

# the kit's cell models carry a timescale that the rtl does not
lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module brx_equalizer ../infra/kit_models.vlt \
	  $(RTL) $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v
