Spare cells: tie-offs, cover and the first full build
=====================================================

The spare groups are placed by ``flow/common/spares.tcl`` after global
placement. The mix and its reasons are in the specification's section on
spare cells. This record covers the runs that settled the tie-offs and the
placement rule.

Run spare-1: one group at each level
------------------------------------

A clean clone of commit 229df16 with the placing stage added as working
changes, set to place a single group at each level, was taken through
placement and to GDS (``make gds-engine place-aisrx-dp``, ``make ci-flow``,
``make early``, ``make gds-aisrx``, ``make clock-skew``, then ``make
flat-timing`` and ``make equivalence``). Every input of the group was tied
low, the registers' clock and reset pins included. What each check said:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What followed
   * - flow checks on the placed databases (``check_setup -no_clock``)
     - failed at both levels: ``There are 2 unclocked register/latch pins``,
       ``spare_g0_flop0/CLK`` and ``spare_g0_scanflop0/CLK``
     - the check leaves out ``spare_*`` pins by name, since no path through
       an unused register needs a clock; ``make ci-flow-bad`` shows it still
       fails on a real scan flop whose clock pin is taken off
   * - ``signoff run --early`` on both placed DEFs
     - SIGNOFF PARTIAL with no failure (constrained, sdc, exceptions)
     - none
   * - ``make clock-skew``
     - ``6 register clock pins that no clock reaches`` and ``45 nets
       without parasitics``, the spares' open outputs
     - both left out by name, the outputs only where the pin has no net;
       ``make clock-skew-bad`` still fails on an engine whose clock pin is
       tied low, and now also greps its unclocked-register failure
   * - the sign-off's structure, equiv, crossings, electrical and rtl checks
       on the engine
     - all pass
     - none
   * - ``make flat-timing``, ``make equivalence``
     - pass
     - none

The clock gate's pins are not reported by either check, and no check
objected to a register held in reset. The tie-offs stayed as they were.

Run spare-2: the first cover
----------------------------

Commit cb04357 placed groups by a greedy cover of the placed logic in bins:
19 groups in the engine (reach 130 um) and 28 at the chip level (reach
250 um, with four anchored groups), each stopping once no free spot reached
ten more bins. ``make spare-check`` passed at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
   * - groups
     - 28
     - 19
   * - spare area, share of the standard-cell area
     - 9,217 um2, 1.40%
     - 6,240 um2, 2.26%
   * - largest distance from a logic cell to a group
     - 467.3 um (``clkbuf_0__00814_``)
     - 124.0 um
   * - 99th percentile
     - 353.8 um
     - 112.7 um

Of the 1,718 chip-level cells more than 250 um from a group, 178 stood under
the soft blockages, and nearly all of the rest in the north ring bank. The
candidate spots lay on a 40 um grid, and the channels between the bank's
macros, 60 um wide, leave a band of free spots only 25 um tall once the
keep-out and the group's height are taken off, which the grid missed. Every
grid point that is not free now moves to the nearest free spot within half
a step (commit 7afe388).

The same build timed flat gave setup +0.309 ns and hold +0.075 ns (``make
flat-timing``), against +0.112 and +0.046 ns for release 1.0. ``make
clock-skew`` failed on more than the chip's insertion delay (3.295 ns
against 3.2):

::

    SKEW func slow_1p08V_125C FAIL (chip insertion 3.295 over 3.2,
      g_engine[0] insertion 1.420 over 1.4, g_engine[0] skew 0.155 over 0.15,
      g_engine[1] insertion 1.402 over 1.4, g_engine[1] skew 0.155 over 0.15,
      all clk registers skew 0.643 over 0.60)

Release 1.0 met the engine's targets by 0.007 ns of insertion and 0.03 ns of
skew, and the spread over every register by 0.004 ns. With the spares the
engine's registers stand a little further apart, and engine 1's clock pin
is reached 0.25 ns before engine 0's (its registers at 2.652 to 2.807 ns,
engine 0's at 2.899 to 3.053 ns), which sets the spread over all registers.

Legalization and the release builds
-----------------------------------

The first release build of the full cover (commit 3400df4, 30 chip-level
groups) failed ``make spare-check``: the detailed placer had moved cells of
two groups into a memory's keep-out and under the soft blockage of the
north gap, since a spot was then free as soon as its box touched neither.
Commit 2d45b0d makes a spot keep 8 um from every keep-out and blockage and
fixes the spares in place once they are legalized (29 chip-level groups).
That commit, built on a clean clone and stopped after its layout (run
spare-3), passed the spare check at both levels, and its clock figures led
to the skew bound of commit 36b0dfb (``runs/clock_structure.rst``). With the
bound the placement moved again, and the cover placed 31 chip-level groups.

The number of groups that the cover places follows the placement. Up to
release 1.1 ``make spare-check`` held each level to a count set in the
Makefile by hand (31 and 19), so a layout change broke the check, and a
count lowered after a lost group would have hidden the loss. The check now
derives the groups from the floorplan (see below).

Release 1.1 layout
------------------

Commit 36b0dfb built on a clean clone (run rel-2), and the same layout
rebuilt byte for byte on a clean clone of commit 80db644 (run rel-3), gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
     - Aim
   * - groups
     - 31
     - 19
     - 
   * - spare cells and their area
     - 684 cells, 10,202 um2
     - 418 cells, 6,240 um2
     - 
   * - share of the level's standard-cell area
     - 1.56% of 653,141 um2
     - 2.25% of 277,161 um2
     - 1% to 2%
   * - largest distance from a logic cell to a group's centre
     - 426.7 um (``rebuffer4836``)
     - 122.1 um
     - 200 um, 120 um
   * - 99th percentile
     - 217.9 um
     - 113.2 um
     - 

Neither level meets its distance aim. At the chip level the farthest cells
are repeaters in the soft-blocked channel between the engines and the last
scattered bins, which the cover leaves once a spot reaches fewer than ten
new bins; the specification's section on spare cells gives the cost of a
full cover (about 65 groups, 3.3% of the area, for 200 um). The engine
misses by 2.1 um at its farthest cell. The engine's share lies 0.25 points
over the budget's 2%, since its 19 groups cover a smaller area.

Expected groups from the floorplan
----------------------------------

For release 1.2 the spare check walks the stage's grid of candidate spots
itself. It takes the core from the final layout's rows, the macros with
their keep-out and the placement blockages from the same layout, the logic
from the DEF written after global placement, and the rule from the level's
spare settings. The group box, 40 um by four rows, became two settings
(``SPARE_GROUP_WIDTH``, ``SPARE_GROUP_ROWS``) that the stage and the check
both read. Every grid point must lead to a spot that holds a group, or the
report names its reason. A free spot without a group fails once it reaches
ten or more bins that no group reaches.

We ran it on the release 1.1 layout (run rel-3's build). To see that the
check works the rule as the stage does, a throwaway script ran the stage's
greedy cover again on the check's spots and bins: it chose the same 19
engine and 31 chip groups, in the plan's order and at the plan's spots.

.. list-table::
   :header-rows: 1

   * - Grid points (release 1.1 layout)
     - Chip level
     - Engine
   * - on the grid
     - 2,601 (40 um)
     - 1,089 (20 um)
   * - holding a group
     - 27, and the four anchored groups
     - 19
   * - no free spot: keep-out
     - 1,493
     - 84
   * - no free spot: blockage
     - 125
     - 0
   * - no free spot: core's edge
     - 0
     - 66
   * - free, every bin of logic within reach of a group
     - 508
     - 552
   * - free, fewer than ten bins beyond every group
     - 447
     - 368
   * - free, no logic within reach
     - 1
     - 0
   * - free, no group and no reason
     - 0
     - 0

The most that a free chip spot reaches beyond every group is 9 bins, and an
engine spot 5. Taken on the final layout's logic instead, 16 free chip
spots would reach 10 to 19 such bins, all beside the soft blockages of the
south channel and the centre. Of the 113 cells in those bins, 90 are
buffers that repair and the clock tree added after global placement
(``rebuffer``, ``load_slew``, ``hold``, ``max_cap`` and ``clkbuf`` cells).
The check therefore takes the logic where the stage saw it.

``make spare-check-bad`` breaks four copies of the chip layout. The first
three are as before, and the fourth removes group ``g4`` from the layout and
from a copy of the plan, so that only the new rule can see it. Every other
rule passes, and 93 free spots around the gap fail, the emptiest first. The
report names g4's own spot:

::

    FAIL  spots                      spot (1302.88, 982.88) reaches 159 bins of logic that no group reaches, and holds no group
    FAIL  spots                      73 more
    SPARES aisrx FAIL (1 of 10 rules)

    1382.88, 942.88  1382.88, 942.88        no reason: 153 bins of logic beyond every group

Note that the keep-out copy had stopped working on the 1.1 layout: it moved
a spare only where the DEF says ``PLACED``, and the spares are ``FIXED``
since commit 2d45b0d, so the copy equalled the layout and the target
stopped at its own guard. It now moves the cell either way.

With the group box read from the settings, ``make place-engine`` wrote the
plan, both placed DEFs and the scan chains byte for byte as in release 1.1
(19 groups, 418 cells, 6,239.7 um2). The chip level was not placed again.

Release 1.2
-----------

On the 1.2 layout (run lay-1, equal to rel-4's) the check takes its groups
from the floorplan's grid and passes at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip
     - Engine
   * - groups (1.1)
     - 27 (31)
     - 20 (19)
   * - spare cells, share of cell area
     - 596, 1.35%
     - 440, 2.37%
   * - farthest logic cell from a group (aim)
     - 442.8 um (200 um)
     - 126.3 um (120 um)
   * - 99th percentile
     - 222.0 um
     - 113.0 um
   * - grid points without a group, all with their reason
     - 2,578 of 2,601
     - 1,069 of 1,089

The group count moved with the new placement, and the check followed it
without a change of any setting. The distance aims stay missed, as in
release 1.1.
