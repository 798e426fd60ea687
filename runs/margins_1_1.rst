Release 1.1 against release 1.0: setup and hold
===============================================

Release 1.1 (run rel-3, a clean clone of commit 80db644) against release 1.0
(run rel-1), each as its ``make signoff`` read it: the sign-off's slack
check at each level, the worst over every mode and corner, and ``make
flat-timing`` across both levels.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - rel-1
     - rel-3
     - Smaller in 1.1
   * - chip setup, slow
     - +0.176
     - +0.124 (+0.12372)
     - yes, by 0.052
   * - chip hold, fast
     - +0.020
     - +0.079 (+0.078546)
     - no
   * - engine setup, slow
     - +0.710
     - +1.243 (+1.2429)
     - no
   * - engine hold, fast
     - +0.103
     - +0.099 (+0.099457)
     - yes, by 0.004
   * - flat setup, slow
     - +0.112
     - +0.123
     - no
   * - flat hold (worst corner)
     - +0.046
     - +0.067 (fast)
     - no

Chip setup
----------

The worst end is the ring grant into engine 1, in modes ``func`` and
``bist`` at slow: from ``u_core.u_rx_front.g_chan[0].u_chan.bb_valid`` to
the ``ring_ack`` pin of ``u_core.g_engine[1].u_engine``. The engine's view
asks 1.166 ns of setup there, and the path crosses the core from the
channelizer to engine 1 through a repeater (``rebuffer10983``,
``sg13g2_buf_2``) that drives 334 fF in 0.94 ns. The spare groups moved the
placement, and with it this path's wires.

The chip's last repair (the ECO stage) keeps 0.15 ns of setup margin in its
own view, and that view reads this path far better than the sign-off. One
timer session in the router, with the mode's SDC, the final database and
the engine's slow view, read it at:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack (ns)
   * - the flow's final extraction (``6_final.spef``), which the ECO reads
     - +0.562
   * - the sign-off's extraction at slow
     - +0.122 (the sign-off's report: +0.124)

The sign-off's SPEF at slow has ``*C_UNIT 1.12 PF``: it times the slow
corner with 1.12 times the extracted capacitance, and the fast corner with
0.88 times (typ with 1.0). The flow's extraction has no such factor. On this
path every cell is 4 to 11% slower with the sign-off's parasitics, 0.42 ns
in all, which is more than the ECO's margin of 0.15 ns, so the ECO left the
path alone (its report: ``worst slack max 0.313`` before repair, ``No
setup violations found``). The same factor made the ECO miss the scan
input path of run int-8 (``runs/closure_pass.rst``).

Engine hold
-----------

The engine's worst hold end, ``odd_i[7]`` to the ``SCD`` pin of
``u_cordic_second.stage0[38]`` in mode ``shift``, reads +0.099 ns, against
+0.103 ns in release 1.0. Its final extraction now takes the kit's cut
resistances, as the sign-off's does, so its ECO repairs each end up to the
margin of 0.10 ns as the sign-off sees it (``runs/hold_margin.rst``).

A probe: flat timing with the sign-off's parasitics
---------------------------------------------------

``make flat-timing`` reads the flow's final SPEF of each level, so it too
times without the 1.12 factor. The same script run by hand in mode
``func`` with each level's SPEF from its sign-off run (``parasitics/`` of
``build/signoff/aisrx`` and ``build/signoff/engine`` in run rel-3) gave::

    FLAT func slow_1p08V_125C setup_wns -0.104 setup_tns -0.242 hold_wns 0.067 ... FAIL (setup_wns -0.104)
    FLAT func fast_1p32V_m40C setup_wns 2.542 setup_tns 0.000 hold_wns 0.060 ... PASS

against +0.123 and +0.067 ns from the flow's SPEF. The failing end is the
clock gate of the dispatch branch: from engine 1's ``state[2]`` register,
out through the engine's status logic (3.27 to 6.79 ns, inside the engine),
through 16 cells of the chip's dispatch logic to the ``GATE`` pin of
``u_core.u_clk_rst.u_dispatch_gate.u_cell`` at 9.378 ns, where 9.274 ns is
required. The chip's sign-off times the engine through the flow's timing views
(``build/engine/views``), which were written from the flow's extraction,
while the hand-off views are timed with the sign-off's extraction. A copy of the chip's sign-off configuration that
reads the hand-off views of the engine in their place, and differs in
nothing else, run with ``--only slack`` on the same layout in a second
checkout, failed::

    FAIL  slack        82 of 84 items passed, 668 s
        fail setup/func/slow_1p08V_125C: -0.042268 ns (at least 0), u_core.g_engine[0].u_engine/ring_req to u_core.g_engine[0].u_engine/ring_ack; 2 of 12529 endpoints miss, by 0.06152 ns in all
        fail setup/bist/slow_1p08V_125C: -0.042268 ns (at least 0), ...
    figures: period_ns=8.68 setup_slack_ns=-0.042268 hold_slack_ns=0.078546

In the hand-off view the engine's clock-to-``ring_req`` arc at slow is
0.256 ns longer than in the flow's view (4.806 against 4.550 ns on this
load) and its setup at engine 1's ``ring_ack`` 0.093 ns larger (1.258 against
1.166 ns); the loop from
``ring_req`` through the ring's grant back to ``ring_ack`` of engine 0
reads +0.353 ns with the flow's views. The channelizer's path into engine
1's ``ring_ack`` reads +0.010 ns. Hold is the same on both views
(+0.078546 ns). Release 1.0's chip sign-off read the engine the same way.

Release 1.0 was not probed so: its build is gone, and its worst setup path
was not recorded.

What follows
------------

- The ECO stage and ``make flat-timing`` should read the sign-off's
  parasitics of each corner, and the chip's sign-off the engine's views
  timed with them. Those changes were not made in release 1.1, whose
  layout was frozen for its sign-off by then; they stand as open items in
  ``signoff/pending`` (``signoff_rc_views``) and in the README.
- With consistent parasitics, the chip needs about 0.11 ns more at slow on
  the dispatch gate's enable and 0.05 ns on engine 0's ring handshake. The
  chip's side of the first has 2.6 ns of logic; neither was repaired in
  release 1.1.
