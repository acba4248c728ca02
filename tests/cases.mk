include tools/tools.mk

PYTHON ?= python3
PRED_ORDER ?= 8
BENCH_BUILD := build/bench
BENCH_RUNS := basic qam64 carrier workload throughput solver ring order bist resets long_gap protocol queue

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
KIT_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: cases bench-sim $(addprefix bench-sim-,$(BENCH_RUNS))

cases:
	$(PYTHON) tests/gen_cases.py --order $(PRED_ORDER) --out tests/cases

$(BENCH_BUILD)/brx_tb.f: tests/cases.mk $(wildcard rtl/*.sv)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(KIT_MODELS)) \
	  $(sort $(wildcard rtl/*.sv)) tb/brx_tb.sv > $@

bench-sim: $(addprefix bench-sim-,$(BENCH_RUNS))

# a run passes only on an exit of 0 and BENCH PASS as its last line of its own
$(addprefix bench-sim-,$(BENCH_RUNS)): bench-sim-%: $(BENCH_BUILD)/brx_tb.f
	$(call sim,$<,brx_tb,+test=$* +period_ns=8.138) > $(BENCH_BUILD)/$*.log 2>&1; \
	status=$$?; grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 3; \
	test $$status -eq 0 && grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
