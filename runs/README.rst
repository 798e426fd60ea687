Runs
====

One row per run that decided something. Up to run ci-1, timing is setup at
the slow corner after detailed placement with ideal clocks (hold before the
clock tree, not yet repaired). From run engine-2 on, a routed run's timing is
the sign-off's, the worst over every mode and corner. Overflow is global-route
tracks over adjusted capacity, none over the real capacity in any run. DRC
is the router's count after detailed routing and, where it ran, the
sign-off's KLayout deck. Area is standard cells of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - engine-1
     - 8ea0f6d
     - engine
     - detailed placement, views
     - +1.189
     - 0
     - -0.49
     - not run
     - not run
     - 235,845 (16,348 cells)
     - engine_first_placement
   * - engine-2
     - 0cca9b5
     - engine
     - GDS, views from the routed database
     - +0.380 (sign-off)
     - 0
     - +0.080 (fast, sign-off)
     - 0 after 5 passes
     - 0 (router and deck)
     - 16,390 cells
     - engine_route
   * - power-1
     - 063a5d1
     - both
     - synthesis, gate-level workloads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - chip 24,560 cells, engine 14,488 cells
     - first_synthesis_power
   * - power-2
     - ad91b43
     - both
     - synthesis, gate-level workloads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - chip 24,717 cells, engine 16,390 cells
     - first_synthesis_power
   * - chip-1
     - 7c56ac1 to 3776808
     - aisrx
     - detailed placement, global route
     - +0.374
     - 0
     - not read
     - 388
     - not run
     - 534,571 (core 2026.08 um, 56.2%)
     - chip_floorplan
   * - chip-2
     - fdd1acd
     - aisrx
     - detailed placement, global route
     - +0.375
     - 0
     - not read
     - 482
     - not run
     - 525,035 (core 2056.32 um, 55.7%)
     - chip_floorplan
   * - ci-1
     - ad91b43
     - engine
     - detailed placement, views
     - +1.084
     - 0
     - -0.523
     - not run
     - not run
     - 16,390 cells
     - below
   * - ci-1
     - ad91b43
     - aisrx
     - detailed placement
     - -0.026
     - -0.026
     - -0.793
     - not run
     - not run
     - 24,717 cells
     - below
   * - engine-3
     - db6c766
     - engine
     - GDS, views, sign-off
     - +0.654
     - 0
     - +0.128 (fast)
     - 0
     - 0 (router and deck)
     - 276,540 (18,305 cells)
     - layout_signoff
   * - chip-3
     - db6c766
     - aisrx
     - GDS with seal ring and fill, sign-off
     - +0.273
     - 0
     - +0.131 (fast)
     - 2,959
     - router 0, deck 177 (fill spacing)
     - 644,397 (37,633 cells)
     - layout_signoff
   * - checks-1
     - 313c18a
     - both
     - own scripts on the final netlists and layouts
     - +0.064 (flat)
     - 0
     - +0.081 (flat)
     - n/a
     - n/a
     - n/a
     - layout_signoff
   * - ci-2
     - 806f322
     - both
     - ``make ci`` on a clean clone, passed
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - layout_signoff
   * - tests-1
     - 6b2ec93
     - both
     - mutant check, the engine's also with its own bench alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - fill-1
     - 6b2ec93 with the fill change
     - both
     - chip-3 and engine-3 GDS filled again, fill rules and density
     - n/a
     - n/a
     - n/a
     - n/a
     - fill rules 0 (was 170), whole deck not run
     - n/a
     - fill_antennas
   * - tests-2
     - 6b2ec93 and the benches of bench_mutants
     - both
     - bench, coverage and mutant checks, the engine's also with its own
       bench alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - clock-0
     - 6b2ec93
     - both
     - routed GDS, the committed flow rebuilt, as chip-3
     - as chip-3
     - as chip-3
     - as chip-3
     - 2,959
     - router 0
     - 644,397 (37,633 cells)
     - clock_structure
   * - clock-1
     - 6b2ec93 and the clock structure
     - engine
     - GDS and views, sign-off slack, electrical and clocks
     - +0.610
     - 0
     - +0.133 (fast)
     - 1
     - router 0
     - 283,023 (18,092 cells)
     - clock_structure
   * - clock-1
     - 6b2ec93 and the clock structure
     - aisrx
     - routed GDS, sign-off slack, electrical and clocks, own scripts
     - +0.718
     - 0
     - +0.124 (fast)
     - 994
     - router 0
     - 670,744 (35,389 cells)
     - clock_structure
   * - clock-2
     - as clock-1
     - both
     - clock-1 built again in a separate copy, identical files
     - as clock-1
     - as clock-1
     - as clock-1
     - as clock-1
     - as clock-1
     - as clock-1
     - clock_structure
   * - clock-3
     - clock-1 and a tree sizing step
     - both
     - routed GDS, clock report only, not kept
     - not run
     - not run
     - not run
     - not read
     - router 0
     - 637,934 (35,825 cells)
     - clock_structure
   * - power-3
     - 6b2ec93
     - both
     - power by unit on the final netlists, three RTL changes synthesized
       then routed at both levels
     - +0.629 engine, +0.621 chip (sign-off slack check)
     - 0
     - +0.133 engine, +0.130 chip
     - not read
     - 0 (router)
     - chip 24,078 cells, engine 16,313 cells (synthesized, after the changes)
     - power_breakdown
   * - tests-3
     - 7a98831 and the engine bench of bench_mutants
     - engine
     - own bench as design bench: bench, coverage, mutants, gate-level bench,
       power and IR on the layout of engine-3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - power-up-1
     - 6b2ec93 and the fix
     - both
     - synthesis, RTL and gate-level benches from random power-up state
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - chip 24,548 cells, engine 16,405 cells
     - power_up_state
   * - exc-1
     - 6b2ec93, constraints changed
     - aisrx
     - sign-off timing checks on the chip-3 layout
     - +0.495
     - 0
     - +0.126 (fast)
     - n/a
     - n/a
     - n/a
     - exceptions
   * - engine-4
     - 6b2ec93, macro placement changed
     - engine
     - GDS, views, sign-off timing and routing checks
     - +0.778
     - 0
     - +0.131 (fast)
     - 0
     - router 0
     - 18,530 cells
     - engine_layout
   * - engine-5
     - 6b2ec93, macro placement and clock tree cells changed
     - engine
     - GDS, views, sign-off timing, clock and routing checks
     - +1.200
     - 0
     - +0.127 (fast)
     - 0
     - router 0
     - 18,306 cells
     - engine_layout
   * - chip-4
     - 6b2ec93, constraints and engine changed
     - aisrx
     - final DEF and merged GDS, sign-off timing and routing checks, flat timing
     - +0.845 (flat +0.434)
     - 0
     - +0.127 (fast)
     - 1,277
     - router 0, deck not run
     - 34,595 cells without fill and pads (chip-3 35,234)
     - exceptions
   * - chip-5
     - 6b2ec93, as chip-4, constraints read again after the scan swap
     - aisrx
     - final DEF and merged GDS, sign-off timing and routing checks, flat timing, early sign-off
     - +0.591 (flat +0.394)
     - 0
     - +0.122 (fast)
     - 1,637
     - router 0, deck not run
     - 36,291 cells without fill and pads
     - exceptions
   * - antenna-1
     - 6b2ec93 with the fill change
     - both
     - the kit's antenna deck on the chip-3 and engine-3 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - antenna markers 0 (kit's deck and the stricter one)
     - n/a
     - fill_antennas
   * - clock-4
     - clock-1, tree cells held and sized from their loads
     - both
     - GDS and views, engine sign-off slack, electrical and clocks
     - +0.867 (engine)
     - 0
     - +0.104 (engine, fast)
     - 3,325 (chip), 1 (engine)
     - router 0
     - chip 641,356, engine 275,322
     - clock_structure
   * - clock-5
     - clock-4, smaller hold margin in the test modes, missed ends only
     - both
     - GDS and views, sign-off slack, electrical and clocks
     - +0.202 (chip), +0.858 (engine)
     - 0
     - -0.047 (chip, fast), +0.089 (engine, fast)
     - 2,519 (chip), 1 (engine)
     - router 0
     - chip 630,299, engine 274,731
     - clock_structure
   * - clock-6
     - clock-4, missed hold ends only
     - engine
     - GDS and views, sign-off slack, electrical and clocks
     - +0.858
     - 0
     - +0.089 (fast)
     - 1
     - router 0
     - 274,731 (18,024 cells)
     - clock_structure
   * - clock-6
     - clock-4, missed hold ends only
     - aisrx
     - routed GDS, sign-off slack, electrical and clocks, own scripts
     - +0.202
     - 0
     - +0.035 (fast)
     - 2,519
     - router 0
     - 630,780 (34,472 cells)
     - clock_structure
   * - power-4
     - 9ad3512 and root gating
     - aisrx
     - three RTL changes synthesized, then routed GDS of the chip level with
       the flow's own tree step against run power-3's engine, power on the
       final netlists
     - +0.200 (sign-off slack check)
     - 0
     - +0.139
     - not read
     - 0 (router)
     - 656,167 (37,861 cells)
     - power_breakdown
   * - tests-4
     - 284ff1f and the macro models of bench_mutants
     - both
     - bench, coverage, mutant and gate-level bench checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - clock-7
     - 98b5eab, gated trees built inner gates first
     - engine
     - GDS and views, sign-off slack, electrical and clocks, clock skew
     - +0.710
     - 0
     - +0.103 (fast)
     - 2
     - router 0
     - 276,219 (18,185 cells)
     - clock_structure
   * - clock-7
     - 98b5eab, gated trees built inner gates first
     - aisrx
     - routed GDS, sign-off slack, electrical and clocks, clock skew (failed)
     - +0.568
     - 0
     - +0.057 (fast)
     - 2,500
     - router 0
     - 632,513 (34,605 cells)
     - clock_structure
   * - int-1
     - 2b7ed57
     - engine
     - GDS with its own fill, whole sign-off
     - +0.750
     - 0
     - +0.112 (fast)
     - not read
     - router 0, deck 0
     - 289,320
     - closure_pass
   * - int-1
     - 2b7ed57
     - aisrx
     - GDS with seal ring and fill, sign-off without DRC, DRC alone
     - +0.040
     - 0
     - +0.107 (fast)
     - not read
     - router 0, deck see closure_pass
     - 662,290
     - closure_pass
   * - int-2
     - 98b5eab
     - both
     - GDS, engine sign-off, flat timing, clock skew
     - +0.907 (engine), +0.445 (flat)
     - 0
     - +0.089 (engine, fast)
     - not read
     - engine deck 0
     - engine 276,740
     - closure_pass
   * - int-3
     - 284ff1f
     - both
     - GDS, clock skew only
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - closure_pass
   * - int-4
     - 9bbddce
     - engine
     - GDS with its own fill, whole sign-off, SIGNOFF PASS
     - +0.710
     - 0
     - +0.103 (fast)
     - 3
     - router 0, deck 0
     - 276,220
     - closure_pass
   * - int-4
     - 9bbddce
     - aisrx
     - GDS with seal ring and fill, sign-off without DRC, own scripts
     - +0.225
     - 0
     - +0.059 (fast)
     - 1,738
     - router 0, deck not run
     - 646,941 (35,627 cells)
     - closure_pass
   * - int-5
     - 86bacef
     - aisrx
     - routed, sign-off without DRC (LVS not run, no GDS), engine SIGNOFF
       PASS
     - +0.189
     - 0
     - +0.057 (fast)
     - not read
     - router 0
     - not read
     - closure_pass
   * - tests-5
     - 0ea1f9a and the ring reference of bench_mutants
     - both
     - bench, coverage and mutant checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - clock-8
     - 0ea1f9a, engine gates off the core tree
     - aisrx
     - routed GDS, sign-off slack, electrical and clocks, clock skew
     - +0.231
     - 0
     - +0.014 (fast)
     - 2,164
     - not read
     - 650,892 (35,871 cells)
     - clock_structure
   * - int-6
     - b52f7d7
     - aisrx
     - GDS with 270 antenna diodes at the engines' inputs; sign-off without
       mutants (LVS and DRC without the engine's own run beside them)
     - met (slack 84 of 84)
     - 0
     - met
     - not read
     - router 0; deck: grid markers inside the engines' SRAM only
     - not read
     - closure_pass
   * - int-7
     - 92f2072
     - aisrx
     - GDS with the clock of run clock-8 and buffers at the engines'
       outputs; sign-off slack, electrical, antenna; own scripts
     - met (slack 84 of 84); flat -0.394
     - flat -1.564
     - met
     - not read
     - not run
     - not read
     - closure_pass, clock_structure
   * - int-8
     - 859281d
     - aisrx
     - GDS, clock structure of int-6; sign-off slack, flat timing, clock skew
     - -0.043 (scan_in[7]); flat -0.019
     - -0.043
     - met
     - not read
     - not run
     - not read
     - closure_pass
   * - int-9
     - 8020a01
     - aisrx
     - GDS, ECO setup margin 0.15 ns; sign-off slack, electrical, antenna,
       flat timing, clock skew
     - met (slack 84 of 84); flat +0.112
     - 0
     - met; flat +0.046
     - not read
     - not run
     - not read
     - closure_pass
   * - rel-1
     - 09b47f3
     - both
     - clean clone: ``make signoff`` (SIGNOFF PASS at both levels, own
       scripts but clock skew), hand-off set, ``--release`` (SIGNOFF PASS
       at both levels)
     - +0.176 (chip), +0.710 (engine), +0.112 (flat)
     - 0
     - +0.020 (chip), +0.103 (engine), +0.046 (flat)
     - not read
     - router 0, deck 0 at both levels
     - 649,809 (36,069 cells); engine 276,219
     - release (doc)
   * - rebuild-1.0
     - 229df16
     - both
     - clean clone: GDS of both levels and the hand-off set; netlists, SDC,
       Liberty and LEF as released, SPEF but for the date, GDS not matched;
       the chip's sign-off slack check alone, and its worst hold path timed
       in the ECO's view
     - +0.176 (chip)
     - 0
     - +0.020 (fast); +0.113 in the ECO's view
     - not read
     - not run
     - not read
     - release_rebuild, hold_margin
   * - spare-1
     - 229df16 and the spare stage as working changes
     - both
     - GDS with one spare group at each level; flow checks, early sign-off,
       clock skew, flat timing, equivalence
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - spare_cells
   * - spare-2
     - cb04357
     - both
     - GDS with the first cover (engine 19 groups, chip 28); spare check,
       flat timing, clock skew
     - flat +0.309
     - not read
     - flat +0.075
     - not read
     - not run
     - spares 9,217 (chip), 6,240 (engine)
     - spare_cells
   * - spare-3
     - 2d45b0d
     - both
     - clean clone, GDS (chip 29 groups); spare check, clock skew
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - spare_cells, clock_structure
   * - rel-2
     - 36b0dfb
     - both
     - clean clone: ``make signoff``; engine SIGNOFF PASS, chip sign-off cut
       off by the machine's shutdown; the same layout's own scripts in a
       second checkout
     - +1.243 (engine), flat +0.123
     - 0
     - +0.0995 (engine), flat +0.067
     - not read
     - engine router 0, deck 0
     - 653,141 (chip), 277,161 (engine)
     - spare_cells, clock_structure
   * - rebuild-1.1
     - 36b0dfb, from the record of d99e624
     - both
     - ``make release-check RELEASE=1.1``: both levels' DEF and GDS equal
       to the record byte for byte (4 of 4); its twin failed
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - release_rebuild
   * - rel-3
     - 80db644
     - both
     - clean clone: ``make signoff`` (SIGNOFF PASS at both levels, own
       scripts but clock skew), hand-off set, ``--release`` (SIGNOFF PASS at both levels);
       DEF and GDS equal to rel-2's byte for byte; probes with the
       sign-off's parasitics
     - +0.124 (chip), +1.243 (engine), +0.123 (flat); -0.104 (flat) and
       -0.042 (chip) with the sign-off's parasitics throughout
     - 0
     - +0.079 (chip), +0.099 (engine), +0.067 (flat)
     - not read
     - router 0, deck 0 at both levels
     - 663,343 (36,831 cells); engine 283,400 (18,626 cells)
     - release (doc), margins_1_1, spare_cells
   * - rebuild-1.1b
     - 80db644, from the record of run rel-3
     - both
     - ``make release-check RELEASE=1.1``: both levels' DEF and GDS equal
       to the record byte for byte (4 of 4); its twin failed
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - release_rebuild
   * - drc-full-1
     - 403546a (layout of rel-3)
     - aisrx
     - the kit's whole DRC deck with its extra rules on the chip's GDS
       (``signoff/aisrx_drc.toml``, ``--only drc``)
     - not run
     - not run
     - not run
     - not read
     - 512 (``metal1_pin_Offgrid``, inside the kit's memory in the engines); all other rules 0
     - not read
     - drc_full_deck
   * - boundary-1
     - f62ff79 (release 1.1 RTL) and three copies with a wrong engine
       boundary
     - both
     - bench and coverage; chip bench run ``boundary`` on each copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - boundary_tests
   * - rtl-1.2
     - e3cf4d1
     - both
     - synthesis, benches, coverage and the boundary checks' twins (no
       layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 456,904 (24,815 cells); engine 233,546 (16,336 cells), after
       synthesis
     - engine_boundary
   * - rc-1
     - 56837e0 with release 1.1's RTL
     - both
     - GDS with the flow of this release (engine views and the engine's
       ECO from the router's extraction, the chip's last stages from
       OpenROAD's); sign-off parasitics and slack; repair check
     - +0.311 (chip), +1.243 (engine)
     - 0
     - +0.0996 (chip), +0.102 (engine)
     - not read
     - not run
     - not read
     - parasitics_1_2
   * - lay-1
     - f858e1b
     - both
     - GDS with the registered engine boundary; sign-off parasitics, slack,
       clocks, electrical and sdc; flat timing, port table, clock report,
       repair check, spare check; hand-off views committed (e6dd4ae)
     - +0.299 (chip), +0.588 (engine), +0.297 (flat)
     - 0
     - +0.1002 (chip), +0.102 (engine), +0.100 (flat)
     - not read
     - not run
     - not read
     - margins_1_2
   * - boundary-2
     - f858e1b
     - chip
     - chip bench run ``boundary`` on the 1.2 RTL and on three copies with a
       wrong boundary (``make boundary boundary-bad``): passes, and each
       copy fails on its line
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - boundary_tests
   * - tests-6
     - 116e745, the survivor cases of bench_mutants
     - both
     - bench, coverage and mutant checks (engine 29 of 30 caught, chip 28
       of 30)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - ci-3
     - 65c8395
     - both
     - ``.ci/run`` on a clean clone, as CI runs it, beside other runs:
       passed in 36 min 49 s; the chip placed against the committed engine
       views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (README)
   * - rel-4
     - 65c8395
     - both
     - clean clone: ``make signoff SIGNOFF_FLAGS=--record`` (SIGNOFF PASS at
       both levels, own scripts but clock skew), hand-off set, ``--release``
       at both levels; DEF and GDS equal to lay-1's byte for byte
     - +0.299 (chip), +0.588 (engine), +0.297 (flat)
     - 0
     - +0.100 (chip), +0.102 (engine), +0.100 (flat)
     - not read
     - router 0, deck 0 at both levels
     - 667,841 (37,226 cells); engine 283,527 (18,633 cells)
     - release (doc), margins_1_2
   * - rebuild-1.2
     - 65c8395, from the record of run rel-4
     - both
     - ``make release-check RELEASE=1.2``: 4 of 4 layout files match; the
       twin failed on both engine files
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release (doc)
   * - ci-4
     - 8cac1c3
     - both
     - ``.ci/run`` on a clean clone beside the release runs: passed in
       26 min 57 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - (README)
   * - drc-full-2
     - f858e1b (GDS of lay-1, equal to rel-4's)
     - chip
     - the kit's whole DRC deck, ``signoff/aisrx_drc.toml --only drc -j 4``
     - n/a
     - n/a
     - n/a
     - n/a
     - no verdict at the release; 512 off-grid markers in the kit's memory and 843 Pad.fR so far, the extra front-end rules running
     - n/a
     - drc_full_deck
   * - eco-tests-1
     - c61d6ec (release 1.3 RTL in the ECO's copy), release 1.2 RTL and
       three faulty copies of ``regs.sv``
     - chip
     - chip bench runs ``message_race`` and ``message_guard`` with the
       MESSAGE watch in all twelve runs, the register file's unit bench and
       their twins; sign-off design and bench checks on the copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_tests
   * - ci-5
     - ff6ccda
     - both
     - every check of ``make ci`` and the ECO's new ones, each alone with its
       processor time: passed, 47 min 42 s in all
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - ci-6
     - b91adbf
     - both
     - ``make ci`` with the checks side by side on a clean clone: stopped
       after 4 min 16 s, the mutant runs holding 13 of 15 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - ci-7
     - 5a43914
     - both
     - ``make ci`` on a clean clone: failed in 21 min 38 s, both early checks
       finding no rule
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - ci-8
     - 9e539db
     - both
     - ``make ci`` on a clean clone, beside other runs: passed in 20 min 3 s,
       34 of 34 checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - ci-10
     - 70d5c09
     - both
     - the CI checks without the ECO's, with the MESSAGE watch runs and the
       register file's unit bench, on five cores beside other runs: passed
       in 27 min 29 s, 32 of 32 checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - window-1
     - 2063c7c
     - chip
     - chip bench run ``partial`` on the RTL and the synthesized netlists,
       with the window check (``make partial-window
       partial-window-bad``): the window ends with engine 0's last job,
       267,120 to 353,654 ns, and the former window fails the check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partial_window
   * - bist-cut-1
     - bd270b2 (RTL of 85bd802)
     - chip
     - chip bench run ``bist_cut``, the BIST started at 67 points in a
       record's life: failed at 37, where a record is written after the
       BIST; its twin fails as required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - receiver_defects_bist
   * - defects-1
     - 6b425f9 (RTL of 85bd802)
     - both
     - engine case ``engine_payloads`` (``make engine-payloads``) and chip
       bench runs ``payloads``, ``payloads_noisy`` and ``window`` (``make
       receiver-runs``) in the simulator: all four fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - receiver_defects
   * - defects-2
     - the same
     - chip
     - ``make bench-aisrx``: bench passes, coverage stops on the first
       failing extra run, the three logs as in defects-1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - receiver_defects
   * - defects-3
     - the same
     - chip
     - ``make mutants-aisrx``: stops on run ``payloads`` with no mutant on,
       no mutant judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - receiver_defects
   * - estimate-1
     - 0da9529
     - engine
     - ``scripts/estimate_study.py --bursts 400``: release 1.2's estimate
       against the present one over payload classes and corners; all-zero
       payloads 0 of 400 to 400 of 400 clean
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - frequency_estimate
   * - defects-4
     - ef74bbd
     - both
     - the runs of defects-1 on the mended RTL: all pass, and
       ``make window-bad`` fails as required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - receiver_defects
   * - bist-cut-2
     - c587010
     - chip
     - ``make -j2 bist-cut`` on the mended RTL: all 67 points pass; the
       twin fails as required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - receiver_defects_bist
   * - mutants-14
     - 325e44f
     - both
     - ``make mutants``: engine 86.7% (control 80.0%), chip 93.3%
       (control 80.0%), survivors listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - ci-11a
     - 8d5a7f9
     - both
     - CI scheduler on a clean clone, five cores: 2 of 39 jobs failed
       (engine equivalence with no answer, floorplan utilization)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - ci-11
     - 602f725
     - both
     - CI scheduler on a clean clone, five cores beside the release build:
       passed, 41 jobs in 1,863 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - rel-5
     - 602f725 (build), 03c1f76 (views)
     - both
     - release 1.4 from an empty build folder: both layouts, hand-off,
       ``signoff run --record`` (SIGNOFF PASS engine 30, chip 32), own
       scripts (all but clock-skew pass)
     - +0.248 (chip), +0.612 (engine), +0.247 (flat)
     - 0
     - +0.102 (chip), +0.101 (engine), +0.100 (flat)
     - not read
     - deck 0 at both levels
     - 6.716e5 chip, 3.190e5 engine (sign-off cell area)
     - release (doc)
   * - rebuild-1.4
     - 7001979
     - both
     - ``make release-check RELEASE=1.4``: 4 of 4 layout files match
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release (doc)
   * - drc-eco-1
     - 495f2ac
     - chip
     - the kit's whole DRC deck on release 1.3's ECO GDS: FAIL on
       metal1_pin_Offgrid alone (512, in the kit's memory inside the
       engines), 2 h 24 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drc_full_deck
   * - se-1
     - 495f2ac (layout), 668f166 (constraints)
     - both
     - release 1.2's layout timed with ``scan_en`` free in mode ``shift``
     - -4.157 (shift, slow)
     - -63.39 (shift, slow)
     - +0.100 (fast)
     - n/a
     - n/a
     - n/a
     - scan_enable
   * - se-2
     - 241fee9
     - both
     - trial layout with the flow's scan enable constraints, sign-off
       slack and electrical
     - +0.178
     - 0
     - +0.101 (fast)
     - not read
     - not read
     - not read
     - scan_enable
   * - estimate-2
     - 7185b79
     - engine model
     - release 1.4's estimate against the training-sequence estimate over
       ten payload classes and five corners, 400 bursts each: every clean
       burst decodes in the engine model, worst 388 of 400 at the
       specification's corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - frequency_estimate
   * - clk-a
     - d61b191
     - both
     - layout with the new estimate and square engine, clock report on the
       sign-off extraction: chip 3.557 ns, engines 1.560 / 1.575 ns
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - clock_structure
   * - clk-b
     - d61b191 and an 8x root cell
     - both
     - clock report on the flow's extraction: chip 3.678 ns, engines 1.668 /
       1.666 ns, engine skew 0.156 ns
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - clock_structure
   * - clk-c
     - d61b191 and the engine's core tree cells
     - both
     - chip 3.869 ns, engines 1.550 / 1.510 ns, 0.731 ns over every clk
       register (the same on the flow's and the sign-off's extraction)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - clock_structure
   * - clk-d
     - 01b8953
     - both
     - core tree cells at both levels: chip 3.489 ns, engines 1.550 / 1.511
       ns, 0.479 ns over every clk register
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - clock_structure
   * - mutants-15
     - 217abdb
     - both
     - ``make mutants``: engine 86.7% / 85.0%, chip 90.0% / 85.0% (all,
       control); on 7185b79 the engine had failed at 83.3%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_mutants
   * - ci-12
     - 853b0c0
     - both
     - ``scripts/ci_checks.py --cores 5`` on a clean clone: 40 jobs passed
       in 1,816 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - rel-6
     - 01b8953 (build), c365eb9 (layout)
     - both
     - release 1.5 from a build folder begun empty: both layouts, hand-off,
       ``signoff run --record`` (SIGNOFF PASS engine 30, chip 32 after the
       ECO's capacitance margin), own scripts (all but clock-skew pass)
     - +0.354 (chip), +0.337 (engine), +0.360 (flat)
     - 0
     - +0.101 (chip), +0.098 (engine), +0.101 (flat)
     - not read
     - deck 0 at both levels
     - 6.790e5 chip, 2.838e5 engine (sign-off cell area)
     - release (doc), signoff_1_5
   * - rebuild-1.5
     - 0c9290f
     - both
     - ``make release-check RELEASE=1.5``: 4 of 4 layout files match;
       ``make release-check-bad RELEASE=1.5`` fails on both engine files
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release (doc)
   * - drc-full-15
     - c365eb9 (layout)
     - chip
     - the kit's whole DRC deck, ``signoff/aisrx_drc.toml --only drc -j 4``,
       on release 1.5's chip GDS: PASS, 863 rules and density, the engines
       as signed-off blocks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drc_full_deck
   * - drc-engine-15
     - c365eb9 (layout)
     - engine
     - the kit's whole DRC deck, ``signoff/engine_drc.toml --only drc -j
       4``, on release 1.5's engine GDS: PASS, 862 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drc_full_deck
   * - ci-13
     - 2ed455b
     - both
     - ``scripts/ci_checks.py --cores 5`` on a clean clone: 40 jobs passed
       in 1,749 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - tm2-15
     - 71ae0a7
     - chip
     - release 1.5's chip rebuilt in an empty build folder (DEF and GDS equal
       to ``releases/1.5.json``); ``make wide-space-check`` on its GDS fails
       with the 2 TM2.bR markers of the ring; ``signoff run --only drc``
       with the own deck (run drc-tm2-15) fails on them too
     - n/a
     - n/a
     - n/a
     - n/a
     - own deck 2 (TM2.bR), kit's main rules 0 but the memory's 512
       off-grid pins
     - n/a
     - drc_full_deck
   * - rel-7
     - e41bbc2 (layout), 3966970 (sign-off)
     - both
     - both levels from an empty build folder, hand-off, ``make signoff
       SIGNOFF_FLAGS=--record`` (SIGNOFF PASS engine 30, chip 32), own
       scripts (all but clock-skew pass)
     - +0.425 (chip), +0.337 (engine), +0.424 (flat)
     - 0
     - +0.100 (chip), +0.098 (engine), +0.101 (flat)
     - not read
     - router 0; deck 0 at both levels, own TM2.bR deck 0
     - 6.702e5 chip, 2.838e5 engine (sign-off cell area)
     - signoff_ring
   * - drc-full-16
     - e41bbc2 (layout)
     - chip
     - the kit's whole DRC deck and the own TM2.bR deck,
       ``signoff/aisrx_drc.toml --only drc -j 4``, on run rel-7's chip GDS:
       PASS, 863 rules and density, the engines as signed-off blocks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - drc_full_deck
   * - ci-14
     - 3966970
     - both
     - ``scripts/ci_checks.py --cores 5`` on a clean clone: 41 jobs passed
       in 1,788 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_times
   * - offset-1
     - 4fc38f2
     - chip (RTL)
     - the chip bench's run ``patterns`` on scratch stimulus, random
       payloads at 16 symbol timings a 32nd of a bit apart and at random
       timing, 16 dB at 700 to 900 Hz, 12 dB at 500 Hz and clean at 900 Hz,
       96 bursts each: at the worst timing 42 of 96 decode at 16 dB and
       900 Hz, 91 of 96 at 700 Hz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - offset_timing
   * - offset-2
     - 4fc38f2
     - chip (RTL)
     - offset-1's worst timings and random timing on new seeds, 384 bursts
       each: 185 of 384 decode at 16 dB and 900 Hz at the worst timing, 335
       at random timing, 364 at 700 Hz, 359 at 12 dB and 500 Hz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - offset_timing

Run ci-1 is ``make ci`` on a clean clone of commit ad91b43, which passed. Its one failing setup path ends at engine 1's ``ring_ack`` pin: the
engine's view asks 2.18 ns of setup there, and the chip reaches it through
the ring's combinational read grant. The early sign-off passed its
constraint checks at both levels (PARTIAL), both placed netlists were
proved equal to the RTL, and the floorplan check passed.

``signoff.csv`` holds the figures that the sign-off command wrote in run
rel-7 (``signoff run --record`` at both levels on that run's build), against
which ``signoff run --release`` compares. It is
generated, and is written again by the next such run.
