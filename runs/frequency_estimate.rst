Frequency estimate
==================

Clean bursts with few ones in the payload failed their CRC at 0 Hz. The
estimate pass took its coarse frequency from one sum of doubled one-bit
angle differences over both sample phases, and assumed that it points half
a turn from the frequency whatever the data. At a sample phase between bit
edges, two bits of opposite level give a doubled difference near zero, and
under NRZI a payload of mostly zeros is mostly level changes. Such samples
then outweigh the rest, the sum turns by half a turn, and the estimate lands
a quarter turn per bit (2,400 Hz) off. The 64-bit lag had the same fault on
short messages: the 56-bit payload 29f39a2f353328 read 37.5 Hz off on a
third of its bursts.

Mend
----

Each lag now has a sum for the even and one for the odd samples, and each
step doubles the angle of the stronger phase's sum, which removes the sign
that the data give it. Doubling halves each step's range, so lags of 2 and
32 bits join or replace those of 1, 4, 16 and 64, keeping every step within
the last one's error at 10 dB. The coarse step covers 1,200 Hz. Where the
one-bit sums are under an eighth of the two-bit ones (few ones, samples a
quarter bit from the edges) the coarse step takes the two-bit estimate,
within 600 Hz. The pass takes 7 cycles more; the chip bench's full-load
FIGURE burst_cycles went from 1,598 to 1,604.

Run estimate-1
--------------

``python3 scripts/estimate_study.py --bursts 400 --jobs 8`` at commit 0da9529
runs the engine model (the bench's reference, equal to the RTL bit for bit)
with release 1.2's estimate and the present one. Every burst passes the
chip's channelizer FIR at amplitude 700, with random timing, carrier phase,
NRZI start level and offset sign. Bursts decoded with the right payload, of
400:

.. list-table::
   :header-rows: 1

   * - Payload
     - Eb/N0, offset
     - 1.2
     - present
   * - 72 bits, all 0
     - clean, 0 Hz / 16 dB, 900 Hz / 12 dB, 500 Hz / 12 dB, 900 Hz
     - 0 / 0 / 0 / 0
     - 400 / 400 / 400 / 398
   * - 168 bits, all 0
     - the same
     - 0 / 0 / 0 / 0
     - 400 / 400 / 399 / 400
   * - 56 bits, 29f39a2f353328
     - the same
     - 277 / 294 / 299 / 287
     - 400 / 400 / 398 / 396
   * - 168 bits, 10 to 30% ones
     - the same
     - 38 / 36 / 31 / 30
     - 400 / 396 / 392 / 388
   * - 168 bits, random
     - the same
     - 400 / 400 / 400 / 400
     - 400 / 400 / 400 / 400
   * - 168 bits, random
     - 10 dB, 900 Hz / 8 dB, 300 Hz
     - 394 / 302
     - 395 / 301

The engine bench's cases were made again with the new model
(``tests/engine/make_vectors.py``). engine_threshold expects what the model
gives, and three of its ten weak bursts changed outcome. engine_quiet needs
weak bursts that decode only with the signal gate; of its former draws
(23, 31, 154, 182) three now decode with the quiet samples counted as well,
and the fourth (4 to 11 dB) fails its CRC, so draws 141, 167, 198 and 239,
the first four of 400 that qualify, replaced them. The engine bench and the
chip bench passed on the RTL with the sign-off's bench check (11 and 18 runs).

Open after release 1.4
----------------------

Payloads with 10 to 30% ones still fail 1% of bursts at 16 dB and 900 Hz
and 3% at 12 dB and 900 Hz, against none for random payloads. Near a quarter
bit of timing their one-bit sums are weak, and above 600 Hz the fallback
cannot serve. The 12 dB limit of the specification is 500 Hz, where they
lose 2%. Offsets beyond 1,200 Hz now fold back, where release 1.2 reached
2,400 Hz; the specification's 900 Hz and the sync detector's 1 kHz lie
inside.

Release 1.5: the estimate from the training sequence
----------------------------------------------------

Release 1.4's estimate still moved with some payloads. 168 bits of 0, 0, 1
repeated decoded on fewer than half of the clean bursts at 0 Hz. Under NRZI
that pattern holds one level for two bits of every three, and GMSK's
intersymbol interference moves the sampled phase by an amount that repeats
with the pattern. The doubled differences at lags of 1, 2 and 4 bits then
carry a bias of 300 to 600 Hz, the 16- and 32-bit steps can only refine
within 75 and 37.5 Hz of it, and the error stays. The lag-16 sum alone reads
about 25 Hz off on this pattern, since its pairs meet the pattern at
different phases. No sum over unknown data is free of such a bias.

The frequency now comes from the training sequence alone. Its NRZI levels
repeat every four bits (two up, two down), so its phase returns to the same
value four bits later at any symbol timing and NRZI level, and the
difference of two sample angles four bits apart is the carrier's turn over
four bits. One sum of these differences over the pairs that begin on words
4 to 21 gives the frequency within 1,200 Hz. The timing and phase pass then
sums each half of the burst apart and averages the halves' timing offsets as
angles, since the residual frequency error turns both halves alike; over the
whole burst a 20 Hz error would turn the squared signal by 3 rad and smear
the sums. The carrier phase comes from the first half, and the trellis
pass's phase tracking takes up the rest. The per-phase sums at five lags,
the reads of the stored lags and the two-bit fallback are gone, so the
engine's synthesis gives 261,857 um2 and 1,950 registers, against 289,350
and 2,165 in release 1.4.

Run estimate-2
--------------

``python3 scripts/estimate_study.py --bursts 400 --jobs 6`` on the engine
model of commit 7185b79, which is the RTL bit for bit on every engine case,
with release 1.4's estimate and the present one. The clean rows marked
+-900 Hz draw the offset across that range. Bursts decoded with the right
payload, of 400:

.. list-table::
   :header-rows: 1

   * - Payload
     - Eb/N0, offset
     - 1.4
     - present
   * - 168 bits of 0, 0, 1 repeated
     - clean, 0 Hz / clean, +-900 Hz / 16 dB, 900 Hz / 12 dB, 500 Hz / 12 dB, 900 Hz
     - 177 / 148 / 87 / 132 / 95
     - 400 / 400 / 400 / 393 / 389
   * - 168 bits of 0, 0, 0, 0, 1, 1 repeated
     - the same
     - 375 / 363 / 286 / 349 / 278
     - 400 / 400 / 400 / 392 / 394
   * - random, 0, 0, 1 in bits 20 to 115
     - the same
     - 396 / 390 / 363 / 359 / 344
     - 400 / 400 / 399 / 390 / 392
   * - random, 0, 0, 1 in bits 20 to 139
     - the same
     - 338 / 329 / 285 / 305 / 260
     - 400 / 400 / 400 / 392 / 391
   * - random, 0, 0, 1 in bits 20 to 163
     - the same
     - 251 / 252 / 179 / 229 / 167
     - 400 / 400 / 400 / 391 / 391
   * - 168 bits, 10 to 30% ones
     - the same
     - 400 / 399 / 396 / 397 / 393
     - 400 / 400 / 400 / 395 / 397
   * - 72 bits, all 0
     - the same
     - 400 / 400 / 400 / 400 / 397
     - 400 / 400 / 400 / 397 / 395
   * - 168 bits, all 0
     - the same
     - 400 / 400 / 400 / 399 / 400
     - 400 / 400 / 400 / 393 / 394
   * - 56 bits, 29f39a2f353328
     - the same
     - 400 / 400 / 400 / 399 / 398
     - 400 / 400 / 400 / 388 / 391
   * - 168 bits, random
     - the same
     - 400 / 400 / 400 / 400 / 400
     - 400 / 400 / 399 / 395 / 394
   * - 168 bits, random
     - 10 dB, 900 Hz / 8 dB, 300 Hz
     - 390 / 302
     - 355 / 229

Every clean burst decodes now in the engine model, whatever its payload.
That model is handed each burst's start word and so leaves out the sync
detector, which misses bursts near 900 Hz at some symbol timings
(``runs/offset_timing.rst``). At the specification's
corners (16 dB and 900 Hz, 12 dB and 500 Hz, packet error rate at most 20%)
the worst count is 388 of 400, a 3% packet error rate. The training sequence
holds 24 bits against the burst's 228, so the estimate is noisier: at 12 dB
the frequency error is about 11 Hz rms against 3 Hz, and below the
specification's corners the receiver loses more than release 1.4 did, 11%
of random bursts at 10 dB and 900 Hz against 2.5%, and 43% at 8 dB and
300 Hz against 25%. A frequency integrator in the trellis pass's phase
tracking, tried at two gains on a copy of the model, did not win them back. Offsets beyond
1,200 Hz fold back, as in release 1.4.

The engine bench's cases were made again with the new model. engine_threshold
expects what the model gives. engine_carryover keeps its draws 17 and 3 and
takes draw 2 for draw 6, whose weak burst the model no longer decodes.
engine_quiet takes the first four draws that still need the signal gate
(102, 269, 377, 458). The engine bench case engine_payloads (114 jobs)
and the chip bench's run ``patterns`` (24 bursts) hold the payloads above,
and both failed on release 1.4's RTL (16 and 9 bursts lost) and pass on the
present RTL.
