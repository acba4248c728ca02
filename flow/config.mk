export DESIGN_NAME = brx_chip
export DESIGN_NICKNAME = brx_chip
export PLATFORM = ihp-sg13g2

BRX_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
BRX_FLOW := $(abspath $(BRX_FLOW))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(BRX_NETLIST)
export VERILOG_FILES = $(BRX_NETLIST)
export SDC_FILE = $(BRX_SDC)

# macro views, with both corners for the repairs
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# pad views, with the kit's pad timing, which sign-off uses, in place of the platform's copy
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS += $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS += $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS += $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# floorplan: die and core from the generator, pads, macros, rows and grid from the hooks
export BRX_FLOORPLAN_TCL = $(BRX_FLOORPLAN_DIR)/floorplan.tcl
export BRX_MEMBERS = $(BRX_FLOORPLAN_DIR)/members.txt
include $(BRX_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(BRX_FLOW)/pads.tcl
export MACRO_PLACEMENT_TCL = $(BRX_FLOW)/macros.tcl
export TAPCELL_TCL = $(BRX_FLOW)/rows.tcl
export PDN_TCL = $(BRX_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BRX_FLOW)/pad_feeds.tcl
export DONT_BUFFER_PORTS = 1

# scan: flops swapped before the grid, chains stitched after the first global placement
export POST_FLOORPLAN_TCL = $(BRX_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BRX_FLOW)/scan_stitch.tcl

# placement
# the channel's density limit
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
# the unit regions close their rows to cells of no region, so the placer may not add buffers
export GPL_KEEP_OVERFLOW = 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(BRX_FLOW)/tracks.tcl
export POST_DETAIL_PLACE_TCL = $(BRX_FLOW)/reports.tcl
export DONT_USE_CELLS += sg13g2_IOPad*
export POST_GLOBAL_PLACE_TCL = $(BRX_FLOW)/release_regions.tcl

# clock tree: the trunk is placed by hand, the tree builder only hangs the leaf trees below its taps
export PRE_CTS_TCL = $(BRX_FLOW)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none -no_inverters
# timing is repaired only once the clocks are propagated and the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BRX_FLOW)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BRX_FLOW)/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(BRX_FLOW)/clock_eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
