include = ["signoff/aisrx.limits.toml", "signoff/aisrx_crossings.toml"]
design = "design.json"
patience = 4

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "engine"
lef = "build/engine/views/engine.lef"
gds = "build/engine/final/engine.gds"
lib = { slow = "build/engine/views/engine_slow.lib", typical = "build/engine/views/engine_typ.lib", fast = "build/engine/views/engine_fast.lib" }

# DECKS
# The kit's extra rules run on one core and had not finished after three hours
# on this die. A release run leaves them out above 10,000 cells, and so does
# every run here; the main rules, density and fill rules run in full.
[decks]
extra_rules = false
# The kit's recommended TopMetal2 space beside a wide line (TM2.bR), with the
# project's own deck, since the kit's deck as run here gave no marker on a
# core ring whose TopMetal2 conductors stood 3 um apart.
own = ["flow/aisrx/wide_space.drc"]

[files]
synth = "build/aisrx/synth/aisrx.v"
def = "build/aisrx/final/aisrx.def"
gds = "build/aisrx/final/aisrx.gds"

# HAND-OFF VIEWS
# The small views of both levels are committed, and make handoff writes them
# again from the final layouts before each sign-off run.
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/sdc/*.sdc"

# PLATFORM
# The layout holds the platform's I/O cells and bond pads, whose views are
# added to the platform's technology and cell views.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aisrx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisrx/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aisrx/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aisrx/capture.sdc"]

# CLOCKS
# The SPI frame flop is clocked by the falling edge of spi_cs_n, which comes
# at most once per SCLK period.
[[timing.clock]]
name = "spi_frame"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = ["irq", "scan_out*"]
load_ff = 10000.0

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
load_ff = 10000.0

# Tester budgets in the test modes. The scan pins keep 16 ns in capture as in
# shift. The functional inputs change 5 ns after the rising edge of clk and
# settle within 12 ns, and the functional outputs are strobed 8 ns before the
# next rising edge, since the lanes' Q flops capture and MISO launches on the
# falling edge.
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["lane0_*", "lane1_*", "spi_cs_n", "spi_mosi", "spi_sclk", "pps"]
modes = ["shift", "capture"]
input_ns = [5.0, 12.0]

[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# Scan inputs are static in the functional modes; half a clk period is kept
# for them so that the paths into the chains stay timed.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.34]

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_east_spi_miso/pad", "u_pad_east_irq/pad", "g_pad_east_scan_out*/pad"]
reason = "the pads' Liberty capacitance limit (2.1 to 2.6 pF at the slow corner) lies below the 10 pF board load, while their tables reach 15 and 30 pF"

# RECEIVER RUNS
# The chip bench's runs for the frequency estimate over payloads with many
# level changes, repeated patterns and few ones, and for the end of the
# trellis window. They stand here because design.json holds the bench's limit
# of twelve runs.
[[extra_bench]]
top = "aisrx_tb"
files = [
  "tb/spi_host.sv",
  "tb/lane_driver.sv",
  "tb/record_checker.sv",
  "tb/ring_reference.sv",
  "tb/burst_read_checker.sv",
  "tb/aisrx_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=payloads", "+test=payloads_noisy", "+test=patterns", "+test=window"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_out is held low"

# Lockup latches hold the last bit of a chain segment for half a period where
# the chain changes clock tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees, transparent only while the launching clock is low"

# FAULTS
# Each fault damages a built file in a copy of the project, and one of the
# project's own checks, which the sign-off does not run, must catch it.
# The scan shift must find a chain cut inside an engine segment.
[[fault]]
name = "scan_segment_cut"
build = "python3 tests/gate/break_netlist.py scan-link build/engine/final/engine.v build/engine/final/engine.v"
command = "make scan-shift"
says = "SCAN FAIL"
needs = ["build/aisrx/final/aisrx.v", "build/engine/final/engine.v"]

# The message FIFO macro left in BIST mode must lose the records of the BIST
# run on the final netlist.
[[fault]]
name = "fifo_bist_enable_high"
build = "python3 tests/faults/plant.py bist-enable-high build/aisrx/final/aisrx.v"
command = "make bist-gate"
says = "BENCH FAIL"
needs = ["build/aisrx/final/aisrx.v", "build/engine/final/engine.v"]

# A ring macro turned with its pins away from the core's centre must fail the
# floorplan check. The placed DEF is taken as it stands, since remaking it
# would place the chip again.
[[fault]]
name = "ring_turned_away"
build = "python3 tests/faults/plant.py ring-turned build/aisrx/place/aisrx_dp.def"
command = "make floorplan-check -o build/aisrx/place/aisrx_dp.def"
says = "turns its pins away"
needs = ["build/aisrx/place/aisrx_dp.def", "build/aisrx/synth/aisrx.v", "build/engine/synth/engine.v", "build/engine/views/engine.lef"]

# POWER
# Power and IR come from the busiest 1,000 cycles of the full-load run.
[power]
workload = "test=full"
from_ns = "busiest_start_ns"
to_ns = "busiest_end_ns"
