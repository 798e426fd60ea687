Sign-off of the redrawn core ring (run rel-7)
=============================================

Commit e41bbc2 sets the chip's core ring conductors 5 um apart, the kit's
recommended TopMetal2 space beside a line wider than 5 um over a run of
more than 50 um (TM2.bR), and 2 um from the core, so that the outer one
keeps its 5.88 um from the pads' TopMetal2 pins (``runs/drc_full_deck.rst``).

Run rel-7 built both levels in a build folder begun empty, from the layout
inputs of e41bbc2:

- The engine came out byte for byte as release 1.5's (DEF SHA-256
  ``10f95bf0...``, GDS ``ea9de53d...``, the files of ``releases/1.5.json``).
- The chip's netlist after synthesis is release 1.5's. Its global
  placement already differs from release 1.5's (33,336 of 33,558 placed
  instances stand elsewhere; the cause was not traced), so the spare groups,
  the clock tree and the routing changed too: the chip's final DEF is
  ``1e352e73...`` and its GDS ``86da57da...``. The router ended with 0
  violations, and the ECO stage repaired one setup end in mode func.
- ``make handoff`` and ``make handoff-views`` changed the chip's three
  Liberty views only (commit 3966970).

``make signoff SIGNOFF_FLAGS=--record`` at 3966970 then ran the sign-off at
both levels and the project's own scripts::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  electrical   37 of 37 items passed, 886 s
    PASS  slack        84 of 84 items passed, 888 s
    PASS  drc          4 of 4 items passed, 1966 s
    SIGNOFF PASS aisrx: 32 passed; not applicable: frozen, record

The chip's DRC items are ``own/wide_space`` (``1 rules ran``, no marker),
the GDS against the database, and ``deck`` (``ran 591 KLayout rules,
density``), with the kit's extra rules left out as in every main run.

.. list-table:: Figures of run rel-7 (``runs/signoff.csv``), release 1.5's in brackets
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
   * - setup slack, worst mode and corner
     - +0.425 ns, func and bist at slow (+0.354)
     - +0.337 ns
   * - hold slack
     - +0.100 ns at fast (+0.101)
     - +0.098 ns
   * - sign-off power of the busiest window at typ
     - 35.944 mW with the engines' views (36.294)
     - 9.457 mW
   * - static IR drop at full load, sign-off
     - 2.894 mV, 0.24% (0.25%)
     - unchanged
   * - cell area
     - 670,238 um2 (678,968)
     - unchanged
   * - wire length
     - 3.445 m (3.456)
     - unchanged

The project's own scripts on the same layout, from the same ``make
signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make floorplan-check``
     - PASS, utilization 55.9%
   * - ``make pad-list-check``
     - PASS, 73 pads
   * - ``make spare-check`` and its twin
     - PASS; chip 32 groups (33 in release 1.5), 1.60% of cell area,
       farthest logic cell 419.6 um, 99% within 214.1 um; engine 18 groups,
       2.13%, 128.5 um, 115.7 um; the twin fails as required
   * - ``make scan-shift``
     - PASS, 8 chains shifted 4,948 cycles at 40 ns
   * - ``make bist-gate``
     - PASS, 11 macros, 402 ``A_BIST_EN`` changes
   * - ``make xcheck-final``
     - PASS
   * - ``make repair-check`` and its twin
     - PASS at both levels (2 chip ends read more than 25 ps worse than the
       sign-off, none better); the twin fails as required
   * - ``make flat-timing`` and its twin
     - PASS in all four modes: setup +0.424 ns (func and bist at slow), hold
       +0.101 ns at fast; the twin fails as required
   * - ``make scan-enable-timing`` and its twin
     - PASS at both levels and all three corners (``runs/scan_enable.rst``);
       the twin fails as required
   * - ``make engine-ports``
     - report written
   * - ``make clock-skew``
     - FAIL on insertion only: chip 3.425 ns against 3.2, engines 1.553 and
       1.512 ns against 1.4; skew over every clk register 0.538 ns against
       0.60, chip level 0.380 ns in func, engine skew 0.142 and 0.137 ns
       against 0.15, 344 clock cells per engine against 450
   * - ``make ir-sum``
     - PASS, 0.30% on VDD and 0.17% on VSS at 1.25 times full load
   * - ``make power-ratios``
     - PASS, idle 3.6% and partial 31.8% of 28.39 mW at typ, 3.7% and
       31.8% of 23.11 mW at slow
   * - ``make antenna-check``
     - PASS, 0 markers on the engine's and the chip's GDS
   * - ``make wide-space-check`` and its twin
     - PASS, 0 TM2.bR markers on the chip's GDS; the twin fails as required

The skew over every clk register rose from 0.479 ns to 0.538 ns and stays
within 0.60 ns. The engines' insertion delays read 3 ps and 1 ps more than
in run rel-6 with the same engine layout, through the chip's parasitics at
their clock pins.
