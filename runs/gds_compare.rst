Mask comparison against release 1.2
===================================

Release 1.3 is a metal-only ECO of release 1.2 on spare cells. Its GDS must
therefore equal the 1.2 GDS on every mask that the release holds, and the
release notes list the masks that changed. ``make gds-compare`` does both
with ``scripts/gds_compare.py`` in KLayout 0.30.8. It writes
``masks.json``, whose ``changed`` list goes into the release notes.

Method
------

We compare the two files shape for shape after flattening, so that a
different hierarchy or cell order in the ECO's GDS does not matter:

- Both files are read whole. Each must have exactly one top cell, with
  shapes, of the same name in both, and the same database unit.
- Every layer/datatype pair that either file holds must be named in the
  kit's own layer table (``sg13g2.lyp`` of the kit's KLayout set-up), read
  at run time. The pairs are grouped into masks by GDS layer number, and
  each mask takes the table's name for that layer.
- Each pair is XORed from the top cell down, and the result is merged. The
  report gives, for each mask, the number of merged difference polygons,
  their area and the lowest, then leftmost, difference.
- Labels are compared too. Each label becomes a small box at its origin,
  2 to 65 nm on a side, whose width and height encode its string. The boxes
  are XORed like shapes, so a label that moves, appears, goes or changes its
  string shows as a difference. A label's orientation and size are not
  compared.
- A held mask with any difference fails the run with one ``FAIL`` line
  naming it. Masks that are not held are listed as ``CHANGED``.

The XOR runs hierarchically by default, which handles each repeated cell
once. KLayout does this on one core for each layer, so the layers are shared
out over four processes forked after both files are read. The flat XOR, tile
by tile (200 um tiles) on four threads, is kept as the reference
(``GDS_COMPARE_METHOD=flat``). It took about three times as long on the
chip and gave the same results in every run below.

The run fails, with no ``masks.json``, on a file that can't be read
(missing, not GDS, or cut short), a missing or empty top cell, top cells of
different names, a pair that the kit's table does not name, a held mask
that the table does not know, or a process that ends without a result.
make stops it after an hour. KLayout catches SIGTERM and goes on, so the
script restores the default action, and each worker process is killed with
its parent.

Note that overlapping shapes are compared by their union, so a duplicated
shape that lies exactly on its twin is not seen. Cell names, properties and
the hierarchy itself are not compared.

Masks
-----

Every pair that the 1.2 chip GDS holds, as the kit's table names it. The
base layers are every layer of the table outside Metal1 to TopMetal2 and
their vias, so Passiv and the marker layers (DigiBnd, SRAM, EdgeSeal,
Substrate, dfpad, TEXT, Recog, EXTBlock, prBoundary) are held with the
front end. Metal4 and Via3 are not held. They are meant to stay unchanged as
well, and the report shows whether they did.

.. list-table::
   :header-rows: 1

   * - Mask
     - Layer/datatype pairs
     - Held
   * - Activ
     - 1/0 drawing, 1/22 filler
     - yes
   * - GatPoly
     - 5/0 drawing, 5/22 filler
     - yes
   * - Cont
     - 6/0 drawing
     - yes
   * - Metal1
     - 8/0 drawing, 8/2 pin, 8/22 filler, 8/25 text, 8/29 res
     - no
   * - Passiv
     - 9/0 drawing
     - yes
   * - Metal2
     - 10/0 drawing, 10/2 pin, 10/22 filler, 10/25 text, 10/29 res
     - no
   * - pSD
     - 14/0 drawing
     - yes
   * - DigiBnd
     - 16/0 drawing
     - yes
   * - Via1
     - 19/0 drawing
     - no
   * - SRAM
     - 25/0 drawing
     - yes
   * - SalBlock
     - 28/0 drawing
     - yes
   * - Via2
     - 29/0 drawing
     - no
   * - Metal3
     - 30/0 drawing, 30/2 pin, 30/22 filler, 30/25 text, 30/29 res
     - no
   * - NWell
     - 31/0 drawing
     - yes
   * - EdgeSeal
     - 39/0 drawing, 39/4 boundary
     - yes
   * - Substrate
     - 40/0 drawing
     - yes
   * - dfpad
     - 41/0 drawing
     - yes
   * - ThickGateOx
     - 44/0 drawing
     - yes
   * - Via3
     - 49/0 drawing
     - no
   * - Metal4
     - 50/0 drawing, 50/2 pin, 50/22 filler, 50/25 text
     - no
   * - TEXT
     - 63/0 drawing
     - yes
   * - Via4
     - 66/0 drawing
     - yes
   * - Metal5
     - 67/0 drawing, 67/2 pin, 67/22 filler, 67/25 text
     - yes
   * - Recog
     - 99/31 diode
     - yes
   * - EXTBlock
     - 111/0 drawing
     - yes
   * - TopVia1
     - 125/0 drawing
     - yes
   * - TopMetal1
     - 126/0 drawing, 126/2 pin, 126/22 filler, 126/25 text
     - yes
   * - TopVia2
     - 133/0 drawing
     - yes
   * - TopMetal2
     - 134/0 drawing, 134/2 pin, 134/22 filler, 134/25 text
     - yes
   * - prBoundary
     - 189/4 boundary
     - yes

The file holds 57 pairs in 30 masks, with labels on 11 pairs in 1,042
different strings.

Runs (run gds-compare-1)
------------------------

The old file in every run was the 1.2 chip GDS of the release rebuild
(SHA-256 ``ab8c68a5…``, the release record's), given as
``GDS_COMPARE_OLD``, because this build folder holds no chip layout.
``scripts/gds_move.py`` made the planted copies by changing one XY record in
place, so every other byte is the release's. Each target ran alone with four
processes or threads on a shared machine, whose load moved the times by
about a third.

.. list-table::
   :header-rows: 1

   * - Case (target)
     - Result
     - Hierarchical XOR, wall time
     - Flat XOR, wall time
   * - 1.2 against itself (``gds-compare-cases``)
     - PASS, changed: none
     - 266 s, 277 s
     - 836 s, 847 s
   * - one Metal2 wire (10/0) at (2254.080, 1389.360) um moved 5 nm in x
       (``gds-compare-cases``)
     - PASS, changed: Metal2, 2 shapes, 0.042 um2
     - 242 s, 253 s
     - FLAT_METAL2
   * - one Metal5 fill square (``aisrx_fill_metal5_2``) at (1390.130,
       756.020) um moved 5 nm in x (``gds-compare-bad``)
     - FAIL on Metal5 alone, 2 shapes, 0.010 um2
     - 324 s, 335 s
     - 734 s, 745 s
   * - the 1.2 GDS cut off after 100 MB (``gds-compare-bad``)
     - FAIL, unread
     - 11 s
     - 11 s

The lines of the planted cases:

.. code-block:: text

   FAIL  Metal5: held mask differs in 2 shapes (0.010 um2) and 0 labels, first on 67/22 (filler) at (1390.130, 756.020) to (1390.135, 757.020) um
   GDS COMPARE FAIL: held masks differ: Metal5

   CHANGED  Metal2: differs in 2 shapes (0.042 um2) and 0 labels, first on 10/0 (drawing) at (2254.180, 1389.260) to (2254.185, 1393.660) um
   GDS COMPARE PASS: 30 masks compared, changed: Metal2

   GDS COMPARE FAIL: cannot read build/gds-compare/bad/short.gds: Unexpected end-of-file (position=100000000, record number=8803999, cell=aisrx), in file: build/gds-compare/bad/short.gds in Layout.read

On small files written for the purpose, each of these failed with exit code
1 and no ``masks.json``: a missing file, a file that is not GDS, an empty
top cell, top cells of different names, a pair (250/0) that the table does
not name, a held mask (Metal6) that it does not know, no ``PDK_ROOT``, a
worker process killed, and an error raised in a worker. A label renamed on
67/25 failed on Metal5 with one label, in both methods. A run cut off by
``timeout`` ended with exit code 124 and left no process behind.

What was not run
----------------

The ECO's own GDS does not exist yet. ``make gds-compare`` with its
defaults therefore fails, with ``GDS COMPARE FAIL: cannot read
build/aisrx/final/aisrx.gds``, in this build folder. Its list of changed
masks for release 1.3 comes from that run once the ECO's layout is built.
No file with a different hierarchy from the release's was compared on the
chip. The hierarchical XOR agreed with the flat one on small layouts built
flat, with their cells renamed or moved inside their instances, and with one
shape moved by 5 nm.
