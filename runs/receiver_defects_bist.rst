BIST started against a record
=============================

The AISRX interface specification (section Outcomes where requests meet)
says that a BIST started while traffic runs takes the rings and FIFO from
the next cycle, that the FIFO is empty after it, and that a record cut by
the BIST is dropped whole. We hold the chip to the stricter form of that
row: a burst that an engine holds when the BIST starts is lost, and no word
of its record is written. Run bist-cut-1 is ``make -j2 bist-cut`` on commit
bd270b2, whose RTL is that of commit 85bd802.

The test
--------

Run bist_cut of the chip bench starts the BIST at planned ``clk`` edges in
the life of a record. Each point stores slot 0 of case ``full`` from a chip
reset with both engines held, releases engine 0 alone (set one) or both
engines by one write (set two), and times the BIST_CONTROL write so that it
acts at the planned edge. A calibration pass without a BIST reads the
record edges from the message FIFO macro's writes:

::

    bist_cut calibration, 1 engine: records written from edge 1786 to 1808 of the release; writes act at edge 233 of a host step
    bist_cut calibration, 2 engines: records written from edge 1785 to 1831, the second from edge 1809 of the release; writes act at edge 233 of a host step

After each BIST the point requires BIST_STATUS 0x00010000 (0x00010400 in
set one, where engine 1 is held in reset), FIFO_LEVEL 0, FIFO_DATA 0, and no
FIFO macro write from the second edge after the write acts. The lanes are
then reset, which clears the hit queue of the wiped bursts, and play slot 0
again with both engines free, and all eight records must be whole and right.
The last point of set two fills the FIFO (256 words after six slots) until
both engines wait on it. The BIST of all 11 macros takes 49,235 cycles,
which sets the cost of a point, so the run is not among the sign-off
bench's twelve.

Offsets below count from the first record word's edge, 1786 in set one and
1785 in set two. The phases are the engine's state at the edge after the
write acts, read from the RTL's state registers in a scratch copy of the
bench that printed them (the committed bench does not reach inside the
chip).

Results
-------

.. list-table:: Run bist-cut-1, RTL of commit 85bd802
   :header-rows: 1

   * - Set
     - Offsets
     - Phase at the BIST's start
     - Result
   * - one
     - -1024, -512
     - estimate pass, traceback
     - pass
   * - one
     - -256 to -64 in steps of 48, -40 to -37
     - frame pass, from the start flag search on
     - pass
   * - one
     - -36 to -29
     - last eight edges of the frame pass
     - fail
   * - one
     - -28 to -24, -20 to -8 in steps of 4, -6 to -4
     - alignment
     - fail
   * - one
     - -3
     - ``msg_valid`` high, no grant
     - fail
   * - one
     - -2 to +1, +3 to +23 in steps of 5
     - grant held, record being written, then idle
     - pass
   * - two
     - -6 to -3
     - both engines aligning, then the first raises ``msg_valid``
     - fail, both records written after the BIST
   * - two
     - -2 to +1, +3 to +21 in steps of 3
     - one engine writes, the other waits behind its record
     - fail, the waiting engine's record written after the BIST
   * - two
     - +22 to +25, +27 to +47 in steps of 4
     - the second engine holds the grant and writes, then both are idle
     - pass
   * - two
     - full FIFO
     - both engines waiting on a full FIFO
     - fail, one record written after the BIST

Set one failed 21 of 41 points and set two 16 of 26. Each failing point
shows the defect report's symptom, a record with the right stream, length
and timestamp whose payload came from the survivor memory after its March
test:

::

    one -3: FIFO_LEVEL after the BIST is 00000008, expected 00000000
    one -3: FIFO word 0 read after the BIST: 200000a8
    one -3: FIFO word 1 read after the BIST: 0000003f
    one -3: FIFO word 2 read after the BIST: 20ae20ae
    one -3: FIFO word 3 read after the BIST: 00000000
    one -3: 8 FIFO words written after the BIST started, the first 49236 edges after its write acted

In every point, passing or failing, the next slot gave all eight records
whole and right. A BIST up to edge -37 leaves no record. From edge -36 on
the engine still writes its record once the BIST has ended, with the
payload read from its survivor memory after the March test, until it holds
the grant at the BIST's start (edge -2 in set one, +22 for the waiting
engine in set two). The engine that holds the grant is dropped, as the
specification asks.

.. list-table:: Wall time on two threads, beside other jobs
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make -j2 bist-cut`` (sets one and two side by side)
     - fails on 37 of 67 points
     - 3 min 31 s
   * - ``make bist-cut-bad``
     - all three points fail as required
     - 30 s

``make bist-cut-bad`` runs point one -3 and point two +9 on the RTL of
commit 85bd802, which must fail on the FIFO_LEVEL line, and point one +3 on
a copy of that RTL whose FIFO keeps dropping after a cut record's last word
while the BIST runs, which must fail on the next slot::

    one +3: 7 records of the next slot, expected 8

The sign-off's lock, design and bench checks passed on the bench of commit
b900111, which differs from bd270b2 only in set one's list and a message
(18 of 18 items, the twelve runs 53 s together in Verilator). Points one -3
and two +24, run in Verilator from that build, gave the same calibration
edges and the same results as in the simulator.

After the mend (run bist-cut-2)
------------------------------

On commit c587010, which holds the mend (each engine marks the job it holds
as cut when the BIST starts, and a cut job offers no record word), ``make
-j2 bist-cut`` passed both sets, every one of the 67 points, and ``make
bist-cut-bad`` still fails as required on the RTL of 85bd802. The engine
bench's own run ``bist_cut`` (``make engine-bist-cut``, listed in the
engine's bench so that the mutant check sees it) passed, and its twin
``make engine-bist-cut-bad`` failed on a copy of the engine that never
marks the job. Both chip targets and both engine targets now run in CI.

Not run or not checked
----------------------

- The phases before the frame pass, between the coarse points, are not
  swept edge by edge.
- A BIST started while the FIFO is full was tried at one edge only, since
  nothing changes while both engines wait.
- Whether the points that pass before -36 end in a CRC or length error is
  not read from the counters.
- The run is in CI but not in the sign-off bench, whose twelve runs are
  its limit, so the sign-off's coverage, mutant and gate-level checks do
  not include it.
