include ../../../tools/tools.mk

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_infra
RTL := $(ROOT)/rtl
BENCH := $(abspath .)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog

# the kit's behavioral memory models
SRAM_MODELS := $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PAD_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v

WRAPPERS := $(RTL)/brx_sram_2p_512x32.sv $(RTL)/brx_sram_2p_256x32.sv $(RTL)/brx_sram_1p_64x64.sv \
  $(RTL)/brx_sram_1p_256x16.sv

# stuck bits injected into each macro and port in turn
FAULTS := 0:0 0:1 1:0 1:1 2:0 2:1 3:0 3:1 4:0 5:0 6:0 6:1

.PHONY: all lint wrappers resets mbist mbist_faults mbist_check chip_bist FORCE

all: lint wrappers resets mbist mbist_faults mbist_check chip_bist

$(BUILD):
	mkdir -p $@

# lint
LINT := verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL $(BENCH)/kit_models.vlt

lint: | $(BUILD)
	$(LINT) --top-module brx_sync $(RTL)/brx_sync.sv
	$(LINT) --top-module brx_reset_sync $(RTL)/brx_reset_sync.sv $(addprefix -v ,$(CELL_MODELS))
	$(LINT) --top-module brx_resets $(RTL)/brx_resets.sv $(RTL)/brx_reset_sync.sv $(RTL)/brx_sync.sv $(addprefix -v ,$(CELL_MODELS))
	$(LINT) --top-module brx_clock_gate $(RTL)/brx_clock_gate.sv $(addprefix -v ,$(CELL_MODELS))
	$(LINT) --top-module brx_mbist $(RTL)/brx_mbist.sv $(RTL)/brx_sync.sv
	for wrapper in $(WRAPPERS); do \
	  $(LINT) --top-module $$(basename $$wrapper .sv) $$wrapper $(addprefix -v ,$(SRAM_MODELS)) || exit 1; \
	done
	$(LINT) --top-module brx_chip $(sort $(wildcard $(RTL)/*.sv)) \
	  $(addprefix -v ,$(PAD_MODELS) $(SRAM_MODELS) $(CELL_MODELS))

# file lists, written anew on every run so that new RTL files are picked up
$(BUILD)/wrappers.f: FORCE | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SRAM_MODELS)) $(WRAPPERS) \
	  $(BENCH)/tb_sram_wrappers.sv > $@

$(BUILD)/resets.f: FORCE | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(CELL_MODELS)) \
	  $(RTL)/brx_sync.sv $(RTL)/brx_reset_sync.sv $(RTL)/brx_resets.sv $(BENCH)/tb_resets.sv > $@

$(BUILD)/mbist.f: FORCE | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(SRAM_MODELS)) $(RTL)/brx_sync.sv \
	  $(RTL)/brx_mbist.sv $(WRAPPERS) $(BENCH)/tb_mbist.sv > $@

$(BUILD)/chip.f: FORCE | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps \
	  $(addprefix -v ,$(PAD_MODELS) $(SRAM_MODELS) $(CELL_MODELS)) \
	  $(sort $(wildcard $(RTL)/*.sv)) $(BENCH)/tb_chip_bist.sv > $@

# wrappers: latency, scan gating, BIST port, and the collision check firing on a collision
wrappers: $(BUILD)/wrappers.f
	$(call sim,$<,tb_sram_wrappers,) > $(BUILD)/wrappers.log 2>&1 || { cat $(BUILD)/wrappers.log; exit 1; }
	grep -q 'PASS tb_sram_wrappers' $(BUILD)/wrappers.log
	if $(call sim,$<,tb_sram_wrappers,+collide) > $(BUILD)/wrappers_collide.log 2>&1; then \
	  echo 'collision not caught'; exit 1; fi
	grep -q 'concurrent assertion failed' $(BUILD)/wrappers_collide.log

resets: $(BUILD)/resets.f
	$(call sim,$<,tb_resets,) > $(BUILD)/resets.log 2>&1 || { cat $(BUILD)/resets.log; exit 1; }
	grep -q 'PASS tb_resets' $(BUILD)/resets.log

mbist: $(BUILD)/mbist.f
	$(call sim,$<,tb_mbist,) > $(BUILD)/mbist.log 2>&1 || { cat $(BUILD)/mbist.log; exit 1; }
	grep -q 'PASS tb_mbist' $(BUILD)/mbist.log
	grep 'run length' $(BUILD)/mbist.log

# every injected fault must end the run with FAIL and its own macro index
mbist_faults: $(BUILD)/mbist.f
	for fault in $(FAULTS); do \
	  macro=$${fault%:*}; port=$${fault#*:}; \
	  log=$(BUILD)/mbist_fault_$${macro}_$${port}.log; \
	  $(call sim,$<,tb_mbist,+fault_macro=$$macro +fault_port=$$port) > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep -q 'PASS tb_mbist' $$log || exit 1; \
	  echo "macro $$macro port $$port: fault reported"; \
	done

# the bench itself must fail when a fault is present and a clean run is expected
mbist_check: $(BUILD)/mbist.f
	if $(call sim,$<,tb_mbist,+fault_macro=3 +fault_port=1 +expect_clean) > $(BUILD)/mbist_check.log 2>&1; then \
	  echo 'bench passed a faulty memory'; exit 1; fi
	grep -q 'run with an unexpected fault' $(BUILD)/mbist_check.log

# the whole chip with every unit in place
chip_bist: $(BUILD)/chip.f
	$(call sim,$<,tb_chip_bist,) > $(BUILD)/chip_bist.log 2>&1 || { cat $(BUILD)/chip_bist.log; exit 1; }
	grep -q 'PASS tb_chip_bist' $(BUILD)/chip_bist.log
	$(call sim,$<,tb_chip_bist,+fault_macro=5) > $(BUILD)/chip_bist_fault.log 2>&1 || { cat $(BUILD)/chip_bist_fault.log; exit 1; }
	grep -q 'PASS tb_chip_bist' $(BUILD)/chip_bist_fault.log
