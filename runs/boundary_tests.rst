Engine boundary tests
=====================

The engine's boundary is due to change so that ``job_busy`` and ``ring_req``
come straight from registers and the chip's ``ring_ack`` from a register
that predicts a free ring. The cycles at the boundary must stay those of
release 1.1, so we added run ``boundary`` to the chip bench and showed it
failing on three wrong versions of such a change. Run boundary-1 is that run
on commit f62ff79, whose RTL is release 1.1's.

The run
-------

Both engines are held in reset while the eight bursts of slot 0 of case
``full`` are stored, and one write releases them once the last burst is
due. Two bursts start at the release and six wait while both engines
decode. The lanes stay at the port limit through the decoding, so every ring
takes a word write every 96 cycles while its engine reads it.

The sign-off's bench may not reach inside the design, and the same runs are
repeated on the netlists, so the run watches the ring and message FIFO
macros through the bench's own SRAM models. In release 1.1 a ring read is
taken at the macro in the cycle of its ``ring_ack`` and reaches the engine
as ``ring_valid`` three cycles later, and the FIFO writes a record word in
the cycle in which ``msg_ready`` takes it. The checks are:

- Dispatch. ``job_busy`` is low two cycles after the cycle in which the FIFO
  takes a record's last word, the scheduler dispatches in the next cycle,
  ``job_valid`` follows two cycles later and the engine's first request is
  acknowledged two cycles after that. While a burst waits, the first read of
  the next burst must therefore come exactly 7 cycles after the last word,
  or 8 where its ring is written in that cycle.
- Reads. Each burst reads 228 words from its start word for the estimate
  pass and then 248 from the same word for the trellis pass, each address
  once and in order. The estimate pass reads every other cycle and the
  trellis pass every cycle. A request that meets a word write on its ring is
  taken in the next cycle, as the interface specification's outcomes table
  gives. Every word read must equal the ring reference's word for that
  address.
- Counts. All eight bursts are read in full, six dispatches are timed, and
  every trellis pass must meet at least two word writes.
- ``BURST_CYCLES_MAX`` must be at most 2,000 after the run.

On the release 1.1 RTL the run passes::

    burst reads: 8 bursts started (2 at the release), 8 read in full, 6 dispatches timed
    ring words read: 3808 compared with the reference, 0 not known to it
    word writes against a waiting read: 3 in estimate passes, 20 in trellis passes, at least 2 in each trellis pass
    cycles from the last estimate read to the first trellis read: 293 to 294
    burst cycles: 1599 at most

Only 3 writes meet an estimate pass's request. A ring is written every 96
cycles, an even number, so a write that falls in the pause between two
estimate requests keeps doing so for the whole pass.

Wrong boundaries
----------------

``make boundary-bad`` writes each change with sed into a copy of one RTL file
under ``build/unit/boundary/`` and requires the run to fail with the line
below. The mutated files are not committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Run boundary
     - First failing line
     - Run full
   * - none (release 1.1)
     - pass
     -
     - pass, burst cycles 1,598
   * - (a) ``job_busy`` falls one cycle late (``engine.sv``, a register of
       the busy term ORed in)
     - fail, 6 errors
     - ``stream 2 burst's first ring read 8 cycles after the last word of
       stream 6's record, expected 7``
     - pass, burst cycles 1,584
   * - (b) ``ring_ack`` ignores a word write in its cycle (``ring_ctl.sv``,
       ``read_ack = read_req & ~bist_hold``)
     - fail, 12 errors
     - ``stream 1 trellis pass read word 35 as its word 28, expected word
       34``
     - fail, 24 records missing, 14 ring overruns
   * - (c) ``ring_ack`` one cycle late (``ring_ctl.sv``, the acknowledge
       registered on the read side's clock)
     - fail, 21 errors
     - ``stream 1 estimate pass read word 6 as its word 1, expected word 7``
     - fail, 24 records missing, 22 CRC errors

In (b) the engine counts a word that the ring never read, so the trellis
pass skips the word under each write. In (c) the engine counts each
acknowledge a cycle late while the ring reads every cycle, so words are read
twice. Both already broke the full-load run's records, but only run
``boundary`` names the cycle. Change (a) decodes every record, and all nine
other runs of the chip bench pass on it in the simulator, since only the
dispatch moves.

A fourth version, with ``job_busy`` a register of the busy term alone and so
late at both edges, hangs the engines. The chip gates an engine's clock with
``job_valid``, ``job_busy`` and the record and BIST terms, which are all low
in the cycle after the job, so the engine never leaves that cycle. Run ``boundary`` reports 0 of 8 bursts read.

Burst cycles
------------

.. list-table::
   :header-rows: 1

   * - Run
     - ``BURST_CYCLES_MAX``
   * - boundary (simulator)
     - 1,599
   * - boundary (sign-off bench)
     - 1,599
   * - full, worst over the run (sign-off bench)
     - 1,598 before, 1,598 after

All lie within the specification's 2,000 cycles.

Sign-off bench and coverage
---------------------------

We ran ``signoff run ... --only lock,design,bench,coverage`` at both levels,
as ``make bench`` does, with ``-j 2`` before the change and ``-j 4`` after
it, each with its own output folder. Every check passed at both levels
before and after. The new run reaches no line or branch that the other runs
left, so coverage is unchanged, and the uncovered lists are identical.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - engine (own bench and chip bench)
     - 96.03% (943 of 982)
     - 96.03% (943 of 982)
     - 92.46% (454 of 491)
     - 92.46% (454 of 491)
   * - aisrx
     - 97.57% (1,725 of 1,768)
     - 97.57% (1,725 of 1,768)
     - 95.60% (804 of 841)
     - 95.60% (804 of 841)

On the release 1.2 RTL
----------------------

Run boundary-2 is ``make boundary boundary-bad`` at commit f858e1b, where
``job_busy``, ``ring_req`` and ``ring_ack`` are registers. The three wrong
changes are made on the new lines: ``job_busy`` loaded with its present
value as well as its next one (it falls a cycle late), the ring's ready flag
blind to the predicted word write, and ``ring_ack`` loaded from the present
ready flags (a cycle late). Run ``boundary`` passes on the RTL, and each copy
fails on its line::

    stream 2 burst's first ring read 8 cycles after the last word of stream 6's record, expected 7
    stream 1 trellis pass read word 35 as its word 28, expected word 34
    stream 1 estimate pass read word 10 as its word 5, expected word 11

The dispatch count of 7 cycles held on the new RTL unchanged, since the
registered ports keep every cycle of release 1.1.

Not checked
-----------

- The engine's pins are not watched directly. The run holds the boundary's
  cycles through the macros, which stand at fixed cycles from the pins in
  release 1.1. A change that also moves the ring macro's read away from the
  cycle of ``ring_ack`` will fail the dispatch check although the pins keep
  their cycles, and must then set the dispatch count again from its own
  pipeline.
- The two dispatches at the release and the gap between the passes (293 to
  294 cycles) are reported, not checked.
- The sign-off notes that the chip bench's runs take more than the 40 s that
  it asks for: 57 s before the change and 53 s after it on a shared machine.
  Run ``boundary`` took 2.0 s of that.
- Gate-level runs, mutants and power were not run again.
