Receive-path unit benches
=========================

Three unit benches of the receive path failed when run by hand and no make
target ran them. Each failure was traced on commit 229df16. All three were
faults of the benches, so the RTL is unchanged and no chip-bench case was
added. ``make rx-units`` now runs every bench of ``tests/rx/`` (the case
bench on all 12 cases of the index) in about 20 s on one thread each, and
``make ci`` runs it.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before
     - Cause
     - Fix
     - After
   * - ``lane_rx_tb``
     - 400 errors
     - The bench released ``rst_n`` in the same time step as a ``clk``
       edge. The read pointer's clock gate is open in reset, as the
       specification's section on resets requires, so the pointer saw that
       edge with the reset already gone, stepped past an empty FIFO and read
       16 stale entries. In the chip ``rst_n`` comes out of a synchronizer
       just after an edge. The bench has failed since commit 7223b19, which
       opened the gate in reset.
     - release after the edge
     - pass
   * - ``rx_front_tb``
     - no job
     - The channelizer stand-in lacked the ``clock_request`` port added to
       ``chan`` in commit 284ff1f, so the bench did not build with the
       stand-ins, and with the real channelizer its marker samples gave no
       hit.
     - the stand-in raises ``clock_request`` in every cycle in which one of
       its registers can change, as the specification's clock structure
       asks of every unit
     - pass: 10 jobs, 10 hits, 2,480 words, worst time-stamp error 3 samples
   * - ``rx_front_case_tb``, case ``lengths``
     - 1 error
     - The bench expected one record per burst. All six bursts of the case
       carry payloads over 168 bits, which give a hit but no record
       (interface, registers ``LENGTH_ERRORS`` and the message record).
     - the bench takes each case's burst count from
       ``tests/cases/index.txt`` and fails if the index or the case is
       missing
     - pass: 6 bursts, 0 records, 6 hits

``make rx-units-bad`` runs three benches on a copy of their unit with one
change, and each must fail: the lane keeps its core side ready through a
reset (``sample 2062 was sent while the core side was in reset``, 144
errors), the AIS 2 rings take AIS 1's I (``stream 5 word 116``, 1,240
errors), and the sync threshold is lowered by 4 (``8 hits for 6 bursts``).

Not caught: removing ``chan_request`` or ``sched_receive_request`` from the
front end's clock request, since other requests cover the same cycles in
``rx_front_tb``. The lane bench releases ``lane_rst_n`` at a falling lane
clock edge while the chip releases it on a rising one; the bench allows
either outcome at that edge.
