ROOT := ../../..
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit_gapcan/canceller
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ORDERS := 8 10 12
SEED ?= 1

RTL := $(ROOT)/rtl/brx_canceller.sv $(ROOT)/rtl/brx_canc_lane.sv $(ROOT)/rtl/brx_canc_loader.sv \
       $(ROOT)/rtl/brx_fs_arb.sv $(ROOT)/rtl/brx_clock_gate.sv

.PHONY: all lint $(addprefix run_,$(ORDERS))
all: $(addprefix run_,$(ORDERS))

$(BUILD)/files.f: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v $(abspath $(RTL)) $(abspath tb_canceller.sv) > $@

$(addprefix run_,$(ORDERS)): run_%: $(BUILD)/files.f
	python3 gen_vectors.py --pred-order $* --seed $$(( $(SEED) * 100 + $* )) --out $(BUILD)/p$*
	$(call sim,$(BUILD)/files.f,tb_canceller,-G PRED_ORDER=$* +vectors=$(abspath $(BUILD))/p$* --seed $(SEED))

lint:
	for order in $(ORDERS); do \
	  verilator --lint-only -Wall -GPRED_ORDER=$$order $(ROOT)/tests/unit/infra/kit_models.vlt \
	    $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v $(RTL) --top-module brx_canceller || exit 1; \
	done
	verilator --lint-only -Wall $(ROOT)/rtl/brx_fs_arb.sv
