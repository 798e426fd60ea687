Parasitics and libraries of the timing steps
============================================

Release 1.1's probe (``runs/margins_1_1.rst``) found three readings of one
layout: the chip's sign-off at +0.124 ns, flat timing with the sign-off's
parasitics at -0.104 ns, and the chip's slack check through the hand-off
engine views at -0.042 ns. We traced the spread to three causes, none of
them in the design.

Cell libraries
--------------

The sign-off and the flow read the platform's copy of the standard-cell
Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The view
script (``flow/common/views.tcl``) and flat timing (``scripts/flat_timing.tcl``)
read the kit's copy in ``libs.ref`` (revision 0.1.4), whose cells are
slower. Both scripts now read the platform's copy.

On the layout of run rel-3, mode ``func`` at slow, with the sign-off's SPEF
of both levels (``scripts/boundary_ports.tcl``, worst setup slack through
each engine pin):

.. list-table::
   :header-rows: 1

   * - Pin
     - flat, kit's Liberty
     - flat, platform's
     - hand-off view (kit's)
     - view, platform's
   * - engine 1 ``ring_req``
     - -0.104
     - +0.095
     - -0.020
     - +0.086
   * - engine 0 ``ring_req``
     - -0.074
     - +0.132
     - -0.043
     - +0.125
   * - engine 1 ``ring_ack``
     - -0.104
     - +0.133
     - +0.007
     - +0.127
   * - engine 0 ``ring_ack``
     - -0.045
     - +0.217
     - -0.043
     - +0.167

The -0.104 ns of the probe was the library's revision (0.2 ns on this
path), not the view. With one library throughout, the view reads every
engine pin within 10 ps of flat timing at slow, and at most 5 ps better, except
engine 0's ``ring_ack`` (view 50 ps worse) and the hold of engine 1's
``ring_ack`` (view 127 ps worse, with 2.2 ns of slack). The dispatch gate's
enable is the path through ``ring_req``: the ring's read request opens the
dispatch root gate.

Extraction
----------

The router's own extractor reads the same rules with a different engine.
On the engine of run rc-1 (release 1.1 RTL, this flow), its SPEF held
96.4 pF of net capacitance in 478,288 couplings, against 91.4 pF in 292,454
for the sign-off's extraction of the same DEF. The repair stage, timing the
final database in every mode (``make repair-check``), then read:

.. list-table::
   :header-rows: 1

   * - End (engine, mode ``func``)
     - router's extraction
     - OpenROAD's, as the sign-off
     - sign-off
   * - ``u_cordic_first.stage3[49]`` setup
     - +1.171
     - +1.268
     - +1.269
   * - ``u_cordic_second.stage0[29]`` setup
     - (not among the worst three)
     - +1.242
     - +1.243
   * - ``job_length_error`` hold
     - +0.102
     - (not among the worst three)
     - +0.142
   * - ``start_word[0]`` hold
     - +0.102
     - +0.098
     - +0.102

The final stage therefore extracts the final DEF with OpenROAD, with the
kit's rules and the technology LEF's cut resistances, as the sign-off does
(``flow/common/extract.tcl``), and writes one copy per corner with the
sign-off's capacitance factor (1.12 slow, 0.88 fast). Every repair session
reads each copy with ``read_spef -corner``.

Repair against sign-off
-----------------------

``make repair-check`` on run rc-1, against ``signoff run --only
parasitics,slack`` of the same layouts:

- engine: 24 of 24 ends within 5 ps (worst -0.005 ns, hold of
  ``start_word[3]``).
- chip: 24 of 24 ends within 10 ps (worst -0.010 ns, setup of a ring's
  ``read_data[51]``); its sign-off slack check read setup +0.311 ns and
  hold +0.0996 ns.

The chip of run rc-1 was placed against engine views written from the
router's extraction, before the change above, so its figures are not
release figures. The engine's ECO stages of rc-1 also read the router's
extraction. The comparison above replaced only the parasitics.
