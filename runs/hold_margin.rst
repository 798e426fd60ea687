Chip hold at the fast corner: the ECO's parasitics and its margin
=================================================================

Release 1.0 signed off with +0.020 ns of hold slack at the fast corner in
every mode, on the scan path from
``u_core.u_rx_front.g_stream[7].u_sync.level_history[1]`` to the ``SCD`` pin
of ``u_core.u_mbist.u_ring_march.read_expect[1]``. The ECO stage keeps
``HOLD_SLACK_MARGIN`` (0.10 ns) at every end that it repairs, so this end
should not have been left at 0.02 ns.

Run rebuild-1.0 is a clean checkout of commit 229df16, rebuilt to the release
layout. Its sign-off slack check gives the figures of run rel-1 (setup
+0.176 ns, hold +0.0197 ns, 84 of 84 items). We timed that layout once as the
ECO reads it and once as the sign-off reads it, and then swapped one input at
a time.

Cause
-----

The ECO read the path at +0.113 ns in every mode. That is above the margin,
and the hold repair leaves alone an end that meets the margin
(``ECO_HOLD_OPTIONS``), so nothing was added. The last ECO mode reported,
before its repair::

    before, final parasitics
    worst slack min 0.101

and its log reports no hold violation. The sign-off's report of the same
path ends with::

    -0.0896    1.4181   library hold time
               1.4181   data required time
              -1.4378   data arrival time
               0.0197   slack (MET)

.. list-table:: The path at the fast corner, mode ``func`` (ns)
   :header-rows: 1

   * - Figure
     - ECO's view
     - Sign-off
     - Difference
   * - launch clock at ``level_history[1]/CLK``
     - 1.2108
     - 1.2457
     - +0.0349
   * - data, ``CLK`` to ``SCD`` (clock to Q, one hold buffer)
     - 0.1952
     - 0.1921
     - -0.0031
   * - data arrival
     - 1.4060
     - 1.4378
     - +0.0318
   * - capture clock at ``read_expect[1]/CLK``
     - 1.3814
     - 1.5060
     - +0.1246
   * - uncertainty, reconvergence, library hold time
     - +0.0500, -0.0489, -0.0895
     - +0.0500, -0.0483, -0.0896
     - +0.0005
   * - required time
     - 1.2930
     - 1.4181
     - +0.1251
   * - slack
     - +0.1130
     - +0.0197
     - -0.0933

Nearly the whole difference is in the capture clock. Its branch leaves the
common tree after ``clkbuf_leaf_0__00814_`` and runs through the memory BIST
gate (``u_core.u_clk_rst.u_mbist_gate``) over the long net
``clknet_leaf_1__00814_``, whose wire delay is 0.112 ns in the ECO's view and
0.173 ns at sign-off. The launch branch through the receive gate gains less.

.. list-table:: One input at a time, same path, fast corner
   :header-rows: 1

   * - Liberty
     - Parasitics
     - Slack (ns)
   * - the ECO's (both corners in one session)
     - the flow's final SPEF
     - +0.113
   * - the ECO's
     - the sign-off's extraction at nominal capacitance
     - -0.004
   * - the ECO's
     - the sign-off's fast SPEF (0.88 times the capacitance)
     - +0.020
   * - the sign-off's (fast corner alone)
     - the sign-off's fast SPEF
     - +0.020
   * - the sign-off's
     - the flow's final SPEF
     - +0.113

Liberty accounts for none of it. Both sides read the kit's SRAM views at
-55 C, which are its only fast SRAM views, no macro lies on this path, and
the two I/O views differ only in ``dont_use`` attributes. Clock latency is
propagated on both sides, and the chip's constraints do not read
``::clock_tree_built``. The sign-off's 0.88 factor on capacitance at the fast
corner (the 1.12 factor is at slow) raises this path by 0.024 ns. The
extraction costs 0.117 ns.

The two extractions agree on capacitance (0.98 times over all nets), but the
flow's SPEF holds 0.29 times the sign-off's resistance (2,067 against
7,227 kohm summed over all nets, 231 against 774 kohm over the clock nets).
The routed database gives 2.0 ohm for a Via1 cut, where the kit's LEF gives
20. These are the platform RC script's per-unit values, and they stand in
the technology from ``1_synth.odb`` on. The extraction takes cut resistance
from the technology. Extracting the final database again with the LEF's cut
values (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm) matched the
sign-off's resistance to 0.4%, and the path then reads -0.004 ns in the
ECO's view.

Margin
------

The ECO kept 0.10 ns everywhere in its own view, so no end lies between
+0.02 and +0.10 ns there. At sign-off, 22 ends in ``func`` and ``bist`` and
33 in ``shift`` and ``capture`` lie in that band, beside the path above. The
ECO's view is better than the sign-off's by 0.002 ns at the median end and by
0.101 ns at most (``u_ring_march.bist_write_data[50]/SCD``). 31 ends in
``func`` and 42 in ``shift`` read over 0.05 ns better in the ECO, the worst
ten of them in ``u_ring_march``.

.. list-table:: Ends by hold slack at the fast corner, rebuild-1.0
   :header-rows: 1

   * - Mode
     - ECO's view, 0.02 to 0.10 ns
     - ECO's view, 0.10 to 0.12 ns
     - ECO's view, 0.12 to 0.15 ns
     - Sign-off, 0.02 to 0.10 ns
   * - ``func``
     - 0
     - 123
     - 517
     - 22
   * - ``shift``
     - 0
     - 130
     - 524
     - 33
   * - ``capture``
     - 0
     - 130
     - 525
     - 33
   * - ``bist``
     - 0
     - 123
     - 517
     - 22

The table below estimates each choice from these two views. An end that the
ECO pads is taken to gain at sign-off what it gains in the ECO's view, and
the other ends keep their slack. The ECO was not run again, so these are
estimates. Each padded end costs about one hold cell (in this run the
``capture`` ECO added 102 buffers and resized 23 cells for 105 ends).

.. list-table:: Before and after, chip hold at the fast corner
   :header-rows: 1

   * - ECO setting
     - Ends padded, all modes
     - Worst hold at sign-off (ns)
   * - release 1.0 (margin 0.10, flow's extraction)
     - 0
     - +0.020, measured
   * - margin 0.12
     - 129
     - +0.027, estimate
   * - margin 0.15
     - 652
     - +0.049, estimate
   * - margin 0.20
     - 4,317
     - +0.099, estimate
   * - margin 0.10, final extraction with the kit's cut resistance
     - 41
     - +0.096, estimate

With the kit's cut resistance the ECO's view lies within -0.039 and
+0.058 ns of the sign-off's at every end under 0.2 ns in both views, inside
the margin.

Recommendation
--------------

We should fix the parasitics rather than the margin. The flow's final
extraction, which the ECO reads, should set each cut layer's resistance to
the kit's LEF value first, and ``HOLD_SLACK_MARGIN`` can stay at 0.10 ns.
A larger margin pays for an error that sits on a few dozen ends, and a
margin of 0.15 ns pads about 650 ends for about +0.05 ns. If the extraction
cannot change, a separate ECO hold margin of 0.15 ns, set apart from the
flow's own as ``ECO_SETUP_MARGIN`` is for setup, is the fallback. The same
low resistance also makes the ECO's setup view optimistic at slow. We did not
check how much of the setup gap of run int-8 it explains.

Release 1.1
-----------

Commit 3c79bd2 took the fix that this record recommends: the final
extraction, which the ECO reads, sets each cut layer's resistance to the
kit's LEF value, and ``HOLD_SLACK_MARGIN`` stays at 0.10 ns. In the release
build of 1.1 (run rel-3, a clean clone of commit 80db644) the chip's ECO
found its worst hold end at +0.025 ns in mode ``capture`` and added or
resized 34 cells there (none in ``func`` and ``shift``), and the sign-off
read:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1 (release 1.0)
     - rel-3 (release 1.1)
   * - chip hold slack, worst mode at fast
     - +0.020 ns, ``level_history[1]`` to the ``SCD`` pin of
       ``read_expect[1]``
     - +0.079 ns (+0.078546), ``u_core.u_msg_fifo.write_ptr[5]`` to
       ``A_ADDR[5]`` of the message FIFO's memory, in every mode
   * - engine hold slack, worst mode at fast
     - +0.103 ns
     - +0.099 ns (+0.099457), ``odd_i[7]`` to the ``SCD`` pin of
       ``u_cordic_second.stage0[38]``, mode ``shift``

The chip's worst end now lies 0.021 ns under the margin in the sign-off's
view. The sign-off times the fast corner with 0.88 times the extracted
capacitance, which the flow's extraction does not apply, so its data paths
at fast read a little faster than the ECO's; that is the remaining gap. The
engine's worst end sits at its margin: its ECO now repairs on an extraction
that matches the sign-off's, so an end that release 1.0 read 0.003 ns
above the margin by chance is now repaired to it.

Commands
--------

- ``signoff run signoff/aisrx.toml --only slack -j 3`` in the rebuild's
  checkout, with ``--out`` in a folder outside it: ``PASS slack 84 of 84
  items passed, 295 s``, ``hold_slack_ns=0.019693``,
  ``setup_slack_ns=0.17585``.
- One timer session in the router for each mode and view, 3 threads. Each
  reads the Liberty of the view, ``6_final.odb``, the platform's RC script,
  the SPEF under test and the mode's SDC with ``::clock_tree_built`` set,
  propagates the clocks, and runs ``report_checks -path_delay min -corner fast
  -format full_clock_expanded`` to the ``SCD`` pin and ``find_timing_paths
  -path_delay min -slack_max 0.2`` for the ends. The sign-off's view was
  checked against its report on this path (+0.0198 against +0.0197 ns).
- ``extract_parasitics`` on ``6_final.odb`` with the technology's cut
  resistances as stored and as the kit's LEF gives them, with the flow's RC
  rules. The SPEF sums came from a short script that was not kept.

Not run
-------

- The ECO with another margin or with the new extraction, and the final
  stage and sign-off after it. The figures for those are estimates.
- The engine (hold +0.103 ns at rel-1), the typical corner and the setup
  side of the same resistance error.
- Any sign-off check but slack on rebuild-1.0.
