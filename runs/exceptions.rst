Chip constraints: exceptions narrowed to their reasons
=====================================================

The chip's path exceptions all stand in the functional branch of its
constraints, which modes ``func`` and ``bist`` share. The test modes
``shift`` and ``capture`` have none, and the engine's constraints hold case
analysis only, so the engine reports no excepted endpoint. There is no
multicycle path at either level. Case analysis holds ``test_mode`` in every
signed-off mode and ``scan_en`` in all but ``shift``, where it is timed as
data.

The sign-off of the chip-3 layout counted 13,188 excepted endpoints, the same
6,594 in each functional mode. We listed every endpoint under each exception
on the chip-3 layout with our own timer session (each exception's filter
asked for its paths, both edges, with the other constraints in place) and
grouped them by register. Most of them had nothing to do with the exception's
comment, and one cause accounts for nearly all of them.

Cause
-----

Synthesis merges the test-mode reset multiplexers (``test_mode ? rst_n :``
the synchronized reset) into and-or gates, and the timer cannot see there that
``test_mode`` low masks the pad's term. In the functional modes it therefore
follows ``rst_n`` into the reset pin of almost every register. For example::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core.u_regs.irq_status[0]$_DFF_PP0_
    ...
      1.617 ^ _22869_/A1 (sg13g2_a21oi_1)
      1.716 v _22869_/Y (sg13g2_a21oi_1)
      2.042 ^ u_core.u_regs.irq_status[0]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
      6.370   slack (MET)

These paths fell under the bound of the asynchronous pins, whose comment
speaks only of the synchronizers. Because the input delay of ``rst_n`` is
given against ``clk``, the same paths into the lane and SPI registers also
fell under the clock-to-clock crossing exceptions. The crossing exceptions
further took in the scan chains' hops between clock domains, which no
comment named.

Before
------

Endpoints of each bound in one functional mode. The sign-off counts them
again for the matching ``set_false_path -hold`` and for the second
functional mode. Line numbers are those of ``constraints/aisrx/aisrx.sdc``
at commit 6b2ec93.

.. list-table::
   :header-rows: 1

   * - Lines
     - Exception
     - Endpoints
     - What they are
   * - 84, 85 (a lane each)
     - lane clock to ``clk``
     - 33 a lane
     - 24 sample registers, ``out_antenna`` and 4 write-pointer
       synchronizers, as the comment says, the frame and overflow
       synchronizers, which it does not name, and 2 scan hops
   * - 86, 87 (a lane each)
     - ``clk`` to lane clock
     - 33 a lane
     - 4 read-pointer and the ready synchronizers (5), 26 reset pins of lane
       registers and the lane reset synchronizer reached from ``rst_n``, 2
       scan hops
   * - 94, 95
     - ``spi_sclk`` to ``clk``
     - 65
     - 62 register inputs loaded from the holding register and the request
       synchronizer (63), 2 scan hops
   * - 96, 97
     - ``clk`` to ``spi_sclk``
     - 108
     - ``tx_shift`` data (32), 74 reset pins of the holding register and the
       shift logic reached from ``rst_n``, 2 scan hops
   * - 100, 101
     - ``spi_frame`` to ``spi_sclk``
     - 57
     - 56 reset pins of the shift logic, 1 scan hop
   * - 108, 109
     - from ``rst_n`` and ``pps``
     - 2,934
     - 21 synchronizer and holding register reset pins and the ``pps``
       synchronizer, 2,901 endpoints behind the test-mode multiplexers, 11
       pad pins and gate inputs where a constant ends the path
   * - 110, 111
     - to ``irq``
     - 1
     - the port

Fix
---

Each exception now names, by query, the registers that its comment covers,
and the two kinds of path that no comment covered get exceptions of their
own, each with its reason. No bound changed its value. Every path that had
a bound keeps it, and one scan hop gains one.

- Lane crossings start from each lane's write pointer, FIFO entries and frame
  and overflow toggles towards ``clk``, and from the read pointer, the ready
  flag and the lane's CONTROL reset bit towards the lane clock.
- SPI crossings start from the holding register and from the read word.
  The frame exception ends at the reset pins of the SPI registers.
- The bound of the asynchronous pins ends at the synchronizers, the frame
  flop and the holding register for ``rst_n``, and at the first stage of the
  ``pps`` synchronizer.
- The reset trees get their own bound from ``rst_n``. Their 2,800 reset pins
  are reached only through the multiplexers' pad term, because the
  synchronizers' clear drives their outputs low alone and the reset pins are
  checked on the rising edge. The other 101 endpoints are 51 data inputs and
  48 clock gate enables derived from the resets, and the engines' ``rst_n``.
- The scan hops between two clocks get the crossings' bound, one exception
  for each receiving clock. With ``scan_en`` low no flop selects its scan
  input. The hop from ``spi_sclk`` into the frame flop had no bound before.

The reset pins are found as ``RESET*``, because synthesis reads the
constraints before mapping, when the pin is still called ``RESET``. A query
that finds nothing there ends the whole functional branch for synthesis.

After
-----

.. list-table::
   :header-rows: 1

   * - Exception
     - Endpoints a mode
   * - lane clock to ``clk``, a lane
     - 31
   * - ``clk`` to lane clock, a lane
     - 7
   * - holding register to ``clk``
     - 63
   * - read word to ``spi_sclk``
     - 32
   * - ``spi_frame`` to the SPI reset pins
     - 56
   * - ``rst_n`` to synchronizers and holding register
     - 21
   * - ``pps`` to its synchronizer
     - 1
   * - to ``irq``
     - 1
   * - ``rst_n`` to the reset trees
     - 2,901
   * - scan hops into ``clk``, ``lane0_clk``, ``lane1_clk``, ``spi_sclk``,
       ``spi_frame``
     - 6, 2, 2, 3, 1

``signoff run signoff/aisrx.toml --only slack,constrained,exceptions,sdc -j 2``
on the chip-3 layout and views (run exc-1)::

    PASS  slack        84 of 84 items passed, 500 s
    PASS  constrained  33 of 33 items passed, 713 s
        note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  exceptions   3 of 3 items passed, 714 s
    PASS  sdc          41 of 41 items passed, 714 s
    figures: period_ns=8.68 setup_slack_ns=0.49486 hold_slack_ns=0.12571 timed_endpoints=55714 exceptions=23 excepted_endpoints=12660 max_delays_ns=33.68

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - excepted endpoints (both functional modes)
     - 13,188
     - 12,660
   * - exception commands
     - 17
     - 23
   * - setup slack, worst mode and corner (ns)
     - +0.495
     - +0.495
   * - hold slack, worst mode and corner (ns)
     - +0.126
     - +0.126

The before column is the last complete build's sign-off of the same layout
with the constraints of commit 6b2ec93. Its setup figure is higher than the
+0.273 of run chip-3, which was timed before the capture mode's clock became
40 ns. Every mode and corner gives the same worst setup and hold slack as
before. The count falls by 132 endpoints a mode: 11 pad pins and gate inputs
where a constant ended a path, and 122 reset pins that a crossing and the
asynchronous bound both counted, less the one hop that gained a bound. Once
the reset multiplexers stand behind a wrapper cell, the pad's term ends at a
constant and the 2,800 reset pins should leave the reset-tree exception,
whose comment must then be cut back to what remains.

With the reset multiplexers behind their wrapper, the chip's sign-off of run
int-1 found that the reset-tree exception matched no path in any mode
(``exceptions``: "2 of 23 exceptions match no path in any mode", the
``set_max_delay`` and ``set_false_path`` of that block). Case analysis on
``test_mode`` now ends the pad's path at the multiplexers, and the timer does
not follow ``rst_n`` through the synchronizers' clear. The block was removed.

Proofs of the exceptions
------------------------

No exception is a multicycle path. Each false path is on the hold side of a
bound and lies between two clocks, except these:

- The asynchronous pins and the reset trees. ``rst_n`` and ``pps`` take their
  input delay from ``clk`` only to be timed. The synchronizer structure of
  every path from them is checked by the sign-off's crossings check against
  the schemes in ``signoff/aisrx_crossings.toml``, including the test-mode
  multiplexers. That the pad's term is masked while ``test_mode`` is low
  rests on the RTL of the reset multiplexers and on the equivalence of the
  netlists with the RTL. The bench covers each reset alone in ``test=resets``.
- ``irq`` is a level that the host reads at any time (AISRX interface,
  Registers).
- In the flow's mode only, ``set_false_path -setup`` to the scan data pins
  and to the scan enable pins of the rising-edge flops lies inside each
  clock, and the scan enable pins of the falling-edge flops get
  ``set_max_delay`` 4 ns and ``set_false_path -hold`` from ``scan_en``.
  Scan data and ``scan_en`` are timed in mode ``shift``, ``scan_en`` as data
  from the tester's window (``runs/scan_enable.rst``). The 4 ns are what the
  tester's latest change leaves the falling-edge flops in the test modes,
  where they have no hold check from the enable. No testbench assertion
  holds ``scan_en`` low while ``test_mode`` is low, and the flow's mode is
  not signed off.

Chip rebuilt (runs chip-4 and chip-5)
-------------------------------------

Run chip-4 is ``make gds-aisrx`` with two threads on these constraints and on
the engine of run engine-5 (see the record of the engine's layout), from
synthesis to the final DEF and merged GDS, without seal ring and fill.
Synthesis gives 24,213 cells, against 25,169 when it is run again with the
old constraints on the same RTL. The constraints are the only input that
differs.

Its floorplan log showed that the flow lost most of the new exceptions between
the floorplan and the clock tree: the constraints written after the floorplan
left out nine of them, among them every lane and SPI crossing and the bound
from ``pps``. The scan swap replaces every flop by a new instance, and the
constraints written after the floorplan leave out each exception whose cells
or pins went with the old ones. The old clock-to-clock exceptions named no
flop and were kept. ``flow/common/scan_swap.tcl`` now reads the constraints
again after the swap, as ``flow/common/post_cts.tcl`` already does after the
tree, and run chip-5 repeats run chip-4 with it. The floorplan's constraints
then hold every narrowed exception and the scan hops. The engine was built
again with the same change (its constraints name no flop), with the same
figures as run engine-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-3
     - chip-4
     - chip-5
   * - cells after synthesis
     - 25,169 (run again)
     - 24,213
     - 24,213
   * - standard cells in the final DEF, fill and pads excluded
     - 35,234
     - 34,595
     - 36,291
   * - router violations by iteration
     - 1,666, 147, 110, 64, 7, 0
     - 1,448, 110, 52, 41, 35, 12, 6, 0
     - 1,564, 145, 102, 65, 50, 9, 9, 9, 0
   * - hold buffers of the ECO stage (capture, func, shift)
     - 1,637, 29, 158
     - 1,040, 15, 97
     - 1,740, 17, 170
   * - setup / hold slack, sign-off (ns)
     - +0.495 / +0.126
     - +0.845 / +0.127
     - +0.591 / +0.122
   * - flat setup / hold (ns)
     - +0.064 / +0.081
     - +0.434 / +0.082
     - +0.394 / +0.073
   * - flat setup / hold across the engine's boundary (ns)
     - +0.402 / +0.173
     - +0.794 / +0.215
     - +0.779 / +0.073
   * - excepted endpoints
     - 13,188 (old constraints)
     - 12,664
     - 12,664

The chip-3 flat figures are those of run checks-1. Flat timing is the
project's own script (``make flat-timing``), which passed in func, shift and
bist at both corners in both runs.

Run chip-5, ``signoff run signoff/aisrx.toml --only slack,electrical,routing,clocks,constrained,exceptions,sdc -j 2``::

    PASS  routing      6 of 6 items passed, 440 s
    PASS  electrical   37 of 37 items passed, 810 s
    PASS  slack        84 of 84 items passed, 810 s
    PASS  constrained  33 of 33 items passed, 1050 s
    PASS  clocks       38 of 38 items passed, 1050 s
    PASS  exceptions   3 of 3 items passed, 1051 s
    PASS  sdc          41 of 41 items passed, 1051 s
    figures: wire_length_um=3.3376e+06 period_ns=8.68 setup_slack_ns=0.59087 hold_slack_ns=0.12245 timed_endpoints=55714 exceptions=23 excepted_endpoints=12664 max_delays_ns=33.68

Run chip-4 passed the same checks (setup +0.845, hold +0.127 ns). The early
sign-off that CI runs on the placed chip,
``signoff run signoff/aisrx.toml --early build/aisrx/place/aisrx_dp.def``,
passed on run chip-5's placement (constrained, exceptions and sdc, with
12,664 excepted endpoints).

Not run
-------

- On chips 4 and 5: the function, logic, layout, deck and power checks of
  the sign-off, seal ring and fill, and the project's own scripts but the
  flat timing.
- ``runs/signoff.csv`` still holds 13,188 excepted endpoints and 17
  exceptions from run chip-3, until the next recorded sign-off.
