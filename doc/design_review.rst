Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below comes with the case that fails,
its severity, the fix that the plan took, and the test or run that covers it.
A second review of the plan added cases 11 to 16, the first full sign-off
cases 17 and 18, the closure pass cases 19 to 29, and the review of the
engine boundary in release 1.2 cases 30 to 39. Runs are listed in the
run table of ``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The training sequence and start flag shifted by 2 bits still match 28
       of 30 bits, so one burst gives several hits, each message is recorded
       twice and the hit queue overflows.
     - high
     - ``sync_det`` reports one hit per burst, at the correlation peak over
       both phases. The peak window closes 12 bits after the best count,
       and no new crossing is taken until 32 bits past the peak. A ring is read by one engine at a time. The plan's
       8-bit hold-off still gave a second hit on the burst's own data
       (lane-stop case), so it was lengthened to the whole pattern.
     - Bench run ``review`` (case threshold): a clean burst and a 12 dB burst
       each give exactly one hit (HIT_COUNT) and one record. Run ``full``
       counts no duplicate record. Both pass (run ci-1).
   * - 2
     - A 256-word estimate window reaches into the next slot, so a strong
       burst 1 kHz off sets the frequency estimate of a weak one.
     - medium
     - The estimate pass covers the burst's own 228 bit periods. The trellis
       pass reads on to the slot's end (case 11).
     - Bench run ``review`` (case nearfar): a weak burst followed by one 50 dB
       stronger and 1 kHz off on the same stream, both decoded. Passes
       (run ci-1).
   * - 3
     - An SPI reset synchronized on SCLK turns the first read after
       ``rst_n`` into a write, and a write whose ``spi_cs_n`` rises soon
       after the last edge is lost.
     - high
     - The SPI shift logic is held by ``rst_n`` or ``spi_cs_n`` and released
       at the ``spi_cs_n`` fall. A frame begun in reset is ignored. The
       request toggle and holding register are cleared by ``rst_n`` only.
     - Bench run ``spi``: first frame after ``rst_n``, ``rst_n`` in
       mid-frame, ``spi_cs_n`` rising right after the last SCLK edge.
       Passes (run ci-1).
   * - 4
     - ``chan`` at exactly 12 cycles per sample has no margin for a lane
       clock a few ppm fast, so the lane FIFO overflows within milliseconds.
     - medium
     - ``chan`` finishes a sample in at most 11 cycles (8% margin). Overflow
       drops the newest sample, sets a sticky flag and counts.
     - Bench run ``limits``: full load with the lane clock 0.1% fast shows no
       overflow; a lane three times too fast shows the stated overflow
       outcome. Passes (run ci-1).
   * - 5
     - Shifting through the register that holds an engine's reset bit resets
       the engine and clears its chain segments.
     - medium
     - With ``test_mode`` high every asynchronous reset is the ``rst_n`` pad
       alone, also in front of and inside each engine.
     - Scan shift simulation through all eight chains on the final netlists
       (``make scan-shift``): every flop toggles and each chain returns its
       pattern after its length in cycles. Passes (run checks-1).
   * - 6
     - With separate gates on ``A_CLK`` and ``A_BIST_CLK`` a BIST read is
       timed from the wrong clock, and the ``A_BIST_EN`` rule has no check.
     - low
     - One clock gate per macro drives both clock pins. The BIST sequencer
       keeps the enables low a cycle before and after each ``A_BIST_EN``
       change.
     - An assertion in ``march_bist`` during bench run ``bist`` (passes, run
       ci-1). BIST started over SPI on the final netlists with a monitor at
       every macro (``make bist-gate``): 11 macros, 268 ``A_BIST_EN``
       changes, each with the enables low a cycle before and after. Passes
       (run checks-1). Mode ``bist`` is timed on both layouts at every
       corner (runs engine-3 and chip-3).
   * - 7
     - The partial-load ratio depends on the engine count, and the cell-count
       rule alone picks N = 1, which fails the 35% target.
     - high
     - ``N_ENGINES`` is chosen from workload power estimated at the first
       synthesis. The engine's passes are gated separately.
     - Power estimate at first synthesis (run power-1, N = 2). On the final
       netlists the partial ratio is 45.3% at N = 2 (run checks-1), and the
       rule proved too kind, because the chip level's cells also work for a
       decoding engine. The first synthesis's direct partial run had
       already read 37.3% at N = 2 and 30.0% at N = 3. Open: N = 2 cannot
       meet 35%.
   * - 8
     - Output pads are characterized below the 10 pF board load.
     - high
     - ``spi_miso`` uses the 30 mA pad, the other outputs the 16 mA pad, and
       their pad pins are listed under ``[[timing.macro_pin]]``.
     - Electrical check at all corners on the routed chip, with the ten
       output pad pins listed. Passes (run chip-3).
   * - 9
     - Utilization counted on the engines' outlines reads 64% for a 56% core.
     - medium
     - Utilization counts every level's cells and the SRAMs over the core,
       on the netlist at the floorplan. Engines are hardened at about 65%.
     - The floorplan check reports that figure at every floorplan run:
       55.8% (run ci-1).
   * - 10
     - The stage budget left out the scan flop and the derate on clock
       branches, so 7.3 ns of logic was 0.2 ns too kind.
     - low
     - Multipliers and the interpolator are pipelined to 7.0 ns.
     - Placed timing at the slow corner with clock gates, derates and
       uncertainty, within 5% of the period: engine +1.084 ns, chip
       -0.026 ns (run ci-1, plain flops). Routed with scan flops, setup
       slack is +0.654 ns (engine-3), +0.273 ns (chip-3) and +0.064 ns flat
       across both levels (checks-1).

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - A message with 8 stuffing bits is 232 bits long. Dispatched at 228
       stored words, the trellis pass reads words 228 to 231 before they are
       written when samples arrive at air rate.
     - high
     - A burst is dispatched once the ring holds all 256 words that the
       trellis pass reads from its start word, which reach past the slot's
       end. The estimate pass keeps 228.
     - Bench run ``review`` (case stuff8): 8 stuffing bits at twice the lane
       period, where the engine would overtake the writer. Passes (run
       ci-1).
   * - 12
     - Popping a FIFO word when its first bit is shifted out loses one word
       between two frames, because mode 0 ends a frame with a falling edge.
     - high
     - A word is popped at the rising SCLK edge at which the host samples its
       first bit.
     - Bench run ``spi``: FIFO drained in consecutive frames that each end on
       a word boundary while more words wait. Passes (run ci-1).
   * - 13
     - A lane that stops or is reset in mid-burst keeps its entry at the head
       of the shared hit queue, so the other lane's bursts are never
       dispatched.
     - high
     - ``sched`` dispatches or drops any entry that is ready, not only the
       head, and discards a lane's entries when the lane is reset.
     - Bench run ``review`` (case lanestop): lane 0 stopped, and lane 0 reset,
       in mid-burst while lane 1 keeps decoding. Passes (run ci-1).
   * - 14
     - An engine reset in mid-record either blocks the FIFO arbiter or leaves
       orphan words in front of the next record.
     - medium
     - A record is visible to the host only at its last word. An engine reset
       returns the write pointer to the record's start and releases the
       grant.
     - Bench runs ``resets`` and ``limits``: each engine reset in mid-burst,
       and an engine reset while it waits on the full FIFO. Pass (run
       ci-1).
   * - 15
     - Scan capture is timed in no mode, so hold can fail between the former
       clock domains that share ``clk`` in test mode.
     - medium
     - Mode ``capture`` (``test_mode`` high, ``scan_en`` low, ``clk`` at
       40 ns) has its own SDC and is timed at every corner.
     - Timing of mode ``capture`` at the slow and fast corners. The ECO
       stage repairs hold in it on both routed layouts, and the sign-off
       times it at every corner. Passes (runs engine-3 and chip-3).
   * - 16
     - The lane format did not say whether I and Q are launched or captured
       on the named edge, so RTL and bench can agree with each other and
       disagree with the tuner.
     - medium
     - The tuner launches I and frame at the rising edge and Q at the falling
       edge, and the chip captures each on the next opposite edge, as the
       interface specification's waveform shows.
     - Every bench run drives the lanes that way; run ``full`` decodes every
       burst (run ci-1).

Cases of the first full sign-off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - An engine whose ``rst_n`` is low from power-up sees no falling edge,
       and its trellis and back-end units sit behind gates that stayed shut
       in reset. In simulation they keep their power-up state, and the
       engine's first burst ends with a CRC error or a wrong record (gate
       level, seed 2, runs ``full``, ``partial``, ``review``, ``impair``).
       A lane or engine reset register can also show a power-up 1 at the
       first clock edge, where the BIST enable assertion fails (RTL, seed
       3).
     - medium
     - The engine's four clock gates also open while ``rst_n`` is low. The
       lane and engine resets are also asserted directly by the core reset.
       Silicon already cleared these registers at the reset's level.
     - ``make power-up-rtl`` and ``make power-up-gate``: every bench run
       from seeds 1 to 3 on the RTL and on the synthesized netlists, in CI.
       ``make power-up-rtl-bad`` fails on the engine with its gates shut in
       reset (run power-up-1).
   * - 18
     - The test-mode reset multiplexers were built from AND-OR logic, so the
       pad's path through them stayed live in the functional modes and one
       crossing entry had to name whole units, under which any new path from
       ``rst_n`` would pass unseen.
     - low
     - Each multiplexer is a kit cell behind the ``reset_mux`` wrapper, and
       case analysis on ``test_mode`` removes the path. The entry is gone.
     - Crossings on the synthesized chip netlist: 21 of 21 items pass (run
       power-up-1).

Cases of the closure pass
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - The chip's tree came from the tree builder's stock settings. It
       balanced 117 gates and both engines from the pad in one pass, with
       up to 44 cells and 3.3 to 3.8 ns to the registers, most of it in
       chains ahead of the gates that run at idle. In ``capture`` the lane
       and SPI registers, on trees of 0.8 to 1.0 ns, met the core's, and
       the ECO stage added 1,637 hold buffers. Two builds differed by a
       factor of two in clock buffers.
     - high
     - A designed structure (the specification's Clock structure section):
       a trunk from the pad to the core's centre, trees behind each gate,
       then behind the test-mode multiplexers, then the core tree built
       with ``test_mode`` high, with the engines' insertion delay taken
       from their views.
     - ``make clock-skew`` against the stated targets in all four modes;
       two builds from the same files identical (runs clock-1 and
       clock-2); capture hold buffers 964 (clock-1).
   * - 20
     - The partial-load window keeps the chip level's root tree and the
       decoding engine's ungated registers running, so partial load stays
       over 40% of full load at two engines.
     - high
     - Engine registers taken off the ungated clock (CORDIC stages, job,
       odd-sample, memory data and BIST registers), burst counters clocked
       per engine (run power-3), root gates ahead of the receive path and
       the dispatch side, and the queue flags and ring read ports clocked
       only on change (run power-4).
     - ``make power-ratios`` on the final netlists of release 1.1: idle
       3.5% and partial 31.9% of 28.50 mW at typ, 3.6% and 31.8% at slow
       (run rel-3; release 1.0, run rel-1: 3.4% and 31.8% of 28.26 mW). The breakdown by unit and class is ``make
       power-breakdown`` (runs power-3, power-4).
   * - 21
     - The full-load window replayed the first 64 bits of slot 0 and ended
       with the lanes idle, so full load was not the most the chip can
       draw.
     - medium
     - The window lies where every status poll sees both engines busy and
       every stream inside a burst of the case.
     - Bench run ``full`` checks the window's rule at every poll (run
       tests-2).
   * - 22
     - Fill squares of neighbouring fill grids stood 0.285 um apart where
       the kit asks 0.42 um, and chip-level fill lay inside the engines'
       outlines, unseen by the engines' views (177 DRC markers).
     - medium
     - One square of each close pair is dropped, each engine is filled at
       its own level, and the chip's fill keeps out of the engines.
     - ``make fill-check``: no fill-rule marker, density met (run fill-1);
       the engine's DRC with its fill passes.
   * - 23
     - The output pads' abstracts carry no antenna data, so the sign-off's
       antenna check cannot judge the ten nets into them.
     - low
     - The kit's antenna deck, with each diffusion counted only from the
       layer that joins it, runs on both levels' GDS (``make
       antenna-check``). Worst output pad net ratio 100 against 200.
     - Run antenna-1: no marker on either level; its bad twin fails on a
       long wire joined only on Metal3.
   * - 24
     - At a release the engine's mutant bars bind on its design bench, which
       was the chip bench: 18 of 30 and 15 of 20 against 26 and 14.
     - medium
     - The engine's own bench is its design bench, with a sustained
       full-load run for power, and the chip bench stays as an extra bench.
     - Mutants: 28 of 30 and 16 of 20 by the engine's bench alone (run
       tests-3).
   * - 25
     - The crossing and asynchronous-pin exceptions named whole clocks and
       ports, so 13,188 endpoints were excepted, among them scan hops
       between domains that no reason covered.
     - medium
     - Each exception names, by query, only the registers its reason
       covers, and the reset trees and scan hops have their own.
     - Sign-off slack unchanged in every mode and corner, 12,660 excepted
       endpoints (run exc-1).
   * - 26
     - A soft blockage left by macro placement where the survivor memory
       first stood kept the engine's north-west corner empty.
     - low
     - The blockage is removed once the memory is moved.
     - Engine setup +1.200 ns with the corner used (run engine-5).
   * - 27
     - The specification did not say which lane period is the first taken
       after a lane's reset, so two mutants survived.
     - low
     - Periods count from the reset's release, and the first sample comes
       from the first period from period 4 on whose frame captures are
       high.
     - Bench run ``resets``; a wrong expectation (period 3 or 5) fails
       (run tests-2).
   * - 28
     - Built in one call, a gate's tree balanced its registers against the
       clock pins of the gates behind it, which left them a whole inner
       tree early: engine skew 0.755 ns (run int-2), chip insertion 4.29 ns
       and skew 1.73 ns once the root gates came (run int-3). The tree
       builder then hung eight FIFO entry gates straight on lane 0's test
       clock multiplexer, nine loads against the fanout limit of 8 (run
       int-4).
     - medium
     - The gated trees are built in rounds, innermost first, and gates on a
       multiplexer's net go behind a buffer of their own.
     - ``make clock-skew``: chip skew 0.438 ns against 0.60 ns, engine
       skew 0.103 and 0.105 ns against 0.15 ns (run rel-3; release 1.0:
       chip 0.551 ns, run rel-1). The sign-off's electrical check passes
       (runs int-5, rel-1 and rel-3).
   * - 29
     - The CORDIC's stage array, once written from six gated clocks, read as
       a memory with several write clocks, which the sign-off's RTL reader
       cannot map, so the RTL equivalence could not run.
     - low
     - The stages are five separate vectors.
     - The sign-off's ``rtl`` check passes at both levels, in the whole
       sign-off and in the release run (runs rel-1 and rel-3).

Cases of the engine boundary review
-----------------------------------

Release 1.2 registers ``job_busy``, ``ring_req`` and ``ring_ack``
(specification, Engine boundary). That change was reviewed from the
requirements and the changed specification and interface alone, by traces
through the text. Each case below names what the RTL does, since several
were open only in the text, and what the text now says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - A ring's ready flag, loaded low for the cycle of a word write, stays
       low if the dispatch root gate shuts after the write, and the
       engine's next read comes late or never.
     - high
     - None needed in the RTL: a ring's ``read_request`` takes the word
       write of the present cycle as well as the predicted one, the BIST
       hold before and after the edge, and the route copy's change. The
       specification now lists all of them.
     - The bench checks on the ungated clock that every ready flag equals
       "no word write and no BIST hold" in every cycle, in every chip run
       (run boundary-2). Chip run ``boundary`` has 20 word writes in trellis
       passes.
   * - 31
     - ``ring_ack`` is now high with no request, so an engine that counted
       the acknowledge alone would skip a word and wait for data that never
       comes.
     - high
     - None needed in the RTL: the engine takes a word only where
       ``ring_req`` and ``ring_ack`` are both high, as in release 1.1. The
       interface now says that ``ring_ack`` may be high while ``ring_req``
       is low.
     - The engine checks in every cycle that ``ring_req`` equals its
       release 1.1 expression, and the chip bench that a request is taken
       exactly when its ring reads (run boundary-2).
   * - 32
     - Two bursts of one stream dispatched to both engines would both be
       acknowledged while the ring reads one address.
     - high if reachable
     - Not reachable: the scheduler has never dispatched a slot whose
       stream an engine holds (``stream_busy`` in ``sched``, since release
       1.0). The interface now states the rule.
     - No run targets it. Chip runs ``full`` and ``boundary`` read every
       word against the ring reference.
   * - 33
     - The 40% port budget no longer fits ports that are now registers, and
       the chip's side of ``job_busy`` and ``ring_req`` still ends at the
       dispatch root gate, which sees the clock early.
     - medium
     - The budget bounds the engine's side alone; the chip's sign-off times
       every port through the engine's views, and flat timing across both
       levels. The budget is kept. The specification's port table gives
       each port's slack through the view and flat.
     - ``make engine-ports`` and ``make flat-timing`` on the release
       layout (see the port table).
   * - 34
     - If ``job_busy`` or ``ring_req`` sat behind one of the engine's inner
       gates, it would miss edges.
     - medium
     - Both registers are on the engine's ungated clock.
     - The engine's every-cycle checks of both ports, in the engine bench
       and in every chip run (runs rtl-1.2 and boundary-2).
   * - 35
     - The reset domain and reset values of the ready flags, the route copy
       and the acknowledge were not given; a lane reset must not stall a
       read of stored words.
     - low
     - They are cleared by the core reset only: ready flags to 1, the
       acknowledge and the route copy to 0. The specification says so.
     - Chip run ``resets``; the bench's ready check from the first cycle
       after reset (run boundary-2).
   * - 36
     - The bench checks, as worded, compared the ready flag with a read
       condition that includes the request.
     - low
     - Wording: the ready flag is compared with "no word write and no BIST
       hold", which is what the bench checks.
     - Run boundary-2.
   * - 37
     - A route dropped through an engine's hold bit in a cycle with a
       request would trip the check that no request meets a changing route.
     - low
     - The route copy keeps the ring and the acknowledge consistent in that
       cycle; only the bench check would fire. Left as it is.
     - Not run: no bench run sets an engine's hold bit during a read.
   * - 38
     - A wrong prediction would let a read meet a word write at the
       single-port macro.
     - low
     - The macro's address and write enable still give a word write
       priority, and the bench checks that every taken request is a read
       of its ring.
     - The twins of ``make boundary-checks-bad`` and ``make boundary-bad``
       (a ready flag blind to the write) fail.
   * - 39
     - The text said no port keeps logic on both sides, then named
       ``msg_valid`` and ``msg_last``.
     - low
     - Reworded: three ports keep logic on both sides, each with its
       reason and its slack in the port table.
     - The port table.
