# placement with laypnr: make pnr-place | pnr-ci | pnr-picture [PNR_RUN=NAME] [PNR_NETLIST=FILE] [PNR_SDC=FILE]

PNR_RUN ?= place
PNR_NETLIST ?= build/synth/brx_chip.v
PNR_SDC ?= build/synth/brx_chip.sdc
PNR_DIR = $(abspath build/flow/$(PNR_RUN))
PNR_RESULTS = $(PNR_DIR)/results/ihp-sg13g2/brx_chip/base
PNR_REPORTS = $(PNR_DIR)/reports/ihp-sg13g2/brx_chip/base
PNR_LOGS = $(PNR_DIR)/logs/ihp-sg13g2/brx_chip/base
PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(PNR_DIR) \
  BRX_NETLIST=$(abspath $(PNR_NETLIST)) BRX_SDC=$(abspath $(PNR_SDC)) \
  BRX_FLOORPLAN_DIR=$(PNR_DIR)/floorplan \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=8 \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-floorplan-data pnr-floorplan pnr-place pnr-ci pnr-picture

# floorplan data from the netlist, and the netlist in the flow's place for synthesis output
pnr-floorplan-data: $(PNR_NETLIST) $(PNR_SDC)
	mkdir -p $(PNR_RESULTS) $(PNR_DIR)/floorplan
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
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
	  BRX_LIBS="$(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PNR_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(wildcard $(PNR_SRAM)/lib/RM_IHPSG13_*P_*_c2_bm_bist_slow_1p08V_125C.lib)" \
	  laypnr -exit $(abspath flow/ci_checks.tcl) > $(PNR_LOGS)/ci_checks.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/ci_checks.log; exit 1; }
	tail -8 $(PNR_LOGS)/ci_checks.log
	$(PNR_FLOW) place
	cd $(PNR_DIR) && BRX_ODB=$(PNR_RESULTS)/3_place.odb BRX_DEF=$(PNR_RESULTS)/3_place.def \
	  laypnr -exit $(abspath flow/write_def.tcl) > $(PNR_LOGS)/write_def.log 2>&1
	python3 scripts/check_floorplan.py --plan $(PNR_DIR)/floorplan/floorplan.json \
	  --def $(PNR_RESULTS)/3_place.def --config flow/config.mk \
	  --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/sg13g2_io.lef \
	    $(PNR_PLATFORM)/lef/bondpad_70x70.lef $(PNR_SRAM)/lef/RM_IHPSG13_*_bm_bist.lef

# picture of the placed layout
pnr-picture:
	cd $(PNR_DIR) && BRX_ODB=$(PNR_RESULTS)/3_place.odb BRX_DEF=$(PNR_RESULTS)/3_place.def laypnr -exit $(abspath flow/write_def.tcl) \
	  > $(PNR_LOGS)/write_def.log 2>&1
	cd $(PNR_DIR) && QT_QPA_PLATFORM=offscreen BRX_DEF=$(PNR_RESULTS)/3_place.def \
	  BRX_LEFS="$(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_PLATFORM)/lef/sg13g2_io.lef $(PNR_PLATFORM)/lef/bondpad_70x70.lef $(wildcard $(PNR_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PNR_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PNR_SRAM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(PNR_SRAM)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef)" \
	  BRX_IMAGE=$(abspath doc/layout_placed.png) \
	  openroad -exit $(abspath flow/picture.tcl) > $(PNR_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/picture.log; exit 1; }
