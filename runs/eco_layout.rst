The MESSAGE ECO on release 1.2's layout
=======================================

Release 1.3 changes MESSAGE's next state on release 1.2's routed chip with
two spare cells and new wires on Metal1 to Metal3. The base layers, the cells
and their places, the clock tree, Metal4 and everything above are release
1.2's.

Cone
----

Synthesis of the patched RTL (``make eco-synth``) was compared with release
1.2's, register by register (``make eco-cone``). Two next states differ,
IRQ_STATUS bit 0's and ``irq``'s, and the checker names one net of 1.2 as the
root of both::

    changed: u_core.u_regs.irq$_DFF_PN0_:data
    changed: u_core.u_regs.irq_status[0]$_DFF_PN0_:data
    cone root: net _06338_ of the new netlist, in place of the golden's _12271_

In release 1.2, ``_12271_`` is the NAND of "no record commits" (``_04304_``)
and the hold term ``_12270_``, the complement of "set and not cleared". It
drives both MESSAGE's register and ``irq``'s cone, so one edit there serves
both. The hold term now passes through a NAND with "FIFO_LEVEL is zero" and
an inverter:

    next = NAND(_04304_, INV(NAND(_12270_, level_zero)))
         = commit or (set and not cleared) or FIFO_LEVEL not zero

``scripts/eco_message_nets.py`` finds the three nets by their function in
release 1.2's final netlist, over every state of the FIFO's pointers and
commit flags (2^20 states): ``_02706_`` is ``commit_ptr == read_ptr``,
``_04304_`` the NOR of both commit flags, and ``_31462_`` the NAND that
drives MESSAGE's D pin. ``_12270_`` was chosen over ``_04304_`` because its
wires lie on Metal1 to Metal3 only, while rerouting ``_04304_`` would have
removed a Metal4 segment.

Layout stage
------------

``flow/eco/message.tcl`` runs on release 1.2's final database as ``make``
rebuilds it, in a flow folder of its own (``build/eco``). It finds the
spares by query (a NAND and an inverter whose output is open and whose
inputs sit on their group's tie nets), takes the group nearest the MESSAGE
register, opens incremental global routing, reconnects, destroys the wires
of every net whose pins changed, closes incremental routing and runs
detailed routing. The nets that it routes again are held to Metal2 and
Metal3 by the router's own net setting (``tools/eco/layers.tcl``), because
a layer adjustment did not keep them off Metal5 (run eco-0, below). The
flow's final report and merge then run on the result, and the seal ring and
fill close the stage: fill is made again only on the metals whose wiring
changed, and every other layer keeps release 1.2's fill as it is
(``flow/eco/keep_fill.py``).

From the stage's report of run eco-2::

    spare group spi: spare_spi_nand0 and spare_spi_inv0, 174.5 um from u_core.u_regs.irq_status\[0\]$_DFF_PN0_
    nets whose pins changed: _02706_, _12270_, eco_message_set, eco_message_set_n, spare_spi_lo2, spare_spi_lo3
    antenna violations after routing: 0
    routed _12270_ on Metal2, Metal3, via above Metal1, via above Metal2
    routed eco_message_set_n on Metal2, Metal3, via above Metal1, via above Metal2

The router found no violation after detailed routing, and the flow's
antenna check none, so no diode of the group was needed.

.. list-table:: Attempts
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - eco-0
     - 4c87adc and before
     - the inverter's output onto the no-commit pin of ``_31462_``;
       Metal4 and Metal5 closed to global routing by layer adjustment
     - the new net reached Metal5 and ``_04304_`` kept Metal4: the
       adjustment does not act on an incremental route
   * - eco-1
     - 4c87adc
     - the router's per-net layers (Metal2 to Metal3); the hold term
       rewired in place of the no-commit net
     - 5 nets of 1.2 and 2 new nets routed, Metal1 to Metal3 only
   * - eco-2
     - ff6ccda
     - the stage also records the spares that it used
     - the DEF, netlist and GDS equal eco-1's byte for byte

Frozen figures
--------------

The sign-off's frozen check holds the ECO's final DEF against release 1.2's
(run eco-try1, ``--only logic,timing``; 14 of 14 items passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0
   * - nets rerouted
     - 7
     - 8 at most: the 6 nets that the change touches and up to 2 that the
       router moves aside
   * - held masks
     - Metal4, Via3, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged, with every base layer

The seventh net is ``_05117_``, which the router moved aside on Metal2 and
Metal3. The merged layouts differ on Metal1 (3 shapes), Metal2 (23) and
Metal3 (17) and on no other metal (``flow/eco/changed_metals.py``), so only
those three were filled again.

Timing of the changed cone
--------------------------

Flat timing with each level's sign-off netlist and SPEF, at the ends of the
cone (``make flat-timing`` with ``eco/message_ends.txt``). Release 1.2 is run
lay-1's layout with run rel-4's sign-off.

.. list-table::
   :header-rows: 1

   * - End
     - Setup at slow, 1.2
     - Setup at slow, 1.3
     - Hold at fast, 1.2
     - Hold at fast, 1.3
   * - ``irq_status[0]`` D
     - +5.832
     - see below
     - +0.222
     - see below
   * - ``irq`` D
     - +4.420
     - see below
     - +0.322
     - see below
