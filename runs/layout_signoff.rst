Both levels: routed layouts, GDS and the first full sign-off
============================================================

Runs engine-3 and chip-3 built both levels in a clean clone of commit
db6c766 (``make gds-engine``, then ``make gds-aisrx finish-gds``): the engine
from synthesis to GDS with its views, then the chip from synthesis through
scan stitching, the clock tree, routing and the ECO stage to the GDS with
seal ring and fill. The clone was then moved to commit 313c18a, which changes
only the Makefile's sign-off target and ``signoff/pending``, and ``make
signoff SIGNOFF_FLAGS=--record`` found every stage up to date, ran the
sign-off command on the engine and on the chip, and then the project's own
scripts (run checks-1). It took three hours, most of it the chip's DRC with
the kit's extra rules. The density wrapper that the Makefile of that commit
still listed was stopped, since the sign-off's DRC checks density. The
``-bad`` twins ran in the same clone. Run ci-2 is ``make ci`` on a clean clone
of commit 806f322, which passed in 18 minutes. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine
     - Chip
   * - cells after synthesis
     - 16,408
     - 25,085
   * - detailed placement, setup / hold WNS (ideal clocks)
     - +0.809 / -0.363 ns
     - -1.718 / -0.688 ns
   * - clock tree and repair, setup / hold WNS
     - -0.075 / -1.097 ns
     - -0.455 / -2.977 ns
   * - global route, setup / hold WNS
     - +0.673 / +0.102 ns
     - +0.714 / +0.096 ns
   * - global route overflow at its end (adjusted capacity)
     - 0
     - 2,959, tightest area 107%
   * - detailed route, violations by iteration
     - 157, 5, 2, 0
     - 1,666, 147, 110, 64, 7, 0
   * - hold buffers of the ECO stage (capture, func, shift)
     - 145, 1, 8
     - 1,637, 29, 158
   * - standard cells in the final DEF, fill excluded
     - 18,305
     - 37,633

The clock trees serve 1,907 sinks of ``clk`` in the engine and 5,487 at the
chip level. The lane, SPI and frame
clocks reach their few registers through short local trees. Scan stitching
gave eight chains of 1,158 flops with 12 lockup latches, each engine carrying
segments of 953 and 952 flops (chains 0 to 3). Most of the ECO's hold buffers
sit in mode ``capture``, where every unit runs on ``clk`` and the former
lane and SPI registers see the core tree's skew.

Sign-off
--------

Engine (``signoff run signoff/engine.toml``)::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.65449 hold_slack_ns=0.12779 power_mw=10.408 wire_length_um=6.0918e+05

Chip (``signoff run signoff/aisrx.toml``)::

    SIGNOFF FAIL aisrx (not signed off): 28 passed; failed: gatesim, drc; not applicable: frozen, rebuilt, faults, record
    FAIL  gatesim      14 of 18 items passed
        fail synth/test=full: fails from seed2: BENCH FAIL, after: BENCH ERROR at 795813 ns: 1 records missing, 0 allowed
        fail synth/test=partial: fails from seed2: BENCH FAIL, after: BENCH ERROR at 1288290 ns: 1 records missing, 0 allowed
        fail synth/test=impair: fails from seed2: BENCH FAIL, after: BENCH ERROR at 958112 ns: unexpected record: stream 3 length 72 timestamp 4294761611 payload 14f4b308
        fail synth/test=review: fails from seed2: BENCH FAIL, after: BENCH ERROR at 314741 ns: 1 records missing, 0 allowed
    FAIL  drc          3 of 7 items passed
        fail rule/M2Fil.b: 124 of 'Min. Metal2:filler space = 0.42' at (1964.07, 1479.30) in aisrx, ...
        fail rule/M3Fil.b: 19 of 'Min. Metal3:filler space = 0.42' at (507.27, 546.68) in aisrx, ...
        fail rule/M4Fil.b: 31 of 'Min. Metal4:filler space = 0.42' at (1111.85, 916.56) in aisrx, ...
        fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42' at (2249.41, 1154.54) in aisrx, ...
        note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          26 of 26 items passed
    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
        note: 10 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  crossings    20 of 20 items passed
    PASS  levels       1 of 1 items passed
    figures: synth_cells=25139 cell_area_um2=6.444e+05 setup_slack_ns=0.27294 hold_slack_ns=0.13086 power_mw=39.734

The DRC markers are all between fill squares. The fill script gives each
free area of a tile its own grid, and squares of two neighbouring grids can
stand 0.34 um apart, where the kit asks 0.42 um (for example at 1964.07,
1479.30, in the fill of the engine's outline). The gate-level failures come
only from the synthesized netlist and one random power-up state; the final
netlist passes every run. Both stand in ``signoff/pending``.

.. list-table:: Slack by corner, worst over the modes (ns)
   :header-rows: 1

   * - Level
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - engine
     - +0.654 / +2.255 / +3.197
     - +0.374 / +0.217 / +0.128
   * - chip
     - +0.273 / +1.601 / +2.339
     - +0.399 / +0.233 / +0.131

Other sign-off figures: engine clock latency 1.198 ns at the slow corner with
0.045 ns of skew at its port registers, IR drop 0.030% (VSS) against the
engine's 0.4%, power 10.41 mW in the full-load run's busiest 1,000 cycles
(typ), coverage 96.0% of lines and 92.5% of branches. At the chip level the
IR drop is 0.241% on VDD and 0.111% on VSS against 1.2%, fed from the six
VDD and six VSS pads, and the sign-off's power for the busiest window is
39.73 mW with SRAMs and pads (typ).

Own scripts (run checks-1)
--------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make floorplan-check``
     - PASS, utilization 56.0% (chip cells 536,859 um2, engine cells 2 x
       261,758 um2, SRAMs 1,306,562 um2, core 2056.32 um square)
   * - ``make scan-shift``
     - PASS, 8 chains of 1,158 flops, 4,888 cycles at 40 ns, no mismatch
   * - ``make bist-gate``
     - PASS, 11 macros through BIST, 268 ``A_BIST_EN`` changes
   * - ``make xcheck-final``
     - PASS, ``spi_miso``, ``irq`` and ``scan_out`` known for 200 cycles
       after reset
   * - ``make flat-timing``
     - PASS in func, shift and bist at slow and fast. Setup +0.064 ns
       (func, slow), hold +0.081 ns (fast), paths across the engine's
       boundary +0.402 ns setup and +0.173 ns hold, no net without
       parasitics
   * - ``make clock-skew``
     - PASS (no limit is specified). At the slow corner ``clk`` reaches the
       chip level's 4,855 registers at 3.28 to 3.76 ns (skew 0.48 ns), each
       engine's 1,905 at 3.35 to 3.43 and 3.51 to 3.59 ns (0.075 ns within
       an engine) and the 11 SRAMs at 2.38 to 3.58 ns. The lane and SPI
       trees spread 0.82 to 0.96 ns
   * - ``make ir-sum``
     - PASS. Worst sum 3.15 mV on VDD at engine 0 (chip 2.84 mV, engine
       0.31 mV), 0.33% at 1.25 times the busiest window's power (limit 2%).
       VSS 1.56 mV, 0.16%
   * - ``make power-ratios``
     - FAIL, partial load 45.3% of full load at typ 1.20 V (limit 35%),
       idle 12.3%

Each script's ``-bad`` twin was run on the same build and failed as it
should: a scan chain broken in the netlist, an ``A_BIST_EN`` change with an
enable high, eight delay cells ahead of an engine input (flat timing), an
engine's clock pin tied low (skew), 30 mV of made-up drop at the engines (IR
sum), engine 1's activity renamed away (power), a ring turned away from the
centre (floorplan) and a register left unreset (four-state check).

Power by workload
-----------------

Standard-cell power from each workload's own activity on the final netlists
with both levels' SPEF, ``typ_1p20V_25C``, 1.2 V, activity annotated on
99.69% of driven nets:

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Chip level (mW)
     - Engine 0
     - Engine 1
     - Total
     - Of full load
   * - full
     - 644,347 to 690,498
     - 12.55
     - 9.26
     - 9.06
     - 30.87
     - 100%
   * - idle
     - 22,431 to 282,831
     - 3.78
     - 0.003
     - 0.003
     - 3.79
     - 12.3%
   * - partial
     - 267,120 to 353,654
     - 5.37
     - 8.61
     - 0.003
     - 13.98
     - 45.3%

At the slow corner (1.08 V) the ratios are 12.2% and 45.1%. The partial ratio
misses its limit. The decoding engine draws as much as at full load, and the
chip level's own cells draw 5.37 mW in the partial window (the ring reads,
dispatch and SPI drain for one engine on top of the idle 3.78 mW) against
12.55 mW at full load. With two engines the ratio is (5.37 + E) / (12.55 +
2E) for an engine drawing E, which is never under 42.8%. Three engines would
give about 35%, at the limit. At first synthesis the direct partial run had
already read 37.3% at two engines, but the engine count was chosen by a rule
that left the chip level's share out (run power-1).

The chip level's clock tree is the largest part of its power: 4.69 mW at
full load and 3.06 mW at idle. An earlier build of the same RTL (commit
47d1f70, in the working environment rather than a clean one), whose scan
stitch left the new cells' supply pins open until the clock tree step, had
324 clock buffers and 1,295 clock inverters against 652 and 1,799 here, and
its tree drew 1.85 mW at idle (8.6% idle, 42.9% partial). The tree of this
run has up to 45 levels and 3.3 to 3.8 ns of insertion delay at the slow
corner. We have not found why the two trees differ.

What was not run or not checked
-------------------------------

- The stricter antenna deck of the kit's notes was not run on the chip's GDS.
- The chip's output pads have no antenna values in their LEF, so the
  sign-off's antenna check does not see the nets into them.
- The sign-off's ``rtl`` check rests 57 of 19,074 compare points on random
  simulation rather than a proof.
- Crossings listed as ``other`` (``rst_n`` through the test-mode reset
  multiplexers, ``spi_cs_n``, the SPI response register) pass by their
  written reason, without a structural check.
- The RTL bench run by hand from random power-up state (seeds 2 to 10, run
  ``review``) passed at every seed but 3, where the BIST sequencer's
  ``A_BIST_EN`` assertion fails at 4 ns, in the first clock period. The
  sign-off's bench runs once, at seed 1.
- Chip-level metal fill also goes inside the engines' outlines, between the
  engines' own wires. The engines' timing views do not include it.
