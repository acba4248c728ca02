include ../../../tools/tools.mk

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_io
RTL := $(ROOT)/rtl
BENCH := $(abspath .)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SMP_IF_RTL := $(RTL)/brx_sync.sv $(RTL)/brx_clock_gate.sv $(RTL)/brx_smp_if.sv
CFG_RING_RTL := $(RTL)/brx_sync.sv $(RTL)/brx_cfg_link.sv $(RTL)/brx_cfg_regs.sv $(RTL)/brx_cfg_ring.sv
OUT_QUEUE_RTL := $(RTL)/brx_sync.sv $(RTL)/brx_oq_coder.sv $(RTL)/brx_out_queue.sv

SEEDS := 1 2 3

.PHONY: all lint smp_if cfg_ring out_queue model random FORCE

all: lint smp_if cfg_ring out_queue model random

$(BUILD):
	mkdir -p $@

# file lists
$(BUILD)/smp_if.f: FORCE | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(CELL_MODELS)) $(SMP_IF_RTL) $(BENCH)/tb_smp_if.sv > $@

$(BUILD)/cfg_ring.f: FORCE | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(CELL_MODELS)) $(CFG_RING_RTL) $(RTL)/brx_reset_sync.sv $(RTL)/brx_resets.sv $(BENCH)/tb_cfg_ring.sv > $@

$(BUILD)/out_queue.f: FORCE | $(BUILD)
	printf '%s\n' $(OUT_QUEUE_RTL) $(BENCH)/tb_out_queue.sv > $@

# a run passes only if the simulator exits cleanly and the bench printed its pass line
define check_log
	grep -q "^$(1): 1 passed, 0 failed" $(BUILD)/$(2).log || { cat $(BUILD)/$(2).log; exit 1; }
	grep "passed" $(BUILD)/$(2).log
endef

define run_bench
	$(call sim,$(BUILD)/$(1).f,$(2),$(3)) > $(BUILD)/$(4).log 2>&1 || { cat $(BUILD)/$(4).log; exit 1; }
	$(call check_log,$(2),$(4))
endef


smp_if: $(BUILD)/smp_if.f
	$(call run_bench,smp_if,tb_smp_if,,smp_if)

cfg_ring: $(BUILD)/cfg_ring.f
	$(call run_bench,cfg_ring,tb_cfg_ring,-G PRED_ORDER=10,cfg_ring_10)
	$(call run_bench,cfg_ring,tb_cfg_ring,-G PRED_ORDER=8,cfg_ring_8)
	$(call run_bench,cfg_ring,tb_cfg_ring,-G PRED_ORDER=12,cfg_ring_12)

out_queue: $(BUILD)/out_queue.f
	rm -f $(BUILD)/out_queue_trace.txt
	$(call run_bench,out_queue,tb_out_queue,+trace=$(BUILD)/out_queue_trace.txt,out_queue)

model: out_queue
	python3 check_out_queue_model.py $(BUILD)/out_queue_trace.txt

# the same benches from random start states of each unit
RANDOM_RUNS := smp_if:tb_smp_if:brx_smp_if cfg_ring:tb_cfg_ring:brx_cfg_ring out_queue:tb_out_queue:brx_out_queue

random: $(BUILD)/smp_if.f $(BUILD)/cfg_ring.f $(BUILD)/out_queue.f
	for run in $(RANDOM_RUNS); do \
	  unit=$${run%%:*}; rest=$${run#*:}; bench=$${rest%%:*}; module=$${rest#*:}; \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/$${unit}_random_$$seed.log; \
	    $(call sim_random,$(BUILD)/$$unit.f,$$bench,$$seed,$$module,) > $$log 2>&1 || { cat $$log; exit 1; }; \
	    grep -q "^$$bench: 1 passed, 0 failed" $$log || { cat $$log; exit 1; }; \
	    echo "$$bench seed $$seed: $$(grep passed $$log)"; \
	  done; \
	done

LINT := verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL $(ROOT)/tests/unit/infra/kit_models.vlt

lint:
	$(LINT) --top-module brx_smp_if $(SMP_IF_RTL) $(addprefix -v ,$(CELL_MODELS))
	$(LINT) --top-module brx_cfg_ring $(CFG_RING_RTL)
	$(LINT) --top-module brx_out_queue $(OUT_QUEUE_RTL)
