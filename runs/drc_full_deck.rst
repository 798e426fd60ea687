The kit's whole DRC deck on the chip (run drc-full-1)
=====================================================

The chip's sign-off configuration leaves the kit's extra DRC rules out
(``extra_rules = false``), as a release run does above 10,000 cells, and an
included file cannot turn them on. ``signoff/aisrx_drc.toml`` repeats what
the DRC needs with ``extra_rules = true`` and ``patience = 16``. It was run
once on the release 1.1 chip GDS::

    signoff run signoff/aisrx_drc.toml --only drc -j 4 --out build/signoff/aisrx-drc-full

in a second clean clone (commit 403546a), whose ``build/`` held the final
layout of run rel-3 copied in once it was written (chip GDS SHA-256
``15a8a3a9...``, engine GDS ``e0a8c389...``, the files of
``releases/1.1.json``). It started at 18:28 and ran beside the release runs
on a machine with 15 cores, and finished at 23:30 (18,152 s); the slowest
part, the front-end extra rules, ran on one thread for nearly five hours.
Every part of the deck finished.

Result
------

.. list-table:: Parts of the deck, run drc-full-1
   :header-rows: 1

   * - Part
     - Rules
     - Finished
     - Markers
   * - main rules in tiles (three parts), density
     - the deck's standard rules, the offgrid checks and density
     - 19:09 to 20:48
     - 0, but the back end's 843 Pad.fR markers (the kit's bond pad
       against its I/O cell, which the sign-off notes and does not count)
       and 512 ``metal1_pin_Offgrid``
   * - extra part 1
     - LU.a
     - 19:26
     - 0
   * - extra part 2
     - LU.d
     - 19:46
     - 0
   * - extra part 3
     - LU.d1
     - 20:00
     - 0
   * - extra part 5
     - 88 metal, via, slot and metal fill rules (M1 to M5, V1 to V4, Slt,
       M1Fil to TM2Fil)
     - 20:09
     - 0
   * - extra part 4
     - LU.c, LU.c1
     - 20:33
     - 0
   * - extra part 0
     - 179 front-end rules (Seal 33, pSD 16, CntB 13, NW 11, npnG2 10,
       Pad 9 and 28 more groups)
     - 23:30
     - 0

The one failing rule, ``metal1_pin_Offgrid`` (every feature on a drawing
grid of 5 nm), has 512 markers on two lines 0.6 um apart across the width
of each engine's memory. They are the Metal1 pin shapes of the kit's
bit-line drivers (``RM_IHPSG13_1P_BLDRV``) inside
``RM_IHPSG13_1P_256x16_c2_bm_bist``: mirrored and placed as in the engine,
their edges at 33.6 and 34.2 um in the macro fall at 1150.54 and 1151.14 um
in the chip, where the markers stand. A short KLayout script on the kit's
GDS of that memory (not kept) found 257 Metal1 pin shapes off the grid in
the kit's own cells: 128 in ``RM_IHPSG13_1P_BLDRV``, 128 in
``RSC_IHPSG13_WLDRVX4`` and one in ``RSC_IHPSG13_CBUFX8``. The chip's other
memories are black boxes to the sign-off, and the main run takes the engine
as a block that passed on its own; this configuration did not name the
engines' memory as a macro, so the run looked inside it. The cause is in
the kit's layout, which the project does not change; the configuration now
names that memory as the kit's macro (commit 45b3dcc), as the main one
does. The run was not repeated with it.

The sign-off's verdict on the run::

    FAIL  drc          3 of 4 items passed, 18152 s
            fail rule/metal1_pin_Offgrid: 512 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1649.81, 1151.14) in aisrx, (1650.41, 1151.14) in aisrx, (1704.47, 1151.14) in aisrx and 509 more
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, ... (the kit's)
            note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF FAIL aisrx (not signed off): 0 passed; failed: drc; ...

The list of black boxes holds the chip's own memories and not the engines'
one, which confirms the cause above. Of the kit's rules, extra rules
included, none but the off-grid rule has a marker on the chip's own cells
and wires.

Earlier attempts
----------------

- On release 1.0's layout (run rel-1's GDS) the extra rules were started
  and stopped after 31 minutes: LU.a, LU.d and LU.d1 had finished with no
  marker; the front-end rules, LU.c and LU.c1 and the metal rules had not.
- On the same 1.1 layout (commit 36b0dfb, run rel-2) a first run was cut
  off after 85 minutes by the machine's shutdown: density, the main rules'
  front-end and well parts, LU.a, LU.d, LU.d1 and the 88 metal rules had
  finished with no marker; the front-end extra rules, LU.c and LU.c1 and
  the main rules' back-end part had not.

Release 1.2
-----------

Run drc-full-2 ran the same configuration, now naming the engines' memory
as the kit's macro (commit 45b3dcc), on the 1.2 chip GDS: the GDS of run
lay-1, which equals release 1.2's (rel-4) byte for byte. It was started
at 02:08 from its own checkout with ``--only drc -j 4 --out
build/signoff/drc-full-2``. At the release (06:10, 4 h 2 min in) it had
not ended, so it has no verdict:

.. list-table::
   :header-rows: 1

   * - Part
     - State
     - Markers
   * - density
     - finished (1,639 s)
     - 0
   * - main rules: front end, wells
     - finished
     - 0
   * - main rules: back end
     - finished (1,311 s)
     - 512 ``metal1_pin_Offgrid``, 843 ``Pad.fR`` on Metal2 to TopMetal2
   * - extra rules: LU.a, LU.d, LU.d1, LU.c and LU.c1
     - finished
     - 0
   * - extra rules: the 88 metal rules
     - finished (1,568 s)
     - 0
   * - extra rules: the 179 front-end rules
     - running since 02:11
     - not yet read

The 512 off-grid markers lie where they lay in run drc-full-1 (the first at
1649.81, 1151.14 um), on the Metal1 pin shapes of the kit's bit-line drivers
inside the engines' memory, and the 843 ``Pad.fR`` markers where each bond
pad meets its I/O cell. Whether the sign-off now counts the first inside the
named macro, as it counts the second only as a note, is given by its verdict
at the end of the run, which the release did not wait for. The fix at the
cause is the configuration's, made in 45b3dcc; the kit's layout of the
memory is not the project's to change.

Run drc-full-3 (release 1.2, verdict)
-------------------------------------

Run drc-full-3 ran the same configuration on the 1.2 chip GDS (SHA-256
``ab8c68a5...``, equal to rel-4's), started at 07:35 with ``-j 4``, and ended
after 16,760 s (4 h 39 min) with every part of the deck finished::

    FAIL  drc          3 of 4 items passed, 16760 s
            fail rule/metal1_pin_Offgrid: 512 of '3.1 metal1_pin_Offgrid: ...' at (1649.81, 1151.14) in aisrx ...
            note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    SIGNOFF FAIL aisrx (not signed off): 0 passed; failed: drc

The verdict is FAIL on one rule. The 179 extra front-end rules found nothing.
The 843 ``Pad.fR`` markers are counted inside the kit's pad cells, but the
512 off-grid Metal1 pin shapes, which lie in the kit's memory inside each
engine, are counted as the chip's: the memory named under ``[[macro]]`` is a
black box only where the chip places it, not inside the engine's GDS. The
cause is the kit's own layout of the memory, which the project cannot change,
and the engine's DRC with the same memory passes as a black box at its own
level. It stays open.

Run drc-eco-1 (release 1.3's ECO, verdict)
------------------------------------------

Run drc-eco-1 ran ``signoff/aisrx_eco_drc.toml`` (``--only drc -j 4``) on the
ECO's GDS as ``make eco-layout`` rebuilt it at commit 495f2ac (SHA-256
07f5c510ab5a1c15fadc436764f581de94a9def0c41f830c66dba6daaf8cfd51, the
working build's), beside other runs. It ended after 8,657 s (2 h 24 min)::

    FAIL  drc          3 of 4 items passed, 8657 s
            fail rule/metal1_pin_Offgrid: 512 of '3.1 metal1_pin_Offgrid: ...' at (1649.81, 1151.14) in aisrx ...
            note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    SIGNOFF FAIL aisrx-eco (not signed off): 0 passed; failed: drc

It is the verdict of drc-full-3 on the 1.2 GDS, marker for marker at the
first three places: the ECO's wires on Metal2 and Metal3 add no marker.

The whole deck was not run on release 1.4's GDS.

Runs drc-full-15 and drc-engine-15 (release 1.5, verdicts)
----------------------------------------------------------

Run drc-full-15 ran ``signoff/aisrx_drc.toml`` (``--only drc -j 4``) on the
chip GDS of run rel-6 (SHA-256 ``d901ba71...``, the file of
``releases/1.5.json``), beside the release check and CI runs, from 15:21.
Every part of the deck finished; the 179 extra front-end rules were last,
at 17:00::

    PASS  drc          3 of 3 items passed, 6203 s
            note: black boxes, not checked inside: engine (passed in .../signoff/engine/report.json)
            note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL aisrx (not signed off): 1 passed; not run: lock, design, ...

The deck item reads ``ran 863 KLayout rules, density``. The run took each
engine as a block whose own sign-off passed, so it did not read the engines'
layout, and the off-grid pins of the engines' memory, on which runs
drc-full-3 and drc-eco-1 failed, were not met.

The engine's layout is therefore read by a configuration of its own,
``signoff/engine_drc.toml``, which turns the extra rules on for the engine
and keeps the kit's memory a black box as the main configuration does. Run
drc-engine-15 ran it (``--only drc -j 4``) on the engine GDS of run rel-6
(SHA-256 ``ea9de53d...``)::

    PASS  drc          3 of 3 items passed, 335 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL engine (not signed off): 1 passed; not run: lock, design, ...

with ``ran 862 KLayout rules``. Density is judged on the whole die, in the
chip's run. The ``SIGNOFF PARTIAL`` lines are those of a run limited to one
check; the release's verdicts are those of the main configurations (run
rel-6). Not run: the whole deck on a GDS in which the engines' memory is
read inside the chip.

TopMetal2 beside a wide line (TM2.bR)
-------------------------------------

The kit's recommended rule TM2.bR asks 5.0 um between TopMetal2 lines where
at least one is wider than 5.0 um and they run side by side for more than
50.0 um. Release 1.5's chip GDS breaks it twice: the core ring's two 15 um
TopMetal2 conductors stood 3 um apart along the south and north core edges,
over 2,094 um. The sign-off's run of the kit's deck reported neither place,
in the main configuration and with the extra rules (run drc-full-15 above).
The project's own deck, ``flow/aisrx/wide_space.drc``, checks the rule; the
sign-off runs it among its decks in both chip configurations (item
``own/wide_space/TM2.bR``), and ``make wide-space-check`` runs it alone.

Run tm2-15 rebuilt release 1.5's chip from commit 71ae0a7 in a build folder
of its own; its final DEF and GDS equal ``releases/1.5.json`` byte for byte
(GDS SHA-256 ``d901ba71...``). On that GDS:

- ``make wide-space-check`` fails with two markers, the edge pairs
  (343.88, 340.88)-(2438.2, 343.88) and (343.88, 2438.2)-(2438.2, 2441.2) um,
  centred at (1391.04, 342.38) and (1391.04, 2439.70).
- ``signoff run signoff/aisrx.toml --only drc -j 4`` with the new
  configuration (run drc-tm2-15, 1,722 s)::

      FAIL  drc          4 of 6 items passed, 1722 s
              fail own/wide_space/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5.0 um, ...' at (1391.04, 342.38) in aisrx, (1391.04, 2439.70) in aisrx
              fail rule/metal1_pin_Offgrid: 512 of '3.1 metal1_pin_Offgrid: ...' at (1776.56, 1151.14) in aisrx, ...
              note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

  The kit's main rules gave no TM2.bR marker there. The off-grid markers
  are those of the engines' memory (runs drc-full-3 and drc-eco-1): that
  build folder held no engine sign-off, so the run read inside the engines.

Commit e41bbc2 sets the ring's conductors 5 um apart and 2 um from the core,
so that the outer one keeps its 5.88 um from the pads' TopMetal2 pins. The
deck's own cases (``make wide-space-check-bad``, in CI) must fail, with
markers on two wide lines 3 um apart, on a wide line 4 um from a narrow
one and on a 3 um notch in a wide line, and none on two wide lines 5 um
apart, on a 40 um run, on two 5 um lines or on a lone wide line.

On the layout of e41bbc2 (run rel-7, ``runs/signoff_ring.rst``) ``make
wide-space-check`` gives 0 markers, and the chip's sign-off passed its DRC
check with the item ``own/wide_space`` (``1 rules ran``) and the kit's main
rules (``ran 591 KLayout rules, density``). Run drc-full-16 ran
``signoff/aisrx_drc.toml`` (``--only drc -j 4``), the whole deck with the
extra rules and the own deck, on the same chip GDS (SHA-256 ``86da57da...``),
beside run rel-7's sign-off and CI run ci-14::

    PASS  drc          4 of 4 items passed, 6475 s
            note: black boxes, not checked inside: engine (passed in .../signoff/engine/report.json)
            note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF PARTIAL aisrx (not signed off): 1 passed; not run: lock, design, ...

with the items ``own/wide_space`` (``1 rules ran``) and ``deck`` (``ran 863
KLayout rules, density``). The engine's GDS is release 1.5's file, on which
run drc-engine-15 passed.
