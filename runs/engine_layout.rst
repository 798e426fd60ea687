Engine: the empty north-west corner
===================================

The engine's outline is square at 65% utilization, with the survivor memory
flush in the south-west corner and its pin edge facing north into the
trellis and traceback logic. In run engine-3 a region of about 240 by 160 um
above the memory, in the north-west corner, held no cells at all, while the
rest of the core was packed near 80%.

Cause
-----

The placed DEF of run engine-3 holds one placement blockage, soft and owned
by the memory instance::

    BLOCKAGES 1 ;
        - PLACEMENT + SOFT + COMPONENT u_survivor.g_256x16.u_macro RECT ( 15810 500830 ) ( 256390 661500 ) ;

The flow's macro placement stage first places the memory by its own choice
and keeps cells out of a region that it leaves beside it, here the
north-west corner. ``flow/engine/macro_place.tcl`` then moves the memory to
the south-west corner, but the blockage does not follow it. Global and detailed
placement kept cells out of its 38,650 um2, about 9% of the core. With that
area gone the free area was too small for the placement density of 0.70, and
the global placer raised its target to 0.76, and to 0.77 in its
timing-driven passes. Neither the memory's halo, the pin placement nor the
rows had any part in it, and the outline is not too large.

Fix
---

``flow/engine/macro_place.tcl`` removes every blockage that a macro owns
after it has moved the memory. The outline, the memory's place and the side
of every pin stay as they were, so the chip's floorplan still holds. The pins
are placed along their sides after a first global placement, though, and 181
of the 189 moved along their edge (by up to 165 um), so the chip has to be
placed and routed again on the new views.

With the corner filled, the tree builder no longer chose inverters for the
clock tree but kept to buffers, and the engine's clock latency rose from
1.20 to 1.88 ns (run engine-4). ``flow/engine/config.mk`` now gives the tree
builder the inverters that it used in run engine-3 (``CTS_BUF_LIST``), and
run engine-5 is the result. Both runs are ``make gds-engine`` from the
committed synthesis, with two threads.

Density by region
-----------------

Standard-cell area over the region, in 12 by 12 regions of the detailed
placement. The north-west rows are the top three rows of regions, the four
columns from the west edge. The memory takes the four south-west regions of
the two bottom rows.

.. list-table::
   :header-rows: 1

   * - Region
     - engine-3
     - engine-5
   * - north-west corner, above the memory
     - 0 to 11%
     - 49 to 68%
   * - rest of the core, median
     - 73%
     - 65%
   * - rest of the core, densest tenth from
     - 80%
     - 74%
   * - densest region
     - 84%
     - 76%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-3
     - engine-4
     - engine-5
   * - global placement utilization, target density
     - 75.3%, 0.77
     - 67.9%, 0.70
     - 67.9%, 0.70
   * - clock tree latency at the builder's estimate (ns)
     - 0.71 to 1.22
     - 1.38 to 1.93
     - 0.66 to 1.17
   * - router violations by iteration
     - 157, 5, 2, 0
     - 162, 9, 1, 0
     - 153, 7, 0, 0, 0, 0, 0, 1, 0, 0
   * - hold buffers of the ECO stage (capture, func, shift)
     - 145, 1, 8
     - 254, 48, 59
     - 108, 3, 7
   * - standard cells in the final DEF, fill excluded
     - 18,306
     - 18,530
     - 18,306
   * - setup / hold slack, sign-off (ns)
     - +0.654 / +0.128
     - +0.778 / +0.131
     - +1.200 / +0.127
   * - wire length (um)
     - 609,180
     - 616,480
     - 615,553
   * - clock latency at the slow corner, sign-off (ns)
     - 1.198
     - 1.885
     - 1.144
   * - skew at the port registers, sign-off (ns)
     - 0.045
     - 0.034
     - 0.085

Sign-off of run engine-5
(``signoff run signoff/engine.toml --only slack,electrical,routing,clocks -j 2``)::

    PASS  routing      5 of 5 items passed, 139 s
    PASS  slack        72 of 72 items passed, 219 s
    PASS  electrical   37 of 37 items passed, 219 s
    PASS  clocks       20 of 20 items passed, 324 s
    figures: wire_length_um=6.1555e+05 period_ns=8.68 setup_slack_ns=1.2002 hold_slack_ns=0.12687

Run engine-4 passed slack, electrical and routing (setup +0.778, hold
+0.131 ns) and, in a run of its own, clocks. Run engine-5 was built once more
after ``flow/common/scan_swap.tcl`` began to read the constraints again (the
record of the chip's exceptions). The router's and the ECO's counts and the
sign-off's slack, latency and skew came out the same. The early sign-off on
its placement (``signoff run signoff/engine.toml --early
build/engine/place/engine_dp.def``) passed constrained, exceptions and sdc.

Not run
-------

- The engine's DRC, LVS, antenna, power and IR checks, and the full sign-off.
- The chip's full sign-off on the new views. Run chip-4 (the record of the
  chip's exceptions) placed and routed the chip on them and passed the
  sign-off's timing, clock and routing checks and the flat timing.
