Tests of the release 1.3 ECO
============================

Release 1.3 changes one bit. MESSAGE (IRQ_STATUS bit 0) is still set by a
record's commit, and is also held set while FIFO_LEVEL is not zero, so a
write of 1 clears it only in a cycle in which no complete record waits. With
its enable set, ``irq`` is then high whenever a record waits. In release 1.2
a commit that lands between the host's last FIFO_DATA read and its clearing
write is lost, because the write clears the bit and ``irq`` then stays low
with a record in the FIFO.

Release 1.2's bench stays as it is. The tests are ``eco/tests.patch``, which
``make eco-src`` applies with the RTL change to the copy under
``build/eco/src``. The patch is written by ``make eco-tests-patch`` from the
edited files in ``eco/tests``, laid out as in the tree. Where the tree's bench
changes meanwhile, ``make eco-tests-rebase`` carries the patch over to it
first. Run eco-tests-1 is every target below on commit c61d6ec.

Chip bench runs
---------------

Two runs join the chip bench, ``message_race`` and ``message_guard``, and
``+case=NAME`` runs one case of either. The ten runs of release 1.2 are
unchanged.

Each pass stores slot 0 of case ``full`` (eight bursts) with both engines
held and the lanes stopped, from a chip reset at a fixed ``clk`` phase. The
host then makes every step a quarter period after a counted ``clk`` edge, so
a record commits at the same edge on every pass, in the simulator and in
Verilator alike. The bench may not reach inside the chip, so it finds a
record's last word from the message FIFO macro's writes in its SRAM models,
and the edge at which a register write acts from ``irq``.

- Engine 0 alone takes the first burst (record A). The host holds it again
  once A is in, which drops the burst that it took next.
- The host reads A but for its last word and releases engine 1, which takes
  the next burst (record B).
- The host step is the last FIFO_DATA read (A's last word) and the clearing
  write right after it.

A calibration pass makes the host step long before B and measures where
things fall. B's last word is written 1,811 edges after engine 1's release,
the read frame ends before edge 283 of the host step, and a write there acts
at edge 521 (``irq`` changes at that edge). Each race case then starts the
host step so that B commits where it names, and fails if the commit or the
read's end is off the plan by one edge.

.. list-table:: Race cases (commit edge counted from the host step's start)
   :header-rows: 1

   * - Case
     - Commit edge
     - Release 1.3
     - Release 1.2
   * - after_read, first edge after the read frame ends
     - 283
     - pass
     - fail
   * - middle
     - 401
     - pass
     - fail
   * - late3, late2, late1, the commit's cycle 3, 2 and 1 cycles before the
       write's
     - 517, 518, 519
     - pass
     - fail

A race case requires MESSAGE to read 1 after the clear, FIFO_LEVEL to read
B's 8 words, and ``irq`` to be high in every cycle from the write's action
until the FIFO is drained. It then clears MESSAGE with the FIFO empty, and
``irq`` must fall at edge 521 of that step, as on the calibration pass. On
release 1.2 each case fails with two lines, for example::

    race late1: MESSAGE reads 0 after the clearing write, with a record waiting
    race late1: until the FIFO was drained: irq low for 2405 cycles from clk edge 217128

The guard cases must pass on both releases. Each also has a clearing write
with the FIFO empty after MESSAGE was set, which must read 0 afterwards with
``irq`` low. The first four share one store of slot 0.

.. list-table:: Guard cases
   :header-rows: 1

   * - Case
     - What happens
     - 1.3
     - 1.2
     - Faults
   * - empty
     - A is read in full, then MESSAGE is cleared
     - pass
     - pass
     - fail
   * - earliest
     - A's last word is read in a frame that ends right after the edge that
       pops it, and the clearing write follows with the bench's shortest gap
       and lead (2 ns each)
     - pass
     - pass
     - fail
   * - disabled
     - every interrupt but MESSAGE enabled, so ``irq`` must stay low, also
       once all eight are enabled after the clear
     - pass
     - pass
     - fail
   * - bist
     - a BIST over A empties the FIFO and leaves MESSAGE set, and the clear
       after it must clear the bit
     - pass
     - pass
     - fail
   * - engine_reset
     - engine 1 is reset through CONTROL at edge 1,800 after its release,
       while B's words (from edge 1,789) go into the FIFO, after MESSAGE
       was cleared with the FIFO empty. FIFO_LEVEL and MESSAGE must stay 0
     - pass
     - pass
     - fail
   * - reset
     - ``rst_n`` falls with a record waiting and both engines decoding, and
       the first frame after it reads IRQ_STATUS
     - pass
     - pass
     - fail

``make eco-guard-bad`` runs each guard case alone on two faults written into
the patched ``regs.sv``: bit 0 of the next status forced to 1, and the bit
held once set. All twelve fail with a line such as::

    guard bist: after the clearing write with the FIFO emptied by the BIST: MESSAGE reads 1, expected 0

MESSAGE watch
-------------

A checker bound into the core samples ``fifo_level``, MESSAGE and the
register file's root gate enable on the free ``clk``. In every cycle after
one with FIFO_LEVEL above zero MESSAGE must be set, from the second cycle
after a functional reset and outside test mode. The sign-off's bench runs do
not include it, because a bench may not reach inside the chip and the
netlists keep no such names, so ``make eco-tests`` binds it into all twelve
runs of the patched copy. It held in every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles checked
     - Register file clock stopped
   * - full
     - 88,644
     - 87,274
   * - idle
     - 0
     - 0
   * - partial
     - 15,417
     - 15,057
   * - impair
     - 27,533
     - 26,860
   * - spi
     - 35,909
     - 35,529
   * - bist
     - 35,891
     - 35,168
   * - resets
     - 25,868
     - 25,241
   * - limits
     - 242,139
     - 158,691
   * - review
     - 71,191
     - 69,404
   * - boundary
     - 14,013
     - 13,664
   * - message_race
     - 32,620
     - 32,059
   * - message_guard
     - 15,813
     - 15,484

Most checked cycles have the register file's clock stopped, so the held bit
is seen to stay right where no edge could set it. ``make eco-assert-bad``
takes the held term out of a copy of the patched RTL and runs case late1::

    MESSAGE WATCH: MESSAGE clear at 603073 ns, with FIFO_LEVEL 8 in the cycle before (register file clock running)
    MESSAGE WATCH: 9738 cycles after one with a record waiting, 9553 of them with the register file's clock stopped, 2220 with MESSAGE clear (2174 stopped)

Register file unit bench
------------------------

``tests/chip/regs_tb.sv`` runs ``regs`` and ``msg_fifo`` behind their own
root gates, as the chip has them, on a free clock. The bench drives the
request port cycle by cycle and models the engines and the BIST's hold of the
FIFO. A reference of the function above, on the free clock, gives MESSAGE
and ``irq`` for every cycle, and any cycle that differs fails its row. At the
pins a clearing write can never meet the pop that empties the FIFO, since
the pop is asked at a FIFO_DATA word's first bit and a write acts after a
later frame's 32nd bit. Here the pop comes in the cycle after its request
and FIFO_LEVEL drops in the cycle after the pop. A clear in or before the
pop's cycle therefore leaves MESSAGE set, and one a cycle later clears it.

.. list-table::
   :header-rows: 1

   * - Row
     - First clearing write
     - 1.3
     - 1.2
   * - clear_before_commit (FIFO empty, MESSAGE set)
     - clears, then the commit sets it
     - pass
     - pass
   * - clear_at_commit
     - kept
     - pass
     - pass
   * - clear_after_commit
     - kept
     - pass
     - fail
   * - clear_before_last_pop (2 cycles before the pop)
     - kept
     - pass
     - fail
   * - clear_at_last_pop
     - kept
     - pass
     - fail
   * - clear_after_last_pop
     - clears
     - pass
     - pass
   * - clear_in_bist_first_cycle (FIFO_LEVEL still above zero)
     - kept
     - pass
     - fail
   * - clear_after_bist_emptied
     - clears
     - pass
     - pass
   * - engine_reset_fifo_empty (part of engine 1's record in the FIFO)
     - clears, and the reset leaves FIFO_LEVEL and MESSAGE at 0
     - pass
     - pass
   * - engine_reset_record_waiting (and a complete record of engine 0)
     - kept, and the reset leaves FIFO_LEVEL at 3
     - pass
     - fail
   * - rst_n (a record waiting, read of IRQ_STATUS in the first cycle
       after)
     - none, both clear at once and read 0
     - pass
     - pass

``make eco-unit-bad`` requires exactly the five rows where the function
changed to fail on release 1.2's ``regs.sv``, and the others to pass.

Runs and times
--------------

Wall times are on this machine, which other jobs kept at a load of 9 to 11.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make -j4 eco-tests`` (12 chip runs with the watch, unit bench)
     - pass
     - 53 s
   * - run message_race alone, 1.92 ms simulated
     - pass
     - 11 s
   * - run message_guard alone, 1.53 ms simulated
     - pass
     - 9 s
   * - unit bench
     - pass
     - 1 s
   * - ``make eco-race-bad`` (release 1.2, 10 errors)
     - fails as required
     - 13 s
   * - ``make -j2 eco-guard-bad`` (12 runs)
     - fail as required
     - 33 s
   * - ``make eco-assert-bad``
     - fails as required
     - 8 s
   * - ``make eco-unit-bad``
     - fails as required
     - 1 s

We also ran the sign-off's design and bench checks on the patched copy, with
a configuration in ``build/`` that differs from ``signoff/aisrx.toml`` only
in naming the copy's design file. Both passed, all 12 runs in Verilator with
``BENCH PASS`` and the commits at the same edges as in the simulator. The
runs took 60 s together on a quieter machine and 84 s under the load above,
where the sign-off asks for under 40 s. The ten runs of release 1.2 took
49 s of the 60 s. Run message_race took 5.2 to 6.2 s in Verilator and
message_guard 3.8 to 7.1 s.

Not covered
-----------

- The watch runs only in ``make eco-tests`` on the RTL. On the netlists the
  bench's own pin checks stand alone.
- The sign-off's coverage, mutant and gate-level checks were not run on the
  patched copy.
- A commit in the clear's own cycle, the clear against the pop and a clear
  in the BIST's first cycle are tested only in the unit bench, whose BIST is
  a model of the hold and not the memory BIST.
- The unit bench runs only in the simulator.
- In case reset the checks after ``rst_n`` catch the forced fault but not
  the held-once-set fault, since ``rst_n`` clears the bit and no record
  commits after it. That fault is caught by the clear before ``rst_n``.
- The race cases rest on the calibration pass's edges repeating on every
  pass. Each pass checks its own commit and read end, so a shift fails the
  run and never passes a case that missed its place.
- On release 1.3 the bench's drain clears MESSAGE before it reads the FIFO,
  so MESSAGE stays set until the next interrupt's drain clears it with the
  FIFO empty. The ten runs of release 1.2 pass unchanged with that extra
  pass.
