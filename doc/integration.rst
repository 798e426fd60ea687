Integration notes
=================

AISRX is a four-antenna, dual-channel AIS receiver on a 2782.08 um square die
with 73 pads. These notes are for the board and host software that use it,
for the tester, and for chip integration of the hand-off views. Port and
register details are in the AISRX interface specification, and every pad's
place, cell and supply is in the pad list.

Figures marked *rel-1* come from run rel-1, the sign-off of release 1.0 on
a clean clone of commit 09b47f3.

Pins and pads
-------------

The chip has 54 signal pads, all 3.3 V I/O cells, 12 core supply pads and 7
I/O supply pads. Inputs use ``sg13g2_IOPadIn``, ``spi_miso`` the 30 mA output
pad and the other nine outputs the 16 mA pad. Each pad has its 70 um bond pad
on the die's edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supply pads
   * - west
     - sample lane 0 (``lane0_clk``, ``lane0_frame``, ``lane0_d[11:0]``)
     - 2 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - north
     - sample lane 1 (``lane1_clk``, ``lane1_frame``, ``lane1_d[11:0]``)
     - 1 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
   * - east
     - SPI, ``irq``, ``pps``, ``scan_out[7:0]``
     - 2 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - 1 VDD, 2 VSS, 1 IOVSS

The pad list is generated from the final DEF by ``make pad-list``, and
``make pad-list-check`` holds the layout's pads to the pad ring
script and to these sides, and the committed list to the layout.

Supplies and IR drop
--------------------

The core runs from 1.2 V (1.08 V to 1.32 V) on six VDD and six VSS pads, and
the I/O cells from 3.3 V on three IOVDD and four IOVSS pads. Every core supply
pad must be bonded and connected, because the IR drop budget assumes current
enters on all twelve.

The static drop limit is 2% per rail at 1.25 times full-load power, on the
busiest 1,000-cycle window of the full-load run, shared out as 1.2% at the
chip level and 0.4% inside an engine. The sign-off gives each level's drop
at the window's power, and ``make ir-sum`` adds the two where an engine
draws from the chip's grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - Chip level, at full load
     - Engine, at full load
     - Sum at 1.25 times full load
     - Run
   * - VDD
     - 0.274% (3.29 mV)
     - 0.017%
     - 0.34%, at the chip level's clock tree
     - rel-1
   * - VSS
     - 0.178% (2.13 mV)
     - 0.021%
     - 0.22%
     - rel-1

Power by workload is given in the power records ``runs/power_full.rst``,
``runs/power_idle.rst`` and ``runs/power_partial.rst``, which ``make
power-reports`` writes from the final layouts' power runs and sign-off.

Clocks
------

The three clocks are asynchronous to each other, and no phase relation is
assumed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Limit
     - Notes
   * - ``clk``
     - south
     - 115.2 MHz (8.68 ns)
     - 12,000 times the AIS bit rate; 25 MHz in the scan modes
   * - ``lane0_clk``, ``lane1_clk``
     - west, north
     - 19.2 MHz (52.08 ns), data on both edges
     - 153.6 kHz at air rate (two antennas of 76.8 kS/s)
   * - ``spi_sclk``
     - east
     - 20 MHz (50 ns)
     - mode 0

The chip counts samples, not cycles, so the accuracy of ``clk`` only affects
the lane rate margin, which is 8% at the port limit.

The pins are timed against these budgets at the pad (*rel-1*: met in every
mode at every corner):

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
   * - ``laneK_d``, ``laneK_frame``
     - change 0 to 10 ns after each edge of ``laneK_clk``
   * - ``spi_cs_n``, ``spi_mosi``
     - change 0 to 10 ns after the falling edge of ``spi_sclk``
   * - ``spi_miso``
     - valid from 10 ns before the rising edge of ``spi_sclk``, into 10 pF
   * - ``irq``
     - asynchronous to the host, into 10 pF
   * - ``rst_n``, ``pps``
     - asynchronous, each synchronized inside

Reset and bring-up
------------------

1. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk`` running,
   and keep ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. Start the lane clocks before or after, in any order.
3. Read ID (0x00) and check 0x41495352.
4. Optionally run the memory BIST as described under Test.
5. Set up the receiver over SPI.

SPI set-up of the receiver
--------------------------

After reset every lane and engine is running, no interrupt is enabled and the
sync threshold is 28 of 32 bits. A typical set-up is:

.. list-table::
   :header-rows: 1

   * - Register
     - Write
     - Purpose
   * - SYNC_THRESHOLD (0x04)
     - matching bits out of 32, only if 28 is not wanted
     - a higher threshold gives fewer false hits and less sensitivity
   * - IRQ_STATUS (0x02)
     - 0xFF
     - clears events from before the set-up (from release 1.3, MESSAGE stays
       set if a record already waits)
   * - IRQ_ENABLE (0x03)
     - at least bit 0 (MESSAGE); bits 1 to 5 to watch overflows
     - drives ``irq``
   * - CONTROL (0x01)
     - 0, or a lane bit set for an antenna pair that is not fitted
     - a lane held in reset takes no sample

Each frame starts with the command byte (bit 7 set for a read), and a read
has a dummy byte before its data, as the interface specification gives.

Reading messages
----------------

On ``irq`` the host reads FIFO_LEVEL (0x05) and then that many words from
FIFO_DATA (0x06) in one or more read frames. Every frame that reads FIFO_DATA
should end on a word boundary. A word whose first bit the host has not
sampled is not popped and appears again in the next frame. Records are
whole, and word 0 gives the payload length and so the record's size,
2 + ceil(L/32) words. The host then clears bit 0 of IRQ_STATUS by writing 1.

From release 1.3, MESSAGE stays set while a complete record waits, so a
record that arrives before the clearing write keeps ``irq`` high, and the
host reads it on the next pass of its handler. No re-read of FIFO_LEVEL
after the clear is needed. On chips of release 1.2 the host must read FIFO_LEVEL again after the
clearing write, since that write also clears the bit of a record that arrived
after FIFO_LEVEL was read. Software written for release 1.2 keeps working on
release 1.3, because its re-read normally finds the FIFO empty and drains a
record that it does find as before.

Note that from release 1.3 ``irq`` can stay high across the clearing write,
so a host that takes the interrupt on an edge rather than a level must keep
the re-read. A clearing write sent before the drain leaves MESSAGE set while
records wait, and ``irq`` then stays high after the drain until the next
clear finds the FIFO empty.

The FIFO holds 32 records of the longest message. At the port limit the host
should drain it at least once per slot of 213 us. At air rate it fills in no
less than 26 ms per record.

Counters and faults
-------------------

The counters at 0x10 to 0x17 wrap at 32 bits, each half of FRAME_ERRORS at
16 bits on its own, and BURST_CYCLES_MAX saturates at 0xFFFF. All of them
clear only with ``rst_n``.
LANEx_OVERFLOWS counts samples that the lane FIFO dropped, which only happens
when a lane clock runs faster than the port limit. RING_OVERRUNS counts
bursts dropped because no engine took them in time. CRC_ERRORS counts bursts
detected but not decoded.

Resets while running
--------------------

- A lane can be held in reset through its CONTROL bit without stopping the
  other lane, for instance while its tuner is retuned. Bursts of that lane in
  the queue are discarded.
- An engine can be taken out of service through its CONTROL bit. A record it
  was writing is removed whole from the FIFO.
- The memory BIST takes the rings and the FIFO. Before starting it in the
  field, hold both lanes in reset, wait until STATUS shows no engine busy,
  and drain the FIFO. Leave the engines out of reset, because an engine held
  in reset cannot run its own BIST and its fail bit is then set.

Test
----

The chip has three test procedures. Scan shift and capture use ``test_mode``
high, which clocks every flop from ``clk``, takes every asynchronous reset
from ``rst_n`` alone and must be held with ``rst_n`` high. BIST runs in the
functional mode and is started over SPI.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Use
   * - shift
     - 1
     - 1
     - 40 ns (25 MHz)
     - load and unload the eight chains
   * - capture
     - 1
     - 0
     - 40 ns pulses
     - capture the response of the loaded state
   * - bist
     - 0
     - 0
     - 8.68 ns
     - March C- over the 11 macros through their BIST ports

The tester works against the rising edge of ``clk``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Shift and capture timing
   * - ``scan_in[7:0]``, ``scan_en``
     - set 0 to 16 ns after the rising edge
   * - ``scan_out[7:0]``
     - valid 16 ns before the next rising edge
   * - other inputs
     - set 5 to 12 ns after the rising edge
   * - ``spi_miso``, ``irq``
     - valid 8 ns before the next rising edge

A scan test runs as follows:

1. Apply ``rst_n`` high, ``test_mode`` high and ``scan_en`` high, with
   ``clk`` at 40 ns.
2. Shift 1,159 cycles to load every chain from ``scan_in[7:0]``. Chain 0 holds
   1,159 flops and the others 1,158, and chains 4, 5 and 6 start with
   falling-edge flops and fill in one cycle fewer, so the first bit of a
   shorter chain is applied that many cycles later.
3. Set ``scan_en`` low and the functional inputs, and give one or more
   capture pulses of ``clk``.
4. Set ``scan_en`` high and shift 1,159 cycles again, strobing
   ``scan_out[7:0]``, while the next pattern is loaded.

The eight chains (chains 0 to 3 run through an engine first) were flushed
on the final netlist in 4,892 cycles at 40 ns with no
mismatch, and BIST over SPI passed through all 11 macros with ``A_BIST_EN``
changed only while the macro enables were low (*rel-1*, ``make
scan-shift`` and ``make bist-gate``). ``scan_out`` is held low while
``test_mode`` is low.

To run the BIST, write 0xFF to IRQ_STATUS, enable bit 6 (BIST_DONE) in
IRQ_ENABLE and write 1 to BIST_CONTROL (0x20). STATUS bit 0 and BIST_STATUS
bit 17 are set while it runs. When ``irq`` rises, BIST_STATUS must read
0x00010000 (bit 16 done, bits 10:0 the fail bit of each macro clear). Clear
IRQ_STATUS afterwards. The FIFO is empty after a BIST.

Hand-off views
--------------

``make handoff`` writes the hand-off set of both levels into
``build/handoff/`` from the final layouts, with a manifest
(``manifest.json``) that gives each file's size, SHA-256, the command that
wrote it, its source, the run name and the commit, and whether the tree was
clean. It reads the layouts as they stand, so ``make signoff`` (or the
layout targets) runs first. A file that a sign-off run judged and that has
changed since fails the manifest.

The DEF and GDS are written without time stamps, so a rebuild of the same
commit gives the same bytes. Each SPEF carries the time of its extraction
in its ``*DATE`` line, so the manifest also gives its SHA-256 without that
line (``content_sha256``) and names the field left out (``leaves_out``). A
GDS that was written with time stamps gets the same treatment, with every
BGNLIB and BGNSTR date set to zero.

.. list-table::
   :header-rows: 1

   * - View
     - Chip (``aisrx``)
     - Engine
     - Corners or modes
     - Committed
   * - GDS
     - with seal ring and fill
     - with its own fill on Metal1 to TopMetal1; TopMetal2 above it is
       filled at the chip level
     - none
     - no
   * - DEF
     - ``aisrx.def``, the final routed layout
     - ``engine.def``
     - none
     - no
   * - LEF abstract
     - ``aisrx.lef``
     - ``engine.lef``
     - none
     - ``views/``
   * - Liberty
     - ``aisrx_CORNER.lib``, mode ``func``
     - ``engine_CORNER.lib``, scan enable and test mode free
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - ``views/``
   * - Verilog netlist
     - scan-inserted, with pads
     - scan-inserted
     - none
     - no
   * - SPEF
     - ``aisrx_CORNER.spef``
     - ``engine_CORNER.spef``
     - the three corners
     - no
   * - SDC
     - ``aisrx_MODE.sdc``
     - ``engine_MODE.sdc``
     - ``func``, ``shift``, ``bist``, ``capture``
     - ``views/``

- The SPEF of each corner is the sign-off's own extraction of the final
  layout, with the corner's wire capacitance. The kit has one set of
  extraction rules, which the sign-off scales for the slow and fast corners.
- The engine's Liberty views and LEF are written right after the engine's
  layout from the flow's final extraction, which is the sign-off's
  extraction repeated with the same rules, cut resistances and corner
  factors, and ``make handoff`` copies them. The chip's read them at every
  step after its floorplan, and its sign-off too, so there is one set.
  The chip's own Liberty views are timed with the chip's SPEF of the
  corner. Each view is written in a session of its own corner, from the SDC
  without driving cells, and with the clock's source latency left out. The chip's 54 pad nets carry no parasitics, since a pad and its
  bond pad only abut.
- Each SDC is the mode's constraint file as signed off, with the project's
  shared part written inline. The engine's SDCs still source the sign-off
  command's SDC helper, which gives the port delays from the mean clock
  arrival at the engine's registers.
- ``make handoff-views`` copies the LEF, Liberty and SDC views into
  ``views/``, to be committed, and the sign-off's ``rebuilt`` check then
  compares the committed views with the ones just built.

The committed views in ``views/`` were written by ``make handoff`` from the
1.2 layout (commit e6dd4ae, layout of commit f858e1b). The ``[[rebuilt]]`` entries of the
chip's sign-off configuration hold them to the ones that each ``make
signoff`` writes again.

Open items
----------

- The chip's clock insertion delay is 3.637 ns at slow against the
  specification's 3.2 ns, the engines' 1.585 and 1.574 ns against 1.4 ns
  (run rel-4). Timing closes with it at every corner.
- The output pads' LEF has no antenna values, so the sign-off does not
  check the nets into them for antennas; ``make antenna-check`` runs the
  kit's deck on the GDS in its place.
- The chip's DRC leaves out the kit's extra rules, as a release run does
  above 10,000 cells.
