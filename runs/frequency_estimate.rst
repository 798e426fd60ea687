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

Open
----

Payloads with 10 to 30% ones still fail 1% of bursts at 16 dB and 900 Hz
and 3% at 12 dB and 900 Hz, against none for random payloads. Near a quarter
bit of timing their one-bit sums are weak, and above 600 Hz the fallback
cannot serve. The 12 dB limit of the specification is 500 Hz, where they
lose 2%. Offsets beyond 1,200 Hz now fold back, where release 1.2 reached
2,400 Hz; the specification's 900 Hz and the sync detector's 1 kHz lie
inside.
