# hand-off views of a routed run: make handoff-views [HANDOFF_RUN=final] [HANDOFF_GDS=FILE]; make pinout;
# make handoff-sdc writes and checks the constraints of every sign-off mode alone

HANDOFF_RUN ?= final
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_RESULTS = build/flow/$(HANDOFF_RUN)/results/ihp-sg13g2/brx_chip/base
HANDOFF_PLAN = build/flow/$(HANDOFF_RUN)/floorplan/floorplan.json
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final_filled.gds
HANDOFF_SPEF = $(HANDOFF_RESULTS)/6_final.spef

# the kit's views at each corner; pads and SRAMs are characterized at their own supply and temperature
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_IO_slow_1p08V_125C = slow_1p08V_3p0V_125C
HANDOFF_IO_typ_1p20V_25C = typ_1p2V_3p3V_25C
HANDOFF_IO_fast_1p32V_m40C = fast_1p32V_3p6V_m40C
HANDOFF_SRAM_slow_1p08V_125C = slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C = typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C = fast_1p32V_m55C
HANDOFF_IOVDD_slow_1p08V_125C = 3.0
HANDOFF_IOVDD_typ_1p20V_25C = 3.3
HANDOFF_IOVDD_fast_1p32V_m40C = 3.6
handoff_libs = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(HANDOFF_IO_$(1)).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_$(HANDOFF_SRAM_$(1)).lib)

HANDOFF_IR ?= build/signoff/brx_chip/ir
HANDOFF_CLOCK_CELLS = build/flow/$(HANDOFF_RUN)/reports/ihp-sg13g2/brx_chip/base/clock_6_final_slow.tsv

# one SDC per mode, with the files and order of the sign-off configuration
HANDOFF_CONFIG = signoff/brx_chip.toml
HANDOFF_MODES := $(shell python3 scripts/handoff_sdc.py --config $(HANDOFF_CONFIG) --names)
HANDOFF_SDC = $(foreach mode,$(or $(HANDOFF_MODES),unreadable),$(HANDOFF_DIR)/brx_chip_$(mode).sdc)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,brx_chip.gds brx_chip.lef brx_chip.v $(notdir $(HANDOFF_SDC)) \
  brx_chip_nominal.spef pinout.rst brx_chip_workload.saif $(foreach corner,$(HANDOFF_CORNERS),brx_chip_$(corner).lib) \
  brx_chip_ir_drop.rpt brx_chip_clock_cell_drop.rpt brx_chip_grid_current.rpt brx_chip_bist_final.log)

.PHONY: handoff-views handoff-sdc pinout

handoff-views: $(HANDOFF_DIR)/manifest.sha256
	python3 scripts/handoff_sdc.py --config $(HANDOFF_CONFIG) --check $(HANDOFF_DIR)
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --plan $(HANDOFF_PLAN) \
	  --corners $(HANDOFF_CORNERS) --spef nominal --modes $(HANDOFF_MODES) \
	  --annotation $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/annotation_$(corner).txt) \
	  --saif-scope brx_tb/dut --saif-period-ps 8138

$(HANDOFF_DIR)/manifest.sha256: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > manifest.sha256

$(HANDOFF_DIR)/brx_chip.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/brx_chip_nominal.spef: $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff-sdc: $(HANDOFF_SDC)
	python3 scripts/handoff_sdc.py --config $(HANDOFF_CONFIG) --check $(HANDOFF_DIR)

$(HANDOFF_SDC) &: $(HANDOFF_CONFIG) $(wildcard constraints/*.sdc) scripts/handoff_sdc.py
	test -n "$(HANDOFF_MODES)"
	python3 scripts/handoff_sdc.py --config $(HANDOFF_CONFIG) --write $(HANDOFF_DIR)

# the models come from the functional mode, without the board's driving cell, which would
# otherwise be counted into every arc
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_DIR)/brx_chip_func.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_DIR)/brx_chip.lef $(HANDOFF_DIR)/brx_chip.v &: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	cd $(HANDOFF_WORK) && BRX_LIBS="" BRX_ODB=$(abspath $(HANDOFF_ODB)) \
	  BRX_LEF=$(abspath $(HANDOFF_DIR)/brx_chip.lef) BRX_VERILOG=$(abspath $(HANDOFF_DIR)/brx_chip.v) \
	  laypnr -threads 4 -exit $(abspath flow/handoff_views.tcl) > layout.log 2>&1 \
	  || { tail -20 layout.log; exit 1; }

# one corner a session, so that no view takes another corner's delays; write_timing_model gives
# IOVDD the core voltage, so the map is set to the pad cells' supply of the corner
$(HANDOFF_DIR)/brx_chip_%.lib $(HANDOFF_WORK)/annotation_%.txt: $(HANDOFF_ODB) $(HANDOFF_SPEF) \
    $(HANDOFF_WORK)/model.sdc flow/handoff_views.tcl
	cd $(HANDOFF_WORK) && BRX_LIBS="$(call handoff_libs,$*)" BRX_ODB=$(abspath $(HANDOFF_ODB)) \
	  BRX_SDC=$(abspath $(HANDOFF_WORK)/model.sdc) BRX_SPEF=$(abspath $(HANDOFF_SPEF)) BRX_CORNER=$* \
	  BRX_ANNOTATION=$(abspath $(HANDOFF_WORK)/annotation_$*.txt) \
	  BRX_LIBERTY=$(abspath $(HANDOFF_WORK)/brx_chip_$*.lib) \
	  laypnr -threads 4 -exit $(abspath flow/handoff_views.tcl) > timing_$*.log 2>&1 \
	  || { tail -20 timing_$*.log; exit 1; }
	sed 's/voltage_map("IOVDD", [0-9.]*)/voltage_map("IOVDD", $(HANDOFF_IOVDD_$*))/' \
	  $(HANDOFF_WORK)/brx_chip_$*.lib > $(HANDOFF_DIR)/brx_chip_$*.lib

# the power-virus workload (the bench's workload run) on the final netlist, from X with the kit's
# cell models, with the toggles of every net in the chip written as SAIF
$(HANDOFF_WORK)/workload.f: tests/checks.mk $(HANDOFF_RESULTS)/6_final.v tb/bondpad_70x70.sv tb/brx_tb.sv
	mkdir -p $(HANDOFF_WORK)
	printf '%s\n' $(CHECKS_OPTIONS) tb/bondpad_70x70.sv $(HANDOFF_RESULTS)/6_final.v tb/brx_tb.sv > $@

$(HANDOFF_DIR)/brx_chip_workload.saif: $(HANDOFF_WORK)/workload.f
	$(call sim_activity,$<,brx_tb,$@.part,brx_tb.dut,+test=workload +period_ns=8.138) \
	  > $(HANDOFF_WORK)/workload.log 2>&1 || { tail -20 $(HANDOFF_WORK)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(HANDOFF_WORK)/workload.log || { tail -20 $(HANDOFF_WORK)/workload.log; exit 1; }
	mv $@.part $@

# the bench's BIST run on the final netlist, from X with the kit's cell models
$(HANDOFF_DIR)/brx_chip_bist_final.log: $(HANDOFF_WORK)/workload.f
	$(call sim_netlist,$<,brx_tb,+test=bist +period_ns=8.138) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part && grep -q '^BIST_STATUS 0x0001' $@.part || { tail -20 $@.part; exit 1; }
	{ echo "# test bist on $(HANDOFF_RESULTS)/6_final.v, sha256 $$(sha256sum $(HANDOFF_RESULTS)/6_final.v | cut -c1-64)"; \
	  cat $@.part; } > $@
	rm $@.part

# static drop per rail and at every clock cell, and the grid's current density, from sign-off's
# analysis of the workload on this layout
$(HANDOFF_DIR)/brx_chip_ir_drop.rpt $(HANDOFF_DIR)/brx_chip_clock_cell_drop.rpt &: $(HANDOFF_IR)/VDD.voltage.csv \
    $(HANDOFF_IR)/VSS.voltage.csv $(HANDOFF_CLOCK_CELLS) scripts/ir_report.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/ir_report.py --ir $(HANDOFF_IR) --clock-cells $(HANDOFF_CLOCK_CELLS) \
	  --rail-report $(HANDOFF_DIR)/brx_chip_ir_drop.rpt --clock-report $(HANDOFF_DIR)/brx_chip_clock_cell_drop.rpt

$(HANDOFF_DIR)/brx_chip_grid_current.rpt: $(HANDOFF_IR)/VDD.current.csv $(HANDOFF_IR)/VSS.current.csv \
    $(HANDOFF_RESULTS)/6_final.def scripts/em_report.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/em_report.py --ir $(HANDOFF_IR) --lef $(PNR_PLATFORM)/lef/sg13g2_tech.lef \
	  --def $(HANDOFF_RESULTS)/6_final.def --cell-lef $(PNR_PICTURE_LEFS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_DIR)/pinout.rst: $(HANDOFF_PLAN) $(HANDOFF_DIR)/brx_chip.v scripts/pinout.py
	python3 scripts/pinout.py --plan $(HANDOFF_PLAN) --netlist $(HANDOFF_DIR)/brx_chip.v --out $@

pinout: $(HANDOFF_DIR)/pinout.rst
	cp $< doc/pinout.rst
