# CROSSINGS

# RESETS
# Every test-mode reset multiplexer is a kit multiplexer cell, so the
# functional modes' case analysis on test_mode removes the pad's path through
# it, and rst_n reaches the core only through the core reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_core_reset.*"]
reason = "rst_n is released into clk through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.lane_reset_q", "u_core.u_clk_rst.u_core_reset.second_stage"]
reason = "the registered CONTROL lane bit and the core reset enter the lane clock through the lane's reset synchronizer"

# The frame flop is cleared by the pad. It is clocked only by the falling
# edge of spi_cs_n, so a frame that starts as rst_n rises is taken or ignored
# whole, and the flop has half an SCLK period to settle before the first
# rising edge.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clk_rst.frame_armed"]
reason = "frame flop cleared by rst_n, clocked only at the start of a frame"

# The holding register is cleared by rst_n alone and loads only on a request
# from the shift logic. The shift logic stays in reset until the first
# falling edge of spi_cs_n after rst_n rises, so no SCLK edge loads the
# register while its reset is released.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_pop", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_data"]
reason = "SPI holding register, not loaded while the shift logic is in reset"

# SPI FRAME
# spi_cs_n high holds the shift logic in reset. The reset is released at the
# falling edge of spi_cs_n while SCLK is low, at least half an SCLK period
# before its first rising edge (mode 0).
[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_clk_rst.frame_armed"]
to = [
  "u_core.u_spi_slave.stage",
  "u_core.u_spi_slave.bit_count",
  "u_core.u_spi_slave.reading",
  "u_core.u_spi_slave.address",
  "u_core.u_spi_slave.rx_shift",
  "u_core.u_spi_slave.tx_shift",
  "u_core.u_spi_slave.tx_active",
  "u_core.u_spi_slave.spi_miso",
]
reason = "shift logic reset, released half an SCLK period before the first rising edge"

# SPI REQUESTS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle"]
reason = "SPI request toggle into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_pop", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_data"]
reason = "held request, loaded with the toggle and read only when the synchronized toggle changes"

# The register file writes the read word within 20 clk cycles (174 ns) of the
# request toggle, FIFO prefetch included, and holds it until the next request.
# The shift register loads it at the end of the dummy byte or of the word, 8
# or 31 SCLK periods (at least 400 ns at 20 MHz) after the request.
[[crossing]]
scheme = "other"
from = ["u_core.u_regs.response_data"]
to = ["u_core.u_spi_slave.tx_shift"]
reason = "read word held stable from 174 ns after the request until the next one, loaded at least 400 ns after it"

# SAMPLE LANES
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_front.g_lane[*].u_lane.write_gray", "u_core.u_rx_front.g_lane[*].u_lane.read_gray"]
reason = "lane FIFO Gray pointers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_front.g_lane[*].u_lane.g_entry[*].entry"]
reason = "lane FIFO entries, read through a clock gate that opens only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_front.g_lane[*].u_lane.overflow_toggle", "u_core.u_rx_front.g_lane[*].u_lane.frame_toggle"]
reason = "lane event toggles, turned back into clk pulses"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_front.g_lane[*].u_lane.core_ready"]
reason = "the lane takes no sample until its clk side has left reset"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "pps pad into clk"
