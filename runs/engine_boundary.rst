Engine boundary from registers (release 1.2 RTL)
================================================

Release 1.1's probe with the sign-off's parasitics found two boundary paths
that miss setup at the slow corner (``runs/margins_1_1.rst``): engine 1's
``state[2]`` through the engine's status logic and 16 chip-level cells to the
dispatch root gate's enable (flat, -0.104 ns), and engine 0's ``ring_req``
through the ring grant back into its own ``ring_ack`` (chip with the
hand-off views, -0.042 ns), with the channelizer's ``bb_valid`` into
``ring_ack`` close behind. Both have logic on both sides of the boundary,
and the second crosses it twice in one cycle.

Cause
-----

``job_busy`` and ``ring_req`` both come from ``state``, and both reach the
dispatch gate. ``job_busy`` goes through ``engine_free``, the dispatch pick,
``dispatch_slot`` and the queue and engine state gate requests, which is the
16-cell chip side of the failing path. ``ring_req`` goes through the route,
``stream_req`` and the ring's ``read_request``, a shorter chip side, but its
engine side is the longer one (the request count against the total). Both
were made registers, so the choice between them does not matter for the
fix.

Fix
---

- The engine loads ``job_busy`` and ``ring_req`` with their next values.
  The survivor BIST sequencer gives its next hold for ``job_busy``.
- The chip's ``ring_ack`` is a register, high where the engine's ring would
  read. Each ring has a registered ready flag, predicted from the
  channelizer's next ``bb_valid``, the half-word flag, the lane's CONTROL
  bit and the chip BIST's next hold, and reads where a request routed by a
  one-cycle copy of the route meets it.
- We kept the word write in its cycle and predicted it, rather than delaying
  it by a cycle, so that no ring word, write pointer or dispatch cycle moves.

The first chip bench run stopped in run ``resets`` on the ring's ready check
while the bench flushed the scan chains: with ``scan_en`` high every clock
gate is open, the half-word flag toggles every cycle and no prediction
holds. The checks are now left out in scan shift and sampled on the
ungated clock (a check on the gated read clock saw the receive side's
registers after their edge).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (7aafb5a)
     - Release 1.2 (e3cf4d1)
   * - engine, cells
     - 16,351 (1,906 registers)
     - 16,336 (1,907 registers)
   * - engine, the synthesis estimate of the clock
     - met by 0.02 ns (CORDIC stage 0 to 1)
     - met by 0.002 ns (CORDIC stage 2 to 3)
   * - chip level, cells
     - 24,375 (5,453 registers)
     - 24,815 (5,479 registers)
   * - chip level, the synthesis estimate of the clock
     - missed by 0.28 ns (``rst_n`` pad to a lane's falling-edge flop)
     - missed by 0.42 ns (the same path)

The chip level gains 26 registers (eight ready flags, 16 route bits, two
acknowledges) and about 440 cells, most of them in the route compare that
opens the dispatch gate and in the rings' gate requests. No synthesis log
names a latch; the 21 warnings on ``test_mode`` reaching both sides of a
reset are those of release 1.1. The chip's worst estimated path is the
asynchronous reset from the pad, whose fanout grew by the new registers; it
is repaired in layout. In the engine, ``job_valid`` now reaches 10 cells
deep (to the timestamp register) and ``ring_ack`` 7 cells (to the request
count), both inside the engine's 60%.

Benches and checks
------------------

``make bench`` passed at both levels (``build/signoff/bench-engine`` and
``build/signoff/bench-aisrx``), with ``bench_burst_cycles`` and the busiest
windows equal to release 1.1's (1,579 and 1,598 cycles). ``make rx-units``
passed every bench (32 runs), and ``make rx-units-bad`` still fails each
twin. Coverage did not fall:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - engine, lines and branches
     - 96.0%, 92.5%
     - 96.1%, 92.6%
   * - chip, lines and branches
     - 97.6%, 95.6%
     - 97.6%, 95.7%

``make boundary-bad`` breaks one signal in a copy under
``build/unit/boundary`` and requires the bench to stop on its check:

.. list-table::
   :header-rows: 1

   * - Twin
     - Change
     - Check that stopped it
   * - ``busy-late``
     - ``job_busy`` loaded from the present state and hold
     - ``job_busy`` against its release 1.1 expression
   * - ``request-count``
     - next ``ring_req`` ignores a request taken in this cycle
     - ``ring_req`` against its release 1.1 expression
   * - ``ready-every-sample``
     - ring predicts a write on every baseband sample
     - ready flag against ``~write_now & ~bist_hold``
   * - ``ack-late``
     - acknowledge loaded from the present ready flags
     - acknowledge against the route copy and ready flags
   * - ``route-stuck``
     - route copy never set
     - no request while the route copy differs
   * - ``read-dropped``
     - ring skips a read while the data of an earlier read is on its way
     - taken requests against the ring's reads

Each stopped on a failed assertion at its own check's line (``engine.sv``
lines 636 and 639, ``rx_front.sv`` lines 242, 247, 250 and 253), and the
same benches pass on the unbroken files.

Mutants
-------

``make mutants MUTANT_JOBS=4`` on commit c45cbd6 (``build/signoff/mutants-engine``
and ``build/signoff/mutants-aisrx``) passed both bars at both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Release 1.1
     - Release 1.2
   * - engine, all
     - 26 of 30
     - 28
     - 28
   * - engine, control
     - 14 of 20
     - 16
     - 17
   * - chip, all
     - 26 of 30
     - 27
     - 27
   * - chip, control
     - 14 of 20
     - 18
     - 17

The new files move the draw. Of the engine's five survivors, the
``march_bist.sv`` read issue (two draws), ``engine_frame.sv:113`` and
``engine_acs.sv:44`` were survivors in release 1.1's record, and the first
CORDIC's nonzero flag stuck at 1 (``engine_cordic.sv:139``) is new to the
draw; it was not examined further. At the chip level two of
the three survivors of all kinds are those of release 1.1 (``clock_gate.sv:9``
and ``engine_unit_vector.sv:88``), and the control survivors
``sync_det.sv:32`` and ``engine_frame.sv:184`` are too. Two are new:

- ``mbist.sv:195``, ``~all_finished`` stuck at 0 in ``running_next``. The
  rings' next hold then drops in the gaps between two rings' marches, where
  no engine read changes an output at the pins, since traffic during the
  BIST is lost. The mutant check leaves the assertions out. With them, the
  same change in a copy stops run ``bist`` on the ring's ready check
  (``rx_front.sv`` line 242, at 64,471 ns).
- ``engine_acs.sv:73``, ``searching`` never reset, a control draw new to
  this release's draw. It is loaded at the start of every search.

Not run
-------

Layout, flat timing and the sign-off's slack check were not run on this RTL,
so the two paths' new slack is not measured. The chip testbench cases for a
dispatch in the first cycle after an engine goes idle and for a ring write
meeting an engine's read in the trellis pass are not part of this change.
