Releases
========

AISRX is released by commit. Each release names the commit that holds its
records and the commit from which its layout is built, and
``releases/NAME.json`` holds its hand-off manifest for ``make
release-check``.

Release 1.5
-----------

Release 1.5 of AISRX is recorded in ``releases/1.5.json``, and its layout is
built from commit c365eb9. Both levels were laid out in a build folder begun
empty at commit 01b8953 and laid out again at c365eb9, whose only layout
change is the chip ECO's capacitance margin (the engine came out byte for
byte the same), then signed off and handed over from there (run rel-6).
``make release-check RELEASE=1.5`` cloned the record's commit 0c9290f, whose
layout inputs are those of c365eb9, built both levels there and matched all
four layout files byte for byte (run rebuild-1.5). Commits after c365eb9
up to 71ae0a7 change records, documents and checks that no layout step
reads; commit e41bbc2 redraws the chip's core ring (below).

Known issues
~~~~~~~~~~~~

``aisrx:drc:rule/TM2.bR``: release 1.5's chip GDS breaks the kit's
recommended TopMetal2 space beside a line wider than 5 um over a run of more
than 50 um (5.0 um) twice, at (1391.04, 342.38) and (1391.04, 2439.70) um,
where the core ring's two 15 um TopMetal2 conductors stand 3 um apart. The
sign-off's run of the kit's deck does not report it (runs drc-full-15 and
drc-tm2-15); the project's own deck does (run tm2-15,
``runs/drc_full_deck.rst``). Commit e41bbc2 sets the conductors 5 um apart;
its layout (run rel-7, ``runs/signoff_ring.rst``) passes both levels'
sign-off and the own deck, and is not a recorded release.

Release 1.5's specification stated its offset limit of 900 Hz at 16 dB for
every symbol timing. It holds over random timing only. The specification's
Data flow now gives the limits at every timing (runs offset-1 and offset-2,
``runs/offset_timing.rst``). The design is unchanged.

What changed from 1.4, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - The estimate pass takes the frequency from one sum of angle
       differences four bits apart over the training sequence, and sums
       each half of the burst apart for timing and phase
     - sums over the payload carry a bias that repeats with the data; clean
       bursts of repeated 0, 0, 1 payloads decoded less than half the time
     - ``runs/frequency_estimate.rst``
   * - The engine's outline is square again (668.64 x 669.06 um)
     - the estimate is back to release 1.2's size, 1,950 registers
     - ``runs/frequency_estimate.rst``
   * - Each level's core clock tree is built from 4x, 8x and 16x buffers
     - the tree builder drove the engine's top branches through a 1x
       buffer at 0.36 ns of slew and padded the chip's tree with 1x and 2x
       stages
     - ``runs/clock_structure.rst``
   * - The chip ECO repairs capacitance with a 5% margin
     - the sign-off read one net 1% above its limit
     - ``runs/signoff_1_5.rst``
   * - The engine bench holds each job to the interface's 289-cycle gap
       between the two ring reads
     - a mutant that ended the timing pass's drain early survived
     - ``runs/bench_mutants.rst``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - rebuild and sign-off
     - from an empty build folder at commit 01b8953: ``make gds-engine``,
       ``make gds-aisrx finish-gds``, ``make handoff`` and ``make
       handoff-views`` (committed as 808d092), then ``signoff run ...
       --record`` at both levels; the chip failed electrical on one net, so
       the chip was laid out again at c365eb9 with the ECO's capacitance
       margin, its views committed as 30ec12f, and its sign-off run again
       (run rel-6, ``runs/signoff_1_5.rst``), then the project's own
       scripts
     - engine SIGNOFF PASS (30 checks), chip SIGNOFF PASS (32 checks); the
       project's own scripts all pass but ``make clock-skew``
   * - hand-off set
     - ``make handoff-manifest HANDOFF_RUN=rel-6``
     - 28 files, both verdicts PASS, in ``releases/1.5.json`` (below)
   * - release record and rebuild
     - ``make release-record RELEASE=1.5``, ``make release-check
       RELEASE=1.5``
     - ``RELEASE CHECK PASS 1.5: 4 of 4 layout files match`` (run
       rebuild-1.5); its twin, with one engine cell moved, fails on both
       engine files; ``signoff run --release`` was not run
   * - the kit's whole DRC deck, extra rules included
     - ``signoff run signoff/aisrx_drc.toml --only drc -j 4`` and the same
       with ``signoff/engine_drc.toml`` (runs drc-full-15 and
       drc-engine-15)
     - PASS at both levels: 863 rules and density on the chip, with the
       engines as signed-off blocks, 862 rules on the engine
   * - CI
     - ``scripts/ci_checks.py --cores 5`` on clean clones of 853b0c0 (run
       ci-12) and of 2ed455b, with the records (run ci-13)
     - 40 jobs passed in 30 min 16 s and in 29 min 9 s

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
     - Release 1.4 (chip, engine)
   * - setup slack, worst mode and corner
     - +0.354 ns
     - +0.337 ns
     - +0.248, +0.612 ns
   * - hold slack
     - +0.101 ns
     - +0.098 ns
     - +0.102, +0.101 ns
   * - mutants caught (all, control)
     - 90.0%, 85.0%
     - 86.7%, 85.0%
     - 93.3%, 80.0% and 86.7%, 80.0%
   * - sign-off power of the busiest window at typ
     - 36.29 mW with the engines' views
     - 9.46 mW
     - 41.19, 12.05 mW
   * - cells after synthesis
     - 24,667
     - 16,284
     - 24,667 and 18,296

The project's own scripts on the same layout: floorplan (utilization 55.9%
against 56%, every other target met), pad list, spare check and its twin,
scan shift through all eight chains, BIST over SPI through all 11 macros,
unknown outputs after reset, the repair check and its twin, flat timing in
all four modes (setup +0.360 ns, hold +0.101 ns) and its twin, the scan
enable's timing and its twin, the engine port report, the summed IR drop
(0.31% on VDD at 1.25 times full load), the power ratios (idle 3.7% and
partial load 31.8% of 28.78 mW at typ) and the kit's antenna deck with the
strict diode rule (0 markers on the engine's and the chip's GDS) all pass.
``make clock-skew`` fails on the chip's insertion (3.489 ns against 3.2)
and the engines' (1.550 and 1.511 ns against 1.4); every other clock target
is met, the skew over every clk register with the engines' among them
(0.479 ns against 0.60).

Manifest
~~~~~~~~

Record ``releases/1.5.json``: release 1.5, run ``rel-6``, commit ``0c9290f9d326acd1539c19fb2accca80b4d698ba``, tree clean: yes; sign-off verdicts: chip PASS, engine PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``def/engine.def``
     - 20,007,974
     - ``10f95bf084e5218435568d8c81795266308784443ec17724d99e8d3c69acd22d``
   * - ``gds/engine.gds``
     - 23,919,996
     - ``ea9de53d9dd0095deb2b878303d125f95faefc9e976d7948bfdc010bd9582f41``
   * - ``netlist/engine.v``
     - 2,153,579
     - ``0ea8d231f3b9dfba582cc548e633aa99f5cc39d65226d05bc954999afc1c56a2``
   * - ``spef/engine_slow_1p08V_125C.spef``
     - 17,714,235
     - ``b0a240d96b175fa4b9caf6b806fa2b45e4dfa17c68c82ab2fa32dce24d693744``; without the ``*DATE line``: ``b63f3186e26e7012cac4cdc2f2c409ce0ce711150293a420df04cf3d3a679b6e``
   * - ``spef/engine_typ_1p20V_25C.spef``
     - 17,714,232
     - ``dfa19ac7fd5427679b01c9ace9079b9a6392d05ad0c67c5c9fedda3a5c9a9bc3``; without the ``*DATE line``: ``82c3fa699817ae48f07b93dad7885c996139cff140ce1dfb60d16275f5460dc1``
   * - ``spef/engine_fast_1p32V_m40C.spef``
     - 17,714,235
     - ``79e78dfdd9d91e5aebac70068eb66a8142926678f75f81019b40f9aeb991f426``; without the ``*DATE line``: ``a67e62ac6efa755da550ebac039826c9e7068e944e029554f471cd2bc0c9ce1e``
   * - ``sdc/engine_func.sdc``
     - 2,488
     - ``12808c91e28248c424fe4a2da01507d4c6e19caedb12eadf9b001c10aa421077``
   * - ``sdc/engine_shift.sdc``
     - 2,619
     - ``4369b215215d1d8d9a1e595895051bb60d61fd22f515c1fb526a48c362339115``
   * - ``sdc/engine_bist.sdc``
     - 2,695
     - ``962b8f47f37dcd96f852e1e9db0a4f9f1730ea1112b14681f99f37e41faf2134``
   * - ``sdc/engine_capture.sdc``
     - 2,488
     - ``cff2be74c464ab4c9b3ae2dd5e3b27f5c17b63c8042b31346073dfa1afd73491``
   * - ``def/aisrx.def``
     - 76,479,564
     - ``1fa832ab3826a501ae5e08926bb4f6ad3e4fbf5bb2f7f0cd771ac1f6f0fc4ee9``
   * - ``gds/aisrx.gds``
     - 152,404,712
     - ``d901ba71efe3c0bcd85797100f8c9a13e893ef2b1acb6cf2de2adc77f69052a2``
   * - ``netlist/aisrx.v``
     - 5,471,326
     - ``68122edc28985c803e4eb151e02867eeaa3947bf8ec1219c29c5aa8535245163``
   * - ``spef/aisrx_slow_1p08V_125C.spef``
     - 49,152,662
     - ``df06a87a821499c966d607c14614b94466f95b076b4b2429c9c4e1b7269376c8``; without the ``*DATE line``: ``7f1dbd25718698b293d12a8da9e7240a7c869d5c12c0a9cfaaef4512cde55528``
   * - ``spef/aisrx_typ_1p20V_25C.spef``
     - 49,152,659
     - ``f422c1938f910be52238dfa081c3751e8e372cff06243467a81dfadb861a553f``; without the ``*DATE line``: ``884d9e90dd3dca17a6614dff2d132cd16f77f499a1a26db464ef9c68daa2620f``
   * - ``spef/aisrx_fast_1p32V_m40C.spef``
     - 49,152,662
     - ``44b4b0243aed7ed5b5b62a1629382e4041652e779eca3b8eb070d68770dd7fc2``; without the ``*DATE line``: ``257760a3f63652848d5d0a520b7c11f5b66da5b2d93229eadd2230067222e0bc``
   * - ``sdc/aisrx_func.sdc``
     - 10,186
     - ``cd6cc69a353ce10ccf36074b4499907d81275b781cf88c15303ff6cebe831b58``
   * - ``sdc/aisrx_shift.sdc``
     - 10,338
     - ``5589d180e480dc405c94228cd34ab393cb89618f8d4d87eb4fe32ff695a11737``
   * - ``sdc/aisrx_bist.sdc``
     - 10,439
     - ``d0e463c112d8c47ca40b90b324a83c364d65dbe19ecaa1d4787d898f3a3d75b2``
   * - ``sdc/aisrx_capture.sdc``
     - 10,189
     - ``3894d08588b830dbca441dc86ea282bc1ea2d0769762d464c5863aabab475dd4``
   * - ``lib/engine_slow_1p08V_125C.lib``
     - 701,689
     - ``70b4d5ee18dae21ef14ff607288cdfb3ea202c5657fc847ff205801c4596b1de``
   * - ``lib/engine_typ_1p20V_25C.lib``
     - 706,259
     - ``300271599db8c4820df4fb4c63104fb1cc82b6c57fa0fffcf19cccfa541ec299``
   * - ``lib/engine_fast_1p32V_m40C.lib``
     - 701,579
     - ``173f63f0bb69668aa9e76ea95944e8433928811517d91ecf8f188c4dafcb06bc``
   * - ``lef/engine.lef``
     - 92,062
     - ``f6a0d5c6578c64aaf1393ac27f36e463e3051b492a0e8f2ccd169609fc727b19``
   * - ``lib/aisrx_slow_1p08V_125C.lib``
     - 205,040
     - ``7a4868ae12aa69130624b7d904fbe9339ed9c87cb1c224464c6212a2cc4b2f3b``
   * - ``lib/aisrx_typ_1p20V_25C.lib``
     - 204,395
     - ``99ee4d209dc1d6431e0edc8f679aee2a92f32c7427b72f4ca6aab8759be2de2c``
   * - ``lib/aisrx_fast_1p32V_m40C.lib``
     - 204,471
     - ``30a7d9ce79a6d57dbd649192a4d4770581020415d02c736de77eaefb0d7dbe04``
   * - ``lef/aisrx.lef``
     - 28,987
     - ``86db8da32ef28eb1a16153e125ee11e2112ecbc825c64d7a9a7342eb72730c8b``

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - chip clock insertion
     - 3.489 ns against 3.2 (release 1.2: 3.637)
     - The core tree is balanced on the engines' branch, which the engine's
       own tree moves later.
   * - engine clock insertion
     - 1.550 and 1.511 ns against 1.4 (release 1.2: 1.585 and 1.574)
     - The spare groups spread the engine's registers; the skew bound
       balances its early registers onto its latest.
   * - antenna check of the nets into the output pads
     - not judged by the sign-off
     - The kit's pad abstracts carry no antenna areas ('tool:' row
       ``antenna_pads``).
   * - noise performance below the specification's corners
     - 11% of random bursts lost at 10 dB and 900 Hz, 43% at 8 dB and 300
       Hz (release 1.4: 2.5% and 25%)
     - The estimate reads the training sequence alone; at the
       specification's corners the worst class loses 3%
       (``runs/frequency_estimate.rst``, run estimate-2).
   * - surviving mutants
     - listed in ``runs/bench_mutants.rst`` (run mutants-15)
     - not yet met with new tests

Release 1.4
-----------

Release 1.4 of AISRX is recorded in ``releases/1.4.json``, and its layout
is built from commit 03c1f76. Both levels were laid out again from the RTL in a build
folder emptied at commit 602f725, whose layout inputs are those of 03c1f76
(03c1f76 adds the hand-off views that this build wrote), signed off and
handed over from there (run rel-5). ``make release-check RELEASE=1.4``
rebuilt the four layout files byte for byte from commit 7001979, whose
layout inputs equal those of the record's commit d6049a6 (run
rebuild-1.4). Commits after 03c1f76 change records, documents and checks that
no layout step reads. The RTL carries release 1.3's change itself (MESSAGE held while
a record waits).

What changed from 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - The estimate pass keeps a sum for the even and the odd samples at
       lags of 1, 2, 4, 16 and 32 bits, and each step doubles the angle of
       the stronger phase's sum; a weak one-bit sum gives way to the two-bit
       one
     - the coarse step assumed that one sum over both phases points half a
       turn from the frequency whatever the data; clean bursts of payloads
       with few ones, and one 56-bit payload, failed their CRC
     - ``runs/frequency_estimate.rst``, ``runs/receiver_defects.rst``
   * - The trellis pass reads 256 words from the start word, past the end
       of the slot, and the frame unit holds the end flag to the slot's
       last bit, 216 symbols after the start flag found; a job waits for all
       256 words
     - the pass read 248 words from the start word, which lies 2 to 3 words
       ahead of the training sequence, so messages ending on the slot's
       last bit were lost
     - ``runs/receiver_defects.rst``
   * - Each engine marks the job it holds, or takes, as the BIST starts as
       cut, and a cut job offers no record word; the FIFO no longer drops
       the granted engine's record itself
     - an engine past its CRC check but without the FIFO's grant wrote a
       record of stale payload words after the BIST
     - ``runs/receiver_defects_bist.rst``
   * - Mode ``shift`` leaves ``scan_en`` free at both levels, with the
       tester's 16 and 0 ns at the pin; the flow gives the falling-edge
       flops' scan enable 4 ns, and the final repair also works in mode
       ``shift``
     - ``scan_en`` was held by case analysis in every signed-off mode, so
       its budget was never timed; release 1.2's layout misses it by 4.157
       ns at slow
     - ``runs/scan_enable.rst``, ``runs/exceptions.rst``
   * - MESSAGE is held while FIFO_LEVEL is not zero
     - release 1.3's change, now in the RTL
     - ``runs/eco_tests.rst``
   * - The partial-load window ends with the decoding engine's last record
       word in the FIFO macro, held to a check that the engine is busy in
       its last cycles
     - release 1.3's window ran 2,987 idle cycles past the decoding
     - ``runs/partial_window.rst``
   * - The engine's outline is 1.1 times as tall as wide (669.6 x 737.1 um)
     - the larger estimate made the square outline 702 um wide, which left
       232 um between the engines against the 250 um that the chip's
       floorplan keeps
     - the specification's floorplan

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - rebuild and sign-off
     - from an empty build folder at commit 602f725: ``make gds-engine``,
       ``make gds-aisrx finish-gds``, ``make handoff`` and ``make
       handoff-views`` (committed as 03c1f76), then ``signoff run ...
       --record`` at both levels and the project's own scripts (run rel-5)
     - engine SIGNOFF PASS (30 checks), chip SIGNOFF PASS (32 checks); the
       project's own scripts all pass but ``make clock-skew``, the
       floorplan check with utilization open
   * - hand-off set
     - ``make handoff-manifest HANDOFF_RUN=rel-5``
     - 28 files, both verdicts PASS, in ``releases/1.4.json`` (below)
   * - release record and rebuild
     - ``make release-record RELEASE=1.4``, ``make release-check
       RELEASE=1.4``
     - ``RELEASE CHECK PASS 1.4: 4 of 4 layout files match`` (run
       rebuild-1.4, on a record of commit 7001979 with the same layout
       files); ``signoff run --release`` was not run
   * - CI
     - ``scripts/ci_checks.py --cores 5`` on a clean clone of 602f725 (run
       ci-11)
     - 41 jobs passed in 31 min 3 s

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
     - Release 1.2 (chip, engine)
   * - setup slack, worst mode and corner
     - +0.248 ns
     - +0.612 ns
     - +0.299, +0.588 ns
   * - hold slack
     - +0.102 ns
     - +0.101 ns
     - +0.100, +0.102 ns
   * - mutants caught (all, control)
     - 93.3%, 80.0%
     - 86.7%, 80.0%
     - 90.0% and 93.3% (all)
   * - sign-off power of the busiest window at typ
     - 41.19 mW with the engines' views
     - 12.05 mW
     - 37.41, 10.13 mW
   * - cells after synthesis
     - 24,667
     - 18,296
     - 24,869 and 16,336

The project's own scripts on the same layout: floorplan (utilization 57.4%
against 56%, listed in ``signoff/pending``, every other target met), pad
list, spare check and its twin, scan shift through all eight chains, BIST
over SPI through all 11 macros, unknown outputs after reset, the repair check
and its twin, flat timing in all four modes (setup +0.247 ns, hold +0.100
ns) and its twin, the scan enable's timing and its twin, the engine port
report, the power ratios (idle 3.2% and partial load 33.8% of 30.98 mW at
typ) and the kit's antenna deck with the strict diode rule (0 markers on the engine's and the chip's GDS) all pass. ``make clock-skew`` fails on the chip's insertion (3.938 ns
against 3.2), the skew over every clk register with the engines' (0.754 ns
against 0.60), and the engines' insertion (1.621 and 1.606 ns against 1.4)
and clock cells (457 against 450).

Manifest
~~~~~~~~

Record ``releases/1.4.json``: release 1.4, run ``rel-5``, commit ``d6049a60c9b7b0ba8fd1a65613af974fd33091d2``, tree clean: no; sign-off verdicts: chip PASS, engine PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``def/engine.def``
     - 22,660,732
     - ``05cbb7dd986ebecf646c3f3ed62692840ef3176ccae13b5bf835b6d01fe74a55``
   * - ``gds/engine.gds``
     - 26,859,878
     - ``835bd8b9dd5b10cb5d526b2f0f08e4698b166751845d2cd60d321eba4a8f7d51``
   * - ``netlist/engine.v``
     - 2,451,172
     - ``1e7f1ac180d008195fb1ad321a331fb46d6b3d1c3b0b74e76db1128988605896``
   * - ``spef/engine_slow_1p08V_125C.spef``
     - 20,129,279
     - ``fd58a2a449a375fb2860896447ab6e26eb12b364b727e4e8d83784adb506b663``; without the ``*DATE line``: ``a51848207a331921b46d110bc468268276a0c617d0e27653cdd4afebfb42727b``
   * - ``spef/engine_typ_1p20V_25C.spef``
     - 20,129,276
     - ``e8cd975715a5bccaacd60d7f127f7e2a5cfddcf7784b124b6da4d14ed57eccef``; without the ``*DATE line``: ``e441fa94c98091579dc07fc857275c13a50713d58e4d8ee3eb6098b782784ce9``
   * - ``spef/engine_fast_1p32V_m40C.spef``
     - 20,129,279
     - ``2a2854c4231c4269915d4760378f3641ff0ad1b0e1c81be6f65af59555b55735``; without the ``*DATE line``: ``915594ff775084cb6a5ef4a37ec8e2eff84a03a6749b123e39bc80be2b2318ec``
   * - ``sdc/engine_func.sdc``
     - 2,488
     - ``12808c91e28248c424fe4a2da01507d4c6e19caedb12eadf9b001c10aa421077``
   * - ``sdc/engine_shift.sdc``
     - 2,619
     - ``4369b215215d1d8d9a1e595895051bb60d61fd22f515c1fb526a48c362339115``
   * - ``sdc/engine_bist.sdc``
     - 2,695
     - ``962b8f47f37dcd96f852e1e9db0a4f9f1730ea1112b14681f99f37e41faf2134``
   * - ``sdc/engine_capture.sdc``
     - 2,488
     - ``cff2be74c464ab4c9b3ae2dd5e3b27f5c17b63c8042b31346073dfa1afd73491``
   * - ``def/aisrx.def``
     - 74,359,690
     - ``fb041a4db3d18a7824cb08c4f1e49b7963c5a3ecabe7ea1c6f5b1162eb4b491d``
   * - ``gds/aisrx.gds``
     - 153,368,982
     - ``087d5a03ffcfb4be67394020a961dbc25fdb38dbab6f5de27e753d2570897e9c``
   * - ``netlist/aisrx.v``
     - 5,448,842
     - ``46589350a87d5a9dabe2f0c5500c87d818e4422031794b5b41b08d6901277b6d``
   * - ``spef/aisrx_slow_1p08V_125C.spef``
     - 48,715,535
     - ``bebeb4eb0f10d64d3e88f3812fda4a609b7061f1c43f4013cf3272b70fec24a2``; without the ``*DATE line``: ``359ee0be249970acf0ee4c7b808d2fc5632dca4e2774540870d75c0f210d0ef9``
   * - ``spef/aisrx_typ_1p20V_25C.spef``
     - 48,715,532
     - ``282e24bf71e3b140dd4377b2b30fd92298180009d5a5343c5ebe315e989b57c0``; without the ``*DATE line``: ``1a763519a3f3a56059d6f6e76e21fb39863079549c2dd95ec9b916eb40177835``
   * - ``spef/aisrx_fast_1p32V_m40C.spef``
     - 48,715,535
     - ``aefcf3a7db82af031aa89cd62c10ba89fa85085f416b07ad9ac73fc740c9dfa2``; without the ``*DATE line``: ``5b073322ec15e67a0e4acea8215be33c469609dcab256b5c24d2c2529132a2f1``
   * - ``sdc/aisrx_func.sdc``
     - 10,186
     - ``cd6cc69a353ce10ccf36074b4499907d81275b781cf88c15303ff6cebe831b58``
   * - ``sdc/aisrx_shift.sdc``
     - 10,338
     - ``5589d180e480dc405c94228cd34ab393cb89618f8d4d87eb4fe32ff695a11737``
   * - ``sdc/aisrx_bist.sdc``
     - 10,439
     - ``d0e463c112d8c47ca40b90b324a83c364d65dbe19ecaa1d4787d898f3a3d75b2``
   * - ``sdc/aisrx_capture.sdc``
     - 10,189
     - ``3894d08588b830dbca441dc86ea282bc1ea2d0769762d464c5863aabab475dd4``
   * - ``lib/engine_slow_1p08V_125C.lib``
     - 709,740
     - ``470dfda9e2d93debfbfd94f3d3f8d5ebe3ca47c5f4d41bf05ca1451f948840d5``
   * - ``lib/engine_typ_1p20V_25C.lib``
     - 704,992
     - ``e15e953c9a6823f5f251e98df6505e7ece63bcb73510e64048b2ddca9d56bae1``
   * - ``lib/engine_fast_1p32V_m40C.lib``
     - 705,265
     - ``9a634d1d52529d6c7e889be89b29d046800d11795108b935b29fd26353e081c1``
   * - ``lef/engine.lef``
     - 91,490
     - ``24abad0324f805e57f053344894eef1e8b8eb3ea0abef8bcae3bdd5af1779a8d``
   * - ``lib/aisrx_slow_1p08V_125C.lib``
     - 204,887
     - ``2a5fc0012c8a862510a6485b87693033065449afaca9d9a6e502f2cd2224f55c``
   * - ``lib/aisrx_typ_1p20V_25C.lib``
     - 204,454
     - ``9e48c0cc2a08b002d72cedd74b02bd819991aaec7bf6f8cd87b6980f30556d3c``
   * - ``lib/aisrx_fast_1p32V_m40C.lib``
     - 204,434
     - ``f90c89305b8887f1153c356bebba1b792deeecb335e4bc1924528352dfc07c44``
   * - ``lef/aisrx.lef``
     - 28,987
     - ``86db8da32ef28eb1a16153e125ee11e2112ecbc825c64d7a9a7342eb72730c8b``

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - utilization
     - 57.4% against 56%
     - The payload-independent estimate adds about 28,000 um2 of cells to
       each engine, and the core stays as fixed at RTL freeze.
   * - chip clock insertion and skew over every register
     - 3.938 ns against 3.2, 0.754 ns against 0.60
     - The core tree is balanced on the engines' branch, which the engine's
       longer tree moves later.
   * - engine clock insertion and clock cells
     - 1.621 and 1.606 ns against 1.4; 457 cells against 450
     - The engine has 250 more registers, spread by the spare groups.
   * - antenna check of the nets into the output pads
     - not judged by the sign-off
     - The kit's pad abstracts carry no antenna areas ('tool:' row
       ``antenna_pads``).
   * - the kit's whole DRC deck at the chip level
     - not run on release 1.4's GDS
     - Its last two runs, on 1.2 and 1.3, failed only on the kit's
       memory's off-grid pins inside the engines (``runs/drc_full_deck.rst``).
   * - frequency estimate on payloads with 10 to 30% ones
     - 1% of bursts lost at 16 dB and 900 Hz, 3% at 12 dB and 900 Hz
     - Near a quarter bit of timing their one-bit sums are weak, and above
       600 Hz the fallback cannot serve (``runs/frequency_estimate.rst``).
   * - surviving mutants
     - listed in ``runs/bench_mutants.rst`` (run mutants-14)
     - not yet met with new tests

Release 1.3 (not released)
--------------------------

Release 1.3 was a metal-only ECO of release 1.2: MESSAGE (IRQ_STATUS bit 0)
is held while FIFO_LEVEL is not zero, so a clearing write that meets a late
commit no longer drops ``irq`` with a record waiting (the interface's
IRQ_STATUS and the integration notes' Reading messages). It has not been
released: release 1.4 lays out the engine and the chip again with the same
change in the RTL. Its scripts and patches stay in ``eco/``, ``flow/eco``,
``tools/eco`` and ``eco/eco.mk`` and run at commit 495f2ac. The figures
below come from the working build of commit 4651e96 and earlier (runs eco-2,
eco-so-1), and the whole DRC deck from run drc-eco-1.

- Change: ``eco/rtl.patch``; tests ``eco/tests.patch`` (``runs/eco_tests.rst``).
- Spares used: ``spare_spi_nand0`` and ``spare_spi_inv0`` of group ``spi``,
  174.5 um from MESSAGE's register; 25 of the group's cells and every other
  group stay free (``make eco-spare-check``).
- Frozen figures: 0 cells added, removed, moved or resized, 7 nets
  rerouted (goal 8 at most). Changed masks from ``make gds-compare``:
  Metal2, Via1, Via2, Metal3; every base layer, Metal4, Via3 and above
  unchanged.
- Timing before and after (sign-off, worst of all modes): setup +0.299 ns,
  hold +0.100 ns in both; flat +0.297 / +0.100 ns in both. At MESSAGE's
  register, setup at slow +5.832 ns in 1.2 and +5.078 ns in 1.3, hold at
  fast +0.222 and +0.223 ns; at ``irq``'s, +4.420 / +4.430 and +0.322 /
  +0.322 ns (``runs/eco_layout.rst``).
- Sign-off of the ECO (``signoff/aisrx_eco.toml``, run eco-so-1):
  SIGNOFF PASS aisrx-eco, 33 passed; not applicable: record. Mutants 93.3%
  (control 85%), coverage passed, gate simulation 24 of 24.
- Own checks on the ECO: floorplan, pad list, spare check and twin, scan
  shift (8 chains), BIST over SPI, unknown outputs, repair check, flat
  timing in 4 modes, engine ports, IR sum (0.35% on VDD at 1.25 times full
  load), power ratios (idle 3.3%, partial 25.4% at typ) and antenna deck
  (0 markers) pass; ``make clock-skew`` fails on insertion as in 1.2.
- Power records of run eco-so-1: their partial-load window ran 2,987 idle
  cycles past the decoding (to 379,580 ns, where 1.2's ended at 353,654 ns),
  because it ended at the host's last drain that found a record, so its
  25.4% of full load understates the chip. Engine 0's energy over both
  windows agrees to 0.2%, so one engine decoding still draws about 9.0 mW,
  31.7% of full load. The window now ends with the decoding itself
  (``runs/partial_window.rst``).
- Open: clean-clone ``make signoff``, ``signoff run --release`` for the ECO,
  ``make handoff`` manifest and ``releases/1.3.json``, ``make release-check
  RELEASE=1.3``, the whole DRC deck on the 1.3 GDS, and the clock and
  antenna rows of ``signoff/pending``.

Release 1.2
-----------

Release 1.2 of AISRX is commit 0128864, and its
layout is built from commit 65c8395. Both levels were rebuilt from 65c8395 on a clean clone,
signed off there and handed over from there (run rel-4). The working build
of commit f858e1b (run lay-1) gave the same DEF and GDS byte for byte, and
so did ``make release-check RELEASE=1.2`` (run rebuild-1.2). Commits after
65c8395 change records, documents, bench cases and scripts that no layout
step reads. Nothing has gone to the fab, so 1.2 is a new layout, not a
metal-only change. The chip closes with the sign-off's parasitics at every
step: its sign-off, the engine's and flat timing all keep at least 0.10 ns
of setup and 0.05 ns of hold in every mode.

What changed from 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - ``job_busy`` and ``ring_req`` leave the engine from registers loaded
       with their next values, and the chip drives each engine's
       ``ring_ack`` from a register that predicts a free ring; each ring
       reads from the same registered flags. No interface cycle moves.
     - with the sign-off's parasitics, release 1.1's chip read the dispatch
       gate's enable and engine 0's ring handshake, both crossing the
       boundary with logic on both sides, at or below zero slack
     - the specification's Engine boundary, ``runs/engine_boundary.rst``,
       design review cases 30 to 39
   * - The final extraction of each level repeats the sign-off's (OpenROAD,
       the kit's rules and cut resistances), with a copy per corner at 1.12
       and 0.88 times the capacitance, read by ``-corner``
     - the router's extractor read 5.5% more capacitance, and the flow's
       SPEF had no corner factor, so the ECO read paths up to 0.44 ns off
       the sign-off
     - ``runs/parasitics_1_2.rst``
   * - One set of engine views, written right after the engine's layout from
       that extraction; the chip's layout, its sign-off, flat timing and the
       hand-off set read it, and CI places the chip against the committed
       copy
     - release 1.1 had a flow set beside a hand-off set, and the chip was
       signed off through the lighter one
     - the specification's Parasitics and views
   * - Flat timing, the clock report and the view script read the sign-off
       runs' netlists and SPEF and the sign-off's cell library, in all four
       modes, with the release's margins
     - the kit's newer cell library in those scripts read the dispatch path
       0.2 ns slower than the sign-off, which was most of release 1.1's
       -0.104 ns
     - ``runs/parasitics_1_2.rst``
   * - ``make repair-check`` and ``make engine-ports``
     - the repair stage must not read an end better than the sign-off, and
       every engine port's view must match flat timing
     - ``runs/margins_1_2.rst``
   * - The spare check takes its groups from the floorplan's grid of spots
     - a count set by hand after each layout could hide a lost group
     - ``runs/spare_cells.rst``
   * - Chip bench runs ``boundary`` and a BIST in mid-pass, engine case
       ``engine_quiet``, with their failing twins
     - the boundary change needs tests that a wrong change fails, and two
       mutants survived
     - ``runs/boundary_tests.rst``, ``runs/bench_mutants.rst``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - rebuild and sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone (run rel-4)
     - engine SIGNOFF PASS (30 checks), chip SIGNOFF PASS (32 checks); the
       project's own scripts all pass but ``make clock-skew``
   * - hand-off set
     - ``make handoff``, with ``make handoff-manifest HANDOFF_RUN=rel-4``
       once the sign-off runs had passed
     - 28 files with the manifest below
   * - release bars, engine
     - ``signoff run signoff/engine.toml --release``
     - SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt,
       levels
   * - release bars, chip
     - ``signoff run signoff/aisrx.toml --release``
     - SIGNOFF PASS aisrx: 33 passed; not applicable: frozen
   * - release record and rebuild
     - ``make release-check RELEASE=1.2`` and its twin
     - ``RELEASE CHECK PASS 1.2: 4 of 4 layout files match`` (run
       rebuild-1.2); the twin failed on both engine files
   * - the kit's whole DRC deck on the chip
     - ``signoff run signoff/aisrx_drc.toml --only drc -j 4`` (run
       drc-full-2), started on the GDS of run lay-1, which equals rel-4's
     - not ended at the release (4 h 2 min in): density, the main rules and
       every extra rule but the 179 front-end ones finished; markers so
       far only inside the kit's memory (512 off-grid) and where the bond
       pads meet their I/O cells (843), no verdict yet
       (``runs/drc_full_deck.rst``)

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
     - Release 1.1 (chip, engine)
   * - setup slack, worst mode and corner
     - +0.299 ns
     - +0.588 ns
     - +0.124, +1.243 ns
   * - hold slack
     - +0.100 ns
     - +0.102 ns
     - +0.079, +0.099 ns
   * - flat timing of both levels with the sign-off's parasitics, every
       mode (``make flat-timing``)
     - setup +0.297 ns, hold +0.100 ns
     -
     - +0.123, +0.067 ns from the flow's extraction
   * - DRC (main rules, density, fill), LVS, antenna
     - pass
     - pass, with the extra rules in ``make signoff``
     - pass
   * - static IR drop at the busiest 1,000 cycles
     - 0.28% VDD
     - 0.03%
     - 0.28%, 0.02%
   * - sign-off power of that window at typ
     - 37.41 mW with the engines' views
     - 10.13 mW
     - 37.31, 10.14 mW
   * - mutants caught (all)
     - 27 of 30 (28 with the bench of run tests-6)
     - 28 of 30 (29 with the bench of run tests-6)
     - 27, 28
   * - line and branch coverage
     - 97.6%, 95.7%
     - 96.1%, 92.6%
     - 97.6%, 95.6%; 96.0%, 92.5%
   * - placed cells, cell area (spares included)
     - 37,226, 667,841 um2
     - 18,633, 283,527 um2
     - 36,831 and 663,343 um2; 18,626 and 283,400 um2
   * - spare groups, cells, share of cell area
     - 27, 596, 1.35%
     - 20, 440, 2.37%
     - 31, 684, 1.56%; 19, 418, 2.25%

The project's own scripts on the same layout: floorplan (utilization
55.9%, spares not counted), pad list, spare check (every spot of the grid
holds a group or has its reason) and its twin, scan shift through all eight
chains, BIST over SPI through all 11 macros, unknown outputs after reset,
the repair check and its twin, flat timing in all four modes with the
release's margins and its twin, the engine port report, the summed IR drop
(0.35% on VDD and 0.23% on VSS at 1.25 times full load), the power ratios (idle 3.3% and partial load 31.7% of 28.49 mW at typ,
3.5% and 31.7% at slow) all pass, and the kit's antenna deck passes on the
engine's GDS (0 markers). On the chip's GDS the deck had not finished at the
release (it had reached Metal4 after 50 minutes), so that part of ``make
antenna-check`` is not checked for 1.2. ``make clock-skew`` fails on insertion delay
alone (chip 3.637 ns against 3.2, engine 1.585 and 1.574 ns against 1.4).

The power records of the three workloads in ``runs/`` at this release were
release 1.1's (run rel-3), because ``make power-breakdown`` stopped on the
1.2 netlist. Release 1.3's records replace them.

The engine's setup slack is 0.655 ns smaller than in release 1.1, on the
same end (``ring_data[2]`` into the second CORDIC's first stage): synthesis
mapped the path into more cells and hold repair put a delay cell on the
input. ``runs/margins_1_2.rst`` gives the paths, the ports' slack through
the view and flat, and the clock insertion measured again.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - chip clock insertion at slow (``make clock-skew``)
     - 3.637 ns against 3.2 ns
     - The tree builder balances the core tree on the engines' branch,
       which the engine's own longer tree moves later.
   * - engine clock insertion at slow
     - 1.585 and 1.574 ns against 1.4 ns
     - The spares spread the engine's registers; the tree meets its skew
       bound at the cost of insertion.
   * - antenna check of the nets into the output pads
     - not judged by the sign-off
     - The kit's pad abstracts carry no antenna areas ('tool:' row
       ``antenna_pads``, tried again on rel-4). ``make antenna-check``
       passes on the engine's GDS; on the chip's it had not finished at
       the release.
   * - the kit's extra DRC rules at the chip level
     - run drc-full-2 on the 1.2 GDS had no verdict at the release; the
       179 extra front-end rules were still running
     - The main configuration leaves them out, as a release run does
       above 10,000 cells.
   * - spare distance aims
     - chip 442.8 um against 200 um, engine 126.3 um against 120 um; the
       engine's spares take 2.37% against about 2%
     - The cover stops before the last scattered bins and the logic in
       blocked channels (``runs/spare_cells.rst``).

Hand-off set
~~~~~~~~~~~~

The set is ``build/handoff/`` of run rel-4. Its engine Liberty views and LEF
are the views written right after the engine's layout, which the chip's
layout and sign-off read too; everything else is made as in release 1.1.

.. The table below is generated by ``python3 scripts/release_table.py releases/1.2.json``.

Record ``releases/1.2.json``: release 1.2, run ``rel-4``, commit ``65c839593abc36506189678a0efb5b49c0ce026a``, tree clean: no; sign-off verdicts: chip PASS, engine PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``def/engine.def``
     - 20,096,000
     - ``b1f3f88082d9d1ffc06de936ead5c34292763456b18bf614df9cde3a47b8a8a9``
   * - ``gds/engine.gds``
     - 23,969,918
     - ``c7b5f5e510396416cfc036f729d31995a53fa33f12270ea5eb7bc3baeee5b891``
   * - ``netlist/engine.v``
     - 2,159,150
     - ``c09292f4bd2c7738703e3fa3f1bbf8934679ae284a4f09cd7610bb0cda4b2b61``
   * - ``spef/engine_slow_1p08V_125C.spef``
     - 17,699,438
     - ``bcd2422b4e154269e3ae6e045f685540937b0fc773f5492d42e4c4ba4836bee7``; without the ``*DATE line``: ``999b81b6dcd26d9dd8f58b1a14eb0bb8042538c318236d0ae6c0403b56f0744c``
   * - ``spef/engine_typ_1p20V_25C.spef``
     - 17,699,435
     - ``781a70a4da453f3298813bf9e6e65a73fcd425a7fafdc56744b2f73580ffc4fa``; without the ``*DATE line``: ``2d1d93bdbe63222ec00de304e74c3d003e42725e98a8e93b97c26663b967f2f9``
   * - ``spef/engine_fast_1p32V_m40C.spef``
     - 17,699,438
     - ``aa8f8c10538980f660821515ff5abf0967292d9a839342a41d794b790c139754``; without the ``*DATE line``: ``2a65dcba52562b32df4da106c3c740b563c3c9fcfee1c075f8550dfe8481f399``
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
   * - ``def/aisrx.def``
     - 76,265,578
     - ``f671cad6ffb91a76f37a1b82412d3ac446d41589fad818ba431c7e822ad50724``
   * - ``gds/aisrx.gds``
     - 152,105,090
     - ``ab8c68a523f51fbb46c02d1ab7185c294fb929ebe3e99bb9d856e66eec5cc62a``
   * - ``netlist/aisrx.v``
     - 5,437,359
     - ``d4f31cd29db346fc120b49696d5deb04e78a44cdd89dc7e131b88a7802e780e2``
   * - ``spef/aisrx_slow_1p08V_125C.spef``
     - 48,778,517
     - ``cb83a29a4f72a6534acb040625cc1488cb48901327620568ff0034679cb74709``; without the ``*DATE line``: ``660e55bcd0e86b55c74dbabf2362f7456167c5e8b6577454fc9a560938236d49``
   * - ``spef/aisrx_typ_1p20V_25C.spef``
     - 48,778,514
     - ``c7cb36708a7cf9e10cbd786e44225698b179f9177e345c780d31c8eeaf46a4f1``; without the ``*DATE line``: ``d02c736ea4f75b97bf7d87dd37b57c16016c60da85dcd84dee071a4a5f61d908``
   * - ``spef/aisrx_fast_1p32V_m40C.spef``
     - 48,778,517
     - ``f9eba7afd3fe83d650417676ef39209ccb021fb98a6365a565e5b67ac0967b24``; without the ``*DATE line``: ``e423e4dfe5ebbc7661dc0e61ae1dacdeb36a349ee4ae3f8e3849c693105df20e``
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
     - 707,767
     - ``dbf820e2099cf86a32c34e2dcd82bdf04b9bb4c46b28440e67cd0f219c7fd499``
   * - ``lib/engine_typ_1p20V_25C.lib``
     - 706,895
     - ``38a07192ac9a4278720895ca699f72b1e81c5a76b72a0a64ea3bca156ef21ba1``
   * - ``lib/engine_fast_1p32V_m40C.lib``
     - 706,104
     - ``d5ee7187d7246a947992691571c7848149a5ef0fe654781cbb29aaf090ec7e07``
   * - ``lef/engine.lef``
     - 93,985
     - ``bf4f631874e21f3d4755f99ee2a36a1cfd736ef3e5e4bf2960f36de4ff84660b``
   * - ``lib/aisrx_slow_1p08V_125C.lib``
     - 204,937
     - ``f53c3b64fa1b9199fa8b1591821fbfef58de65d59b83dba85530dab91c8b4bb2``
   * - ``lib/aisrx_typ_1p20V_25C.lib``
     - 204,462
     - ``ad99e06af5511a5af1767256b92d3fa8ccbe4cce7019df622bb37ddcadf556ee``
   * - ``lib/aisrx_fast_1p32V_m40C.lib``
     - 204,464
     - ``2e9ad35e16dd19d0b41d406383c9403e0d88ad77f62d87fd62304981faf5f164``
   * - ``lef/aisrx.lef``
     - 28,987
     - ``86db8da32ef28eb1a16153e125ee11e2112ecbc825c64d7a9a7342eb72730c8b``


Release 1.1
-----------

Release 1.1 of AISRX is commit d598dd7, and its layout is built from
commit 80db644. Both levels were rebuilt from 80db644 on a clean clone,
signed off there and handed over from there (run rel-3). The last commit
that changed the layout's inputs is 36b0dfb; the commits after it change the
committed views, records, documents and scripts that no layout step reads,
and the release build of 36b0dfb (run rel-2, cut off during its chip
sign-off by the machine's shutdown) gave the same DEF and GDS byte for byte.
The RTL is that of release 1.0.

What changed from 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - Spare cell groups at both levels: 31 at the chip level (with one at
       the register file, one at the SPI slave and one in each lane's
       capture region) and 19 in the engine, each of 17 cells and five tie
       cells, placed by a stage after global placement; ``make spare-check``
       with its failing twin
     - a late functional fix can then be made in the metal layers alone, at
       either level
     - the specification's section on spare cells, ``runs/spare_cells.rst``
   * - Each level's final DEF in the hand-off set, GDS written without time
       stamps and with the fill in tile order; ``make release-check`` and
       ``releases/``
     - an ECO starts from the release as make rebuilds it, which must be
       shown to be the layout that was handed off
     - ``runs/release_rebuild.rst``
   * - The final extraction takes the kit's cut resistances (20 ohm a cut on
       Via1 to Via4), at both levels
     - the platform's RC script set a tenth of that, so the ECO's hold
       repair read the worst scan path 0.093 ns better than the sign-off and
       stopped at +0.020 ns
     - ``runs/hold_margin.rst``
   * - Clock trees built with a skew bound from the specification's targets
       (engine 0.10 ns, chip 0.45 ns)
     - with the spares the tree builder's own bound (a tenth of the period)
       let the engine's skew and the spread over every register go over
       their targets
     - ``runs/clock_structure.rst``
   * - The receive path's unit benches run in ``make ci``, with their
       failing twin
     - all three failures were faults of the benches, not of the RTL
     - ``runs/rx_unit_benches.rst``

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - rebuild and sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
     - engine SIGNOFF PASS (30 checks), chip SIGNOFF PASS (32 checks); the
       project's own scripts all pass but ``make clock-skew``
   * - hand-off set
     - ``make handoff``, with ``make handoff-manifest HANDOFF_RUN=rel-3``
       once the sign-off runs had passed
     - 28 files with the manifest below
   * - release bars, engine
     - ``signoff run signoff/engine.toml --release``
     - SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt,
       levels
   * - release bars, chip
     - ``signoff run signoff/aisrx.toml --release``
     - SIGNOFF PASS aisrx: 33 passed; not applicable: frozen
   * - release record and rebuild
     - ``make release-record RELEASE=1.1``, then ``make release-check
       RELEASE=1.1`` and its twin
     - ``RELEASE CHECK PASS 1.1: 4 of 4 layout files match`` (run
       rebuild-1.1b, 14 minutes); the twin failed on both engine files
   * - the kit's whole DRC deck on the chip
     - ``signoff run signoff/aisrx_drc.toml --only drc`` (run drc-full-1)
     - every part finished (18,152 s); FAIL on ``metal1_pin_Offgrid`` alone,
       512 markers in the kit's memory inside the engines, which the
       configuration had not named as a black box (fixed there, not run
       again)

The release runs print::

    SIGNOFF PASS engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS aisrx: 33 passed; not applicable: frozen

As in release 1.0, the release runs leave out the kit's extra DRC rules at
both levels, as they do above 10,000 cells, and take the engine as a block
that passed on its own. The engine's first release run, started before the
new figures were recorded, failed its ``record`` check on the cell area and
setup slack of release 1.0 in ``runs/signoff.csv``; it passed once run
rel-3 had written them.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
     - Release 1.0 (chip, engine)
   * - setup slack, worst mode and corner
     - +0.124 ns
     - +1.243 ns
     - +0.176, +0.710 ns
   * - hold slack
     - +0.079 ns
     - +0.099 ns
     - +0.020, +0.103 ns
   * - flat timing of both levels (``make flat-timing``)
     - setup +0.123 ns, hold +0.067 ns
     - 
     - +0.112, +0.046 ns
   * - DRC (main rules, density, fill), LVS, antenna
     - pass
     - pass, with the extra rules in ``make signoff``
     - pass
   * - static IR drop at the busiest 1,000 cycles
     - 0.28% VDD, 0.16% VSS
     - 0.02%
     - 0.27% and 0.18%, 0.02%
   * - sign-off power of that window at typ
     - 37.31 mW with the engines' views
     - 10.14 mW
     - 36.97, 10.02 mW
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 16 of 20
     - the same
   * - line and branch coverage
     - 97.6%, 95.6%
     - 96.0%, 92.5%
     - the same
   * - placed cells, cell area (spares included)
     - 36,831, 663,343 um2
     - 18,626, 283,400 um2
     - 36,069 and 649,809 um2; 18,185 and 276,219 um2
   * - spare groups, cells, share of cell area
     - 31, 684, 1.56%
     - 19, 418, 2.25%
     - none

The project's own scripts on the same layout: floorplan (utilization
55.8%, spares not counted), pad list, spare check (31 and 19 groups, every
mix whole, inputs tied, outputs open, none in a keep-out, under a blockage
or in a chain), scan shift through all eight chains, BIST over SPI through
all 11 macros, unknown outputs after reset, flat timing, the summed IR drop
(0.35% on VDD and 0.20% on VSS at 1.25 times full load), the power ratios
(idle 3.5% and partial load 31.9% of 28.50 mW at typ, 3.6% and 31.8% at
slow) and the kit's antenna deck on both GDS all pass. ``make clock-skew``
fails on insertion delay alone (chip 3.689 ns against 3.2, engine 1.497 and
1.473 ns against 1.4). The power records of the three workloads are
``runs/power_full.rst``, ``runs/power_idle.rst`` and
``runs/power_partial.rst``.

Setup at the chip level is 0.052 ns smaller than in release 1.0, and hold
in the engine 0.004 ns smaller; ``runs/margins_1_1.rst`` gives where and
why. The same record holds two probes with the sign-off's own parasitics
throughout, which miss setup by 0.042 and 0.104 ns.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - timing with the sign-off's parasitics throughout
     - flat setup -0.104 ns at slow; chip slack -0.042 ns with the
       hand-off engine views
     - The ECO, the flat timing and the chip's engine views use the flow's
       extraction, which has no corner factor on capacitance
       (``runs/margins_1_1.rst``). Release 1.0 was timed the same way.
   * - chip clock insertion at slow (``make clock-skew``)
     - 3.689 ns against 3.2 ns
     - The tree builder balances the core tree on the engines' branch,
       which the engine's own longer tree moves later.
   * - engine clock insertion at slow
     - 1.497 and 1.473 ns against 1.4 ns
     - The spares spread the engine's registers; the tree meets its skew
       bound at the cost of insertion.
   * - antenna check of the nets into the output pads
     - not judged by the sign-off
     - The kit's pad abstracts carry no antenna areas ('tool:' row
       ``antenna_pads``). ``make antenna-check`` passes on both GDS.
   * - the kit's extra DRC rules at the chip level
     - run once (drc-full-1): every rule finished, one rule failed inside
       the kit's memory
     - The main configuration leaves them out, as a release run does
       above 10,000 cells.
   * - spare distance aims
     - chip 426.7 um against 200 um, engine 122.1 um against 120 um
     - The cover stops before the last scattered bins and the logic in
       blocked channels (``runs/spare_cells.rst``).

Hand-off set
~~~~~~~~~~~~

The set is ``build/handoff/`` of run rel-3. Beside release 1.0's files it
holds each level's final DEF. The LEF, Liberty and SDC views are also
committed in ``views/``, and the sign-off's ``rebuilt`` check found all 16
equal to those just built. ``releases/1.1.json`` is written from its
manifest by ``make release-record``, and the table below is printed from
that record by ``scripts/release_table.py``. SPEF files carry a ``*DATE``
line, so the record gives each one's SHA-256 without it as well.

.. The table below is generated by ``python3 scripts/release_table.py releases/1.1.json``.

Record ``releases/1.1.json``: release 1.1, run ``rel-3``, commit ``80db6448474af293e19dadd668de64d617543716``, tree clean: no; sign-off verdicts: chip PASS, engine PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``def/engine.def``
     - 20,129,861
     - ``7332943b803680387152d765ae753efadbfc95aee05603008c37476d8f123e31``
   * - ``gds/engine.gds``
     - 24,074,984
     - ``e0a8c38968fbf88a5e2f2af35b1f7829e54ebd8a391e04a3b110b874e8e7a86d``
   * - ``netlist/engine.v``
     - 2,159,289
     - ``24fe1d622d7b2abffee96f621bee97a5d9770ccc25fc675f55fd9e1b47a172ba``
   * - ``spef/engine_slow_1p08V_125C.spef``
     - 17,711,450
     - ``3b0945ba764ff18eca00a5fb8570c1135f36d1bd3fca6ca3c57e0253afd0f177``; without the ``*DATE line``: ``b39b41422717c664f75dcffb05dee2c4190639cfa809d87e5b510d9960630d35``
   * - ``spef/engine_typ_1p20V_25C.spef``
     - 17,711,447
     - ``fe66884124a2769eeac3be9d2819989198566f27e83ed889f6739d0c6773a7d2``; without the ``*DATE line``: ``8cedda8335efe617438e5cd3cc2896fc4b6d0659dade984f6f0b0dad8d64099c``
   * - ``spef/engine_fast_1p32V_m40C.spef``
     - 17,711,450
     - ``56c128bb68bb0b2bb108abe5092023f94d9cf919639c9724db9d2f13511e9a80``; without the ``*DATE line``: ``09a1c7d452dd202d4ae077eb3a833bed907f5c323828ea7d91444d07a2732ff0``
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
   * - ``def/aisrx.def``
     - 76,377,238
     - ``ed626a50337c99fb4f471f1836bf21eaedf1309bb188c82945943518d4ac46d3``
   * - ``gds/aisrx.gds``
     - 152,344,192
     - ``15a8a3a9502f2d55ce50a35532addec2c4b5130b76261c5fd96c996636020b56``
   * - ``netlist/aisrx.v``
     - 5,394,071
     - ``97ff59045f0b977ffa290cb97c91990c3fd6c97239e265c2972fcf37f92e1a01``
   * - ``spef/aisrx_slow_1p08V_125C.spef``
     - 48,529,066
     - ``5196ada5fcd4c2b14e578ea1230bf01d20beef18e0a652e94e1bb50c1c9ba105``; without the ``*DATE line``: ``5c1f216529d4843bcb407b1fe53e2cbdd34162cd00de3c59b6743b85291818fd``
   * - ``spef/aisrx_typ_1p20V_25C.spef``
     - 48,529,063
     - ``378dabee664ae358f8a579915e9d02502a5695f20a4a5b4607b8c5a02bdc9848``; without the ``*DATE line``: ``87b64295259cf01b2c1377f2809969ff3f6318eaef90d738d939350a3516c2ae``
   * - ``spef/aisrx_fast_1p32V_m40C.spef``
     - 48,529,066
     - ``555cf8bbd7d1c98746d40deffe42a7c09aecabc97a7bfd1ad53548566dd807a2``; without the ``*DATE line``: ``9566f51a3fd1a833c38c858a46658ecc51e5b56f17b520472f56c07034fd71e5``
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
     - 702,990
     - ``ea42061c5359ab52fd9d998018344be15e6bbde415e0dedb904536ae31c8f9a3``
   * - ``lib/engine_typ_1p20V_25C.lib``
     - 707,197
     - ``76f9a585044dae6536bcca7017d5520c9a6f2040f7e14aac15b8849f2c240940``
   * - ``lib/engine_fast_1p32V_m40C.lib``
     - 707,525
     - ``0c0d73d476d948179b0729bc2e5b7db7f348edf3406c80c3d6a2ea555b1ff65d``
   * - ``lef/engine.lef``
     - 91,778
     - ``8a45140252127d81f1fd656c498062d23cb967439c5718c6d0e6b488b3347f9c``
   * - ``lib/aisrx_slow_1p08V_125C.lib``
     - 205,164
     - ``8f33d1de2787928c848afaa9ef204177b7ad2fb842859034abe271aa43a7656c``
   * - ``lib/aisrx_typ_1p20V_25C.lib``
     - 204,275
     - ``a935f466bdb7865118ba0dfa3820e199a40a4cb1c9d7b865c0156dc609b6da8b``
   * - ``lib/aisrx_fast_1p32V_m40C.lib``
     - 204,276
     - ``43386db5c4cc6b0f1e67c49cb8f153c8a13482184a815c9a1a2bfbfc663c4b40``
   * - ``lef/aisrx.lef``
     - 28,987
     - ``86db8da32ef28eb1a16153e125ee11e2112ecbc825c64d7a9a7342eb72730c8b``

Release 1.0
-----------

Release 1.0 of AISRX is commit 229df16, and its layout is built from commit
09b47f3. Both levels were rebuilt from 09b47f3 on a clean clone, signed off
there and handed over from there (run rel-1). The commits between the two
change records and documents only.

Runs
~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~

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
runs (about two and a half hours on 4 to 6 threads in run rel-1; four and a
half hours in run rel-3, beside the release runs and the full DRC deck, of
which the kit's antenna deck on the chip's GDS took close to two), and
``make handoff`` writes the set again.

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
