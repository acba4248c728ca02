# place and route with laypnr: make pnr-place | pnr-cts | pnr-route | pnr-final | pnr-ci | pnr-picture
#   [PNR_RUN=NAME] [PNR_NETLIST=FILE] [PNR_SDC=FILE]; make pnr-step PNR_TARGET=do-5_1_grt reruns one stage

PNR_RUN ?= place
PNR_NETLIST ?= build/synth/brx_chip.v
PNR_SDC ?= build/synth/brx_chip.sdc
PNR_DIR = $(abspath build/flow/$(PNR_RUN))
PNR_RESULTS = $(PNR_DIR)/results/ihp-sg13g2/brx_chip/base
PNR_REPORTS = $(PNR_DIR)/reports/ihp-sg13g2/brx_chip/base
PNR_LOGS = $(PNR_DIR)/logs/ihp-sg13g2/brx_chip/base
PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(PNR_DIR) \
  BRX_NETLIST=$(abspath $(PNR_NETLIST)) BRX_SDC=$(abspath $(PNR_SDC)) \
  BRX_FLOORPLAN_DIR=$(PNR_DIR)/floorplan BRX_SDC_FILE=$(PNR_RESULTS)/1_2_yosys.sdc \
  BRX_ROUTE_ECO=$(abspath tools/route_eco.tcl) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=8 \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-floorplan-data pnr-floorplan pnr-place pnr-cts pnr-route pnr-final pnr-step pnr-ci pnr-picture

# floorplan data from the netlist, and the netlist in the flow's place for synthesis output
pnr-floorplan-data: $(PNR_NETLIST) $(PNR_SDC)
	mkdir -p $(PNR_RESULTS) $(PNR_DIR)/floorplan
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cat $(PNR_SDC) constraints/scan.sdc > $(PNR_RESULTS)/1_2_yosys.sdc
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) \
	  --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/sg13g2_io.lef \
	    $(wildcard $(PNR_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PNR_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	      $(PNR_SRAM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(PNR_SRAM)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef) \
	  --liberty $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(PNR_DIR)/floorplan | tee $(PNR_DIR)/floorplan/floorplan.txt

pnr-floorplan: pnr-floorplan-data
	$(PNR_FLOW) floorplan

pnr-place: pnr-floorplan-data
	$(PNR_FLOW) place
	$(MAKE) --no-print-directory -f tools/pnr.mk pnr-picture PNR_RUN=$(PNR_RUN)

# CI: the four flow checks on the global placement, the floorplan check once it is legal
pnr-ci: pnr-floorplan-data
	$(PNR_FLOW) $(PNR_RESULTS)/3_3_place_gp.odb
	cd $(PNR_DIR) && BRX_FLOORPLAN_TCL=$(PNR_DIR)/floorplan/floorplan.tcl \
	  BRX_ODB=$(PNR_RESULTS)/3_3_place_gp.odb BRX_SDC=$(PNR_RESULTS)/2_floorplan.sdc \
	  BRX_DEF=$(PNR_RESULTS)/3_3_place_gp.def PLATFORM_DIR=$(PNR_PLATFORM) \
	  BRX_LIBS="$(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(wildcard $(PNR_SRAM)/lib/RM_IHPSG13_*P_*_c2_bm_bist_slow_1p08V_125C.lib)" \
	  laypnr -exit $(abspath flow/ci_checks.tcl) > $(PNR_LOGS)/ci_checks.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/ci_checks.log; exit 1; }
	tail -8 $(PNR_LOGS)/ci_checks.log
	$(PNR_FLOW) place
	cd $(PNR_DIR) && BRX_ODB=$(PNR_RESULTS)/3_place.odb BRX_DEF=$(PNR_RESULTS)/3_place.def BRX_VERILOG=$(PNR_RESULTS)/3_place.v \
	  laypnr -exit $(abspath flow/write_def.tcl) > $(PNR_LOGS)/write_def.log 2>&1
	python3 scripts/check_floorplan.py --plan $(PNR_DIR)/floorplan/floorplan.json \
	  --def $(PNR_RESULTS)/3_place.def --config flow/config.mk \
	  --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/sg13g2_io.lef \
	    $(PNR_PLATFORM)/lef/bondpad_70x70.lef $(PNR_SRAM)/lef/RM_IHPSG13_*_bm_bist.lef

# picture of the placed layout
PNR_PICTURE_LEFS = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/sg13g2_io.lef \
  $(PNR_PLATFORM)/lef/bondpad_70x70.lef $(foreach macro,$(PNR_MACRO_NAMES),$(PNR_SRAM)/lef/$(macro).lef)
pnr-picture:
	cd $(PNR_DIR) && BRX_ODB=$(PNR_RESULTS)/3_place.odb BRX_DEF=$(PNR_RESULTS)/3_place.def laypnr -exit $(abspath flow/write_def.tcl) \
	  > $(PNR_LOGS)/write_def.log 2>&1
	cd $(PNR_DIR) && QT_QPA_PLATFORM=offscreen BRX_DEF=$(PNR_RESULTS)/3_place.def \
	  BRX_LEFS="$(PNR_PICTURE_LEFS)" \
	  BRX_IMAGE=$(abspath doc/layout_placed.png) \
	  openroad -exit $(abspath flow/picture.tcl) > $(PNR_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/picture.log; exit 1; }

# one stage of the flow again, from the saved database of the stage before it
pnr-step:
	$(PNR_FLOW) $(PNR_TARGET)

# views at one corner a session, as sign-off times them
PNR_MACRO_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
PNR_LIBS_slow = $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(PNR_MACRO_NAMES),$(PNR_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
PNR_LIBS_fast = $(PNR_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PNR_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(PNR_MACRO_NAMES),$(PNR_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# timing in the sign-off modes and the clock report of a saved stage, one corner a session:
# $(call pnr_stage_report,STAGE,PARASITICS)
PNR_MODE_func = $(abspath constraints/func.sdc constraints/test_off.sdc constraints/scan.sdc)
PNR_MODE_shift = $(abspath constraints/shift.sdc constraints/scan.sdc)
pnr_stage_report = $(foreach corner,slow fast,$(foreach mode,func shift,cd $(PNR_DIR) && \
	  BRX_ODB=$(PNR_RESULTS)/$(1).odb BRX_SDC="$(PNR_MODE_$(mode))" \
	  BRX_LIBS="$(PNR_LIBS_$(corner))" BRX_PARASITICS=$(2) PLATFORM_DIR=$(PNR_PLATFORM) \
	  $(if $(filter func,$(mode)),BRX_CLOCK_REPORT=$(PNR_REPORTS)/clock_$(1)_$(corner).tsv) \
	  BRX_TIMING_REPORT=$(PNR_REPORTS)/timing_$(1)_$(mode)_$(corner).txt \
	  laypnr -exit $(abspath flow/stage_report.tcl) > $(PNR_LOGS)/stage_report_$(1)_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/stage_report_$(1)_$(mode)_$(corner).log; exit 1; }; cd $(CURDIR);)) \
	grep -H _ns $(PNR_REPORTS)/timing_$(1)_*_*.txt; \
	python3 scripts/clock_report.py slow=$(PNR_REPORTS)/clock_$(1)_slow.tsv fast=$(PNR_REPORTS)/clock_$(1)_fast.tsv \
	  > $(PNR_REPORTS)/clock_$(1).txt; status=$$?; cat $(PNR_REPORTS)/clock_$(1).txt; exit $$status

# clock tree, with the timing repair on propagated clocks
pnr-cts: pnr-floorplan-data
	$(PNR_FLOW) cts
	$(call pnr_stage_report,4_cts,placement)

# global and detailed routing, antenna repair and fill cells, with the routed clock report
pnr-route: pnr-floorplan-data
	$(PNR_FLOW) route
	cd $(PNR_DIR) && BRX_ODB=$(PNR_RESULTS)/5_route.odb BRX_DEF=$(PNR_RESULTS)/5_route.def \
	  laypnr -exit $(abspath flow/write_def.tcl) > $(PNR_LOGS)/write_def_route.log 2>&1
	$(call pnr_stage_report,5_route,extract)

# seal ring for the die that the floorplan gives
$(PNR_DIR)/seal/sealring.gds: $(PNR_DIR)/floorplan/floorplan.mk
	mkdir -p $(PNR_DIR)/seal
	cd $(PNR_DIR)/seal && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$(word 3,$(BRX_DIE)) -rd height=$(word 4,$(BRX_DIE)) -rd output=$@ > sealring.log 2>&1
BRX_DIE = $(shell sed -n 's/^export DIE_AREA = //p' $(PNR_DIR)/floorplan/floorplan.mk 2>/dev/null)

# metal fill, final timing and the GDS with its seal ring; the kit's filler then adds the
# Activ and GatPoly fill and the metal fill that the router's rules leave out (about 25 minutes).
# Its top-metal fill is left out, because it keeps no space to the router's top-metal fill, and
# the layout's own fill then brings each core tile's Metal2 to Metal5 up to 35%
pnr-final: pnr-floorplan-data $(PNR_DIR)/seal/sealring.gds
	$(PNR_FLOW) USE_FILL=1 SEAL_GDS=$(PNR_DIR)/seal/sealring.gds finish
	cd $(PNR_DIR) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
	  -rd no_topmetal -rd output_file=$(PNR_RESULTS)/6_final_kit_fill.gds $(PNR_RESULTS)/6_final.gds \
	  > $(PNR_LOGS)/filler.log 2>&1 || { tail -20 $(PNR_LOGS)/filler.log; exit 1; }
	python3 flow/metal_fill.py --gds $(PNR_RESULTS)/6_final_kit_fill.gds \
	  --floorplan $(PNR_DIR)/floorplan/floorplan.json --out $(PNR_RESULTS)/6_final_filled.gds \
	  > $(PNR_LOGS)/metal_fill.log 2>&1 || { tail -20 $(PNR_LOGS)/metal_fill.log; exit 1; }
	cat $(PNR_LOGS)/metal_fill.log
	cd $(PNR_DIR) && QT_QPA_PLATFORM=offscreen BRX_DEF=$(PNR_RESULTS)/6_final.def BRX_LEFS="$(PNR_PICTURE_LEFS)" \
	  BRX_IMAGE=$(abspath doc/layout.png) BRX_IMAGE_WIDTH=1000 \
	  openroad -exit $(abspath flow/picture_routed.tcl) > $(PNR_LOGS)/picture_routed.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/picture_routed.log; exit 1; }
	convert doc/layout.png -colors 64 doc/layout.png
	$(call pnr_stage_report,6_final,extract)

# static drop estimate at the planning power, fed from the core pads, until sign-off's power run
# exists: make pnr-ir [PNR_IR_STAGE=6_final] [PNR_IR_DIR=folder with VDD.voltage.csv and VSS.voltage.csv]
PNR_POWER_W ?= 0.120
PNR_IR_STAGE ?= 5_route
PNR_IR_DIR ?= $(PNR_DIR)/ir
PNR_LIBS_typ = $(PNR_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PNR_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(PNR_MACRO_NAMES),$(PNR_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
.PHONY: pnr-ir
pnr-ir:
	if [ "$(PNR_IR_DIR)" = "$(PNR_DIR)/ir" ]; then \
	  cd $(PNR_DIR) && BRX_ODB=$(PNR_RESULTS)/$(PNR_IR_STAGE).odb BRX_SDC=$(PNR_RESULTS)/1_2_yosys.sdc \
	    BRX_LIBS="$(PNR_LIBS_typ)" PLATFORM_DIR=$(PNR_PLATFORM) BRX_IR_DIR=$(PNR_IR_DIR) BRX_POWER_W=$(PNR_POWER_W) \
	    laypnr -exit $(abspath flow/ir_estimate.tcl) > $(PNR_LOGS)/ir_estimate.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/ir_estimate.log; exit 1; }; fi
	python3 scripts/ir_report.py --ir $(PNR_IR_DIR) --clock-cells $(PNR_REPORTS)/clock_$(PNR_IR_STAGE)_slow.tsv
