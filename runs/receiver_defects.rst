Receiver defects: frequency estimate and trellis window
=======================================================

Two faults of the burst engine lose messages on clean bursts. The frequency
estimate depends on the payload, so that payloads with many level changes
fail their CRC, and the trellis window ends 2 to 3 bits before the end of the
slot, so that a frame that ends on the slot's last bit gives no record. We
added tests for both, from the specification and the reference model, and ran
them on the RTL of commit 85bd802, which this branch leaves unchanged. Every
new test fails there, as it should until the RTL is mended.

Tests
-----

- Engine case ``engine_payloads`` (``make engine-payloads``, about 3 s): 56
  jobs at amplitude 700 on the engine's own bench. The 72- and 168-bit
  all-zero payloads, message 24A of a ship named ANNA and message 1 of a
  moored ship, each at both NRZI levels and two draws of timing and phase
  (jobs 0 to 15), eight 168-bit payloads of 10 to 30% ones (16 to 23), 24
  bursts of the 56-bit pattern ``29f39a2f353328`` (24 to 47), all clean at
  0 Hz, and eight at 16 dB and 900 Hz (48 to 55).
- Chip run ``payloads``: case ``payloads``, 32 clean bursts at 0 Hz in four
  slots, the same payload kinds.
- Chip run ``payloads_noisy``: case ``payloads_noisy``, six of them at 16 dB
  and +-900 Hz.
- Chip run ``window``: case ``window``, 168-bit messages with 20 to 24
  stuffing bits and 160-bit ones with 28 to 32, which end up to 248 bits
  after the training sequence's first bit, and eight 168-bit ones with 25 to
  32 that end 1 to 8 bits past it. It runs at the port limit (52.08 ns) and
  at 156.24 ns, and expects 11 records and 8 length errors each time.

The chip runs stand in an ``[[extra_bench]]`` of the chip's sign-off
configuration, because design.json holds the bench's limit of twelve runs.
The sign-off runs them in its coverage check and not in its bench check.

Run defects-1: the simulator
----------------------------

``make engine-payloads`` and ``make receiver-runs`` on commit 6b425f9. All
four fail.

.. list-table::
   :header-rows: 1

   * - Test
     - Expected
     - Seen
     - Bursts that fail
   * - ``engine_payloads``
     - 56 records
     - 24 records, 31 CRC errors, 1 length error
     - all-zero and ANNA, 12 of 12; moored, 0 of 4; sparse, 8 of 8;
       pattern, 5 of 24 (job 28 length, 29, 37, 39 and 40 CRC); noisy, 7
       of 8 (only job 51, moored, decodes)
   * - ``payloads``
     - 32 records, 32 hits
     - 12 records, 19 CRC errors, 1 length error, 32 hits
     - all-zero and ANNA on streams 0 to 5 of slot 0; every sparse burst
       of slot 1; the pattern on streams 0 and 2 of slot 2 and 2, 5, 6 and
       7 of slot 3. The moored ship's two bursts decode.
   * - ``payloads_noisy``
     - 6 records, 6 hits
     - 2 records, 4 CRC errors, 6 hits
     - 72 zeros (stream 0), 168 zeros (2), ANNA (4) and sparse (1); the
       moored ship and the pattern decode
   * - ``window``
     - 11 records, 8 length errors, 19 hits
     - 6 records, 1 CRC error, 12 length errors, 19 hits, at both lane
       rates
     - 168 bits with 23 stuffing bits (stream 3), 168 with 24 (streams 4
       and 5) and 160 with 32 (streams 1 and 2); the eight frames past the
       window give length errors as required

The chip bench names each missing record by stream and training sample::

   BENCH ERROR at 808043 ns: 5 records missing, 0 allowed
     missing record: stream 3 timestamp 325
     missing record: stream 5 timestamp 328
     missing record: stream 4 timestamp 331
     missing record: stream 1 timestamp 2756
     missing record: stream 2 timestamp 2762
   counters: 6 records, 1 CRC errors, 12 length errors, 19 hits, 0 queue drops, 0 overruns
   BENCH ERROR at 824943 ns: window at 52.08 ns LENGTH_ERRORS is 0000000c, expected 00000008

The engine model, which follows the RTL bit for bit, gives the same outcome
for every job of ``engine_payloads``. Its final frequency word (1/65,536
turn per bit) shows the estimate moving with the data:

- The failing clean jobs of few ones read +-16,364 to +-16,414 (job 21
  8,183) at a true 0 Hz, and the moored ship's jobs read -1.
- The pattern's jobs scatter from -257 to +254, whether they decode or not.
- The noisy jobs at +-900 Hz (+-6,144) read +-10,231 to +-10,255 or +-5,912
  to +-5,920 where they fail, and -6,151 on the one that decodes.

``make -C model check`` prints these as notes and judges each job by the
floating-point receiver, which decodes every one.

Run ``window`` must also fail when frames past the window decode. ``make
window-bad`` runs it on a copy of the package whose trellis pass reads 256
words. There all 11 frames inside the window decode, and the six that end 1
to 6 bits past it give records, which the bench rejects::

   BENCH ERROR at 824744 ns: unexpected record: stream 4 length 168 timestamp 2759 payload f3ffffff
   counters: 17 records, 0 CRC errors, 2 length errors, 19 hits, 0 queue drops, 0 overruns

Run defects-2: the sign-off bench
---------------------------------

``make bench-aisrx BENCH_JOBS=3`` on commit 6b425f9. The bench check passed its twelve runs (50 s of runs). Coverage
ran the three extra runs in Verilator, which gave the same lines and
counters as the simulator, and stopped with an error on the first::

   ERROR coverage     1 of 2 items passed, 329 s
           error run: run test=payloads of aisrx_tb does not pass: BENCH FAIL, after: BENCH ERROR at 959961 ns: 20 records missing, 0 allowed

The coverage check is listed in signoff/pending until the RTL is mended, so
no coverage figure was measured. With that row, a second run ended SIGNOFF
PARTIAL with coverage OPEN.

The engine bench now skips the record of a job that gives none, so that a
failing job no longer shifts every later comparison. ``make
bench-engine BENCH_JOBS=2`` passed with it: bench 11 of 11, and coverage at 95.7% of lines
and 92.0% of branches by the engine's own bench, as before.

Run defects-3: the mutant check
-------------------------------

``make mutants-aisrx MUTANT_JOBS=3`` on the same RTL. The check
runs every bench with no mutant on before it draws any, and stopped on the
extra bench::

   ERROR mutants      0 of 1 items passed, 178 s
           error run: with no mutant on, run test=payloads of aisrx_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: BENCH ERROR at 959961 ns: 20 records missing, 0 allowed

No chip mutant was judged. The check is listed in signoff/pending beside
coverage until the RTL is mended, and with that row a second run ended
SIGNOFF PARTIAL with mutants OPEN.

Model
-----

The reference receiver decodes 252 bits, four more than the chip's window,
and took a frame whose end flag ended one bit past the window as a record.
It now counts a frame whose end flag ends more than 248 bits after the
training sequence's first bit as a length error. ``make -C model check``
rebuilt every earlier case byte for byte. The receive path's case bench
(``make rx-cases``) passes on the three new chip cases, so their hits come
from the front end as the index states.

After the mend (run defects-4)
------------------------------

On commit ef74bbd, which holds the new frequency estimate
(``runs/frequency_estimate.rst``) and the trellis pass of 256 words from the
start word with the frame held to the slot's last bit:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make engine-payloads``
     - BENCH PASS, 56 of 56 jobs with their records
   * - ``make receiver-runs``
     - ``payloads``, ``payloads_noisy`` and ``window`` pass; ``window`` gives
       its 11 records and 8 length errors at both lane rates
   * - ``make window-bad``
     - fails as it must, on records of frames past the window; since the
       window is now set by the frame unit's limit of 216 symbols after the
       start flag, the twin plants 224 there in place of a longer
       ``TRELLIS_WORDS``
   * - ``make -C model check``, ``tests/engine/make_vectors.py --check``
     - every kept case rebuilt byte for byte

With the mend in place, the two rows for the chip's coverage and mutants
left ``signoff/pending``. On commit 6d91d91 the sign-off's bench and
coverage checks passed at both levels (``make bench``), and on commit
325e44f, whose RTL is the same, so did its mutant check (``make mutants``:
chip 93.3%, control 80.0%; engine 86.7% and 80.0%). The surviving mutants
are listed in ``runs/bench_mutants.rst``.

Not run
-------

- The gate-level bench of the new runs.
