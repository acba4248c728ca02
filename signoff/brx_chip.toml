include = "signoff/brx_chip.limits.toml"
design = "design.json"

[vars]
synth = "build/synth/brx_chip.v"
layout = "build/flow/final/results/ihp-sg13g2/brx_chip/base"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final_filled.gds"

# the flow's views of the kit, with the pad cells and bond pads that it places
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the kit's corners, with the pad cells' views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes: the mode's clocks and test pins, then the scan ports
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/test_off.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/func.sdc", "constraints/bist.sdc", "constraints/scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# port budgets that the specification leaves to the project: the functional
# budgets again for the shift clocks, the tester's scan timing, and a board
# load on the ring and scan outputs like the MAC bus's
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [2.0, 22.0]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
output_ns = [0.0, 22.0]
load_ff = 10000.0

[[timing.port]]
name = "clk_mac"
modes = ["shift"]
output_ns = [0.0, 22.0]
load_ff = 10000.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "cfg_out"
load_ff = 10000.0

[[timing.port]]
name = "scan_in*"
input_pct = [20.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
load_ff = 10000.0

[[timing.port]]
name = ["clk_core", "clk_smp", "clk_cfg", "rst_n", "smp_*", "cfg_in", "cfg_frame", "test_mode", "scan_en", "bist_en", "scan_in*"]
driver = "sg13g2_buf_4"

# outside pins
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so in shift mode rst_n reaches every flip-flop directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin; each domain releases it through its own brx_reset_sync"

# bist_en is asynchronous and enters through brx_sync, but every mode holds
# it by case analysis (0 in func, 1 in bist), and shift is not searched, so no
# mode sees it move
[[crossing]]
scheme = "static"
from = ["bist_en"]
reason = "held by case analysis in func and bist; the change between func and bist enters through brx_sync, which the bench's BIST run exercises with traffic running"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held by the tester for the whole of a mode"

# soft resets from the ring's own stage
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_ring.u_link.ring_ctrl"]
reason = "the RING_CTRL bits enter the core domain through brx_sync, and only core flops after it clear the core reset synchronizers"

# the core's reset requests as the sample domain sees them
[[crossing]]
scheme = "reset"
from = ["u_core.u_resets.datapath_stop", "u_core.u_resets.u_smp_request_sync.q"]
reason = "the core flops that carry the soft resets and the BIST hold clear the sample side's reset synchronizer, whose two stages retime the release"

# the core datapath reset as the ring sees it
[[crossing]]
scheme = "reset"
from = ["u_core.u_resets.u_datapath.second_stage"]
reason = "the ring samples the datapath reset through brx_sync to drop transfers"

# sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_if.write_gray", "u_core.u_smp_if.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_if.overflow_toggle"]
reason = "overflow event as a toggle, changing at most once a sample"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_if.g_entry[*].entry_word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_ring.u_link.request_toggle", "u_core.u_cfg_ring.u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.u_link.shift"]
reason = "ring command, held in the shift register until the core has taken it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.u_regs.acknowledge_data"]
reason = "read data, held by the core until the ring has seen the synchronized acknowledge"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[timing.macro_pin]]
name = ["u_pad_mac_*/pad", "u_pad_clk_mac/pad", "u_pad_cfg_out/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF exceeds the output pads' Liberty capacitance limit, which lies below any board load while their delay tables reach beyond it"

# the grid is fed only from the core supply pads, at the point of each
# rail's top-metal wiring nearest the pad's core side; generated by
# scripts/power_sources.py from the final DEF of PRED_ORDER 8 (die 2,540 um)
[power]
sources.VDD = [["TopMetal2", 577.0, 320.0], ["TopMetal2", 1666.0, 320.0], ["TopMetal1", 2205.1, 874.0], ["TopMetal2", 657.0, 2220.0], ["TopMetal2", 1506.0, 2220.0], ["TopMetal1", 334.6, 940.0]]
sources.VSS = [["TopMetal1", 990.6, 320.0], ["TopMetal1", 1950.6, 320.0], ["TopMetal2", 2240.0, 2082.0], ["TopMetal1", 1030.6, 2220.0], ["TopMetal1", 1870.6, 2220.0], ["TopMetal2", 320.0, 1604.0]]

# decisions against the transmitted symbols under a strong carrier at band
# centre, from the bench's carrier run; the receiver must decode them all
[[goal]]
figure = "bench_transmitted_symbol_errors"
max = 0

# the outline, fixed at RTL freeze: a square die of 2,540 um, sized so that the
# frozen design's cells and macros fill 52% of the core (specification,
# Floorplan); it stays fixed from here on
[[goal]]
figure = "die_area_um2"
min = 6451600
max = 6451600

# faults special to this chip, each planted in a copy of the project and its
# build: one in the bus-invert coder, which only the bench's decoding of the
# MAC bus can see, and a damaged input for each of two of the project's own
# checks, the clock report and the signal layer check that stands in for
# sign-off's top-layer item
[[fault]]
name = "coder_no_invert"
patch = "tests/faults/coder_no_invert.patch"
fails = "bench"

[[fault]]
name = "late_read_register"
build = "python3 tests/faults/late_read_register.py"
command = "make --no-print-directory signoff-clock"
says = "outside 0.2 to 0.4 ns"
needs = ["build/flow/final/reports/ihp-sg13g2/brx_chip/base/clock_6_final_slow.tsv",
         "build/flow/final/reports/ihp-sg13g2/brx_chip/base/clock_6_final_fast.tsv"]

[[fault]]
name = "top_metal_wire"
build = "python3 tests/faults/top_metal_wire.py"
command = "make --no-print-directory signoff-layers"
says = "wired on TopMetal1"
needs = ["build/flow/final/results/ihp-sg13g2/brx_chip/base/6_final.def"]
