AISRX specification
===================

AISRX receives AIS 1 (161.975 MHz) and AIS 2 (162.025 MHz) on four antennas
of a coastal base station and hands the host decoded, CRC-checked messages
with timestamps. Complex baseband from a direct-conversion tuner arrives on
two DDR sample lanes. The chip separates the two channels of each antenna,
detects bursts, stores each stream in a ring, and decodes each burst in a
burst engine with a 16-state Viterbi detector. The host reads the messages
and sets up the chip over SPI. The chip is built in IHP SG13G2 and clocked at
115.2 MHz, which is 12,000 times the bit rate of 9,600 bit/s.

The ports, registers, SPI frame and message record are specified in the
AISRX interface specification. This note covers the structure, rates,
budgets, clocks, floorplan and power of the design.

Release 1.3 is a metal-only change of release 1.2, made on spare cells with
the base layers of release 1.2. Its one functional change is to IRQ_STATUS
bit 0 (MESSAGE), described under Interrupt.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``lane_rx``
     - 2
     - DDR capture on the lane clock, 8-entry Gray-pointer FIFO into ``clk``,
       antenna split, frame and overflow checks
   * - ``chan``
     - 4
     - one per antenna: mixes AIS 1 and AIS 2 to zero with an exact-rational
       NCO, filters and decimates each by 4 to 2 samples per bit
   * - ``sync_det``
     - 8
     - one per stream: one-bit differential demodulation (the sign of the
       cross product of each sample with the one a bit earlier), correlation
       with the training sequence and start flag, one hit per burst
   * - ``ring_ctl``
     - 8
     - ring write pointer, packing of two samples per 64-bit word, one read
       port with write priority, bank read multiplexers
   * - ``sched``
     - 1
     - sample counters and ``pps`` latches, timestamps, 16-entry hit queue,
       dispatch of stored bursts to free engines
   * - ``engine``
     - ``N_ENGINES``
     - hardened burst engine: estimate pass, trellis pass, traceback,
       NRZI decoding, unstuffing, CRC-16 and the message record
   * - ``msg_fifo``
     - 1
     - message FIFO controller and the engines' write arbiter
   * - ``spi_slave``, ``regs``
     - 1
     - SPI mode 0 slave, register file, interrupt
   * - ``mbist``
     - 1
     - March C- over the ring and FIFO macros, starts each engine's own BIST
   * - ``clk_rst``
     - 1
     - reset synchronizers, test clock and reset multiplexers, root clock gates

A stream is one channel of one antenna and is numbered 2 x antenna + channel,
with channel 0 for AIS 1. Lane 0 carries antennas 0 and 1, lane 1 antennas 2
and 3.

Each antenna's samples pass through its ``chan``, which delivers the two
channels at 2 samples per bit. Each stream's ``sync_det`` watches for the
training sequence and start flag, and its ``ring_ctl`` writes one 64-bit word
per bit period into the stream's ring. A hit needs SYNC_THRESHOLD matching bits of 32 at either sample phase.
The hit is placed at the correlation peak. The first crossing opens a peak
window, only a strictly higher count restarts it, and it closes 12 bits
after the best count, so a lone early crossing on a shifted copy of the
pattern cannot hide the true peak. No new crossing is taken until 32 bits
past the peak, when the whole pattern has left the correlator. A hit enters the hit queue of
``sched`` with a timestamp and the start word of its job.
Once the ring holds every word that the engine will read, ``sched`` hands
the burst to a free engine, which reads the ring twice and writes a message record to the FIFO.

The engine's passes:

1. Estimate pass. It reads the burst's own 228 bit periods once (training
   sequence, start flag, 168 data bits, CRC, 4 stuffing bits and end flag)
   and estimates carrier frequency, phase, amplitude and symbol timing. A
   sample whose I and Q both lie within one LSB of zero has no angle and is
   left out of every sum, and so is a sample after the first 36 whose
   magnitude is below half the mean of samples 4 to 35. The frequency comes
   from the training sequence alone. Its phase repeats every four bits at any
   symbol timing and NRZI level, so the angle differences between samples
   four bits apart turn by the carrier only. Their sum over the pairs that
   begin on words 4 to 21 lies inside the training sequence for a start word
   2 to 3 words ahead of it, and its angle gives the frequency within 1,200 Hz
   (an eighth of a turn per bit). The estimate is then the same for every
   payload. A second read of the stored angles, derotated by that frequency,
   sums each half of the burst apart for symbol timing and phase. The two
   halves' timing offsets are averaged as angles, since a residual frequency
   error turns both halves alike, and the carrier phase comes from the first
   half, nearest the trellis pass's start. The trellis pass tracks what
   frequency error remains.
2. Trellis pass. It reads 256 words from the job's start word,
   derotates, interpolates to the timing estimate, forms branch metrics and
   runs the 16-state Viterbi detector for GMSK BT 0.4, one trellis step per
   cycle. The add-compare-select recursion closes in one cycle with modulo
   path metrics. Each step writes 16 decisions to the survivor memory.
3. Traceback over the survivor memory, NRZI decoding, start-flag search, bit
   unstuffing, CRC-16 as in ITU-R M.1371 (Annex 2, section 3.2.2, packet format), the
   end-flag check and the record.

The trellis window runs from the training sequence to the end of its slot,
248 bits. The job's start word lies 2 to 3 words ahead of the training
sequence, so 5 to 6 of the 256 words follow the slot's last bit. They carry
its successors, which the detector needs to decide that bit as well as any
other, and they keep the slot's end inside the pass for a sync peak up to 4
bits early. The frame is held to the window from the start flag that was
found. An end flag that closes more than 216 bits after the start flag's
last bit lies past the slot's end and fails the length check, as does a
payload over 168 bits. Such a burst is counted, not decoded.

The receiver decodes bursts with a packet error rate of at most 20% at a
carrier offset of up to 700 Hz at an Eb/N0 of 16 dB or more (500 Hz at
12 dB) at any symbol timing, and up to 900 Hz at 16 dB over random symbol
timing. It does so with up to 24 stuffing bits in a 168-bit message (32
in a 160-bit one), and at baseband amplitudes from 20 to 6,400 at the channelizer's
output (ring word units, about 4.5 times the tuner's 12-bit units), a range
of 50 dB.

The sync detector's one-bit differential demodulation sets the offset
limit. After the channelizer, the training sequence's smallest phase step
over one bit, in the better of the two sample phases, is about 62 degrees
when one sample of each bit sits at its centre (the best symbol timing) and
about 35 degrees when the two sit a quarter bit either side of it (the
worst). An offset of 1 kHz adds 37.5 degrees per bit and 900 Hz adds 33.75,
so at the worst timing 900 Hz leaves about one degree on those bits, and
the sync detector misses about half of the bursts at 16 dB. At 700 Hz about
9 degrees are left, and the worst timing loses 5% of the bursts. Over
random timing 900 Hz loses 13% (runs offset-1 and offset-2,
``runs/offset_timing.rst``).

Each pass has its own clock gate, so a decoding engine
clocks only its active pass. Inside the front pass every CORDIC stage is
clocked only when the stage before it holds a sample, so the second CORDIC
stays still through the estimate pass.

Rates
-----

The receive path counts samples, not time. A lane clock may run at any rate
up to 19.2 MHz, and the testbench runs slots at the port limit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Air rate
     - Port limit
   * - samples per antenna
     - 76.8 kS/s, one per 1,500 cycles
     - one per 12 cycles
   * - one bit period (8 samples)
     - 12,000 cycles
     - 96 cycles
   * - one slot (256 bits)
     - 3,072,000 cycles
     - 24,576 cycles
   * - bursts per slot
     - 8 at most (one per stream)
     - 8 at most

``chan`` takes at most 11 cycles per sample and starts as soon as one
waits. Against 12 cycles at the port limit that leaves 8% of rate margin,
which covers the nominal lane clock (52.08 ns is 64 ppm fast of 12 core
cycles) and crystal offsets with a wide margin. The lane FIFO drops the
newest sample on overflow.

Channelizer arithmetic
----------------------

The channelizer is exact to the bit, so the testbench compares every ring
word with a reference of its own. Samples are numbered per antenna from 0,
the first sample taken after the lane's reset.

- The oscillator's phase is 125/384 of a turn (25 kHz at 76.8 kS/s) times
  the sample number. Its sine and cosine come from a quarter-wave table of
  round(1023 sin(2 pi r / 384)) for r = 0 to 96, with the sign of the
  quadrant.
- Each product of a 12-bit sample and a signed table value is divided by
  256 and floored. AIS 1 is the sample times exp(+j phase), AIS 2 the
  sample times exp(-j phase), so I0 = Ic - Qs, Q0 = Qc + Is, I1 = Ic + Qs
  and Q1 = Qc - Is, where Qs is the floored product of Q and the sine.
- Each of the four mixed streams x is filtered and decimated by 4. Output m
  is sum(h[k] x[4m + 3 - k]) for k = 0 to 7, with the taps h = 7, 24, 48,
  66, 66, 48, 24, 7 and x = 0 before sample 0, divided by 256 and floored.
  The sums stay within 22 bits, so nothing saturates, and each output is a
  16-bit two's complement value.
- Ring word w of a stream, at address w mod 512 from the lane's reset,
  holds the stream's outputs 2w and 2w + 1 in the order of the interface
  specification's ring word.

Burst budget
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (estimate)
   * - estimate pass, 228 words and pipeline
     - 240
   * - trellis pass, 255 steps and pipeline
     - 300
   * - traceback, 255 steps
     - 270
   * - NRZI, unstuffing, CRC, record of 8 words
     - 250
   * - total
     - about 1,060, against the specification's 2,000

At the port limit eight bursts arrive per slot of 24,576 cycles. Two engines
at 1,060 cycles each are busy about 17% of a slot, so the hit queue and
rings never back up in normal operation.

A ring holds 512 words, two slots. A burst is dispatched once the write
pointer has passed the last of the 256 words that the trellis pass reads
from its start word, and a queued burst is dropped when the write pointer
comes within 32 words of its start. A dispatched burst therefore has at least 32
bit periods before it is overwritten, which is 3,072 cycles at the port limit
and more than an engine needs.

The message FIFO holds 256 words, 32 records of 8 words. A record of a
168-bit message is 8 words, and eight records per slot are 64 words, which
the host reads over SPI at 20 MHz in about 110 us, against 213 us for a slot
at the port limit.

Stage budget
------------

At the slow corner a pipeline stage has 8.680 ns, less 0.26 ns of setup
uncertainty and 5% derate (0.43 ns), less about 0.8 ns for the scan flop's
clock-to-output and setup (``sg13g2_sdfrbpq_1``), less about 0.1 ns of derate
on the clock branches. That leaves about 7.1 ns of logic, and every stage is
designed for 7.0 ns. Multipliers and the interpolator are pipelined. The ring
macro's clock-to-output is 6.4 to 6.6 ns at the slow corner, so its read data
is registered next to the macro before any logic.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Copies
     - Size (um)
   * - stream ring, 512 words of one bit period each
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
   * - survivor memory, one word per trellis step
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1 per engine
     - 236.80 x 118.78
   * - message FIFO
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78

Every macro sits behind the ``sram_1p`` wrapper with one clock gate, whose
output drives both ``A_CLK`` and ``A_BIST_CLK`` because the Liberty times
``A_DOUT`` from ``A_CLK`` alone. The gate is enabled by a functional or a
BIST access, so ``A_MEN`` and ``A_BIST_MEN`` are low between accesses.
A rising edge of ``A_CLK`` therefore comes only with ``A_MEN`` or
``A_BIST_MEN`` high, in every mode but scan shift, where ``scan_en`` opens
the gate. The testbench's SRAM models count every other edge as an error.
``A_DLY`` is tied high. The BIST sequencer keeps both enables low for a cycle
before and after each change of ``A_BIST_EN``. Macro area is 1.307 mm2 at two
engines.

Engine count
------------

``N_ENGINES`` may be 1 to 3. Partial over full load is about
(I + E) / (F + N E), where E is one decoding engine, F the chip level's own
cells at the port limit and I the idle chip. From the first synthesis we
estimate I, E and F from workload activity on the netlist, keep the values of
N whose partial ratio is at most 30%, and of those take the one whose cell
count over all levels comes nearest 30,000. The choice and its figures are
recorded in the run records.

The rule fell short on the first layouts. The chip level's own cells drew
5.4 mW in the partial window against 3.8 mW at idle, for the ring reads, the
dispatch and the SPI drain that one decoding engine needs, and its ungated
root tree ran in every window, so the measured partial ratio was 45.3% (run
checks-1, typ, 1.2 V). Gating near the root (root gates for the receive path
and the dispatch side, runs power-3 and power-4) brought it to 31.9% at typ
and 31.8% at slow, with idle at 3.4% and 3.6% (run int-4), so the count
stays at two engines.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - pad ``clk`` (south)
     - 8.680 ns
     - core; 40 ns in modes ``shift`` and ``capture``
   * - ``lane0_clk``, ``lane1_clk``
     - pads (west, north)
     - 52.08 ns, both edges
     - asynchronous to each other and to ``clk``
   * - ``spi_sclk``
     - pad (east)
     - 50 ns
     - mode 0

The three clocks are asynchronous. Every crossing has a scheme and a bound:

- Lane FIFOs: Gray-coded pointers through two-flop synchronizers, data read
  only behind the synchronized pointer.
- SPI to ``clk``: a request toggle through a synchronizer, with the address
  and write word in a holding register cleared by ``rst_n`` only, so the last
  word of a frame survives ``spi_cs_n`` rising right after the last SCLK
  edge. Read data are returned during the dummy byte.
- ``pps`` and ``rst_n``: two-flop synchronizers.

Each crossing is bounded by a maximum delay of one ``clk`` period.

Clock structure
---------------

``clk`` enters at the south pad, opposite the south bank's gap, and a trunk
of ``sg13g2_buf_16`` stages at most 400 um apart runs from the pad up the gap
to the core's centre. From the trunk's last net one core tree fans out over
the core to the root gates and to the 36 registers that run ungated.

- The root gates are the receive and dispatch gates, the two engine gates,
  the ``mbist``, ``msg_fifo``, ``regs`` and burst-counter gates, all in
  ``clk_rst``, and the scheduler's scan gate. They stand where the placer
  puts them.
- The receive gate clocks the core side of the lanes, the channelizers, the
  sync detectors, the rings' write side, and the scheduler's sample counters,
  hit staging and ``pps`` latch. The dispatch gate clocks the rings' read
  side and macros, the read multiplexers and the scheduler's queue, engine
  state and job registers.
- Each root gate's enable is the OR of the enables of the gates behind it and
  of the cycles in which a register directly behind it can change, so every
  unit gate sees exactly the edges it saw on ``clk``. Registers that change
  only at a rare event (an engine's state, the queue flags, the upper bits
  of a burst counter) have a gate enabled only in the cycles in which they
  change. Each ring's read side has a gate of its own ahead of its macro
  and data gates, so a read clocks only the ring it reads.
- The scheduler's scan index turns on every cycle in which the queue holds
  or stages an entry. It has its own gate on ``clk``, so that the dispatch
  gate can close while the queue only waits for its rings to fill.
- The ungated registers are the synchronizers (24 on the lanes' core side,
  2 each for ``rst_n``, ``pps`` and the SPI request), which must sample every
  cycle, and six control flops beside them (``pps_last``, the SPI request's
  last toggle and the four registered lane and engine reset bits), which the
  core tree reaches in any case.
- Each gate has a local tree of its own, serving only the gates and
  registers behind it. A macro's gate in its ``sram_1p`` wrapper drives the
  macro's ``A_CLK`` and ``A_BIST_CLK`` and has no tree. The chip level holds
  135 gates: 9 at the root, 94 one level down, 16 two levels down (the
  rings' macro and data gates) and the 16 lane entry gates on the lane clocks.
- Each engine's gate drives the engine's clock pin alone. Inside the engine,
  every gate has a local tree (the job, front, estimate, trellis, back, odd,
  memory data, BIST and survivor memory gates, and the six stage gates of
  each CORDIC behind the front gate), and the engine's core tree runs from
  its clock pin.
- The lane and SPI clocks have local trees behind their test clock
  multiplexers, next to their pads.

The trees are built from the leaves up, so that every level is balanced on
the finished trees below it: first the trees behind the gates, then those
behind the multiplexers and from the lane and SPI pads, and last the core
tree from the trunk. Where a gate stands behind another, the inner trees are
built first, because the tree builder counts the delay behind a gate only
for trees that stand before it is called. This holds for the CORDIC stage
gates behind the engine's front gate, the register file's burst gates behind
the burst gate of ``clk_rst``, and the message FIFO's memory gate behind the
FIFO gate. The core tree is built with ``test_mode`` high. Each
lane and SPI register is then a ``clk`` sink behind its multiplexer, so the
core tree reaches the multiplexers early by the depth of the lane and SPI
trees, and in modes ``capture`` and ``shift`` those registers are clocked
with the core registers. In mode ``func`` their own clocks reach them through
the same local trees.

An engine's timing view gives its own insertion delay as the clock tree path
from its clock pin (about 1.0 ns at the slow corner). The core tree counts
that delay at the pin, so the engine's clock pin is reached about 1.0 ns ahead
of the chip level's registers, and the chip level builds no delay to match
it. The
SRAM views give no such delay. Their pins are plain sinks, and an SRAM clocked
a little early only gains time on its read path, whose clock-to-output of
6.4 to 6.6 ns binds.

Every tree that the flow builds is a buffer tree (no inverters) with at most
8 loads a cell, the Liberty fanout limit. The tree builder's skew is bounded
below each level's target: 0.10 ns in the engine and 0.45 ns at the chip
level. Its own bound, a tenth of the period, let the skew of the same design
move by up to 0.1 ns from one placement to the next, and release 1.0 met the
engine and spread targets only on the router's lighter extraction (run
rebuild-1.0 in the record of the clock structure). The SRAMs may still be
clocked early, which their read paths gain.

The cells are sized from their loads, level by level:

- Each leaf cluster is driven by an ``sg13g2_buf_4``.
- The levels above take the smallest buffer that meets the slew aim of
  0.2 ns at the slow corner, which gives at most 0.15 ns at typical.
- ``sg13g2_buf_16`` drives the trunk and the upper levels of the core tree
  and of the largest local trees.
- A finished tree is held while the trees above it are built, so the core
  tree balances on the local trees as they stand and never enlarges their
  cells.

The targets hold on the routed layout with extracted parasitics, at the slow
corner unless stated. ``make clock-skew`` holds all but the last, which is
read from ``make power-ratios``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip level
     - Engine
   * - insertion delay of ``clk`` at the latest register
     - at most 3.2 ns from the pad
     - at most 1.4 ns from its clock pin
   * - skew over the level's registers
     - at most 0.60 ns
     - at most 0.15 ns
   * - skew over every ``clk`` register of both levels, in every mode
     - at most 0.60 ns
     -
   * - SRAM clock pins against the chip level's earliest register
     - from 1.0 ns before it to 0.60 ns after it
     -
   * - clock buffers and inverters
     - at most 1,700
     - at most 450
   * - deepest sink, in cells from the level's entry
     - at most 22
     - at most 18
   * - clock tree power at idle (typ, 1.2 V)
     - at most 1.8 mW
     - none while gated

The clock tree power is that of the trunk and the tree buffers of the chip
level in the idle workload, the clock gates and registers left out.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Timed
   * - ``func``
     - ``test_mode`` low
     - all functional clocks
   * - ``shift``
     - ``test_mode`` high, ``scan_en`` free
     - every flop on ``clk`` at 40 ns through the test clock multiplexers,
       eight scan chains, and ``scan_en`` as data from the tester's window
       to every scan flop and clock gate
   * - ``capture``
     - ``test_mode`` high, ``scan_en`` low
     - ``clk`` at 40 ns, setup and hold between the former clock domains,
       which share ``clk`` in test mode
   * - ``bist``
     - functional clocks, ``A_BIST_EN`` high
     - the macros' BIST ports

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer in
``clk`` and in each lane clock. A lane's logic is also reset by its CONTROL
bit, and an engine by its own bit. The SPI shift logic is held in reset by
``rst_n`` or by ``spi_cs_n`` high. No port accepts a transfer while the logic
behind it is in reset. With ``test_mode`` high every asynchronous reset is
the ``rst_n`` pad alone: the synchronizers are bypassed and the register-bit
and ``spi_cs_n`` terms are masked, also at the chip level in front of each
engine's ``rst_n``, so the chains are never cleared while they shift. The
engine's own ``test_mode`` port has no load inside. The interface specification gives the effect of each reset.

Each of these bypasses is a kit multiplexer cell behind the ``reset_mux``
wrapper, so that case analysis on ``test_mode`` removes the pad's path in the
functional modes. Every clock gate in front of registers with an
asynchronous reset also opens while that reset is asserted, and the lane and
engine resets follow the core reset without waiting for a clock edge. A
simulation that starts with a reset already low then still begins from
reset values in the registers on ``clk``. The registers on the lane clocks
and ``spi_sclk`` need an edge of their own clock while their reset is low.

Interrupt
---------

The interrupt logic is part of ``regs``. Each IRQ_STATUS bit is set by its
event and keeps its value until a host write of 1 clears it. An event wins
over a clear in the same cycle. ``irq`` is a register loaded with the OR of
the next status bits under their next enables, so the pin changes at the
same edge as IRQ_STATUS and cannot glitch.

From release 1.3, MESSAGE is also held set while FIFO_LEVEL is not zero. Its
next value takes a third term, FIFO_LEVEL not zero, beside the commit event
and the bit itself. ``msg_fifo`` raises the commit pointer and the record
commit pulse at one edge, so the pulse and the held term set MESSAGE at the
same next edge, and a clearing write clears the bit only in a cycle with no
complete record in the FIFO. An engine reset rewinds the write pointer to
the commit pointer and leaves FIFO_LEVEL as it was, and a pop or a BIST only
lowers FIFO_LEVEL, so none of them sets or clears the bit. The AISRX
interface specification gives the cycles (section Registers) and the
outcomes where a clear meets a commit, a pop, a BIST or a reset (section
Outcomes where requests meet).

Release 1.3 leaves the register file's root gate request as it was, because
the held term needs no edge of its own (AISRX interface specification,
section Registers).

In the release 1.2 netlist the next state of MESSAGE is a NAND gate of "no
record commits" and the complement of "set and not cleared". Release 1.3
ANDs that second input with "the FIFO is empty" through a NAND gate and an
inverter of the spare group nearest the MESSAGE register. No cell is added,
removed, moved or resized. The nets whose pins change are routed again, and
every other net keeps its routing unless the router must move it.

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq``). The flow swaps the flops for
their scan twins after the floorplan and stitches them by location after global
placement, at both levels. Each engine carries two segments of 952 and 953
flops behind its declared scan ports, and the chip level fills eight chains of
1,158 flops (1,159 in chain 0 of the release layout):

- Chains 0 and 1 start in engine 0, chains 2 and 3 in engine 1, and each
  continues through 205 or 206 chip-level flops. Chains 4 to 7 hold chip-level
  flops only.
- Within a level, flops are grouped by clock tree, and each group is ordered
  along horizontal bands 40 um high. The lane and SPI groups stand between
  runs of the core clock's group, so that in the functional modes a chain
  crosses only between ``clk`` and another clock, where the constraints bound
  the path.
- A lockup latch (``sg13g2_dllrq_1``, transparent while its launching clock is
  low) follows every flop whose successor is on another tree, including the
  last flop of each engine segment.
- The 27 falling-edge flops (the lanes' Q capture flops and the MISO
  register) lead chains 4, 5 and 6. Their first flop captures on the falling
  edge of the cycle in which ``scan_in`` changes, so each of these chains
  shifts in one cycle fewer than it has flops.
- No chain ends on a synchronizer's first stage.

The stitch report (``scan_chains.txt`` beside each level's placement) lists
every chain in order and is the input of the scan shift test.

In the test modes the tester works against ``clk`` at 40 ns:

.. list-table::
   :header-rows: 1

   * - Pins
     - Tester timing
   * - ``scan_in[7:0]``, ``scan_en``
     - set 0 to 16 ns after the rising edge
   * - ``scan_out[7:0]``
     - valid 16 ns before the next rising edge
   * - other inputs
     - set 5 to 12 ns after the rising edge
   * - ``spi_miso``, ``irq``
     - valid 8 ns before the next rising edge

The functional pins get the narrower window because the lanes' Q flops capture
and the MISO register launches on the falling edge.

``scan_en`` is timed as data in mode ``shift`` against its window, at both
levels and every corner. The window counts from ``clk`` at its pad, and the
clock reaches the chip's flops about 3.6 ns later at slow, which sets two
bounds on the scan enable tree:

- It must be slower than the clock tree to every rising-edge flop and clock
  gate, so that the tester's change at 0 ns does not reach them ahead of
  their own edge.
- The falling-edge flops (the lanes' Q and frame flops and the MISO
  register) capture 4 ns after the tester's latest change, so their branch
  may take at most those 4 ns more than the clock tree to them, less setup
  and uncertainty. They have no hold check from the enable.

Each engine's ``scan_en`` pin is given 0 to 24 ns after the mean arrival of
``clk`` at the engine's registers. The chip delays the enable for the
tester's 0 ns edge once, ahead of both engines, and its tree and those
delays may add up to 8 ns to the tester's 16 ns. The engine keeps the rest
of the period for its own tree, which needs about 2 ns.

Clock gates use the test-enable gate ``sg13g2_slgcp_1``. Memory BIST is
started over SPI, and each macro's result is readable in BIST_STATUS.

The BIST overwrites the survivor memory, which holds a decoded payload, so
each engine marks the job that it holds at its BIST's start, or takes in that
cycle, as cut. A cut job runs to its end, but its record words never leave
the engine. The FIFO only clears its pointers and releases the grant.

Pads
----

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - west
     - ``lane0_clk``, ``lane0_frame``, ``lane0_d[11:0]`` (14)
     - VDD, VSS, VDD, IOVDD, IOVSS
   * - north
     - ``lane1_clk``, ``lane1_frame``, ``lane1_d[11:0]`` (14)
     - VSS, VDD, VSS, IOVDD, IOVSS
   * - east
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``pps``, ``scan_out[7:0]`` (14)
     - VDD, VSS, VDD, IOVDD, IOVSS
   * - south
     - ``clk``, ``rst_n``, ``scan_in[7:0]``, ``scan_en``, ``test_mode`` (12)
     - VSS, VDD, VSS, IOVSS

That is 54 signal pads, 12 core supply pads (6 VDD, 6 VSS) and 7 I/O supply
pads, 73 in all, each 80 x 180 um. ``spi_miso`` uses the 30 mA output pad and
the other outputs the 16 mA pad. Their Liberty limits (2.1 to 2.6 pF at the
slow corner) lie below the 10 pF board load, while their tables reach 15 and
30 pF, so their pad pins are held to the tables' range.

Floorplan
---------

Utilization is the area of every level's standard cells (an engine counts by
its cells, not its outline) plus the SRAMs, over the core, on the netlist
that the floorplan receives (scan flops in, before buffering and the clock
tree).

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured (run rel-1)
   * - standard cells, chip level
     - 24,500 after synthesis
     - 24,429 after synthesis (530,897 um2, flops counted as scan flops)
   * - standard cells, per engine
     - 16,400 after synthesis
     - 16,351 after synthesis (261,243 um2)
   * - standard cells, all levels at two engines
     - about 57,000 after synthesis
     - 57,131, 1.05 mm2
   * - SRAM macros at two engines
     - 1.307 mm2
     - 1.307 mm2
   * - core at 56% utilization
     - 4.23 mm2, 2056.32 um square
     - 4.23 mm2, 2056.32 um square (55.8%)
   * - die with the pad ring
     - 2782.08 um square
     - 2782.08 um square

The first plan counted 16,000 cells at the chip level and 7,000 per engine,
about 30,000 in all, as the requirements estimated. The first synthesis of
the whole design gave about 58,000 at two engines, with no function added
or cut, so the plan now takes the measured size. The final layouts' cell
counts, with the tree, the repairs and the ties, stand in the run records.

The core side is derived from the measured areas, sqrt(area / 0.56), and
rounded up to a multiple of 30.24 um, which is a whole number of rows
(3.78 um) and sites (0.48 um), so the core is exactly square. The die adds
362.88 um on each side: the pad ring is 320 um deep (seal-ring offset 70 um,
bond pad 70 um, pad 180 um), and 42.88 um carry the core ring. The core is
fixed at RTL freeze from the measured area, at 2056.32 um square for the
core and 2782.08 um square for the die (run chip-3). The engines are hardened at
about 65% of their own outline, square (668.64 x 669.06 um in release
1.5; release 1.4's larger estimate made it 670.08 x 737.1 um), so that the two leave at least 250 um between them for the ring, job
and message buses, and the chip level sees about 62%.

- The rings stand in two banks of four along the north and south core edges,
  unrotated, so that their Metal4 supply pins run north-south under the
  Metal5 stripes. Each bank is two rows of two macros with a 60 um channel
  between the rows, and every pin edge faces the core's centre. The two
  macros of a row stand 120 um apart, and that gap carries the outer row's
  buses and the pad signals behind the bank.
- The south bank holds lane 0's streams and the north bank lane 1's. Lane 1's
  pads sit opposite the north gap, and ``clk`` and the south signals opposite
  the south gap.
- The centre band, about 1,170 um tall, holds the engines side by side, lane
  0's front end towards the west pads, lane 1's below the north gap, the bank
  read multiplexers between each bank and the engines, and ``sched``,
  ``msg_fifo`` with its macro, ``regs``, ``spi_slave`` and ``mbist`` towards
  the east pads.
- The lane capture flops stand next to their pads.

Power grid
----------

Metal5 carries horizontal stripes (also across the macros, which have their
supply pins on Metal4), TopMetal1 vertical stripes and TopMetal2 horizontal
ones, with a core ring on both top metals joined to the pad ring. The ring's
two conductors are 15 um wide and 5 um apart, the kit's recommended
TopMetal2 space beside a line wider than 5 um over a run of more than 50 um
(TM2.bR), 2 um from the core and 5.88 um from the pads, whose TopMetal2 pins
run along their inner edge. Six VDD and six VSS core pads feed it, spread
over the four sides. Each engine has its
own Metal5 and TopMetal1 grid with pins on TopMetal1, joined from TopMetal2.
Signals route on Metal1 to Metal5.

Seal ring and fill
------------------

The databases hold neither seal ring nor fill. Both are added to the merged
GDS of each level, in its top cell, as the last step before sign-off.

- Each engine is filled at its own level, on Metal1 to TopMetal1, the layers
  that it uses and that its abstract blocks. The chip's fill keeps out of the
  engines' outlines on those layers. TopMetal2 above the engines carries the
  chip's grid and gets the chip's fill.
- We fill the engine at its own level rather than show by extraction that
  chip-level fill between the engine's wires leaves its timing intact. The
  engine's GDS then holds everything inside its outline, and the engine's
  own DRC judges it. Fill is left floating and is extracted at neither level,
  so the engine's timing views leave out the engine's fill as the chip's
  parasitics leave out the chip's.
- Front-end fill stays outside every cell with devices. An engine, whose rows
  are full of cells, gets none at either level.
- Metal fill is made of squares of 1.0 to 2.6 um on Metal1 to Metal5, and of
  5 um squares or 5 x 10 um bars on the top metals. Each 200 um tile takes the
  sparsest pattern that brings its layer to the target density.
- Each free area gets a grid of its own, which fits more squares between the
  routes. Where a square of one grid comes closer to a square of another than
  the kit's filler space, one of the two is dropped.

.. list-table:: Fill spacing
   :header-rows: 1

   * - Space
     - Metal1 to Metal5
     - TopMetal1, TopMetal2
   * - fill to fill, the kit's filler space
     - 0.42 um
     - 3.0 um
   * - fill to drawn metal (kit: 0.42 and 3.0 um)
     - 0.5 um
     - 3.1 um
   * - fill to the seal ring, or to a block's outline
     - 2.0 um
     - 4.0 um
   * - chip fill to an engine's outline (none on TopMetal2)
     - 0.5 um
     - 3.1 um

The density of drawn metal and fill, after fill, on the chip-3 layout with
both levels filled as above (run fill-1):

.. list-table::
   :header-rows: 1

   * - Layer
     - Chip
     - Chip, 800 um windows
     - Engine
   * - Metal1
     - 40.2%
     - 34.7 to 44.1%
     - 36.6%
   * - Metal2
     - 39.8%
     - 27.2 to 47.2%
     - 27.7%
   * - Metal3
     - 43.0%
     - 26.7 to 49.4%
     - 27.6%
   * - Metal4
     - 44.4%
     - 32.6 to 49.3%
     - 37.1%
   * - Metal5
     - 47.4%
     - 39.0 to 51.3%
     - 43.0%
   * - TopMetal1
     - 44.0%
     - 
     - 47.0%
   * - TopMetal2
     - 44.1%
     - 
     - 

The kit's limits are 35 to 60% over the die on Metal1 to Metal5, 25 to 70% on
the top metals, and 25 to 75% in any 800 um window on Metal1 to Metal5. They
apply to the chip. The lowest windows on Metal2 and Metal3 hold most of an
engine, whose dense routing leaves little room for fill.

Antennas
--------

The router repairs antenna ratios from the cells' abstracts after global
routing. It left nets over the ratio at the engines' input pins, where the
net's driver joins only on Metal5 and the segment below hangs on the engine's
gates (two nets, 216 and 293 against 200, run int-4). Before global routing,
an ``sg13g2_antennanp`` diode is therefore placed beside each of the 135
connected input pins of each engine and legalized (270 diodes). The nets that
the engines drive need none, as the stricter deck below finds no marker on
them. The I/O pads' abstracts carry no antenna data, so the ten nets into
the output pads (``spi_miso``, ``irq`` and the eight ``scan_out``) are judged
on the GDS instead, with the kit's antenna deck on both levels. We run the
deck with one change: a diffusion protects a gate only from the layer that
joins them, rather than whenever the finished net holds one. Each pad brings
3.66 um2 of gate and about 4.5 um2 of diffusion on its ``c2p`` pin, and the
worst of the ten nets has a ratio of 100 over all layers, against the kit's
200 for a net with no diode (run antenna-1).

Spare cells
-----------

Both levels carry groups of unused cells, so that a late functional fix can
be made in the metal layers alone, as release 1.3 is (see Interrupt). The
engine has groups of its own, since both engine instances come from one
engine layout and a fix inside it is one engine ECO. Every group holds the same 17 cells and five tie cells:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Why
   * - register
     - ``sg13g2_dfrbpq_1``
     - 1
     - every register here has an asynchronous reset
   * - scan register
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register that must join a chain, or a second register bit
   * - clock buffer
     - ``sg13g2_buf_4``
     - 1
     - the tree's leaf cell, since the leaves already drive their full
       fanout of 8 and a new register needs a leaf of its own
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - the design's own clock gate, with its test enable, for a gated branch
   * - antenna diode
     - ``sg13g2_antennanp``
     - 2
     - rerouted long nets can break the antenna rules, which only a diode can
       repair in metal
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - hold repair on a new path
   * - logic
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xnor2_1`` (2 each),
       ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``
     - 9
     - enables, read-back, set and clear terms and compares
   * - tie
     - ``sg13g2_tielo``
     - 5
     - every input is tied low, at most eight to a tie cell, as the Liberty
       fanout limit of 8 applies to tie cells too

A group takes 328.4 um2. The groups in the lanes' capture regions add an
``sg13g2_inv_4``, which inverts the lane clock for a register that must
capture on the falling edge, as the lanes' own falling-edge registers are
built.

One group can build a register bit with its write enable, read-back and
interrupt: the multiplexer holds the bit in the register, the AND-OR gate
puts it on the read-back path, the scan register holds the pending
interrupt with its set and clear terms from the NAND and NOR gates, and the
inverter and a NOR gate mask it into the interrupt line. A group and
its three neighbours can build a 6-bit compare with a registered result,
and three groups are enough for it: their six XNOR gates compare the bits,
three NAND gates pair the results, a NOR gate and an inverter join two
pairs and the third, a last NAND gate gives the inverted match, and a
register holds it (behind an inverter where the true value is wanted). The
fourth group leaves an enable on the compare, or a second register bit
beside it.

Every input is tied low. A register is thus held in reset with its clock
tied low, and a clock gate stays shut. Every output is left open. The cells
are inserted after the scan chains are stitched, so none is in a chain, and
repair never picks an existing cell, so none is in a hold or setup repair.
Every spare but the registers carries dont_touch, as do the tie nets, so
that repair, the clock tree step and filling leave them. The registers do
not, since dont_touch on a register stops the tree builder. Every spare
instance is named ``spare_<group>_<role><n>``, and the tie nets
``spare_<group>_lo<n>``.

The groups are placed after global placement, where the logic stands:

- A group stands at the centre of ``regs`` (the register file and the
  interrupt logic), a second at the centre of ``spi_slave``, and one in
  each lane's capture region, the west strip nearest ``lane0_clk`` and the
  north strip of lane 1. Those two join the region's placement group.
- Further groups cover the placed logic, counted in bins of 20 um at the
  chip level and 10 um in the engine. A group goes to the free spot, on a
  grid of 40 um (engine 20 um), that reaches the most bins not yet within
  250 um of a group (engine 130 um), while a spot still reaches ten of them.
- A spot is free where a box of 40 x 15 um around it keeps 8 um from every
  macro's 10 um keep-out and from every placement blockage, soft ones
  included. A grid point that is not free moves to the nearest free spot
  within half a step, so that the channels between the ring macros get
  candidates too.
- The detailed placer legalizes the cells, which may move them by a few
  microns (hence the 8 um), and they are then fixed in place.

The same cover with every bin reached would take about 65 groups at the
chip level for 200 um, 3.3% of its cell area, and about 21 in the engine for
120 um (2.5%). We keep to about 2% of each level's area instead: the cover
spends the groups where the logic is, and stops before the last scattered
bins and the logic that only a spot under a blockage could reach, such as
the repeaters in the soft-blocked channel between the engines.

.. list-table::
   :header-rows: 1

   * - Figure (runs rel-2 and rel-3, one layout)
     - Chip level
     - Engine
   * - groups
     - 31
     - 19
   * - spare cells and their area
     - 684 cells, 10,202 um2
     - 418 cells, 6,240 um2
   * - share of the level's standard-cell area
     - 1.56% of 653,141 um2
     - 2.25% of 277,161 um2
   * - largest distance from a logic cell to a group's centre
     - 426.7 um, a repeater in the channel between the engines
     - 122.1 um
   * - 99th percentile of that distance
     - 217.9 um
     - 113.2 um

Distances are straight lines. ``make spare-check`` gives these figures and
lists every group with its place and cells.

The check does not count the groups. It walks the stage's grid again, from
the final layout's rows, macros and blockages and the level's spare
settings, and every grid point must lead to a spot that holds a group or be
listed in the check's report with the reason it has none:

- no free spot within half a step, since the box meets the core's edge, a
  keep-out or a blockage,
- the spot of an earlier grid point,
- no bin of logic within reach, or fewer than ten bins that no group
  reaches.

The bins are taken from the logic at global placement, where the stage saw
it, since repair and the clock tree add cells later. A free spot without a
group that still reaches ten or more such bins fails the check, as does a
group of the settings (``regs``, ``spi``, ``lane0``, ``lane1``) that is
missing or not at its anchor, and a group whose cells' mean centre lies
outside its box around the planned spot, grown by the 8 um margin.

The floorplan check's
utilization does not count the spares, since it is taken on the netlist that
the floorplan receives and the spares come in after global placement.

The tie-offs were settled on a trial layout with one group at each level.
The placed-database check (``check_setup -no_clock``) listed the two
registers' clock pins as unclocked, the early sign-off run passed at both
levels, and ``make clock-skew`` listed the same clock pins as reached by no
clock and the open outputs as nets without parasitics. Those checks now
leave out ``spare_*`` pins by name for those two reasons only, and each
still fails on a real register without a clock.

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload
     - Stimulus
     - Window
   * - full
     - port at its limit, a burst on every stream in every slot, every engine
       decoding
     - the span in which all engines decode while the port, at its limit,
       carries a burst on every stream
   * - idle
     - air-rate noise on all four antennas, no bursts
     - at least 30,000 cycles after the front end has settled
   * - partial
     - bursts stored at the port limit, then air-rate noise while one engine
       (the others held in reset by register) decodes the queued bursts
     - the span of that decoding

Standard-cell power of a workload is the chip level's own cells plus each
engine's cells, each from a run of that workload, with SRAMs and pads
excluded. The specification's targets are idle at most 15% and partial at
most 35% of full load. Idle is mostly the clock tree that runs ungated, so the
receive path and the dispatch side each have a root gate ahead of their
units' gates, each engine's clock is gated at the chip level, and each
macro's clock and ``A_MEN`` are off between accesses. Registers that change
only a few times a burst (an engine's job registers and BIST sequencer, each
engine's burst-cycle counter) have gates of their own, so a decoding engine
does not clock them every cycle.

The static IR drop limit is 2% per rail at 1.25 times full-load power, on the
busiest 1,000-cycle window of the full-load run. Static drop is linear in
current, so that is 1.6% at full load, shared out as 1.2% at the chip level
(from the pads to the engines' pins and the cells) and 0.4% inside an engine.

The engine's own power and drop come from its own testbench. Its full-load
run decodes bursts drawn as in the chip's full-load case back to back. The
ring gives one cycle in 96 to its word write, as at the port limit, and the
message port is granted as by the FIFO. The busiest 1,000 cycles of that run
hold a whole trellis pass and the end of the estimate pass before it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Notes
   * - ``aisrx``
     - ``aisrx`` (pads and core)
     - all but the engines flat
   * - ``engine``
     - ``engine``
     - hardened once, placed ``N_ENGINES`` times

Both levels are signed off in modes ``func``, ``shift`` and ``bist`` at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, with mode
``capture`` timed beside them. Flat timing across both levels, utilization,
skew, insertion delay, the power ratios and the summed IR drop are measured
by the project's own scripts.

Engine boundary
~~~~~~~~~~~~~~~

The engine is timed alone against a port budget, so the chip level gets 40%
of the period on each side of every functional port (3.472 ns at 8.68 ns,
from the engine's sign-off configuration) and the engine keeps the rest. A
path that has logic on both sides of the boundary shares that split, and a
path that leaves the engine and comes back in one cycle spends it twice. In
release 1.1 two such paths missed setup at the slow corner once both levels
were timed with the sign-off's parasitics:

- The dispatch gate's enable. ``job_busy`` and ``ring_req`` were formed
  from the engine's state register through the engine's status logic, and
  the chip sent them through the scheduler's dispatch and ring logic to the
  enable of the dispatch root gate, which stands near the clock root and so
  sees the clock early. Both outputs end there: ``job_busy`` through
  ``engine_free``, the dispatch pick and the queue and engine state gates
  (the 16 chip-level cells of the failing path), and ``ring_req`` through
  the ring's ``read_request``.
- The ring handshake. ``ring_req`` left the engine, passed the ring grant
  (a word write wins over a read) and came back as ``ring_ack`` in the same
  cycle. The channelizer's ``bb_valid`` reached ``ring_ack`` through the
  same grant.

From release 1.2 the three ports of these paths are registers, and the
three ports that keep logic on both sides are listed after the table with
their reasons:

- ``job_busy`` and ``ring_req`` are registers. Each is loaded with the value
  that its release 1.1 expression takes after the edge, from the next state,
  the next ``state_start``, the next request count and cooldown, and the
  survivor memory BIST's next hold. The acknowledge only selects between
  two compares of the count that are formed from registers.
- ``ring_ack`` is a register at the chip level. It is high in a cycle in
  which the ring would read a request of that engine: the engine holds a
  stream, and that ring is neither written nor held by the BIST. The engine
  takes a word only where ``ring_req`` and ``ring_ack`` are both high, as
  before.
- Each ring keeps a ready flag, a register loaded with "no word write and no
  BIST hold after the next edge", and reads when a routed request meets it.
  Requests are routed by a copy of the route one cycle late. The
  acknowledge is loaded from the route and each ring's next ready flag at
  the same edges as that copy and the ready flags, so the engine's count of
  taken requests and the ring's reads agree by construction.

The ring needs, one cycle ahead, whether it is written. We take the
channelizer's next ``bb_valid`` (its step 13 with the last filter phase) and
the write side's half-word flag, and stop the prediction when the lane's
CONTROL bit is set, since the lane's core reset is that bit registered once.
The channelizer's registers stand behind the receive root gate, which is open
whenever step 13 or ``bb_valid`` is set, so the prediction is exact. The
other way, delaying the word write by a cycle inside ``ring_ctl``, would need
a 41-bit holding register per ring to keep the last word of a lane that is
reset in that cycle, because the channelizer clears its outputs at once. The
BIST controller gives its next hold in the same way.

The route copy is one cycle late because a route is set at dispatch, at least
three cycles before the engine's first request, and dropped only at the end
of a job or at an engine reset, when ``ring_req`` is already low. The ready
flags, the route copy and the acknowledge are clocked behind the dispatch
root gate. A ring's ``read_request`` takes the word write of the present
cycle and the predicted one, the BIST hold before and after the edge, the
routed request and the read pipeline, and the read multiplexer's request
takes a change of route (the route against its copy), so every edge at
which one of them changes reaches them. They are cleared by the core reset
alone: the ready flags to 1, the acknowledge and the route copy to 0, so a
lane's reset never stalls a read of words already stored.

No cycle of the interface moves: every result word, the word order, the write
pointers, the dispatch cycles and every read cycle are those of release 1.1.
The chip-level bench checks, on the ungated clock and outside scan shift,
that each ready flag equals "no word write and no BIST hold" in its cycle,
which is the release 1.1 read condition without the request, that the
acknowledge equals the route copy and ready flags, that no request meets a
changing route, and that an engine's request is taken exactly when its ring
reads. The engine checks in every cycle that ``job_busy`` and ``ring_req``
equal their release 1.1 expressions.

The table gives every port of release 1.2. Engine-side cell counts are from
the engine's synthesized netlist (the longest path at the slow corner, the
register included); chip-side entries name what drives the port or where its
paths end. Every functional port has the budget above in modes ``func`` and
``bist``: the chip's side takes 3.472 ns and the engine's the rest.

.. list-table::
   :header-rows: 1
   :widths: 16 5 30 34 15

   * - Port
     - Dir
     - Engine side
     - Chip side
     - Budget
   * - ``clk``
     - in
     - clock pin, the engine's core tree and its gates
     - the engine's root gate in ``clk_rst``
     - clock, no budget
   * - ``rst_n``
     - in
     - asynchronous clear of the registers, and the clock gate enables that
       open in reset (3 cells to a register)
     - register ``engine_reset_q`` and the core reset, through the reset
       multiplexer
     - 40%
   * - ``job_valid``
     - in
     - ``accept`` into the job gate's enable, the job registers and the next
       state (10 cells)
     - register ``job_valid`` in ``sched``
     - 40%
   * - ``job_stream``, ``job_start``, ``job_timestamp``
     - in
     - job registers behind the job gate (2 to 4 cells)
     - job registers in ``sched``
     - 40%
   * - ``job_busy``
     - out
     - register
     - ``engine_free``, the dispatch pick and the queue, engine state and
       job gates, the dispatch root gate's enable, the engine's root gate
       enable, STATUS
     - 40%
   * - ``job_crc_error``, ``job_length_error``
     - out
     - register
     - error counters, the engine's root gate enable
     - 40%
   * - ``ring_req``
     - out
     - register
     - route AND-OR, the ring's read decision (macro enable and read
       pipeline) and its ``read_request`` into the ring's port gate and the
       dispatch root gate's enable
     - 40%
   * - ``ring_addr``
     - out
     - 9-bit adder from ``start_word`` and ``request_count`` (13 cells)
     - route multiplexer and the ring's address multiplexer to the macro's
       ``A_ADDR`` pins
     - 40%
   * - ``ring_ack``
     - in
     - request count and cooldown registers, and the next ``ring_req``
       (7 cells)
     - register in ``ring_read_mux``
     - 40%
   * - ``ring_data``
     - in
     - input multiplexer and the first stage of each CORDIC (up to 25 cells)
     - register in ``ring_read_mux``
     - 40%
   * - ``ring_valid``
     - in
     - odd-sample gate enable and the first CORDIC's first stage (17 cells)
     - register in ``ring_read_mux``
     - 40%
   * - ``msg_data``
     - out
     - three-way word multiplexer, selected by compares of ``words_left``
       with the payload length (14 cells)
     - the FIFO arbiter's multiplexer to the FIFO macro's data pins
     - 40%
   * - ``msg_valid``
     - out
     - record state, payload length compare and ``pair_ready`` (9 cells),
       masked by ``record_cut``
     - FIFO grant and write pointers, the FIFO macro's enable, the FIFO
       root gate's enable, the engine's root gate enable
     - 40%
   * - ``msg_ready``
     - in
     - an OR with ``record_cut``, then ``words_left``, the pair fetch and
       ``finished`` (4 cells)
     - grant owner, ``engine_hold``, BIST hold, and the FIFO full compare
       of the pointers
     - 40%
   * - ``msg_last``
     - out
     - ``msg_valid`` and a compare of ``words_left`` (10 cells)
     - commit pointer and record commit registers
     - 40%
   * - ``cfg_estimate_words``, ``cfg_trellis_words``
     - in
     - job registers (2 to 4 cells)
     - constants
     - 40%
   * - ``bist_start``
     - in
     - BIST gate enable and sequencer (5 cells), and ``record_cut``
     - register in ``mbist``
     - 40%
   * - ``bist_done``, ``bist_fail``
     - out
     - register
     - ``mbist`` registers
     - 40%
   * - ``scan_in``, ``scan_out``
     - in, out
     - first and last flop of each chain segment once stitched
     - scan chains of the chip level
     - 16 ns in ``shift`` and ``capture``
   * - ``scan_en``, ``test_mode``
     - in
     - every clock gate's test enable and the scan flops; ``test_mode`` has
       no load
     - pads through the chip's scan enable tree
     - ``scan_en`` 0 to 24 ns in ``shift`` (see Test), held otherwise

Three ports keep logic on both sides:

- ``msg_data`` is not registered, because its next value needs the survivor
  memory's read data in the same cycle, and the macro's clock-to-output
  leaves no room for a multiplexer before a register.
- ``msg_valid`` and ``msg_last`` could be registered cycle for cycle, but
  their next values depend on ``msg_ready`` through the word count and the
  pair fetch, which would put the chip's FIFO full compare, the input wire
  and a counter compare in one path. We leave them until layout shows their
  paths. ``msg_valid`` ends at two root gate enables (the FIFO gate and the
  engine gate), so it is the next candidate. Its term in the engine gate
  adds no edge, since ``job_busy`` is high whenever ``msg_valid`` is.
- ``ring_addr`` is read only with ``ring_req``, and its chip side ends at the
  macro's address pins behind two multiplexers, with no clock gate or
  handshake behind it. A register would add a second incrementer and put
  ``ring_ack`` in front of nine address bits, so it stays as it is.

Slack through each port, the worst over the four modes at slow (setup)
and fast (hold), through the engine's view as the chip's sign-off times it
and flat across both levels (``make engine-ports``, run lay-1, in ns). The
two configuration inputs are quasi-static and carry no timed path. Each
gap over 20 ps is explained in ``runs/margins_1_2.rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup, view
     - Setup, flat
     - Hold, view
     - Hold, flat
   * - ``bist_done``
     - +4.268
     - +4.274
     - +0.596
     - +0.594
   * - ``bist_fail``
     - +5.297
     - +5.303
     - +0.482
     - +0.480
   * - ``bist_start``
     - +4.145
     - +4.140
     - +0.744
     - +0.748
   * - ``job_busy``
     - +1.832
     - +1.838
     - +0.344
     - +0.342
   * - ``job_crc_error``
     - +1.972
     - +1.978
     - +0.578
     - +0.576
   * - ``job_length_error``
     - +2.321
     - +2.328
     - +0.546
     - +0.543
   * - ``job_start``
     - +6.010
     - +6.005
     - +0.452
     - +0.457
   * - ``job_stream``
     - +5.707
     - +5.702
     - +0.499
     - +0.503
   * - ``job_timestamp``
     - +5.240
     - +5.234
     - +0.382
     - +0.386
   * - ``job_valid``
     - +3.881
     - +3.876
     - +0.700
     - +0.704
   * - ``msg_data``
     - +1.239
     - +1.247
     - +0.321
     - +0.319
   * - ``msg_last``
     - +1.979
     - +1.985
     - +0.595
     - +0.593
   * - ``msg_ready``
     - +2.617
     - +2.612
     - +0.682
     - +0.686
   * - ``msg_valid``
     - +0.496
     - +0.503
     - +0.527
     - +0.525
   * - ``ring_ack``
     - +4.698
     - +4.695
     - +0.533
     - +0.536
   * - ``ring_addr``
     - +0.597
     - +0.605
     - +0.399
     - +0.397
   * - ``ring_data``
     - +2.602
     - +2.656
     - +0.298
     - +0.301
   * - ``ring_req``
     - +1.088
     - +1.095
     - +0.424
     - +0.422
   * - ``ring_valid``
     - +3.053
     - +3.048
     - +0.486
     - +0.490
   * - ``scan_in``
     - +1.079
     - +1.079
     - +0.333
     - +0.334
   * - ``scan_out``
     - +1.740
     - +1.746
     - +0.345
     - +0.343

Parasitics and views
~~~~~~~~~~~~~~~~~~~~

Every timing step after routing reads one extraction and one set of engine
views, so that a repair never sees a path better than the sign-off does.

- The final DEF of each level is extracted with the kit's rules and the
  technology LEF's cut resistances, as the sign-off extracts it. The
  extraction is written once, and each corner gets a copy with the
  sign-off's capacitance factor: 1.12 at ``slow_1p08V_125C``, 1.0 at
  ``typ_1p20V_25C`` and 0.88 at ``fast_1p32V_m40C``. A session with several
  corners reads each copy for its own corner.
- The engine's views (a Liberty view per corner and the abstract LEF) are
  written right after the engine's layout from that extraction, one corner a
  session, from ``constraints/engine/views.sdc``, which gives the clock port
  no driving cell. Every timing step reads the standard-cell Liberty that
  the sign-off reads (the flow platform's copy).
- The views in ``views/`` are copies of these, shipped in the hand-off set.
  The sign-off's ``rebuilt`` check holds them to each build.

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Engine
   * - repair up to routing
     - the router's estimates
     - views of the engine's layout
   * - ECO after routing, at each level
     - the final extraction, by corner
     - views of the engine's layout
   * - ``make repair-check``
     - the final extraction, by corner
     - views of the engine's layout
   * - sign-off of the engine
     - the sign-off's own extraction
     - flat
   * - sign-off of the chip
     - the sign-off's own extraction
     - views of the engine's layout
   * - ``make flat-timing``, ``make clock-skew``
     - each level's SPEF from its sign-off run
     - flat, each copy read with ``-path``
   * - hand-off set
     - the sign-off's extraction of each level
     - views of the engine's layout

``make repair-check`` holds the repair stage's three worst setup and hold
ends in every mode within 25 ps of the sign-off's run on the same layout.
