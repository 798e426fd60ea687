Carrier offset and symbol timing
================================

The specification said that the receiver decodes bursts at up to 900 Hz and
16 dB with a packet error rate of at most 20% at any symbol timing, and
that the training sequence's smallest phase step per bit is about 66
degrees. Both were wrong. Near one symbol timing, which recurs every half
bit, the sync detector misses about half of the bursts at 900 Hz and 16 dB.
The design does what the requirements ask (one-bit differential
demodulation and correlation with the training sequence and start flag),
and AIS transmitters keep within 500 Hz, so only the documents change.

Cause
-----

The training sequence's phase step over one bit depends on where the
channel samples fall in the bit. Run offset-1 took a clean training
sequence through the channelizer's 8-tap FIR in the model (output m at
tuner sample 4m+3, so it stands for tuner time 4m - 0.5) and measured the
smallest one-bit step of each sample phase over the 24 training bits:

.. list-table::
   :header-rows: 1

   * - Timing t (tuner samples)
     - Shift from the best timing
     - Smallest step, better phase
   * - 3.5
     - none (one sample at the bit's centre, one at its edge)
     - 62.3 degrees
   * - 3.0 or 0.0
     - a 16th of a bit
     - 56.4 degrees
   * - 2.5 or 0.5
     - an 8th of a bit
     - 49.8 degrees
   * - 2.0 or 1.0
     - 3/16 of a bit
     - 42.6 degrees
   * - 1.5
     - a quarter bit (the samples a quarter bit either side of the centre)
     - 34.9 degrees

Here t is where the training sequence's first bit starts, t samples after
an antenna sample 4k, counting each antenna's samples from 0 (the first
after the lane's reset). An offset of 900 Hz turns the carrier by 33.75
degrees per bit, so at t = 1.5 about one degree is left on the smallest
steps, and noise flips their levels. The sync detector's six-bit vectors
hold a direction to about two degrees, so some of them flip even without
noise. At 700 Hz about 9 degrees are left.

Runs offset-1 and offset-2
--------------------------

Both runs played bursts through the chip testbench's run ``patterns`` on
the RTL of commit 4fc38f2 (release 1.5's receive path), with ``+cases``
pointing at a scratch folder in which both of the run's cases were
replaced. Each case held 24 bursts in six slots, one per antenna and slot
on alternating channels, with random 168-bit payloads at amplitude 600,
random carrier phase and NRZI level, offsets alternately positive and
negative, and noise for the Eb/N0 that ``model/README.rst`` defines.
SYNC_THRESHOLD stayed at its reset value of 28. A burst counts as decoded
when its record arrived. The counts come from the testbench's missing-record
lines and the counters that it prints, and every burst that was not
decoded is named by a missing-record line. Offset-1 ran 187 simulations
(3 min 43 s on 13 processes), offset-2 88 simulations (1 min 38 s).

Offset-1 ran 96 bursts (48 clean) at each timing in steps of a quarter
sample, a 32nd of a bit. Decoded bursts at the worst timing of each corner
and over random timing:

.. code-block:: text

   corner          worst t   decoded   random timing   t with every burst decoded
   16 dB, 900 Hz   1.50      42/96     85/96           0.00, 3.00 to 3.75
   16 dB, 800 Hz   1.50      73/96     85/96           0.00 to 0.50, 2.50 to 3.75
   16 dB, 750 Hz   1.50      82/96     93/96           0.00 to 0.50, 2.50 to 3.75
   16 dB, 700 Hz   1.50      91/96     96/96           all but 1.00 to 2.00
   12 dB, 500 Hz   2.00      89/96     93/96           0.00
   clean, 900 Hz   1.50      37/48     48/48           all but 1.50

Offset-2 ran 384 bursts on new seeds at the worst timings that offset-1
found:

.. code-block:: text

   corner          t        decoded   lost at +   lost at -   hits   CRC errors
   16 dB, 900 Hz   1.50     185/384    86         113         190      5
   16 dB, 900 Hz   random   335/384    18          31         338      3
   16 dB, 800 Hz   1.50     312/384    40          32         318      4
   16 dB, 750 Hz   1.50     340/384    24          20         345      4
   16 dB, 700 Hz   1.25     369/384     6           9         372      3
   16 dB, 700 Hz   1.50     364/384    12           8         367      2
   16 dB, 700 Hz   1.75     373/384     7           4         378      5
   16 dB, 700 Hz   random   377/384     4           3         380      3
   12 dB, 500 Hz   2.00     359/384    14          11         378     16
   12 dB, 500 Hz   random   375/384     2           7         389     12
   clean, 900 Hz   1.50     277/384     0         107         279      2

Every record that arrived was one of the bursts. At 16 dB the losses are
missed hits, with at most a few CRC errors among them. At 900 Hz and
t = 1.50, HIT_COUNT fell 194 short of the 384 bursts, of which 199 were
lost, and no 16 dB cell had more than 5 CRC errors, as many as some cells
in which every burst decoded. At 12 dB CRC errors account for more of the
losses (up to 16 of the 25 lost at t = 2.00).

Result
------

At any timing the receiver holds the 20% limit up to 750 Hz at 16 dB (11.5%
to 15% lost at the worst timing) and misses it at 800 Hz (19% to 24%). The
specification now states 700 Hz, where the worst timing loses 5%, for a
margin over the payloads, amplitudes and stuffing that these runs did not
vary. 500 Hz at 12 dB holds at any timing (7% lost at the worst), and
900 Hz at 16 dB holds over random timing (13% lost).

Not checked
-----------

- The stimulus and the sweep were scratch scripts and are not kept.
  Nothing in the repository's build or checks depends on them.
- Only random payloads at amplitude 600 were run. The payload classes of
  run estimate-2 and other amplitudes were not run at a held timing.
- The runs used the RTL, not the netlists.
- The mapping of t to the sample phases comes from the model's channelizer.
  The chip's worst timing (1.5) and best timings (3.0 to 3.75) agree with
  it, but the chip's decimation phase was not read directly.
- Clean bursts lose only at -900 Hz at t = 1.5 (0 of 192 lost at +900 Hz,
  107 of 192 at -900 Hz). With noise both signs lose. The cause of the
  asymmetry was not traced.
- In 11 of the 113 cells, one or two hits (12 in all) ended in neither a
  record nor an error count. They were not traced.
