Scan enable timed in mode shift (runs se-1 and se-2)
===================================================

The tester sets ``scan_en`` 0 to 16 ns after the rising edge of ``clk`` at
40 ns, and the enable must reach every scan flop's ``SCE`` pin and every
clock gate's test enable in time for each edge, and not before the edge that
it must miss. Until commit 85bd802 no signed-off mode timed this. Case
analysis held ``scan_en`` at 1 in mode ``shift`` and at 0 in ``func``,
``bist`` and ``capture``, at the chip and in the engine, so the 16/0 ns input
delay of the chip's constraints launched no path. Only the flow's own mode
left the enable free, at 0 ns and with its setup to every ``SCE`` pin false,
and that mode is not signed off. The slack check's 84 of 84 in run rel-4
therefore said nothing about ``scan_en``.

Mode ``shift`` now leaves ``scan_en`` free at both levels, with ``test_mode``
held high and ``clk`` at 40 ns. The chip's pin keeps the tester's 16 ns and
0 ns, and each engine's pin gets 0 to 24 ns after the mean arrival of ``clk``
at the engine's registers (the derivation is in ``doc/aisrx.rst``, Test). The
limits' entry for ``scan_en`` already names mode ``shift``, so neither
sign-off configuration changed.

``make scan-enable-timing`` times the enable flat across the chip and both
engines, and in the engine alone, at every corner with the router's timer. It
counts the ends that the port reaches (the 67 spare flops and 67 spare clock
gates have their test enable tied low and are counted apart) and prints where
the enable reaches each engine's pin. Its twin ``make scan-enable-timing-bad``
ties one engine's ``scan_en`` pin low and must fail on the unreached ends.

Release 1.2's layout (run se-1)
-------------------------------

The layout is ``make gds-aisrx`` of commit 495f2ac, which has release 1.2's
scan enable wiring, with the new constraints. ``signoff run
signoff/engine.toml --only slack,electrical -j 2`` passed (72 of 72 slack
items). The chip's run failed in mode ``shift``::

    FAIL  slack        82 of 84 items passed, 648 s
        fail setup/shift/slow_1p08V_125C: -4.157 ns (at least 0), scan_en to u_core.u_rx_front.g_lane[0].u_lane.i_fall[11]$_DFF_N_/SCE; 27 of 18195 endpoints miss, by 63.39 ns in all
        fail setup/shift/typ_1p20V_25C: -0.98486 ns (at least 0), scan_en to u_core.u_rx_front.g_lane[0].u_lane.i_fall[11]$_DFF_N_/SCE; 12 of 18195 endpoints miss, by 4.923 ns in all

The router's timer on the sign-off's netlists and parasitics gave the same
figures within 4 ps. Worst slack from the port, in ns, over every reached end
(9,293 flops and 177 clock gates flat, of which 1,907 and 21 in each engine):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, flops
     - Setup, clock gates
     - Hold, flops
     - Hold, clock gates
     - Engine alone, setup / hold
   * - slow
     - -4.153
     - +15.584
     - +2.243
     - +2.370
     - +12.025 / +0.403
   * - typ
     - -0.981
     - +18.638
     - +1.327
     - +1.439
     - +13.414 / +0.229
   * - fast
     - +0.717
     - +20.313
     - +0.863
     - +0.940
     - +14.234 / +0.130

Hold is met everywhere. The 27 failing ends are the falling-edge flops: the
lanes' Q and frame flops (26) and the MISO register. They capture the enable
at the falling edge, 4 ns after the tester's latest change, and the tree
from the pad takes 11 ns at slow to reach them::

    16.000   16.000 v input external delay
     0.963   16.963 v u_pad_south_scan_en/p2c (sg13g2_IOPadIn)
     0.575   17.817 ^ hold13517/X (sg13g2_dlygate4sd3_1)
     ...
     0.662   21.478 ^ hold15422/X (sg13g2_dlygate4sd3_1)
     ...
     0.002   26.990 v u_core.u_rx_front.g_lane[0].u_lane.i_fall[11]$_DFF_N_/SCE (sg13g2_sdfrbpq_1)
    -0.390   22.837   library setup time
    -4.153   slack (VIOLATED)

Seven hold delay cells at the root of the tree take 4.2 ns of it at slow.
The enable reaches the engines' pins 0.86 to 20.15 ns after the engines'
clock, within the 0 to 24 ns that the engine is given.

Cause
-----

The flow placed the hold delays. Its own mode times the enable at 0 ns from
``clk`` with setup false to every ``SCE`` pin, and in that mode the falling-edge
flops run on the lane and SPI clocks. Their edges line up with those of
``clk``, so the flow asked for hold from the enable at those flops, which no
test mode checks, and saw no setup limit against it. Hold repair therefore
delayed the whole tree at its root. The last repair stage of the layout runs
in mode ``shift``, but it repaired only hold there.

Fix
---

- The flow's constraints give the ``SCE`` pins of the falling-edge flops
  ``set_max_delay`` 4 ns and ``set_false_path -hold`` from ``scan_en``. They
  are found by query, as the edge-triggered registers on the falling edge of
  ``clk`` and of the lane and SPI clocks. The SPI frame flop, which runs on
  the rising edge of ``clk`` in the test modes, is left out. The other
  ``SCE`` pins and the ``SCD`` pins keep their setup false path.
- The last repair stage repairs setup in mode ``shift`` as well as in
  ``func``.

Trial layout (run se-2)
-----------------------

``make gds-engine gds-aisrx`` on this branch (RTL of commit 85bd802, with
release 1.3's change), with two threads. It is a trial of the constraints
and the flow, not the layout of release 1.4, which takes the other changes
of that release. The engine came out as in run se-1, with the same
sign-off figures. The final repair stage's shift pass changed no cell at
either level. In the chip its worst setup ends were ``spi_miso`` (+0.883 ns,
the output port) and the ``SCE`` pins of the MISO register (+2.252 ns) and
a lane Q flop (+2.377 ns).

``signoff run --only slack,electrical -j 2`` passed at both levels::

    PASS  electrical   37 of 37 items passed, 539 s
    PASS  slack        84 of 84 items passed, 539 s
    figures: period_ns=8.68 setup_slack_ns=0.17768 hold_slack_ns=0.10147

The chip's worst ``shift`` setup items are ``scan_en`` into the MISO register
(+2.249 ns at slow) and into lane Q and frame flops (+2.905 ns at typ,
+3.197 ns at fast). ``make scan-enable-timing`` passed in all six sessions.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - se-1, 1.2 layout
     - se-2, trial
   * - setup into falling-edge flops, slow / typ / fast
     - -4.153 / -0.981 / +0.717
     - +2.252 / +2.911 / +3.200
   * - setup into clock gates, slow
     - +15.584
     - +15.859
   * - hold into flops, slow / typ / fast
     - +2.243 / +1.327 / +0.863
     - +0.515 / +0.290 / +0.181
   * - hold into clock gates, fast
     - +0.940
     - +0.463
   * - engine alone, setup at slow / hold at fast
     - +12.025 / +0.130
     - +12.025 / +0.130
   * - ``scan_en`` at the engines' pins after their clock
     - 0.86 to 20.15
     - 0.89 to 19.86
   * - sign-off ``shift`` setup items failing
     - 2 of 3 corners, 27 ends at slow
     - none

Hold into the flops now has less margin, because the hold delays no longer
sit ahead of the whole tree. It keeps the layout's 0.1 ns hold margin at
every corner.

The trial's functional setup slack at slow is +0.178 ns, against +0.299 ns in
run se-1, on a path from the scheduler to the ring read multiplexer that
does not involve the scan enable. The trial carries release 1.3's RTL change
and was not tuned, so this figure is for the layout of release 1.4 to settle
and is not taken as a result here.

On the trial layout the constraint checks passed at both levels as well
(``signoff run --only sdc,constrained,exceptions -j 2``: engine 38, 33 and 3
items, chip 41, 33 and 3). The chip times 61,652 endpoints over its modes,
against 55,714 in run chip-5, since with the enable free mode ``shift`` also
times the paths into the flops' data pins. The ``record`` check will differ
from ``runs/signoff.csv`` until the next recorded sign-off. The flow checks of
``make ci-flow`` passed on the trial's placed databases with the new flow
constraints (no constraint that matches nothing).

Not run
-------

- Both runs ran only the sign-off checks named above. The other checks, the
  project's scripts other than ``make scan-enable-timing`` and its twin, the
  flat timing and the layout of release 1.4 were not run here.
- The final repair stage's setup repair in mode ``shift`` found nothing to
  repair on the trial, so it has not been seen to act.

Release 1.4 (run rel-5)
-----------------------

On release 1.4's layout (a build begun empty at commit 602f725), the
sign-off's slack check passed in mode ``shift`` at every corner at both
levels (chip 84 of 84 items, engine 72 of 72), with ``scan_en`` timed from
the port. ``make scan-enable-timing`` passed at both levels and all three
corners, and its twin failed as required:

.. list-table::
   :header-rows: 1

   * - Check, chip level
     - slow
     - fast
   * - setup into the scan flops (9,807 ends)
     - +1.814 ns (``spi_miso`` register)
     - +2.957 ns
   * - setup into the clock gates' test enables (177)
     - +15.056 ns
     - +20.083 ns
   * - hold into the scan flops
     - +0.499 ns
     - +0.224 ns
   * - hold into the clock gates' test enables
     - +1.42 ns
     - +0.451 ns
   * - ``scan_en`` at each engine's pin after its clock
     - 3.333 to 20.923 ns (engine 0), 3.468 to 21.008 ns (engine 1)
     - 1.319 to 18.159 ns, 1.357 to 18.177 ns

The engines' pins stay inside their 0 to 24 ns budget. 71 spare flops and
71 spare clock gates have their test enable tied low and are counted apart.

Release 1.5 (run rel-6)
-----------------------

On release 1.5's layout (a build begun empty at commit 01b8953, the chip
laid out again at c365eb9), the sign-off's slack check passed at both
levels (chip 84 of 84 items), and ``make scan-enable-timing`` passed at
both levels and all three corners; its twin failed as required, with
``scan_en`` reaching 7,427 of 9,377 flops once engine 1's pin is tied low.

.. list-table::
   :header-rows: 1

   * - Check, chip level
     - slow
     - fast
   * - setup into the scan flops (9,377 ends)
     - +1.705 ns (a lane's falling-edge flop)
     - +2.932 ns
   * - setup into the clock gates' test enables (177)
     - +15.971 ns
     - +20.421 ns
   * - hold into the scan flops
     - +0.793 ns
     - +0.301 ns
   * - hold into the clock gates' test enables
     - +1.029 ns
     - +0.397 ns
   * - ``scan_en`` at each engine's pin after its clock
     - 1.450 to 18.790 ns (engine 0), 2.285 to 19.875 ns (engine 1)
     - 0.523 to 17.253 ns, 0.900 to 17.730 ns

The engines' pins stay inside their 0 to 24 ns budget. In the engine alone
the enable meets setup by +11.858 ns at slow and hold by +0.112 ns at fast.
69 spare flops and 69 spare clock gates have their test enable tied low and
are counted apart.

Redrawn core ring (run rel-7)
-----------------------------

On the layout of commit e41bbc2 (run rel-7, ``runs/signoff_ring.rst``), the
sign-off's slack check passed at both levels (chip 84 of 84 items), and
``make scan-enable-timing`` passed at both levels and all three corners; its
twin failed as required.

.. list-table::
   :header-rows: 1

   * - Check, chip level
     - slow
     - fast
   * - setup into the scan flops (9,377 ends)
     - +1.596 ns (a lane's falling-edge flop)
     - +2.871 ns
   * - setup into the clock gates' test enables (177)
     - +15.592 ns
     - +20.272 ns
   * - hold into the scan flops
     - +0.883 ns
     - +0.322 ns
   * - hold into the clock gates' test enables
     - +1.144 ns
     - +0.410 ns
   * - ``scan_en`` at each engine's pin after its clock
     - 2.797 to 20.227 ns (engine 0), 2.481 to 20.081 ns (engine 1)
     - 1.107 to 17.867 ns, 0.965 to 17.785 ns

The engines' pins stay inside their 0 to 24 ns budget. In the engine alone,
whose layout is release 1.5's, the enable meets setup by +11.858 ns at slow
and hold by +0.112 ns at fast. 68 spare flops and 68 spare clock gates have
their test enable tied low and are counted apart.
