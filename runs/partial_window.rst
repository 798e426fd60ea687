Partial-load window: it ran past the decoding
=============================================

Run eco-so-1 gave the partial-load workload the window 267,120 to 379,580 ns
(12,956 cycles), where release 1.2 had 267,120 to 353,654 ns (9,969 cycles).
Engine 0's energy was the same over both, so the added 2,987 cycles were idle
and the partial ratio read 25.4% where one engine decoding draws about 31.7%.

Cause
-----

The bench ended the window at the later of the last ``irq`` rise and the
last drain that found a record. Since ``irq`` stays high while records wait,
the host drains back to back for as long as the engine decodes. A run of
the chip bench with every drain printed shows drains starting at 262,461,
280,767, 299,073, 317,379, 348,480 and 379,580 ns, with ``FIFO_LEVEL`` at
8, 8, 8, 16, 16 and 8 words. Engine 0's last record was committed at
353,645 ns, while the drain that began at 348,480 ns was still reading its
16 words. The next drain, at 379,580 ns, found that record and set the end
of the window, so the window's end followed the SPI transfer time and not
the decoding.

Fix
---

- The chip bench ends the window one cycle after the message FIFO macro
  takes the decoding's last record word, as the macro model's write log
  shows it. That cycle is the one in which engine 0's ``job_busy`` falls.
- ``scripts/partial_window.py`` reads the window from the run's log and the
  dump of that window, and fails unless engine 0's ``job_busy`` is high
  within the window's last 2 cycles. Every partial-load dump of the power
  runs is held to it, and a dump that fails is removed. ``make
  partial-window`` runs it on the RTL, and ``make partial-window-bad`` moves
  the window's end 2,987 cycles later and must fail with the check's line.

Results
-------

Run window-1 is at commit 2063c7c. The RTL runs are the chip bench's
``+test=partial`` in the simulator, and the old window is the bench of
commit 85bd802 on the same RTL.

.. list-table:: Partial-load window, run window-1
   :header-rows: 1

   * - Bench and design
     - Window (ns)
     - Cycles
     - Window check
   * - 85bd802, RTL
     - 267,120 to 379,580
     - 12,956
     - FAIL, ``job_busy`` low for the last 2,987 cycles
   * - 2063c7c, RTL
     - 267,120 to 353,654
     - 9,969
     - PASS, ``job_busy`` falls at 353,654 ns
   * - 2063c7c, RTL in Verilator (``signoff run --only
       lock,design,bench,coverage``)
     - 267,120 to 353,654
     - 9,969
     - not run (no dump)
   * - 2063c7c, synthesized netlists of both levels
     - 267,120 to 353,654
     - 9,969
     - PASS, ``job_busy`` falls at 353,654 ns
   * - 2063c7c, synthesized netlists, end moved 2,987 cycles later
     - 267,120 to 379,581
     - 12,956
     - FAIL, and the power run stops with the dump removed

The check's lines on the RTL::

    PARTIAL WINDOW PASS: aisrx_tb.dut.u_core.g_engine[0].u_engine.job_busy fell at 353654 ns, 0.0 cycles before the end of the window 267120 to 353654 ns (9969 cycles)
    PARTIAL WINDOW FAIL: aisrx_tb.dut.u_core.g_engine[0].u_engine.job_busy fell at 353654 ns, 2987 cycles before the end of the window 267120 to 379580 ns (12956 cycles), over the 2 allowed

The sign-off's bench and coverage passed (18 of 18 bench items, 3 of 3
coverage items), with its note that the runs took 42 s against 40 s.
``make partial-window`` took 8 s and ``make partial-window-bad`` 6 s.

Release 1.4 (run rel-5)
-----------------------

On release 1.4's layout the partial-load window runs from 267,120 to
361,891 ns (10,918 cycles). It is longer than release 1.2's because a job
now waits for all 256 words of its trellis pass. ``make power-ratios``
passed with every partial-load dump held to the window check:

.. list-table::
   :header-rows: 1

   * - Workload
     - typ 1.20 V
     - slow 1.08 V
   * - full load
     - 30.98 mW
     - 25.17 mW
   * - idle
     - 0.98 mW, 3.2%
     - 0.84 mW, 3.3%
   * - partial load (one engine decoding)
     - 10.46 mW, 33.8%
     - 8.48 mW, 33.7%

The partial ratio meets the 35% target. Engine 0 draws 7.76 mW over the
window at typ, and engine 1, held in reset, 0.004 mW.

The three records (``runs/power_full.rst``, ``runs/power_idle.rst`` and
``runs/power_partial.rst``, with the partial record's window check line)
were written from these runs by ``make power-records RUN=rel-5``.
