Release 1.2 against release 1.1: setup and hold
===============================================

Release 1.2 registers three engine ports and times every step after routing
with the sign-off's parasitics and cell library (``runs/parasitics_1_2.rst``).
Figures of run lay-1 (commit f858e1b); the release run rel-4 rebuilt the same
layout byte for byte (``doc/release.rst``). Release 1.1's figures are run
rel-3's.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - rel-3
     - lay-1
     - Smaller in 1.2
   * - chip setup, slow (sign-off)
     - +0.124
     - +0.299
     - no
   * - chip hold, fast (sign-off)
     - +0.079
     - +0.100
     - no
   * - chip hold, slow (sign-off)
     - not recorded
     - +0.252
     - n/a
   * - engine setup, slow (sign-off)
     - +1.243
     - +0.588
     - yes, by 0.655
   * - engine hold, fast (sign-off)
     - +0.099
     - +0.102
     - no
   * - engine hold, slow (sign-off)
     - not recorded
     - +0.221
     - n/a
   * - flat setup, slow, every mode
     - +0.123 (flow SPEF, kit Liberty); +0.095 with the sign-off's SPEF
       and Liberty
     - +0.297
     - no
   * - flat hold, worst corner
     - +0.067
     - +0.100 (fast), +0.221 (slow)
     - no

Every figure meets this release's margins: setup at least +0.10 ns at slow
in the chip's sign-off, the engine's and flat timing, and hold at least
+0.05 ns at slow and fast at both levels and flat, in every mode.

Engine setup
------------

The engine's worst end is the one it was in release 1.1: ``ring_data[2]``
to ``u_cordic_second.stage0[29]``, the input's path into the second
CORDIC's first stage, timed from the port budget (input delay 3.472 ns from
the mean clock arrival). It fell from +1.243 to +0.588 ns for two reasons,
both read from the two sign-off reports:

- Synthesis maps the path differently. In release 1.1 it ran through 15
  cells after the input buffer, in release 1.2 through 25 (a ripple of
  ``o21ai``/``xnor2`` pairs). The CORDIC's RTL did not change; the engine's
  other changes moved the synthesis result. We did not look further.
- Hold repair put a delay cell on ``ring_data[2]`` (``hold3966``,
  ``sg13g2_dlygate4sd1_1``, 0.247 ns) ahead of the input buffer.

The margin stays above +0.10 ns. The repair stage reads this end 48 ps worse
than the sign-off (+0.540 ns), all of it in one cell (``_27830_``,
``sg13g2_a21oi_2``, 0.160 against 0.114 ns); every other cell of the path
reads the same to the picosecond, so the two timers differ on that cell's
arc, and the difference makes the repair stage do more, never less.

Engine ports
------------

Worst setup slack through each engine pin at slow, in mode ``func``, flat
and through the engine's views (``make engine-ports``):

.. list-table::
   :header-rows: 1

   * - Port
     - rel-3, flat
     - lay-1, flat
     - lay-1, view
   * - ``ring_req``
     - +0.095
     - +1.095
     - +1.088
   * - ``ring_ack``
     - +0.133
     - +4.695
     - +4.698
   * - ``job_busy``
     - +1.031
     - +1.838
     - +1.832
   * - ``msg_valid``
     - not recorded
     - +0.503
     - +0.496
   * - ``ring_addr``
     - +1.134
     - +0.605
     - +0.597

Release 1.1's figures here are flat timing with the sign-off's SPEF and
Liberty on the layout of rel-3. The chip's worst end is now inside the chip
level: the scheduler's ``scan_index`` to the dispatch gate's enable, +0.299
ns. The dispatch gate no longer waits for an engine.

The view reads every port within 8 ps of flat timing, setup and hold, except
``ring_data`` setup, where the view is 54 ps worse (+2.602 against +2.656
ns). The view's setup arc holds the worst of the port's internal paths in a
table over the input slew; the flat path meets its own slew. Where the view
reads better than flat, it does so by at most 5 ps (``bist_start``, the
inputs of the job registers). The chip's last repair keeps 0.15 ns of setup
margin and 0.10 ns of hold margin, 0.05 ns over each of this release's
bars, which covers those 5 ps.

Clock insertion
---------------

``make clock-skew`` at slow, mode ``func``, with the sign-off's SPEF and
Liberty (release 1.1's layout measured again the same way):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - rel-3
     - lay-1
     - Specification
   * - chip insertion
     - 3.774
     - 3.637
     - 3.2
   * - engine insertion, g_engine[0] / [1]
     - 1.488 / 1.465
     - 1.585 / 1.574
     - 1.4
   * - chip skew (clk registers)
     - not measured again
     - 0.458
     - 0.60
   * - engine skew
     - not measured again
     - 0.107 / 0.107
     - 0.15

Release 1.1's pending rows gave 3.689 and 1.497 / 1.473 ns, measured with
the kit's newer cell library. In release 1.2 the chip's insertion fell by
0.137 ns and the engines' rose by about 0.10 ns. Both trees were built again
on a new placement (the chip level has 26 more registers, the engine a new
synthesis), and we did not separate the causes. Both still miss the
specification and stay in ``signoff/pending``.
