Benches: mutants, the engine's design bench, the lane's first sample and the full-load window
=============================================================================================

Run tests-1 is the sign-off's mutant check (``signoff run ... --only mutants
-j 3``) at both levels on commit 6b2ec93. Run tests-2 repeats it with the
bench changes below, after ``--only lock,design,bench,coverage`` had passed
at both levels. In each run the engine's check also ran once with a scratch
configuration under ``build/`` that names the engine's own bench
(``tests/engine``) as the design's bench, so that the check's note gives that
bench alone. Run tests-3 makes that bench the engine's design bench, with a
full-load run of its own, and keeps the chip-level bench as an extra bench.
Run tests-4 adds a check of the macros' clock rule to both benches, on
commit 284ff1f with the root clock gates. Run tests-5 adds a reference of
the receive path's ring words to the chip bench, on commit 0ea1f9a.

Engine mutants by bench
-----------------------

Up to run tests-2 the engine's design bench in ``designs/engine.json`` was
the chip-level bench, which tests the engine where it stands. The engine's
own bench was an extra bench in ``signoff/engine.toml``, and an extra bench
does not count at a release. The note "60.0% by the design's own bench alone, which is what binds
at a release" therefore gives the chip-level bench, not the engine's own::

    note: all: 60.0% by the design's own bench alone, which is what binds at a release
    note: control: 75.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Engine mutants caught (30 drawn, 20 in control)
   :header-rows: 1

   * - Bench
     - tests-1 all
     - tests-1 control
     - tests-2 all
     - tests-2 control
   * - chip-level bench alone (binds at a release)
     - 18
     - 15
     - 18
     - 15
   * - engine's own bench alone
     - 28
     - 15
     - 28
     - 16
   * - both, as the sign-off counts now
     - 28 (run engine-3)
     - 16 (run engine-3)
     - 28
     - 16

The bars are 26 and 14. The engine's own bench meets them alone, and with it
as the design's bench the bench and coverage checks pass too (95.6% of lines,
92.3% of branches, at most 1,678 cycles a burst). The chip-level bench misses
the engine's datapath mutants in the estimate, branch, ACS and CORDIC units,
which only the own bench's bit-exact cases see. The engine therefore passes
at a release only if its design bench becomes its own bench, but that bench
would then also give the engine's power and IR activity. Run tests-3 makes
that change and gives the bench a full-load run for it (below).

The own bench missed the BIST sequencer's ``phase`` mutant (the ``RUN`` arm
of its case lost), which the chip-level bench caught. Outside ``RUN`` the
mutant toggles ``phase`` every cycle, so the march either hangs or finishes
in 1,543 cycles without a read, depending on the start cycle. The own bench
now requires at least 2,560 cycles for a run (ten accesses to each of 256
words) and runs the BIST a second time after the jobs. A good run takes
3,079 cycles.

The six survivors of the own bench:

- ``march_bist.sv:180``, the read-issue term stuck at 0 (two draws). No read
  is compared, so only a faulty survivor memory shows it. The kit's model has
  no fault and a bench cannot reach into the engine.
- ``clock_gate.sv:9``, the estimate gate's test enable inverted. The estimate
  unit's clock then runs in every state, but its results are written only in
  its own solve and timing states and its sums only while terms are enabled,
  which needs a sample or line pass, so no output changes.
- ``engine.sv:529``, the ``FRAME`` condition of ``job_crc_error`` lost. The
  frame unit raises its CRC error only together with ``finished``, and only
  while the engine is in ``FRAME``, because its clock runs in ``TRACE`` and
  ``FRAME`` alone and it clears both at the edge where the engine leaves
  ``FRAME``.
- ``engine_frame.sv:113``, ``bit_index`` never reset. It is loaded at every
  start and read only while the frame unit searches or frames.
- ``engine_acs.sv:44``, path metric 10 starts a trellis pass from a value
  of the last pass instead of zero. The paths merge within a few steps, and
  the start flag is searched from symbol 16 on, so no case showed a change.

The engine's own bench as its design bench
------------------------------------------

In run tests-3 the engine's design bench is ``engine_tb`` with its six cases
and a new run ``full``, and the chip-level bench with its nine runs is an
extra bench of the engine. The mutant check now counts the own bench at a
release::

    note: all: 93.3% by the design's own bench alone, which is what binds at a release
    note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Engine mutants caught by the bench that binds at a release
   :header-rows: 1

   * - Run
     - Design bench
     - alone, all
     - alone, control
     - both benches, all
     - both benches, control
   * - tests-2
     - chip-level
     - 18
     - 15
     - 28
     - 16
   * - tests-3
     - engine's own
     - 28
     - 16
     - 28
     - 16

The six survivors are those listed above. The run ``full`` alone catches 15
of the 30 and 13 of the 20, found by running each caught mutant's build of
the check with ``+test=full`` only. Coverage over both benches is 96.0% of
lines and 92.5% of branches, and 95.6% and 92.3% by the own bench alone. The
bench check passes all seven runs.

The gate-level check now runs the own bench on the synthesized and final
netlists and passes all 14 runs in 52 s (run engine-3 ran the chip-level
bench there in 972 s). Its first try failed every run on the final netlist
from seed 1 and from all ones::

    fail final/test=full: fails from seed1, ones: BENCH FAIL 1 errors, after: ERROR outputs active after reset

The bench required ``scan_out`` low after reset, but in the routed netlist
each bit carries the last flop of a chain segment, which no reset sets. The
check after reset now leaves ``scan_out`` out.

Full-load run
~~~~~~~~~~~~~

Case ``engine_full`` (``tests/engine/make_vectors.py``) holds 12 bursts of
168 bits drawn as in the chip's case ``full``: one on each stream in turn, at
20 to 35 dB Eb/N0 with a noise sigma of 4 and up to 500 Hz off. Twelve is one
engine's share of that case's 24 bursts. In run ``full`` the engine takes
its next job at the third clock edge after its busy flag falls, one edge
sooner than from the scheduler.
The ring acknowledges every request except in one cycle of 96, which the
stream's word write takes at the port limit, and returns data three cycles
after the acknowledge. The record port is granted one cycle after the first
word is offered and held to the last word, as by the message FIFO. Every
record is compared word by word with the model's, the timestamp within 16
samples, and every burst decodes in 1,574 to 1,579 cycles (``FIGURE
burst_cycles 1579``).

The bench cannot look inside the engine, so it places the window by the ring
port. RTL bit changes counted in a VCD of the run (a scratch harness, not
kept) were 1,006 a cycle in the trellis pass, 506 in the estimate pass and
under 80 in the other states. The busiest 1,000 cycles therefore end with a
trellis pass. The bench ends the window where the middle job (job 6 of 12)
takes its last ring word, from 82,247 to 90,927 ns, so that it starts with
the same job's estimate pass. Its count is 96.6% of the run's highest, which
falls at the same phase of job 7, and the windows at that phase of all
twelve jobs lie within 3% of each other.

Power and IR on the layout of run engine-3 (``--only power,ir``, typ
1.2 V). The last column comes from a scratch copy of the engine's
configuration with the window fixed to jobs 4 to 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-3, chip-level bench, engine 0, 644,347 to 653,027 ns
     - tests-3, own bench, 82,247 to 90,927 ns
     - own bench, jobs 4 to 7, 54,836 to 109,667 ns
   * - power
     - 10.41 mW
     - 13.12 mW
     - 9.71 mW
   * - survivor memory
     - 1.01 mW
     - 1.12 mW
     - 0.72 mW
   * - standard cells
     - 9.40 mW
     - 12.00 mW
     - 8.98 mW
   * - estimate unit and both CORDICs
     - 2.78 mW
     - 4.63 mW
     - 3.04 mW
   * - branch metrics and ACS
     - 1.37 mW
     - 1.32 mW
     - 0.86 mW
   * - traceback and frame unit
     - 0.38 mW
     - 0.01 mW
     - 0.41 mW
   * - BIST sequencer, idle
     - 0.35 mW
     - 0.35 mW
     - 0.35 mW
   * - clock tree and cells outside the units
     - 4.50 mW
     - 5.69 mW
     - 4.32 mW
   * - toggles per net per cycle, mean
     - 0.121
     - 0.164
     - 0.116
   * - IR drop VDD
     - 0.026%
     - 0.019%
     - not run
   * - IR drop VSS
     - 0.030%
     - 0.036%
     - not run

The window of run engine-3 began at the first poll of the chip bench's old
full-load stretch, at no particular phase of engine 0's burst. It held a
trellis pass, about half an estimate pass and the traceback and framing of
the burst before. The new window holds a whole estimate and trellis pass,
so its power is 26% higher and the VSS drop 0.036% against 0.030%, far
under the engine's share of 0.4%. Over four whole jobs the own bench's
engine draws 8.98 mW in its standard cells, where the chip's power flow gave
engine 0 9.24 mW and engine 1 9.06 mW over the chip's old 5,317-cycle
full-load window (run checks-1, typ, 1.2 V). The own bench's workload is
within 3% of an engine at the chip's full load, and the rise in the window
comes from the choice of its busiest phase.

Not run in tests-3: the engine's whole sign-off, ``make ir-sum`` (which reads
the engine's sign-off folder) and the chip's checks. The BIST read-issue
survivors still need a faulty survivor memory. The sign-off takes a macro's
model from ``[[macro]]`` for every bench at once, so an extra bench cannot
bring a faulty one, and no bench was written for them.

Chip mutants
------------

.. list-table:: Chip mutants caught (30 drawn, 20 in control)
   :header-rows: 1

   * - Run
     - all
     - control
   * - tests-1
     - 26
     - 17
   * - tests-2
     - 26
     - 17

Both runs drew the same mutants and left the same seven survivors. Four of
them change nothing at the chip's pins:

- ``mbist.sv:142``, engine 0 counted as seen idle from the BIST start. The
  controller raises the engine's ``bist_start`` for one cycle, the engine
  drops ``bist_done`` at the end of that cycle, and during it the start itself
  blocks the finish, so the flag is never used while it differs.
- ``sync_det.sv:31``, the sync detector's gate open outside reset instead of in
  it. The extra edges reload only the scaled vector and the match count,
  which are loaded again before they are read, and every register that the
  reset term serves has an asynchronous reset.
- ``ring_ctl.sv:103``, the ring's data register loaded in every cycle. The
  macro's output changes only at a read, so the register holds the same word
  at every use.
- ``engine_frame.sv:184`` (engine 1), a length error one cycle early when the
  191st payload bit is followed by a stuffing bit. Only the cycle of
  ``job_length_error`` moves.

The other three, antenna 2's mixer product bit (``chan.sv:133``) and sine
table bit (``chan_sine_rom.sv:8``) and an estimate unit vector bit
(``engine_unit_vector.sv:88``), change the numbers by a few LSBs, which every
case decodes through. No chip-level case was found that shows them.

The lane's first sample
-----------------------

The interface specification now numbers the lane periods from the reset's
release and names period 4 as the first that can be taken, the first
frame-high period from there being antenna 2K's first sample. The ``resets``
run already released both lanes four times (``rst_n`` and CONTROL, frames
high on odd and on even periods), which tells period 4 from 3 and from 5.
With ``+first_taken_period=3`` and ``+first_taken_period=5`` the run fails as
it should::

    BENCH ERROR at 5423 ns: PPS_COUNT0 after a rst_n release, frames high on period 1 is 00000004, expected 00000005
    BENCH ERROR at 10423 ns: PPS_COUNT2 after a rst_n release, frames high on period 2 is 00000005, expected 00000004

Full-load window
----------------

The window of run ``full`` was the longest stretch of STATUS polls with both
engines busy at the port limit. It fell at the end of the run, where the
engines decode slot 2 while the lanes replay the first 512 periods of slot 0
and then stop, so the streams saw only ramp-up and training bits and for the
last 21 us no sample at all. The window now needs, at every poll, both
engines busy and every stream between the training sequence and the end flag
of a burst of the case itself, which leaves the replay out. The host polls
STATUS back to back while the lanes play and drains the FIFO afterwards,
because a drain frame of 64 words kept the polls up to 34 us apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Lanes
     - Polls
   * - engine-3, chip-3
     - 644,347 to 690,498
     - slot 0's first 32 bits replayed, then stopped from about 669,400 ns
     - not counted
   * - tests-2
     - 225,971 to 271,124
     - slot 1, periods 4,286 to 5,153, one burst on every stream
     - 19, both engines busy at each, at most 2,509 ns apart

The busiest 1,000 cycles are now 225,971 to 234,651 ns. The power ratios of
run checks-1 were taken over the old window and have not been run again.

The macros' clock rule
----------------------

Run tests-4 is the mutant check at both levels on commit 284ff1f, first as
committed and then with the change below, after ``--only
lock,design,bench,coverage`` had passed at both levels with it. The chip's
check caught 24 of 30 on the commit, as in run int-1 on the commit before
the root gates, with one survivor that a check of the specification can see.

In that survivor (``sram_1p.sv:31``) the gate of engine 1's survivor memory
stays open, because ``enable`` is stuck at 1 in ``enable | bist_enable``.
The macro then sees ``A_CLK`` in every cycle in which engine 1 is clocked,
but ``A_MEN`` is still low between accesses, so the memory and every output
keep their values. The specification requires the macros' clocks to be off
between accesses, so we now check that at the macro pins:

- ``tb/sram_models.sv`` holds a model of each of the three macros. Each is
  the kit's behavioural core with a count of every rising edge of ``A_CLK``
  at which neither ``A_MEN`` nor ``A_BIST_MEN`` is high.
- Both sign-off configurations name it as the ``[[macro]]`` model of every
  macro, and the gate-level and power make includes use it in place of the
  kit's wrappers, so the rule is also checked on the netlists.
- The chip bench judges the count while it judges the outputs, from the end
  of the first reset on, except for the scan flush of run ``resets``, where
  ``scan_en`` opens every gate. The engine's own bench judges it from the
  end of its reset. A run with any edge without an access fails.

The Memories section of the specification now states the rule and its
exception in scan shift. The sign-off's bench may not reach inside the
design, and the macro pins, which drive the models, are the only internal
points that a bench can watch in this way.

In the chip bench every run judges edges (80 in ``idle``, 15,816 in
``spi``, 144,185 in ``bist``), and none is without an access. The mutant now
fails run ``spi``::

    BENCH ERROR at 968727 ns: 1615 SRAM clock edges without an access, the first in aisrx_tb.dut.u_core.g_engine[1].u_engine.u_survivor.g_256x16.u_macro.u_model at 5273.10 ns (A_MEN 0, A_BIST_MEN 0)

.. list-table:: Mutants caught on commit 284ff1f
   :header-rows: 1

   * - Check
     - Bar
     - as committed
     - with the macro models (tests-4)
   * - chip, all
     - 26 of 30
     - 24 (80.0%)
     - 25 (83.3%)
   * - chip, control
     - 14 of 20
     - 18
     - 18
   * - engine, all
     - 26 of 30
     - 28
     - 28
   * - engine, control
     - 14 of 20
     - 16
     - 16

The engine's draw holds no mutant of a macro's gate, and its verdicts did not
change. Coverage with the new models is 97.6% of lines and 95.6% of branches
at the chip level, and 96.0% and 92.5% at the engine level (95.6% and 91.9%
by the engine's own bench alone).

The chip's check still fails by one mutant. Its other survivors change no
output at the pins, nor any macro pin, in any case of the bench:

- ``clock_gate.sv:9``, the test enable of stage 0's gate in engine 1's second
  CORDIC inverted. That stage then loads in every cycle, but stage 1 loads
  only at the edge after a sample has entered, so it always takes that
  sample. Only the rule that a stage is clocked behind a sample is broken,
  inside the engine, where no bench may look.
- ``mbist.sv:142``, engine 0 counted as seen idle from the BIST start. As
  in runs tests-1 and tests-2, the engine drops ``bist_done`` at the start
  edge, and the start itself blocks the finish in that cycle.
- ``chan.sv:134`` and ``chan_sine_rom.sv:8``, antenna 2's mixer product bit
  and sine table bit, and ``engine_unit_vector.sv:88``, an estimate unit
  vector bit. Each moves numbers by a few LSBs, which every case decodes
  through. The reference model is not bit-exact, so the bench compares
  records only and cannot see them.

The control survivors are those of runs tests-1 and tests-2
(``sync_det.sv:32`` and ``engine_frame.sv:184``). The engine's survivors
are ``march_bist.sv:180`` (two draws), ``engine.sv:570``,
``engine_frame.sv:113`` and ``engine_acs.sv:44``, as in run tests-3, and a
new draw, ``engine_cordic.sv:139``, where the front CORDIC marks a sample
within one LSB of zero as nonzero. The estimate keeps such a sample only
among the first 36 samples of a pass, where no case has one.

The sign-off's gate-level bench passed with the new models at both levels,
on synthesized and final netlists whose recorded input hashes match commit
284ff1f (chip 18 of 18 items in 744 s, engine 14 of 14 in 31 s). Every chip
run judged the same edge counts as on the RTL, from each start, and none
without an access.

Not run in tests-4: the make targets that run the bench with the new models
outside the sign-off (``make bist-gate``, ``make power-up-rtl``,
``make power-up-gate`` and the power workloads).

Ring words
----------

Run tests-5 is the mutant check at both levels on commit 0ea1f9a with the
bench change below, after ``--only lock,design,bench,coverage`` had passed
at both levels with it. Before it, the chip's check of run int-5 caught 25
of 30 on the same draw. Two of its survivors were datapath bits of antenna
2's channelizer:

- ``chan.sv:134``, bit 5 of the multiplier's partial product stuck at 1
- ``chan_sine_rom.sv:8``, bit 4 of the oscillator's table stuck at 0

Both move the baseband samples by a few LSBs, which every case decodes
through, so no record changed. The samples are written into the stream's
ring, though, and the ring macro's write port is a pin that the bench's SRAM
models see. The Channelizer arithmetic section of the specification now
defines the channelizer exactly (oscillator table, floored products, taps,
rounding and word order), as the RTL already implemented it.

- ``tb/ring_reference.sv`` holds a model of the lane's sample taking and of
  the four channelizers. The bench feeds it from the lane pins, with the
  frame and I seen at the falling edge and the frame and Q at the rising
  edge, as the chip captures them. It yields the expected word and address
  of every ring write.
- The 512x64 model in ``tb/sram_models.sv`` logs every functional write
  (``A_MEN`` and ``A_WEN`` high, ``A_BIST_EN`` low) while the chip bench
  asks for it. The stream is read from the ``g_stream[N]`` block in the
  model's own instance path, which the synthesized, final and mutated
  netlists keep in their escaped names.
- The bench compares each write in order with the reference. It starts the
  comparison after each chip reset and after each lane release on a quiet
  lane. A reset in mid-traffic, a CONTROL lane reset, ``test_mode`` and the
  overflowing lane of run ``limits`` stop it for that lane, because the
  reference cannot place the first sample after them. At the end of a run a
  followed stream may hold at most one word unwritten (the lane holds its
  last period until the next edge), and a run that compared no word fails.

Every run compares words, from 80 in ``idle`` to 30,290 in ``limits``. The
resets run leaves 2,906 words unchecked after its resets in mid-traffic,
and the overflowing lane of ``limits`` 102. The nine runs took 21.8 s
together in the bench check (20.0 s in run int-5). Both mutants now fail
run ``idle`` in the first ring words of antenna 2's streams::

    BENCH ERROR at 3737 ns: stream 4 ring word ffff0008fffa000c at 0, expected 00000006fff80005 at 0
    BENCH ERROR at 4570 ns: stream 5 ring word 0000fff8000afff9 at 1, expected 0000fff8000afffa at 1

The first line is the product bit, the second the table bit. The draw is
unchanged, and the mutant check's table differs from run int-5 only in
these two verdicts.

.. list-table:: Mutants caught on commit 0ea1f9a
   :header-rows: 1

   * - Check
     - Bar
     - run int-5
     - with the ring reference (tests-5)
   * - chip, all
     - 26 of 30
     - 25
     - 27
   * - chip, control
     - 14 of 20
     - 18
     - 18
   * - engine, all
     - 26 of 30
     - 28
     - 28
   * - engine, control
     - 14 of 20
     - 16
     - 16

The engine's check gives the same draw and verdicts as in run int-5, and
the engine's own bench alone still meets both bars (93.3% and 80.0%).
Coverage stays at 97.6% of lines and 95.6% of branches at the chip level,
and at 96.0% and 92.5% at the engine level.

The chip's three survivors change no output at the pins, nor any macro pin,
in any case of the bench:

- ``clock_gate.sv:9``, the test enable of stage 0's gate in engine 1's
  second CORDIC inverted. The stage loads in every cycle, but the next stage
  loads only behind a sample, so it always takes that sample. Only the
  stage's clocking changes, inside the engine.
- ``mbist.sv:142``, engine 0 counted as seen idle from the BIST start. The
  start itself blocks the finish in the cycle after it, and the engine drops
  ``bist_done`` at that edge, so the flag is never used while it differs.
  An engine held in reset finishes through its hold, and its ``bist_done``
  is low.
- ``engine_unit_vector.sv:88``, bit 2 of an index into engine 0's unit
  vector table stuck at 0. It moves the estimate's unit vectors by an LSB
  at some angles, which every case decodes through. The engine's read
  addresses do not depend on the estimate, and the record holds no estimate.

The control survivors are those of run tests-4 (``sync_det.sv:32`` and
``engine_frame.sv:184``).

The stream lookup reads the escaped instance names of the mutated netlist
in the mutant check. In the project's simulator, with the models of the
gate-level make include, run ``idle`` passes on RTL, and runs ``idle``,
``full``, ``spi`` and ``resets`` pass on the final netlists of run int-4.
They compare as many words as on RTL. Run ``resets`` leaves 2,405 words
unchecked against 2,906, because its scan flush writes the rings
differently.

Not run in tests-5: the gate-level bench check (``--only gatesim``) and the
make targets that run the chip bench outside the sign-off (``make
bist-gate``, ``make power-up-rtl``, ``make power-up-gate`` and the power
workloads).

Release 1.2 survivors
---------------------

Run tests-6 is the mutant check at both levels with the bench changes below,
after ``--only lock,design,bench,coverage`` had passed at both levels with
them (``build/signoff/bench-engine-m`` and ``build/signoff/bench-aisrx-m``).
The release 1.2 draw left three survivors that no earlier record covers: the
first CORDIC's nonzero flag stuck at 1 in the engine's draw, and in the
chip's draw the BIST's ``running_next`` without ``~all_finished`` and the ACS
search flag of engine 0 without its reset. We answer the first two with a
test and show the third to be equivalent.

Each test was first seen to fail on a copy of the RTL under ``build/`` with
the mutant written in by hand. ``make survivor-cases`` runs both on the RTL
and ``make survivor-cases-bad`` runs them on such copies, where they must
fail with the lines given below.

Quiet samples in the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``engine_cordic.sv:139`` holds the first CORDIC's nonzero flag at 1, so a
sample whose I and Q both lie within one LSB of zero counts in the estimate.
After sample 35 the level gate still drops such a sample, because its
magnitude lies far below half the training level. Among samples 0 to 35 it
counts, and it then adds unit vectors of the angle of zero to the lag 2, 8,
32 and 128 sums and to the timing line. No case had such a sample there.

The Estimate pass in the specification now states both rules. The new engine
case ``engine_quiet`` holds four weak bursts (4 to 11 dB, as in
``engine_threshold``) whose two ring words before the training sequence are
zero, as on a channel that was quiet before the burst. The draws were chosen
from the generator's seeds 40,000 and up, where the engine model decodes the
burst but a model that keeps the quiet samples loses it to a CRC failure,
and the generator checks both outcomes. The case is a new run of the engine's
design bench (eight runs). With the mutant each job fails::

    ERROR job 0: expected outcome 0, record 0 crc 1 length 0
    ERROR job 1: expected outcome 0, record 0 crc 1 length 0
    ERROR 0 records seen, 4 expected
    BENCH FAIL 5 errors

The ring held by the BIST
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``~all_finished`` stuck at 0 in ``mbist.sv:195``, ``running_next`` is
high only at the BIST's start. The rings' next hold then drops for two
cycles after each ring march ends, while the hold itself stays high, so each
ring's ready flag is set in those cycles. An engine that waits on its ring
through the BIST has its request acknowledged there, but the ring takes no
access under the hold. The engine counts the word as read, and the ring
macro never sees that read.

Run ``bist`` now ends with a BIST over bursts in mid-pass. The engines are
held while slot 0 of case ``full`` is stored, the lanes stop, the engines
are released, and the BIST starts as soon as both have begun a burst. The
burst read check follows each pass at the ring macros. It lets a pass that
was active at the BIST's start resume at any cycle, but still at the word
after its last read, and it drops its reference words, since the march
rewrites every ring. The run then requires both passes to resume, every
burst of the slot to be read in full, no record, a CRC or length error for
every burst, and an empty FIFO. On the RTL 8 bursts are read in full and
end in 8 CRC errors.

In the simulator the mutant stops this run first on the ring's ready check
(``rx_front.sv`` line 242). The mutant check runs without assertions, so the
twin also leaves that check out, and the bench then fails on the skipped
words::

    BENCH ERROR at 2586479 ns: stream 1 trellis pass starts at word 22, expected word 6
    BENCH ERROR at 2586479 ns: stream 6 trellis pass starts at word 22, expected word 6
    BENCH ERROR at 2586488 ns: stream 1 trellis pass read word 23 as its word 1, expected word 7

Both engines were between their passes when the BIST started, and each took
16 words in the gaps after the eight ring marches. The run now simulates 2.65 ms
instead of 1.91 ms.

The search flag without its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``engine_acs.sv:73`` with ``searching`` never reset is equivalent at the
engine's ports, and we wrote no test for it. A reset in mid-search, or a
power-up with the flag set, leaves ``searching`` high while ``search_state``,
``search_done`` and ``best_state`` are cleared. These registers stand behind
the trellis gate, which is open in reset, in scan shift and in ``SETUP``,
``TRELLIS`` and ``SEARCH``, so the stale search goes on, at the latest in the next job's
setup and trellis pass, and may raise ``search_done`` and move ``best_state`` and
``best_metric`` there. None of them is read before ``SEARCH``:

- ``search_done`` is read only in the ``SEARCH`` arm of the sequence, which
  ignores it in the state's first cycle (``~state_start``).
- In that first cycle ``search_start`` is high and reloads ``searching``,
  ``search_state``, ``search_done``, ``best_state`` and ``best_metric``,
  taking priority over the search step.
- The traceback loads ``best_state`` only at the start of ``TRACE``, after
  the search that this reload began.

The decisions and path metrics do not depend on the search. The same holds
with ``cfg_trellis_words`` so small that the stale search is still running
when ``SEARCH`` begins. The proof of the mutant check did not finish within
its time on the chip, so the mutant stays a survivor there.

Results
~~~~~~~

The mutant checks (``-j 4``, in ``build/signoff/mutants-engine-m`` and
``build/signoff/mutants-aisrx-m``) drew the same mutants as the release 1.2
runs before them, and only the two answered survivors changed verdict::

    7,all,caught,case=engine_quiet,rtl/engine/engine_cordic.sv:139: u_cordic_first.nonzero[4] stuck at 1
    21,all,caught,test=bist,"rtl/mbist.sv:195: '~all_finished' stuck at 0 in 'running & ~all_finished', ...

.. list-table:: Mutants caught in release 1.2
   :header-rows: 1

   * - Check
     - Bar
     - before
     - tests-6
   * - engine, all
     - 26 of 30
     - 28
     - 29 (96.7%, all by the engine's own bench)
   * - engine, control
     - 14 of 20
     - 17
     - 17
   * - chip, all
     - 26 of 30
     - 27
     - 28 (93.3%)
   * - chip, control
     - 14 of 20
     - 17
     - 17

Coverage did not move: 96.1% of lines and 92.6% of branches at the engine
level (95.7% and 92.0% by its own bench alone), and 97.6% and 95.7% at the
chip level. All runs of both benches pass. Run ``bist`` took 13.0 s of the
chip bench's 64 s on a loaded machine, and the sign-off notes that the runs
together exceed 40 s.

The engine's remaining survivors are those of earlier records
(``march_bist.sv:198`` twice, ``engine_frame.sv:113`` and
``engine_acs.sv:44``). At the chip level they are ``clock_gate.sv:9``,
``engine_unit_vector.sv:88``, ``sync_det.sv:32``, ``engine_frame.sv:184``
and the search flag above.

Not run in tests-6: the gate-level bench check and the make targets that run
the chip bench outside the sign-off (``make bist-gate``, ``make
power-up-rtl``, ``make power-up-gate`` and the power workloads).

Mutants of release 1.4's RTL (run mutants-14)
---------------------------------------------

``make mutants MUTANT_JOBS=6`` on commit 325e44f, which holds the new
frequency estimate, the trellis pass to the slot's end and the BIST's cut
mark. Both levels passed (PASS mutants, 2 of 2 items each):

.. list-table::
   :header-rows: 1

   * - Level
     - All, by the own bench
     - Control
   * - engine
     - 86.7%
     - 80.0%
   * - chip
     - 93.3%
     - 80.0%

The survivors, as the sign-off names them, are open. None was argued or met
with a new test in this run:

- engine: ``engine_acs.sv:73`` (best_state bit 2), ``engine_branch.sv:211``
  and ``:259`` (error size and quarter), ``march_bist.sv:198`` twice (read
  issue), ``engine_estimate.sv:379`` (``chosen_valid`` inverted where the
  coarse magnitude is taken; the magnitude it takes a cycle later is the
  same, so this one looks equivalent), ``engine_frame.sv:119`` (bit index
  never reset) and ``engine_acs.sv:44``.
- chip: ``clock_gate.sv:9``, ``engine_unit_vector.sv:88``,
  ``engine_acs.sv:73`` (search flag never reset), ``sync_det.sv:32``,
  ``engine_estimate.sv:287`` in engine 0 (the accumulators' line-pass arm)
  and ``engine_frame.sv:190`` in engine 1. A like change of the first of
  those two, made by hand (the line-pass condition held true), fails the
  engine bench's cases engine_clean, engine_impair and engine_payloads, so
  the chip bench's runs alone leave it alive there.

Mutants of release 1.5's RTL (run mutants-15)
---------------------------------------------

The new estimate pass changed both draws. ``make mutants MUTANT_JOBS=3`` on
the RTL of commit 7185b79 failed the engine at 83.3% of all mutants (25 of
30, at least 85% needed). The new survivor was
``engine_estimate.sv:378``, the drain before the timing sums stuck to one
cycle. It ends the pass three cycles early and changes no record, because
the sums of the burst's second half, whose last terms are still on their
way, are fed last and are complete by then. A check inside the bench that
the sums wait for their last term caught it, but the mutant check builds the
bench on a flattened netlist, where the bench cannot name the estimate unit.

The interface now gives the engine's gap between its two ring reads, which
runs on fixed cycle counts: 289 cycles from the estimate pass's last word to
the first trellis request, with 228 estimate words. The engine bench holds
every job that no BIST meets to it (194 jobs over the cases, all at 289),
and with the mutant written in by hand every job fails::

    ERROR job 0: trellis pass asks for its first word 286 cycles after the estimate pass's last, expected 289

On commit 217abdb both levels passed (PASS mutants, 2 of 2 items each):

.. list-table::
   :header-rows: 1

   * - Level
     - All, by the own bench
     - Control
   * - engine
     - 86.7%
     - 85.0%
   * - chip
     - 90.0%
     - 85.0%

The other survivors are open:

- engine: ``engine_acs.sv:73`` (best_state bit 2), ``engine_branch.sv:259``
  (quarter) and ``:220`` (a reference bit), ``march_bist.sv:198`` twice
  (read issue), ``engine_frame.sv:119`` (bit index never reset) and
  ``engine_acs.sv:44``.
- chip: ``engine_estimate.sv:318`` in engine 1 (the frequency written in
  every state, which leaves fraction and phase unwritten; written in by hand
  on the condition's line 317 it fails every job of the engine bench's
  engine_clean with a CRC error, so the chip bench's runs alone leave it
  alive),
  ``clock_gate.sv:9``, ``engine_unit_vector.sv:88``, ``engine_acs.sv:73``
  (search flag never reset), ``sync_det.sv:32`` and ``engine_frame.sv:190``.
