ifndef sim
include tools/tools.mk
endif

CHECKS_BUILD ?= build/ver2
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM := $(CHECKS_KIT)/sg13g2_sram/verilog
CHECKS_MODELS := $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECKS_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(CHECKS_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECKS_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(CHECKS_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(CHECKS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(CHECKS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_OPTIONS := +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(CHECKS_MODELS))

# four-state runs from X, on the RTL and on the synthesized netlist
XPROP_NETLIST ?= build/synth/brx_chip.v
XPROP_RTL ?= $(sort $(wildcard rtl/*.sv))

.PHONY: checks xprop xprop-rtl xprop-netlist scan-shift reset-domains

checks: xprop scan-shift reset-domains

xprop: xprop-rtl xprop-netlist

$(CHECKS_BUILD)/xprop_rtl.f: tests/checks.mk $(XPROP_RTL) tb/brx_xprop_tb.sv
	mkdir -p $(CHECKS_BUILD)
	printf '%s\n' $(CHECKS_OPTIONS) $(XPROP_RTL) tb/brx_xprop_tb.sv > $@

$(CHECKS_BUILD)/xprop_netlist.f: tests/checks.mk $(XPROP_NETLIST) tb/brx_xprop_tb.sv
	mkdir -p $(CHECKS_BUILD)
	printf '%s\n' $(CHECKS_OPTIONS) $(XPROP_NETLIST) tb/brx_xprop_tb.sv > $@

xprop-rtl: $(CHECKS_BUILD)/xprop_rtl.f
	scripts/xprop.sh $(CHECKS_BUILD)/xprop_rtl.log $(call sim,$<,brx_xprop_tb)

xprop-netlist: $(CHECKS_BUILD)/xprop_netlist.f
	scripts/xprop.sh $(CHECKS_BUILD)/xprop_netlist.log $(call sim_netlist,$<,brx_xprop_tb)

# scan shift through both chains of the placed netlist, with the lengths that the stitch left in it
SCAN_RUN ?= ci
SCAN_RESULTS = build/flow/$(SCAN_RUN)/results/ihp-sg13g2/brx_chip/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/3_place.v
SCAN_REPORT ?= build/flow/$(SCAN_RUN)/reports/ihp-sg13g2/brx_chip/base/scan_chains.rpt

$(CHECKS_BUILD)/scan.f: tests/checks.mk $(SCAN_NETLIST) tb/bondpad_70x70.sv tb/brx_scan_tb.sv
	mkdir -p $(CHECKS_BUILD)
	printf '%s\n' $(CHECKS_OPTIONS) tb/bondpad_70x70.sv $(SCAN_NETLIST) tb/brx_scan_tb.sv > $@

scan-shift: $(CHECKS_BUILD)/scan.f $(SCAN_REPORT)
	python3 scripts/scan_shift.py trace --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --out $(CHECKS_BUILD)/scan_expected.txt
	$(call sim_netlist,$<,brx_scan_tb,+max_length=$$(python3 scripts/scan_shift.py bound $(CHECKS_BUILD)/scan_expected.txt)) \
	  > $(CHECKS_BUILD)/scan.log 2>&1; \
	python3 scripts/scan_shift.py check --expected $(CHECKS_BUILD)/scan_expected.txt --log $(CHECKS_BUILD)/scan.log --status $$?

# the clear of every core-clock reset synchronizer comes from core-clock registers, rst_n
# and test_mode alone, and every flop that such a reset clears runs on the core clock
RESET_NETLIST ?= build/synth/brx_chip.v
RESET_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_1P_256x16_c2_bm_bist,$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

reset-domains:
	python3 scripts/check_reset_domains.py --netlist $(RESET_NETLIST) $(addprefix --liberty ,$(RESET_LIBERTY)) \
	  --core-clock clk_core --clock clk_smp --clock clk_cfg --allow-port rst_n --allow-port test_mode
