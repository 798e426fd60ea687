Release rebuilds
================

A metal-only ECO starts from a release's layout as make rebuilds it, so the
rebuild has to be shown to be the layout that was handed off. We compare it
with the release's manifest file by file.

Release 1.0 (run rebuild-1.0)
-----------------------------

We rebuilt release 1.0 on a clean clone of commit 229df16, whose layout
inputs are those of 09b47f3, with ``make gds-engine`` and then ``make
gds-aisrx finish-gds``. ``make handoff HANDOFF_SIGNOFF=
HANDOFF_RUN=rebuild-1.0`` then extracted the parasitics with the sign-off
command and wrote the hand-off set, which we held to the manifest of run
rel-1.

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - netlists, SDC, Liberty and LEF (18 files)
     - same SHA-256 as the manifest
   * - SPEF (6 files)
     - same size, and the same SHA-256 once the ``*DATE`` line is set back
       to the release's time: ``"04:53:01 Tuesday December 22, 2026"`` for
       the engine's three corners, ``"04:54:37 Tuesday December 22, 2026"``
       for the chip's
   * - GDS (2 files)
     - same size (23,866,416 and 151,974,248 bytes), no time stamp found
       that gives the manifest's SHA-256
   * - DEF (2 files)
     - not in the 1.0 manifest

KLayout writes the time of writing into BGNLIB and every BGNSTR record. The
rebuilt engine GDS has 215 such fields and the chip's 434, all holding the
same second (2026-12-22 14:30:59 and 14:35:53). We rewrote every date field
of the rebuilt file to each second of a window and compared the SHA-256
with the manifest (``scripts/time_stamps.py search``, 4 processes):

.. list-table::
   :header-rows: 1

   * - File
     - Window (UTC)
     - Seconds tried
     - Result
   * - ``spef/engine_slow_1p08V_125C.spef``
     - 2026-12-22 00:00:00 to 14:42:00
     - 52,920
     - match at 04:53:01
   * - the other five SPEF
     - 2026-12-22 04:23:00 to 05:23:00
     - 3,600 each
     - match at 04:53:01 (engine) and 04:54:37 (chip)
   * - ``gds/engine.gds``
     - 2026-12-21 20:00:00 to 2026-12-22 05:00:00
     - 32,400
     - no match
   * - ``gds/aisrx.gds``
     - 2026-12-22 02:53:00 to 04:53:01
     - 7,201
     - no match

The SPEF are written after both GDS in ``make signoff``, so the chip's
window ends at the engine's extraction.

The search is not expected to succeed, because the GDS of release 1.0 is
not reproducible apart from its dates. The 1.0 seal ring and fill script
fills tiles on several threads and puts each tile's fill into the layout as
the tile finishes, so the fill instances are written in a different order
from run to run. Each run of the 1.0 script on the same merged GDS gave a file
with another SHA-256 with its dates set to zero, while KLayout's layout
comparison found the geometry of every pair the same:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs of the 1.0 script
     - Different files with dates zeroed
   * - engine
     - 4 (rebuild-1.0, two runs on its merged GDS, ``make release-check``)
     - 4
   * - chip
     - 2 on the merged GDS of rebuild-1.0
     - 2

The 1.0 GDS therefore cannot be rebuilt byte for byte, and its content
cannot be shown equal to a rebuild from its SHA-256. Its sizes match, and
every other file of the set is the release's, the SPEF but for the date. The record
``releases/1.0.json`` gives the manifest's SHA-256, the content SHA-256 of
each SPEF without its ``*DATE`` line, and no content SHA-256 for the GDS,
with the reason.

Fix
---

- The seal ring and fill script puts each fill's tiles into the layout in
  tile order once all have finished, and writes the GDS without time
  stamps (every date field zero).
- The hand-off set gains each level's final DEF (``def/LEVEL.def``). The
  manifest gives each SPEF's SHA-256 without its ``*DATE`` line, and does
  the same for a GDS with time stamps, naming the field left out.
- ``make release-check RELEASE=name`` rebuilds a release from its layout
  commit in a clone and holds the final DEF and GDS of both levels to
  ``releases/name.json``. ``make release-record`` writes that record from
  the hand-off manifest.

With the fix, the script gave the same bytes on every run of the same
input, with the geometry of the rebuild-1.0 GDS and the same fill figures
in its log:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - SHA-256 of every run
   * - engine
     - 3 (4, 4 and 1 threads)
     - ``99e68489bb2d918e9e0e0a217d5583b67de9fe206d5278948ead32e2ebe43492``
   * - chip
     - 2 (2 threads)
     - ``9991e702b63620ffa51d9566254a5f330a0645bbce26631a4b0591e6d331c53d``

The final DEF did not change between rebuild-1.0, routed on 6 threads, and
the clone of ``make release-check RELEASE=1.0``, routed on 4:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 of both rebuilds
   * - ``def/engine.def``
     - ``7c494cb0b0ac501a3aad9e5423b8871bd83270f261744626a64e08d590feef50``
   * - ``def/aisrx.def``
     - ``53e589624675012f969ee932030676b15d9f4da49aba984ad0838c5fffa760f1``

We then built 229df16 with these changes twice from synthesis to GDS,
in two folders and on different thread counts (run repro-a: route 4, fill 4;
run repro-b: route 3, fill 2). Both gave the same bytes at both levels. A
record written by ``scripts/release.py record`` from the hand-off manifest
of repro-a's four layout files held repro-b to it with ``PASS`` on all four
lines:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 of repro-a and repro-b
   * - ``def/engine.def``
     - ``7c494cb0b0ac501a3aad9e5423b8871bd83270f261744626a64e08d590feef50``
   * - ``gds/engine.gds``
     - ``99e68489bb2d918e9e0e0a217d5583b67de9fe206d5278948ead32e2ebe43492``
   * - ``def/aisrx.def``
     - ``53e589624675012f969ee932030676b15d9f4da49aba984ad0838c5fffa760f1``
   * - ``gds/aisrx.gds``
     - ``4a79f0cb4f68ac1c6d463f81b39f721adae65b705ff2c54295a552a0f28b0c6d``

The chip's GDS differs from the one above because its merged GDS now holds
the engine's reproducible GDS.

``make release-check RELEASE=1.0`` prints, as it must for this release::

    FAIL  def/engine.def: not in the release's manifest
    FAIL  gds/engine.gds: the release gives no content SHA-256 without the BGNLIB and BGNSTR dates (not established: ...)
    FAIL  def/aisrx.def: not in the release's manifest
    FAIL  gds/aisrx.gds: the release gives no content SHA-256 without the BGNLIB and BGNSTR dates (not established: ...)
    RELEASE CHECK FAIL 1.0: 0 of 4 layout files match the rebuild of commit 09b47f316d3f455210306463d43cc2c3d68bd509 in build/release-1.0/checkout

``make release-check-bad RELEASE=1.0`` moved ``_14417_`` (``sg13g2_xor2_1``)
by one site of 480 nm in the rebuilt engine's DEF and GDS and held the
result to a record of the unmoved rebuild. Both engine files failed and
both chip files passed::

    FAIL  def/engine.def: SHA-256 5c389bac... differs from the release's 7c494cb0...
    FAIL  gds/engine.gds: content SHA-256 ec719f58... without the BGNLIB and BGNSTR dates differs from the release's c8191581...
    PASS  def/aisrx.def: SHA-256 53e58962...
    PASS  gds/aisrx.gds: content SHA-256 17098db2... without the BGNLIB and BGNSTR dates

The same twin on the layout of repro-b, whose GDS has no time stamps,
failed the engine's GDS on its SHA-256 alone (``925b5299...`` against
``99e68489...``).

Not run: the sign-off on any of these rebuilds (the figures of rel-1
stand), ``make handoff`` with the DEF added (the manifest script was run on
its own on the layout files), and the DRC of a GDS written by the fixed
script, whose geometry KLayout found equal to that of the rebuild-1.0 GDS.

Release 1.1 (runs rel-2 and rebuild-1.1)
----------------------------------------

Release 1.1's layout is commit 36b0dfb, built on a clean clone by ``make
signoff`` (run rel-2), whose hand-off set holds each level's DEF. Its
record, ``releases/1.1.json``, was written by ``make release-record`` from
that manifest. ``make release-check RELEASE=1.1`` then cloned this repository
at 36b0dfb, built both levels there from synthesis to GDS (12 minutes) and
matched every file byte for byte (run rebuild-1.1)::

    PASS  def/engine.def: SHA-256 7332943b803680387152d765ae753efadbfc95aee05603008c37476d8f123e31
    PASS  gds/engine.gds: SHA-256 e0a8c38968fbf88a5e2f2af35b1f7829e54ebd8a391e04a3b110b874e8e7a86d
    PASS  def/aisrx.def: SHA-256 ed626a50337c99fb4f471f1836bf21eaedf1309bb188c82945943518d4ac46d3
    PASS  gds/aisrx.gds: SHA-256 15a8a3a9502f2d55ce50a35532addec2c4b5130b76261c5fd96c996636020b56
    RELEASE CHECK PASS 1.1: 4 of 4 layout files match the rebuild of commit 36b0dfb3d4cf4f310976dceea339ea2a99140361 in build/release-1.1/checkout

The same four files came out of a third build of the same inputs in the
working checkout. No field of the 1.1 DEF or GDS differs between builds, so
the record holds them to their plain SHA-256. The SPEF keep their
``*DATE`` line, and the record gives each one's SHA-256 without it.

``make release-check-bad RELEASE=1.1`` moved one cell of the rebuilt engine
by one site, in its DEF and its GDS, and failed on both engine files while
both chip files passed::

    FAIL  def/engine.def: SHA-256 e7c08c89376ae1f46fba94e59e5a79cba9907a3e6c3beb7f5ea77f5e5fbb9e98 differs from the release's 7332943b803680387152d765ae753efadbfc95aee05603008c37476d8f123e31
    FAIL  gds/engine.gds: SHA-256 9c0d270a21fc4ce56059460d5519c7a3f41e73757360b2b810b2f1ac37b73b86 differs from the release's e0a8c38968fbf88a5e2f2af35b1f7829e54ebd8a391e04a3b110b874e8e7a86d
    RELEASE CHECK FAIL rebuilt-1.1: 2 of 4 layout files match the rebuild of commit 36b0dfb3d4cf4f310976dceea339ea2a99140361 in build/release-1.1/bad

Release 1.1 recorded from run rel-3 (run rebuild-1.1b)
------------------------------------------------------

Run rel-2's chip sign-off was cut off by the machine's shutdown, so release
1.1 was built and signed off again on a clean clone of commit 80db644 (run
rel-3), whose layout inputs are those of 36b0dfb. Every file of its hand-off
set has the SHA-256 of run rel-2's but the six SPEF, which differ in their
``*DATE`` line alone. ``releases/1.1.json`` was then written again by ``make
release-record RELEASE=1.1`` from run rel-3's manifest, which also holds
both sign-off verdicts (PASS); its layout commit is now 80db644. ``make
release-check RELEASE=1.1`` cloned that commit, built both levels in 14
minutes and matched all four files byte for byte::

    RELEASE CHECK PASS 1.1: 4 of 4 layout files match the rebuild of commit 80db6448474af293e19dadd668de64d617543716 in build/release-1.1/checkout

and ``make release-check-bad RELEASE=1.1`` failed on both engine files with
one cell moved, as before::

    RELEASE CHECK FAIL rebuilt-1.1: 2 of 4 layout files match the rebuild of commit 80db6448474af293e19dadd668de64d617543716 in build/release-1.1/bad
