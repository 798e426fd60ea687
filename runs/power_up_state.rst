Random power-up state: engine units kept their power-up state through reset
===========================================================================

In run chip-3 the sign-off's gate-level bench failed 4 of its 18 runs, all
on the synthesized chip netlist from random power-up state seed 2. The
final netlist passed all nine runs from every start. The RTL bench, run by
hand from seeds 2 to 10, failed only at seed 3, in the first clock period::

    fail synth/test=review: fails from seed2: BENCH FAIL, after: BENCH ERROR at 314741 ns: 1 records missing, 0 allowed
    fail synth/test=impair: fails from seed2: BENCH FAIL, after: BENCH ERROR at 958112 ns: unexpected record: stream 3 length 72 timestamp 4294761611 payload 14f4b308
    [4000] %Error: march_bist.sv:233: Assertion failed in aisrx_tb.dut.u_core.g_engine[0].u_engine.u_bist

Both come from one property of the simulators. An asynchronous reset acts
at its falling edge, and a reset that is already low when the run starts
has no such edge. The register behind it is then cleared only at an edge of
its own clock taken while the reset is low. The chip level allows for this,
since every root clock gate also opens while the core reset is asserted.
Silicon clears these registers at the reset's level, so the fault is in
what the benches see, not in the layout.

Diagnosis
---------

We repeated the failing run from the sign-off's own build (17 s for run
``review``) and then changed the power-up state of whole groups of
registers at once.

- All 2,633 chip-level registers without a reset, every SRAM word, and
  every engine register without a reset started at zero. The run still
  failed with the same three lines. The registers without a reset are not
  the cause.
- A probe on each engine showed that engine 0's ``rst_n`` was low from the
  start and never fell, while engine 1's fell at time zero. When the reset
  was released at 404 ns, engine 0's trellis and back-end units still held
  their power-up state: the frame unit in state ``FRAME`` with 15 record
  words left and ``finished`` set, the traceback unit with ``done`` set,
  the survivor search with ``searching`` and ``search_done`` set, and the
  branch unit with ``setup_done``, ``step_valid`` and ``have_odd`` set.
- These units run on the engine's own gated clocks (``trellis_clk``,
  ``back_clk``), whose enables followed the engine's state alone, so they
  took no clock edge during reset. The stale frame and traceback state ran
  on when engine 0 reached its first trace-back at 250 us. Its first burst
  (stream 6) then ended without a record and counted a CRC error. The other
  three runs fail on an engine's first burst in the same way, but were not
  traced one by one.
- With the engine's four gates also open while ``rst_n`` is low, the same
  netlist and seed pass.

The assertion at 4 ns has a second path to the same property. If the core
reset synchronizer powers up low it gives no falling edge, so
``engine_reset_q`` keeps a power-up 1 until the first ``clk`` edge. At that
edge the engine, whose root gate is open in reset, samples ``rst_n`` high
and the BIST sequencer's enable rule is checked against power-up state. The
lane resets have the same structure.

Fix
---

- ``rtl/engine/engine.sv``: the estimate, front, trellis and back-end clock
  gates also open while ``rst_n`` is low, as the chip level's root gates do.
- ``rtl/clk_rst.sv``: the functional lane and engine resets are
  ``lane_reset_q & core_rst_n`` and ``engine_reset_q & core_rst_n``. On
  silicon this changes nothing, because the core reset already clears both
  registers. In simulation the engines and lanes now see the core reset
  from the first instant.
- The test-mode reset multiplexers are the new ``reset_mux`` wrapper, a kit
  multiplexer cell, in the reset synchronizer and in front of the lane,
  engine and SPI shift resets. The functional modes' case analysis now
  removes the pad's path through them, so the crossing entry that named
  whole units is gone.

Synthesis gives 24,548 chip-level cells (25,085 before) and 16,405 engine
cells (16,408 before). The chip's estimate misses the clock by 0.44 ns on
the same ``rst_n`` to ``frame_fall`` path as before (0.46 ns).

Results
-------

The first row takes the chip's synthesized netlist of run chip-3 with the
engine's RTL, as the sign-off does, in the sign-off's simulator build, and
after the fix differs only in the engine's gates. The other rows take the
RTL and netlists of this change.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After the fix
   * - Gate level, seed 2, ``full``, ``partial``, ``impair``, ``review``
     - 4 of 4 fail (run chip-3, ``review`` repeated here with the same
       three lines)
     - 4 of 4 pass
   * - RTL, sign-off's simulator build, seeds 2 to 6, all 9 runs
     - seed 3 stops at 4 ns on the BIST enable assertion (run chip-3)
     - 45 of 45 pass
   * - RTL, simulator's two-state start, seed 3, ``review``
     - unexpected record on stream 6, timestamp 4294877063, one missing
     - BENCH PASS
   * - RTL, ``make power-up-rtl`` (9 runs, seeds 1 to 3)
     - ``make power-up-rtl-bad``, engine gates shut in reset: 13 of 27 runs
       fail at every seed (``full``, ``impair``, ``review`` at all three)
     - 27 of 27 pass (4.4 min on 2 cores)
   * - Synthesized netlists, ``make power-up-gate`` (9 runs, seeds 1 to 3)
     - not run
     - 27 of 27 pass (8.6 min on 2 cores)
   * - Sign-off's gate-level bench on the new synthesized netlist, 9 runs
       from seeds 1 to 3 and from all ones
     - 4 of 18 runs fail (run chip-3)
     - every run passes from every start
   * - Crossings on the synthesized chip netlist
     - 2,897 crossings per functional mode under one entry that names
       whole units (run chip-3)
     - 21 of 21 items pass, no entry names a unit

The sign-off command ran on the chip with ``--only gatesim`` (8.5 minutes
on 2 cores), ``--only lock,design,bench,crossings`` and ``--only
coverage``, and on the engine with ``--only lock,design,bench``::

    FAIL  gatesim      18 of 19 items passed, 505 s
            fail pending/*: nothing fails under the pending row aisrx:gatesim: remove the row
    PASS  bench        15 of 15 items passed, 66 s
    PASS  crossings    21 of 21 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  bench        12 of 12 items passed, 71 s      (engine)

The ``aisrx:gatesim`` row was removed from ``signoff/pending`` after that
run. The check's final-netlist half, and the crossings, read a DEF written
from the synthesized netlist in place of the final one, because no layout
of this change exists yet.

Registers without a reset
-------------------------

The synthesized chip netlist has 2,633 flip-flops whose reset pin is tied
off (the register record of synthesis, the same count before and after the
fix). We call a register control state where its value, without a flag that
a reset clears, can choose a state, an enable, a select, a count, an address
or an output. By that rule none of them holds control state. Every group is
a datapath stage that is written before it is read, or is read only while a
valid flag that a reset clears is set.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Read only under
   * - ``g_stream[*].u_ring``
     - ``read_data``, ``first_sample``
     - 768
     - ``read_valid``, and the write of the sample pair
   * - ``g_chan[*].u_chan``
     - multiplier and mixer pipeline (``input_i``, ``input_q``, ``mixed``,
       ``multiplicand``, ``multiplier``, ``partial``, ``partial_low``,
       ``product_x``, ``product_y``)
     - 484
     - the channelizer's step sequence
   * - ``g_lane[*].u_lane``
     - FIFO entries
     - 400
     - the synchronized write pointer
   * - ``g_lane[*].u_lane``
     - capture flops ``i_fall``, ``q_rise``, ``i_period``, output word
       ``sample_i``, ``sample_q``, ``out_antenna``
     - 122
     - ``out_valid``, and the frame check for the capture flops
   * - ``u_sched``
     - slot fields ``g_slot[*].stream`` and ``base``
     - 208
     - ``slot_valid``
   * - ``u_sched``
     - job fields ``g_job[*].stream``, ``base`` and ``stamp``
     - 90
     - ``engine_reading``, ``launch``, ``job_valid``
   * - ``u_sched``
     - staged hit age ``g_stage[*].age``
     - 48
     - ``waiting``
   * - ``g_stream[*].u_sync``
     - ``vector_i``, ``vector_q``, ``count``
     - 144
     - ``stage_vector``, ``stage_peak``
   * - ``u_read_mux``
     - returned words ``g_return[*].data``
     - 128
     - the engine's ``ring_valid``
   * - ``u_mbist``
     - March address, write word and captured word of both sequencers
     - 209
     - ``bist_enable``, ``compare_valid``
   * - ``u_msg_fifo``
     - ``head_data``
     - 32
     - ``head_valid``

``out_antenna`` is the one bit among them that steers, since it chooses
which antenna's valid rises. It is loaded in the same cycle as
``out_valid`` and is read only through it. Starting all of these registers
at zero did not change the failing run (see the diagnosis), and every run
now passes with them left at random.

What was not run
----------------

- The gate-level bench and crossings on the final netlists. They need the
  next layout of both levels.
- The engine's layout and views were not rebuilt, so the engine's own
  sign-off has not seen the changed gates.
- ``make power-up-gate`` on the netlists from before the fix. Both levels
  are netlists there, whose kit cells should clear a register at the
  reset's level, so the RTL check is the one with a failing twin.
- Mutants, the equivalence check, the CI flow through placement and the
  early sign-off, all of which CI runs.
