Benches: mutants by bench, the lane's first sample and the full-load window
===========================================================================

Run tests-1 is the sign-off's mutant check (``signoff run ... --only mutants
-j 3``) at both levels on commit 6b2ec93. Run tests-2 repeats it with the
bench changes below, after ``--only lock,design,bench,coverage`` had passed
at both levels. In each run the engine's check also ran once with a scratch
configuration under ``build/`` that names the engine's own bench
(``tests/engine``) as the design's bench, so that the check's note gives that
bench alone.

Engine mutants by bench
-----------------------

The engine's design bench in ``designs/engine.json`` is the chip-level bench,
which tests the engine where it stands. The engine's own bench is an extra
bench in ``signoff/engine.toml``, and an extra bench does not count at a
release. The note "60.0% by the design's own bench alone, which is what binds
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
would then also give the engine's power and IR activity, which the
specification takes from the chip's full-load run. The choice is left open.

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
