Fill spacing, engine fill and antennas
======================================

Run chip-3's DRC failed only on the space between fill squares. The kit's
extra rules reported 170 pairs closer than 0.42 um (M1Fil.b 1, M2Fil.b 124,
M3Fil.b 21, M4Fil.b 22, M5Fil.b 2), which the sign-off counted as 177. The
fill call gave each free polygon a grid of its own, and in the second pass
each leftover piece as well. Squares of two such grids can stand as close as
0.285 um, for example on Metal2 at (1869.44, 1904.5), where one square ends
at x = 1869.44 and the next begins at 1869.725. Of the 170 pairs, 59 lay
inside the engines' outlines, in chip-level fill between the engines' wires.

Fixes
-----

- Where a square of one grid comes closer to a square of another than the
  kit's filler space (0.42 um on Metal1 to Metal5, 3.0 um on the top
  metals), one square of the pair is dropped. The free polygons keep their
  own grids.
- Each engine is filled at its own level on Metal1 to TopMetal1 and hands
  the chip a filled GDS. The chip's fill keeps 0.5 um (3.1 um on TopMetal1)
  out of the engines' outlines and still fills TopMetal2 over them. The
  reason stands in the specification's section on seal ring and fill.
- A die-wide grid for every pass was tried first. It left no spacing marker,
  but the 800 um windows over engine 1 fell to 22.5% on Metal2 and 24.7% on
  Metal3, under the kit's 25%, because a fixed grid fits poorly into the
  narrow gaps between the engine's routes (engine Metal2 23.1% against
  27.7% with a grid for each polygon).

Run fill-1 filled the engine-3 GDS at its own level, put it in place of the
engine cell (placed twice) in the merged chip-3 GDS, and ran the chip's fill
on that. This is what ``make gds-engine`` and ``make finish-gds`` now do in
turn, so no new layout was routed. The fill check (``make fill-check``,
pointed at these files) then ran the kit's fill rules and density on both
levels, and on the chip-3 GDS as signed off.

.. list-table:: Fill rules on the chip (``make fill-check``)
   :header-rows: 1

   * - Rule
     - chip-3 as signed off
     - fill-1
   * - M1Fil.b
     - 1
     - 0
   * - M2Fil.b
     - 124
     - 0
   * - M3Fil.b
     - 21
     - 0
   * - M4Fil.b
     - 22
     - 0
   * - M5Fil.b
     - 2
     - 0
   * - width, size, space to metal and to TRANS, TM1Fil.b, TM2Fil.b
     - 0
     - 0
   * - lowest 800 um window, Metal2 / Metal3
     - 27.6% / 27.1%
     - 27.2% / 26.7%

The fill dropped 86 squares at the chip level and 29 in the engine. The
densities of run fill-1 stand in the specification. The check took 8
minutes on two threads for the chip, against about two and a half hours for
the whole deck. The kit's own density deck, which the sign-off runs, also
passed on the fill-1 chip GDS in 21 minutes on one core, with the same
global figures (Metal2 39.76%, Metal3 43.01%, Activ 38.35%, GatPoly
19.38%). ``make fill-check-bad`` fails as it should on two Metal2 squares
0.34 um apart (``M2Fil.b: 1``).

The engine's own DRC with its fill in passed, on the main, back-end and
extra rules (``signoff run signoff/engine.toml --only drc``, 23 minutes on
one core)::

    PASS  drc          3 of 3 items passed, 1389 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist (the kit's)
        note: density was not checked

Antennas
--------

The kit's antenna deck ran unchanged on the chip-3 GDS (54 minutes on one
core, 6.1 GB) and on the engine-3 GDS (4.5 minutes) and found no marker on
either. The ten nets into the output pads (``spi_miso``, ``irq`` and
``scan_out[0]`` to ``[7]``) have no antenna data in the pads' abstracts, so
the sign-off's antenna check sees only the core's driver on them. In the GDS
each pad's ``c2p`` pin reaches 3.66 um2 of gate and about 4.5 um2 of
diffusion inside the pad, so the deck counts those nets as protected. The
sign-off's antenna check passes and notes that the inputs of
``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadOut30mA`` and ``bondpad_70x70`` are
not checked, for want of ``ANTENNAGATEAREA`` in their LEF. We extracted the ten nets from the chip-3
GDS with KLayout to see how far they are from the limit even without that
diffusion. The ratio is the metal of all layers over the net's gate area,
against the kit's 200 for a net with no diode.

.. list-table:: Output pad nets in the chip-3 GDS
   :header-rows: 1

   * - Net
     - Gate (um2)
     - Diffusion (um2)
     - Metal (um2)
     - Ratio
   * - ``scan_out[4]``
     - 3.66
     - 5.21
     - 366
     - 100
   * - ``scan_out[5]``, ``[6]``
     - 3.66
     - 5.21
     - 333
     - 91
   * - ``scan_out[7]``
     - 3.66
     - 5.21
     - 311
     - 85
   * - ``scan_out[0]`` to ``[3]``
     - 3.66
     - 5.13
     - 155 to 247
     - 42 to 67
   * - ``spi_miso``
     - 3.89
     - 5.21
     - 166
     - 43
   * - ``irq``
     - 3.89
     - 5.13
     - 86
     - 22

Most of the metal is the pad's own (about 60 um2 on Metal1 and Metal2) and
the chip's Metal4 and Metal5 route along the east edge. No diode is needed
on these nets, so the flow is left as it is. On a new layout ``make
antenna-check`` judges them again, together with every other net of both
levels.

The kit's deck counts any diffusion on a net as a diode, even one that only
the top metal joins to the gate. ``make antenna-check`` therefore generates
a stricter copy of the kit's deck in the build folder, in which a diffusion
protects a gate only from the layer that joins them, and runs it on both
levels' GDS. It found no marker on the chip-3 GDS (70 minutes on one core,
8.1 GB) nor on the engine filled in run fill-1 (7.5 minutes).

``make antenna-check-bad`` fails as it should on an inverter whose input
carries 90 um2 of Metal2, once with no driver (``Ant.b_Metal2`` to
``Ant.b_TopMetal2``) and once with a driver that joins the net only on
Metal3 (``Ant.b_Metal2``). The kit's unchanged deck finds nothing in the
second case.

What was not run
----------------

- The chip's whole DRC, with the extra rules, has not run on the new fill.
- No layout was routed again, so the figures above rest on the chip-3 and
  engine-3 layouts with their fill redone.
- Neither level's parasitics include fill.
