AISRX interface
===============

This note specifies what is seen at the chip's ports and registers, and the
interfaces between the chip level and the hardened burst engine. The
testbench is written from it.

Ports
-----

All signal pads are 3.3 V I/O cells. Inputs use ``sg13g2_IOPadIn``,
``spi_miso`` uses ``sg13g2_IOPadOut30mA`` and every other output
``sg13g2_IOPadOut16mA``.

============== ===== ====== =========== =============================================
Port           Dir   Width  Side        Function
============== ===== ====== =========== =============================================
clk            in    1      south       core clock, 115.2 MHz
rst_n          in    1      south       chip reset, active low, asynchronous
test_mode      in    1      south       1 selects the scan and test configuration
scan_en        in    1      south       1 shifts the scan chains (with ``test_mode``)
scan_in        in    8      south       scan chain inputs
scan_out       out   8      east        scan chain outputs, low in functional mode
lane0_clk      in    1      west        forwarded sample clock of lane 0
lane0_frame    in    1      west        high during the period that carries antenna 0
lane0_d        in    12     west        lane 0 sample data
lane1_clk      in    1      north       forwarded sample clock of lane 1
lane1_frame    in    1      north       high during the period that carries antenna 2
lane1_d        in    12     north       lane 1 sample data
spi_sclk       in    1      east        SPI clock, mode 0, up to 20 MHz
spi_cs_n       in    1      east        SPI chip select, active low
spi_mosi       in    1      east        SPI data in
spi_miso       out   1      east        SPI data out
irq            out   1      east        interrupt, active high level
pps            in    1      east        one pulse per second, rising edge counts
============== ===== ====== =========== =============================================

``pps`` and ``rst_n`` are asynchronous to every clock, and ``pps`` must stay
high and low for at least two ``clk`` cycles each. The three clocks (``clk``,
``laneK_clk`` and ``spi_sclk``) are asynchronous to each other.

Sample lanes
------------

Lane K carries antennas 2K and 2K+1. Each period of ``laneK_clk`` carries one
complex sample of one antenna, and the antennas alternate period by period.
The tuner launches I and ``laneK_frame`` at the rising edge of ``laneK_clk``,
and Q at the falling edge. The chip captures I and ``laneK_frame`` at the
next falling edge, and Q and ``laneK_frame`` again at the next rising edge.
``laneK_frame`` is high during the period that carries antenna 2K. A sample
enters the lane FIFO at the rising edge of ``laneK_clk`` after its Q capture,
and is counted a few ``clk`` cycles later. A lane clock that stops right after
a sample therefore holds the sample and its count back until the clock runs
again.

::

   laneK_clk   __/‾‾‾‾‾\_____/‾‾‾‾‾\_____/‾‾‾‾‾\_____
   laneK_d     ==X I(2K) X Q(2K) X I(2K+1) X Q(2K+1) X I(2K)
   laneK_frame __/‾‾‾‾‾‾‾‾‾‾‾‾‾\_____________/‾‾‾‾‾‾
   launch        ^        v       ^         v       ^
   capture          v(I)      ^(Q)     v(I)      ^(Q)

I and Q are 12-bit two's complement numbers, with the AIS 1 and AIS 2
channels at -25 kHz and +25 kHz from the tuner's centre frequency of
162.000 MHz. The sample rate is 76.8 kS/s per antenna at air rate (eight
samples per bit), and the receive path counts samples, never time, so the
same stream may arrive faster. The port takes one sample per antenna every 12
core cycles at most, which is a lane clock of 19.2 MHz.

A sample is accepted when both captures of ``laneK_frame`` agree with the
alternation. A sample whose two frame captures disagree is dropped, counted
in FRAME_ERRORS, and the lane waits for the next period with the frame high.

SPI
---

The SPI port is a mode 0 slave (clock idle low, MOSI sampled on the rising
edge of ``spi_sclk``, MISO changed on the falling edge). A frame starts at the
falling edge of ``spi_cs_n`` and ends at its rising edge. ``spi_cs_n`` must
stay high for at least 25 ns between frames.

========== ============================================================
Byte       Content
========== ============================================================
1          command: bit 7 is 1 for a read, bits 6:0 the register address
2          reads only: dummy byte, MISO low
3 onwards  32-bit words, most significant bit first
========== ============================================================

The address increments after each word and wraps from 0x7F to 0x00, except
at FIFO_DATA, which returns successive FIFO words. A write takes effect when
the 32nd bit of a word has been sampled; a partial word is discarded. A read
of the register is taken during the dummy byte, and each following word is
read while the previous one is shifted out.

A word of FIFO_DATA is popped at the rising edge of ``spi_sclk`` at which the
host samples its first bit (bit 31). A frame that ends before that edge pops
nothing, and the word is shown again in the next frame. When the FIFO holds no
complete record, FIFO_DATA reads as zero and pops nothing.

If ``rst_n`` falls during a frame, the rest of that frame is ignored.
Words completed before ``rst_n`` fell were written and are then reset.

``spi_miso`` is driven low outside a read's data words. The SPI logic is held
in reset while ``rst_n`` is low or ``spi_cs_n`` is high. A frame that starts
while ``rst_n`` is low is ignored whole, even after ``rst_n`` rises.

Registers
---------

Registers are 32 bits wide. Unused bits and unmapped addresses read as zero
and ignore writes, and BIST_CONTROL reads as zero. Counters are 32 bits, wrap,
and are cleared by ``rst_n`` only, except that the two halves of FRAME_ERRORS
are 16-bit counts that wrap without carry.

======= ==================== ====== ===========================================
Address Name                 Access Content
======= ==================== ====== ===========================================
0x00    ID                   RO     0x41495352
0x01    CONTROL              RW     bits 1:0 hold lane 1:0 in reset; bits 6:4
                                    hold engine 2:0 in reset (an engine held in
                                    reset takes no burst); reset value 0. With
                                    two engines, bit 6 reads as zero and
                                    ignores writes
0x02    IRQ_STATUS           W1C    event bits, see below
0x03    IRQ_ENABLE           RW     one enable per IRQ_STATUS bit; reset value 0
0x04    SYNC_THRESHOLD       RW     bits 5:0, correlation threshold in matching
                                    bits out of 32; reset value 28
0x05    FIFO_LEVEL           RO     bits 8:0, words of complete records waiting
0x06    FIFO_DATA            RO     the next record word; a read pops it
0x07    STATUS               RO     bit 0 BIST running; bits 6:4 engine busy;
                                    bits 9:8 the CONTROL lane reset bits
0x08    PPS_COUNT0           RO     antenna 0's sample count at the last
                                    ``pps`` rising edge; 0x09 to 0x0B for
                                    antennas 1 to 3
0x10    MSG_COUNT            RO     records written to the FIFO
0x11    CRC_ERRORS           RO     bursts whose CRC failed
0x12    LENGTH_ERRORS        RO     bursts whose end flag does not close by the
                                    slot's last bit, 216 bits after the start
                                    flag, or with a payload over 168 bits
0x13    HIT_COUNT            RO     hits reported by the sync detectors
0x14    QUEUE_DROPS          RO     hits dropped because the hit queue was full
0x15    RING_OVERRUNS        RO     bursts dropped before an engine took them
0x16    LANE0_OVERFLOWS      RO     samples dropped by lane 0's FIFO
0x17    LANE1_OVERFLOWS      RO     samples dropped by lane 1's FIFO
0x18    FRAME_ERRORS         RO     bits 15:0 lane 0, bits 31:16 lane 1
0x19    BURST_CYCLES_MAX     RO     bits 15:0, most cycles any engine took on
                                    one decoded burst, from the cycle it takes
                                    the job to the cycle its record's last
                                    word is taken, both counted; saturating
0x20    BIST_CONTROL         WO     writing 1 to bit 0 starts the memory BIST.
                                    A write while the BIST runs is ignored
0x21    BIST_STATUS          RO     bit 16 done, bit 17 running; bits 10:0
                                    fail, one per macro (rings 0 to 7, FIFO,
                                    engine 0 and 1 survivor memories)
======= ==================== ====== ===========================================

IRQ_STATUS bits are set by their event and cleared by writing 1. When an
event and a clearing write meet in the same cycle, the bit stays set.

=== ================ ==================================================
Bit Name             Set when
=== ================ ==================================================
0   MESSAGE          a record is committed to the FIFO, and from release
                     1.3 also while FIFO_LEVEL is not zero
1   LANE0_OVERFLOW   lane 0's FIFO drops a sample
2   LANE1_OVERFLOW   lane 1's FIFO drops a sample
3   QUEUE_OVERFLOW   a hit is dropped because the hit queue is full
4   RING_OVERRUN     a queued burst is dropped before dispatch
5   FIFO_FULL        an engine waits on a full FIFO
6   BIST_DONE        the memory BIST finishes
7   PPS              a ``pps`` rising edge is seen
=== ================ ==================================================

``irq`` is high while any IRQ_STATUS bit is set together with its enable.
It is driven by a register that changes at the same ``clk`` edge as the
IRQ_STATUS bits.

From release 1.3, MESSAGE is also held set while FIFO_LEVEL is not zero, and
a write of 1 clears it only in a cycle in which no complete record waits.
With its enable set, ``irq`` is then high whenever a record waits. No other
register, bit, port or reset value changes.

A record is committed in the ``clk`` cycle in which FIFO_LEVEL first counts
it. MESSAGE is set in every cycle that follows a cycle with FIFO_LEVEL not
zero. The commit's event and the level thus set it in the same cycle, the one
after the commit, and ``irq`` rises in that cycle when MESSAGE is enabled. A
clearing write acts in the cycle in which the register file takes it from the
SPI request's synchronizer, and it clears MESSAGE from the next cycle on only
if FIFO_LEVEL is zero in its own cycle. A read of IRQ_STATUS returns the bits
as they stand in the cycle in which the register file takes the read, during
the dummy byte. In a commit's own cycle FIFO_LEVEL already counts the record
while IRQ_STATUS still reads MESSAGE as it was, and a read taken in a later
cycle finds it set until a clear has acted with FIFO_LEVEL at zero.

The register file's clock is stopped by its root gate in most cycles, and
MESSAGE is right in every one of them, because FIFO_LEVEL can only rise in
the cycle of a commit, which requests the clock, and MESSAGE can only be
cleared in a clocked cycle in which no record waits. The MESSAGE watch checks
this on the free ``clk`` in every chip run (see "Tests of the release 1.3
ECO", section "MESSAGE watch").

Message record
--------------

Each decoded message whose CRC passes is written to the FIFO as one record.
Records are never interleaved, and the host sees a record only once its last
word is in the FIFO.

====== ===================================================================
Word   Content
====== ===================================================================
0      bits 31:29 stream (2 x antenna + channel, channel 0 is AIS 1);
       bits 7:0 payload length L in bits, any length from 0 to 168 and
       not only whole octets; other bits zero
1      timestamp: the antenna's sample count at the first sample of the
       training sequence, within 16 samples
2 ..   ceil(L/32) payload words; the first bit received after the start
       flag (after bit unstuffing) is bit 31 of word 2; unused bits are zero
====== ===================================================================

The payload excludes the start flag, the frame check sequence and the end
flag. The sample count is a free-running 32-bit count of the antenna's
accepted samples since ``rst_n`` or the lane's reset. Samples that the lane
FIFO drops are not counted. A lane held in reset keeps its antennas' counts at
0, so a ``pps`` edge in that time latches 0.

Outcomes where requests meet
----------------------------

========================================= ====================================
Case                                      Outcome
========================================= ====================================
two engines finish in one cycle           the lower engine number writes its
                                          record first; the other waits
FIFO push and pop in one cycle            both take effect
up to eight hits in one cycle             all eight enter the hit queue, in
                                          stream order, while space lasts
ring write against an engine read         the write goes first; the read
                                          waits one cycle
IRQ_STATUS clear against a new event      the bit stays set
MESSAGE clear in the cycle of a commit    MESSAGE stays set, because the
                                          commit is an event and FIFO_LEVEL
                                          already counts the record
MESSAGE clear against the emptying pop    never met at the pins, because a
                                          pop is asked at a FIFO_DATA word's
                                          first bit and a write acts only
                                          after a later frame's 32nd bit. In
                                          the register file the pop comes in
                                          the cycle after its request and
                                          FIFO_LEVEL drops in the cycle after
                                          the pop, so a clear in or before
                                          the pop's cycle leaves MESSAGE set
                                          and a clear in any later cycle
                                          clears it
BIST that empties the FIFO                MESSAGE keeps its value. FIFO_LEVEL
                                          is zero from the BIST's second
                                          cycle, and a clear from then on
                                          clears the bit. A clear in the
                                          first cycle would leave it set, but
                                          a write acts at least 32 SCLK
                                          periods after the one that starts
                                          the BIST
engine reset removes an unfinished record FIFO_LEVEL and MESSAGE do not
                                          change, since the removed words
                                          were never counted. A clear clears
                                          MESSAGE only if no complete record
                                          waits
``rst_n`` with a record waiting           the FIFO is emptied and MESSAGE and
                                          ``irq`` are cleared at once.
                                          IRQ_STATUS and FIFO_LEVEL read 0 in
                                          the first frame after it
SPI write against a core update           counters and status bits are not
                                          written by the host; CONTROL and
                                          the other RW registers are written
                                          only by the host
BIST start while traffic runs             the BIST takes the rings and FIFO
                                          from the next cycle; traffic is
                                          lost and the FIFO is empty after
                                          it. A burst that an engine holds
                                          when the BIST starts is lost; no
                                          word of its record is written
BIST start with an engine held in reset   that engine's memory is not tested
                                          and its fail bit is set
========================================= ====================================

The rows on MESSAGE give the outcomes from release 1.3. Release 1.2 differs
only where a clear finds a complete record waiting, since it then clears
MESSAGE unless a commit meets the clear in its cycle.

Resets
------

========================= =====================================================
Reset                     Effect
========================= =====================================================
``rst_n``                 the whole chip; released to each clock domain through
                          its own synchronizer
CONTROL lane bit          the lane's capture, FIFO, channelizers, sync
                          detectors and ring write pointers, and the lane's
                          entries in the hit queue; the lane takes no sample
                          while the bit is set, and its ring contents stay
CONTROL engine bit        the engine; an unfinished record is removed from the
                          FIFO and its grant released; no burst is dispatched
                          to it while the bit is set
``spi_cs_n`` high         the SPI shift logic; the register file keeps its
                          contents and the last completed write
========================= =====================================================

A lane's reset is released at most eight ``clk`` cycles after ``rst_n`` rises
or after the last bit of the write that clears its CONTROL bit. We number the
lane's periods from that release: period 1 ends at the first rising edge of
``laneK_clk`` after it, and period n at the n-th. The lane's capture and its
synchronizers leave reset over the first four edges, so periods 1 to 3 are
never taken. The first sample is taken from the first period from period 4
on whose two captures of ``laneK_frame`` are high, and it is antenna 2K's. A
period with the frame low before it is skipped and is not a frame error.
Samples are then taken in pairs, as in normal operation. If ``laneK_clk``
runs across the release, the edge that ends period 1 is known only to within
the release's eight ``clk`` cycles, so a host that needs the exact first
sample stops the lane clock until the release is over.

With ``test_mode`` high every asynchronous reset is ``rst_n`` alone: the
synchronizers are bypassed, and the register bits and ``spi_cs_n`` are masked.

Engine interface
----------------

The burst engine is hardened once and placed ``N_ENGINES`` times. All its
signals are in ``clk``.

=================== ===== ====== ===================================================
Port                Dir   Width  Function
=================== ===== ====== ===================================================
clk                 in    1      core clock, gated at the chip level
rst_n               in    1      reset, active low, asynchronous assertion
job_valid           in    1      starts a burst; taken when ``job_busy`` is low
job_stream          in    3      stream of the burst
job_start           in    9      ring word 2 to 3 words ahead of the training
                                 sequence's first bit (the start word)
job_timestamp       in    32     sample count for record word 1
job_busy            out   1      high from the job until its record is written, and
                                 while the survivor memory's BIST holds the engine;
                                 from a register
job_crc_error       out   1      one-cycle pulse: the burst's CRC failed
job_length_error    out   1      one-cycle pulse: no end flag by the slot's end, or a
                                 payload over 168 bits
ring_req            out   1      read request, held until it is taken; from a register.
                                 No two engines hold one stream: the scheduler
                                 dispatches no burst of a stream that an engine reads
ring_addr           out   9      ring word address
ring_ack            in    1      the ring would read a request of this engine in this
                                 cycle (the engine holds a stream, and that ring is
                                 neither written nor held by the BIST); a request is
                                 taken when ``ring_req`` and ``ring_ack`` are both
                                 high, and ``ring_ack`` may be high with no request;
                                 from a register
ring_data           in    64     read data, two complex samples of 16-bit I and Q
ring_valid          in    1      ``ring_data`` holds the next word, in request order
msg_data            out   32     record word
msg_valid           out   1      ``msg_data`` is valid
msg_ready           in    1      the word is taken in this cycle
msg_last            out   1      the word is the record's last
cfg_estimate_words  in    8      words read by the estimate pass (228)
cfg_trellis_words   in    9      words read by the trellis pass from the start
                                 word (256)
bist_start          in    1      starts the survivor memory's March C- test. A job
                                 that the engine holds or takes in that cycle
                                 offers no record word
bist_done           out   1      BIST finished, held until the next start
bist_fail           out   1      BIST found a fault, held until the next start
scan_in             in    2      scan chain inputs
scan_out            out   2      scan chain outputs
scan_en             in    1      scan shift enable
test_mode           in    1      test mode
=================== ===== ====== ===================================================

A ring word holds one bit period as two baseband samples:
``{I0, Q0, I1, Q1}`` with I0 in bits 63:48, each 16-bit two's complement.

An engine reads the ring twice per burst, first ``cfg_estimate_words`` words
for the estimate pass and then ``cfg_trellis_words`` words for the trellis
pass, both from the start word. Between the two reads it works on fixed
cycle counts, so with 228 estimate words its first trellis request comes
exactly 289 cycles after the estimate pass's last word arrives
(``ring_valid``), unless a BIST start meets the job.
