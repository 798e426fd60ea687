Release 1.0
===========

Release 1.0 of AISRX is commit 229df16, and its layout is built from commit
09b47f3. Both levels were rebuilt from 09b47f3 on a clean clone, signed off
there and handed over from there (run rel-1). The commits between the two
change records and documents only.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - rebuild and sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
     - engine SIGNOFF PASS (30 checks), chip SIGNOFF PASS (32 checks);
       the project's own scripts all pass but ``make clock-skew``
   * - hand-off set
     - ``make handoff HANDOFF_RUN=rel-1``
     - 26 files with the manifest below
   * - release bars, engine
     - ``signoff run signoff/engine.toml --release``
     - SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt,
       levels
   * - release bars, chip
     - ``signoff run signoff/aisrx.toml --release``
     - SIGNOFF PASS aisrx: 33 passed; not applicable: frozen

The release runs print::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS aisrx: 33 passed; not applicable: frozen

At both levels the release leaves out the kit's extra DRC rules, as it
does above 10,000 cells (``note: the kit's extra rules were not run: this
is a release of over 10,000 cells``), and takes the engine as a block that
passed on its own.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
   * - setup slack, worst mode and corner
     - +0.176 ns
     - +0.710 ns
   * - hold slack
     - +0.020 ns
     - +0.103 ns
   * - flat timing of both levels (``make flat-timing``)
     - setup +0.112 ns, hold +0.046 ns
     - 
   * - DRC (main rules, density, fill), LVS, antenna
     - pass
     - pass, with the extra rules in ``make signoff`` (the release run
       leaves them out)
   * - static IR drop at the busiest 1,000 cycles
     - 0.27% VDD, 0.18% VSS
     - 0.02%
   * - sign-off power of that window at typ
     - 36.97 mW with the engines' views
     - 10.02 mW
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 16 of 20
   * - line and branch coverage
     - 97.6%, 95.6%
     - 96.0%, 92.5%
   * - placed cells, cell area
     - 36,069, 649,809 um2
     - 18,185, 276,219 um2

The project's own scripts on the same layout: floorplan (utilization
55.8%), pad list, scan shift through all eight chains (4,892 cycles, no
mismatch), BIST over SPI through all 11 macros, unknown outputs after reset,
flat timing, the summed IR drop (0.34% on VDD and 0.22% on VSS at 1.25
times full load), the power ratios (idle 3.4% and partial load 31.8% of
28.26 mW at typ, 3.6% and 31.8% at slow) and the kit's antenna deck on both
GDS all pass. The power records of the three workloads are
``runs/power_full.rst``, ``runs/power_idle.rst`` and
``runs/power_partial.rst``.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - chip clock insertion at slow (``make clock-skew``)
     - 3.370 ns against 3.2 ns
     - The tree builder balances the core tree on the engines' branch.
       The one change that met it (run clock-8) broke flat setup by up to
       0.39 ns and was taken back. Skew, cells and depth are met.
   * - antenna check of the nets into the output pads
     - not judged by the sign-off
     - The kit's pad abstracts carry no antenna areas ('tool:' row
       ``antenna_pads``). ``make antenna-check`` passes on both GDS.
   * - the kit's extra DRC rules at the chip level
     - not run
     - Left out as a release run leaves them out above 10,000 cells.
   * - three unit benches of the receive path
     - fail when run by hand
     - No make target runs them. They predate the closure pass.

Hand-off set
------------

The set is ``build/handoff/`` of run rel-1. The LEF, Liberty and SDC views
are also committed in ``views/``, and the sign-off's ``rebuilt`` check found
all 16 equal to those just built. The manifest names run rel-1, commit
09b47f3 and a tree with local changes, which were the records that the run
itself wrote under ``runs/``.

Manifest: run ``rel-1``, commit ``09b47f316d3f455210306463d43cc2c3d68bd509``, tree clean: no; sign-off verdicts: engine PASS, chip PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``gds/engine.gds``
     - 23,866,416
     - ``2c45a4bcf24a3698e14491a9bf3ab21ea4846bff18a5f5fc52c0f3031aa0da43``
   * - ``netlist/engine.v``
     - 2,122,419
     - ``133bb998011a3c4ac90878acaa6dedf0dfa3b22e191253a340c13d5f231eba69``
   * - ``spef/engine_slow_1p08V_125C.spef``
     - 17,536,237
     - ``c221701fb0d468d140b1fdca03c584aa395dbbba79e2c22d77adfbab0cb80a4b``
   * - ``spef/engine_typ_1p20V_25C.spef``
     - 17,536,234
     - ``758e1106b4f4b0167950b09cf02862240502a067eb7e45ff59d06f354667a274``
   * - ``spef/engine_fast_1p32V_m40C.spef``
     - 17,536,237
     - ``2476f7e45cff9b827118a860848149a6f6a7b1747c11d8ebf1c2c8ca04295c70``
   * - ``sdc/engine_func.sdc``
     - 1,921
     - ``595ad3655158b63d0a03c6bb9673055a72fee79aec6d35195d34afd025313413``
   * - ``sdc/engine_shift.sdc``
     - 1,919
     - ``37ef202e0b76cd6e6f938833399d16ea3b52209d8f2695a4d15f52d6f34e9250``
   * - ``sdc/engine_bist.sdc``
     - 2,128
     - ``878ddb1b0d58bad9e9758da77335e06a4f7aca371a429e80c38c37c6fc824052``
   * - ``sdc/engine_capture.sdc``
     - 1,921
     - ``a30cf82b7aa8c5e3fa75a2dd43621cbef31ade87ac636e294b34db6dc0cf15ba``
   * - ``gds/aisrx.gds``
     - 151,974,248
     - ``bdd8f7dc95f817ffba53b141d4f99c5a6820df52069d88aa6dd7e367c3399a76``
   * - ``netlist/aisrx.v``
     - 5,327,603
     - ``7533e5358a1358c93750eae7fa005b521423a1e4c18cdc120051871f67abeb92``
   * - ``spef/aisrx_slow_1p08V_125C.spef``
     - 48,311,120
     - ``00a3407e451bab1a331e83cd9da5d2c5b40dee2d4589d293754b982c28d84b0f``
   * - ``spef/aisrx_typ_1p20V_25C.spef``
     - 48,311,117
     - ``cc6644b903b7d4673c28cbad8747306bc3c3d42d389c6ac1a45f58033055322f``
   * - ``spef/aisrx_fast_1p32V_m40C.spef``
     - 48,311,120
     - ``f4f62d7b9f7e7b1682f9c4dfbe97d721110b3e489289b4bd0ee19380365be16a``
   * - ``sdc/aisrx_func.sdc``
     - 8,464
     - ``29f84f08c5cd8e4842c15f64095f9cd122f330edf577e5493c4be261d0b6830f``
   * - ``sdc/aisrx_shift.sdc``
     - 8,465
     - ``eac73133a6e344111d862546e7efb679a3fe9f61c1f2f429202dc88df46de0d5``
   * - ``sdc/aisrx_bist.sdc``
     - 8,717
     - ``d9204fcb97379080083af1be596f46a25b655251da7ad0e7e41c6cfc230bc26b``
   * - ``sdc/aisrx_capture.sdc``
     - 8,467
     - ``20c39c31e8bea2e3494d60a62915c7e9c36db4537dd1a994be53019d2b785576``
   * - ``lib/engine_slow_1p08V_125C.lib``
     - 708,127
     - ``a96dada287afa210e333528ccbc56b74821b6b82fcee15b9507cd7fa0f4ded1c``
   * - ``lib/engine_typ_1p20V_25C.lib``
     - 707,977
     - ``b6f9b82af967eb97697a86d6b6ce630ed4ca13c2c059ad4742105200537424ca``
   * - ``lib/engine_fast_1p32V_m40C.lib``
     - 706,850
     - ``a037c8b90226aaccf8535844643918a08318ec320987e5353cc0694d4d3079c8``
   * - ``lef/engine.lef``
     - 92,376
     - ``d5a51c199660ada116fb15dd37ec61591e05fb99201d7edc524b64126ab7bd63``
   * - ``lib/aisrx_slow_1p08V_125C.lib``
     - 204,908
     - ``caaec0181327833e0538be69234f631fcf2533328d02abcc255fd71c988bbf2b``
   * - ``lib/aisrx_typ_1p20V_25C.lib``
     - 204,350
     - ``0a905ba1943c33d737665b053b3926a4af60c82065f0da0d01fe29bae9d23eb6``
   * - ``lib/aisrx_fast_1p32V_m40C.lib``
     - 204,319
     - ``e15ec32c5248908631bc876368812c342e0975d42ace48be1249a29b47440cd4``
   * - ``lef/aisrx.lef``
     - 28,987
     - ``86db8da32ef28eb1a16153e125ee11e2112ecbc825c64d7a9a7342eb72730c8b``

Releasing again
---------------

The released design builds from its own checkout with the installed tools:
``make signoff`` rebuilds both levels, the hand-off set and the sign-off
runs (about two and a half hours on 4 to 6 threads, most of it the kit's
antenna deck on the chip's GDS), and ``make handoff`` writes the set again.

Rebuilding a release
--------------------

A metal-only ECO starts from the release's layout as make rebuilds it,
since routed databases and GDS are not committed. ``make release-check
RELEASE=name`` clones the repository at the layout commit of
``releases/name.json`` into ``build/release-name/checkout``, builds both
levels there (``make gds-engine``, then ``make gds-aisrx finish-gds``) and
prints one PASS or FAIL line for the final DEF and GDS of each level. A file
passes on its SHA-256, or on its SHA-256 without the time stamp that the
record names. A file that the record cannot hold the rebuild to fails.
``make release-record RELEASE=name`` writes the record from the hand-off
manifest in ``build/handoff``, so a release is recorded right after its
``make signoff``.

Release 1.0 cannot pass this check. Its manifest has no DEF, and its GDS
carry the time of writing and list their fill in the order in which the
fill tiles finished, which changes from run to run. Its record gives the
SHA-256 of the manifest above and, for each SPEF, the SHA-256 without the
``*DATE`` line from a rebuild that matched the release's file byte for byte
once that line was set back. The rebuild (run rebuild-1.0) gave the
release's netlists, SDC, Liberty and LEF views unchanged, its SPEF unchanged
but for the date, and GDS of the same sizes. Fill is now written in tile
order and without time stamps, so later releases can be rebuilt exactly.
