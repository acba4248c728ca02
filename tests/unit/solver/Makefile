include ../../../tools/tools.mk

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_solver
PRED_ORDER ?= 12
CASES ?= 40

.PHONY: all test lint clean

all: test

$(BUILD)/vectors_$(PRED_ORDER)_$(CASES).hex: vectors.py $(ROOT)/model/solver.py
	mkdir -p $(BUILD)
	python3 vectors.py --pred-order $(PRED_ORDER) --random $(CASES) --out $@

$(BUILD)/files_$(PRED_ORDER).f:
	mkdir -p $(BUILD)
	printf '%s\n' -GPRED_ORDER=$(PRED_ORDER) $(ROOT)/rtl/brx_solver_mult.sv $(ROOT)/rtl/brx_solver_div.sv $(ROOT)/rtl/brx_solver.sv $(CURDIR)/tb_solver.sv > $@

test: $(BUILD)/vectors_$(PRED_ORDER)_$(CASES).hex $(BUILD)/files_$(PRED_ORDER).f
	cd $(BUILD) && $(call sim,$(BUILD)/files_$(PRED_ORDER).f,tb_solver,+vectors=$(BUILD)/vectors_$(PRED_ORDER)_$(CASES).hex)

lint:
	verilator --lint-only -Wall --top-module brx_solver -GPRED_ORDER=$(PRED_ORDER) $(ROOT)/rtl/brx_solver_mult.sv $(ROOT)/rtl/brx_solver_div.sv $(ROOT)/rtl/brx_solver.sv

clean:
	rm -f $(BUILD)/vectors_*.hex $(BUILD)/files_*.f
