include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth/engine.v"
def = "build/engine/final/engine.def"
gds = "build/engine/final/engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

# The chip-level bench also tests the engine where it stands, so it needs the
# chip's other memories.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine/capture.sdc"]

# PORTS
# The engine's ports meet chip-level logic only, so 40% of the period is given to
# the chip level on each side and the engine keeps the rest.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 3.472]
output_ns = [0.0, 3.472]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The design's bench is the engine's own, which drives the ring and record
# ports with vectors whose outcomes a bit-exact model of the engine gives. The
# chip-level bench adds both engines in place, with the scheduler, rings and
# message FIFO around them.
[[extra_bench]]
top = "aisrx_tb"
files = [
  "rtl/aisrx_pkg.sv",
  "rtl/lib/clock_mux.sv",
  "rtl/lib/reset_mux.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/sync_cell.sv",
  "rtl/aisrx.sv",
  "rtl/aisrx_core.sv",
  "rtl/chan.sv",
  "rtl/chan_sine_rom.sv",
  "rtl/clk_rst.sv",
  "rtl/lane_rx.sv",
  "rtl/mbist.sv",
  "rtl/msg_fifo.sv",
  "rtl/regs.sv",
  "rtl/regs_counter.sv",
  "rtl/ring_ctl.sv",
  "rtl/ring_read_mux.sv",
  "rtl/rx_front.sv",
  "rtl/sched.sv",
  "rtl/spi_slave.sv",
  "rtl/sync_det.sv",
  "tb/spi_host.sv",
  "tb/lane_driver.sv",
  "tb/record_checker.sv",
  "tb/ring_reference.sv",
  "tb/burst_read_checker.sv",
  "tb/aisrx_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=full", "+test=idle", "+test=partial", "+test=impair", "+test=spi", "+test=bist", "+test=resets", "+test=limits", "+test=review", "+test=boundary"]

# SCAN
# The chain segments are stitched after placement, so scan_out carries the
# last flop of each segment where the RTL ties it low. The chip gates it with
# test_mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the engine's two chain segments are stitched after placement"

# The engine's resets are switched to rst_n in test mode at the chip level,
# so its test_mode port has no load inside.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the chip level selects the engine's reset in test mode; the port is kept in the engine interface"

# FAULTS
# The trellis clock gate's enable is tied high in a copy of the routed
# layout, so the trellis registers run in every state. Equivalence with the
# synthesized netlist compares each register's clock and must fail.
[[fault]]
name = "trellis_clock_gate_open"
build = "python3 tests/faults/plant.py clock-gate-open build/engine/final/engine.def"
fails = "equiv:registers"

# POWER
# Power and IR come from the busiest 1,000 cycles of the own bench's full-load
# run, in which the engine decodes bursts back to back as at the chip's full
# load.
[power]
workload = "test=full"
from_ns = "busiest_start_ns"
to_ns = "busiest_end_ns"
