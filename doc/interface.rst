.. ===========================================================================
.. interface.rst: TUMUT-TCA ports, registers and record format
.. ===========================================================================

=====================================
TUMUT-TCA interface specification
=====================================

TUMUT-TCA is a 9-channel L5/E5 pilot-data tracking baseband. The host acquires
each signal, hands the channel over through the SPI register port, and reads one
eight-word measurement record per channel per measurement epoch from the record
port. This document gives everything that is seen at the pins and in the
registers. Numbers in it are the ones that verification uses. ``LANES`` is 3 in
this part, so the chip has 9 channels. Where a value depends on ``LANES`` it is
given as a formula.

1 Pins
======

1.1 Signal pins
---------------

The signal pins are listed below. Every input pad is ``sg13g2_IOPadIn``, every
output pad ``sg13g2_IOPadOut16mA`` and ``spi_miso`` is ``sg13g2_IOPadTriOut16mA``.

==================  =====  =========  ==============================================
Pin                 Dir    Clock      Function
==================  =====  =========  ==============================================
``clk``             in     (clock)    core clock, 122.76 MHz
``rst_n``           in     async      chip reset, active low
``smp_clk``         in     (clock)    forwarded sample clock, 40.92 MHz
``smp_a_i[2:0]``    in     smp_clk    band A (L5 or E5a) in-phase sample
``smp_a_q[2:0]``    in     smp_clk    band A quadrature sample
``smp_b_i[2:0]``    in     smp_clk    band B (E5b) in-phase sample
``smp_b_q[2:0]``    in     smp_clk    band B quadrature sample
``spi_sclk``        in     (clock)    SPI clock, 20 MHz at most, mode 0
``spi_cs_n``        in     spi_sclk   SPI chip select, active low
``spi_mosi``        in     spi_sclk   SPI data in
``spi_miso``        out    spi_sclk   SPI data out, high impedance while ``spi_cs_n`` is high
``mp_clk``          out    clk / 2    record port clock, 61.38 MHz
``mp_data[7:0]``    out    mp_clk     record byte
``mp_valid``        out    mp_clk     high for the whole record stream of an epoch
``mp_epoch``        out    mp_clk     high with the first byte of the stream
``scan_en``         in     static     scan shift enable
``test_mode``       in     static     test mode: resets follow ``rst_n`` alone
``scan_in[3:0]``    in     clk        scan chain inputs
``scan_out[3:0]``   out    clk        scan chain outputs
==================  =====  =========  ==============================================

``scan_en`` and ``test_mode`` must be 0 in mission mode. With ``test_mode`` at 1
every reset synchronizer is bypassed and every internal reset follows ``rst_n``
alone, so that neither the soft reset bits nor ``spi_cs_n`` can reset a scan
flop while a chain shifts.

1.2 Sample format
-----------------

Each 3-bit sample word is offset binary. The code ``n`` (0 to 7) stands for the
value ``2n - 7``, so the eight codes give -7, -5, -3, -1, 1, 3, 5 and 7. A sample
is captured on the rising edge of ``smp_clk``, one period after the edge that
launched it, and is valid at the pin from 2 ns to 10 ns after that launching
edge.

1.3 Record port timing
----------------------

``mp_clk`` is ``clk`` divided by two. The host samples ``mp_data``, ``mp_valid``
and ``mp_epoch`` on the rising edge of ``mp_clk``. The chip changes them half a
``clk`` period before the falling edge of ``mp_clk``, and they have a 7 ns output
delay budget into 10 pF. Each byte is held for one ``mp_clk`` period.

1.4 SPI timing
--------------

The SPI port works in mode 0 (clock idle low, data captured on the rising edge
of ``spi_sclk``). ``spi_mosi`` and ``spi_cs_n`` may change up to 20 ns after the
falling edge of ``spi_sclk``. ``spi_miso`` changes after each rising edge of
``spi_sclk`` and has a 22 ns output delay budget against it, so the host
captures each bit on the following rising edge. ``spi_cs_n`` must stay high for at least
100 ns between transfers, and must be high while ``rst_n`` is released.

2 Resets
========

2.1 Reset sources
-----------------

The four resets are listed below with their minimum lengths and what they
clear. Every minimum covers the slowest clock that the reset must clear,
including its synchronizer, at the slowest legal clock periods.

================  ===================================  ===============  ===================================
Reset             Asserted by                          Minimum length   Clears
================  ===================================  ===============  ===================================
chip reset        ``rst_n`` low                        200 ns           everything
sample reset      ``CONTROL.sample_reset`` = 1         held by host     both sides of the sample FIFO,
                                                                        FIFO status
core reset        ``CONTROL.core_reset`` = 1           held by host     lanes, loop engine, search,
                                                                        formatter, record port,
                                                                        channel states
SPI shift reset   ``spi_cs_n`` high                    100 ns           SPI bit counter, shift register
                                                                        and command decode
================  ===================================  ===============  ===================================

The chip reset is 200 ns so that its release reaches every domain through its
synchronizers: four ``smp_clk`` periods of 24.4 ns and six ``clk`` periods for
the chip, core and unit stages, 146.6 ns in all, with margin. The sample
and core resets are bits written over SPI. They
take effect two ``clk`` cycles after the write completes in the core domain and
stay asserted until the host writes the bit back to 0, which takes at least one
further SPI transfer (over 2.8 us at 20 MHz). That is longer than every pipeline,
FIFO and handshake that they clear. The core reset ends in the lanes, the loop
engine and the formatter four ``clk`` cycles after the write of 0 completes, and
the sample reset ends two cycles of each clock after it.

2.2 Behaviour in reset
----------------------

The table below gives what the ports and register accesses return while each
reset is asserted, and what is served in the first cycle after it ends.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - Ports meanwhile
     - Register access meanwhile
     - First cycle after
   * - chip reset
     - ``mp_clk``, ``mp_data``, ``mp_valid`` and ``mp_epoch`` low, ``spi_miso``
       high impedance
     - none, SPI transfers are ignored
     - a transfer whose first ``spi_sclk`` edge is 100 ns or more after ``rst_n``
       rises is served, and every register holds its reset value
   * - sample reset
     - record port unchanged, lanes see missed samples (section 4.1)
     - all registers accessible, ``STATUS.primed`` reads 0
     - the FIFO fills and primes, and the first sample read is counted in
       ``PRIME_COUNT``
   * - core reset
     - ``mp_clk`` keeps toggling, ``mp_data``, ``mp_valid`` and ``mp_epoch`` low
     - all registers accessible and keep their values, channel states read idle,
       ``COMMAND`` writes are ignored, except that a running BIST ends and
       ``busy``, ``done`` and the fail bits of ``BIST_STATUS`` are cleared, also
       after a finished run
     - ``COMMAND`` writes are accepted, and the next epoch boundary gives a record
       stream with the usual latency
   * - SPI shift reset
     - ``spi_miso`` high impedance
     - the transfer in progress is abandoned, and a write completes only with all
       32 data bits
     - the next falling edge of ``spi_cs_n`` starts a new transfer

An SPI transfer that starts with its first ``spi_sclk`` rising edge at least
100 ns after ``rst_n`` rises is served normally. A core reset does not end an SPI
transfer or a register access in progress. The cadence counter and the sample
count (section 4.1) are cleared by the chip reset only.

3 SPI register port
===================

3.1 Transfers
-------------

A transfer starts with ``spi_cs_n`` falling and ends with it rising. Bits are sent
most significant first. The host drives ``spi_mosi`` and the chip samples it on
each rising edge of ``spi_sclk``.

===============  ====================  ================================================
Phase            Bits                  Content
===============  ====================  ================================================
command          8                     0x02 write, 0x03 read; any other value is ignored
address          16                    byte address; bits 1:0 are ignored
write data       32                    write only
dummy            8                     read only
read data        32                    read only, driven on ``spi_miso``
===============  ====================  ================================================

A write takes effect when its 32nd data bit has been sampled. A write transfer
ended early has no effect. For a read, the chip fetches the register when the
last address bit has been sampled, and shifts the data out on ``spi_miso``.
Bit 31 is driven after the rising edge that samples the eighth dummy bit and is
captured by the host on the next rising edge; each later bit follows one
``spi_sclk`` period after the one before. ``spi_miso`` is 0
during the command, address and dummy phases. A read of an address that no
register occupies returns 0. A read that directly follows a write to the same
address, in the next transfer, returns the written value.

3.2 Ordering
------------

Register writes take effect in the order of their transfers. A read returns the
value as of the core clock cycle in which its fetch reached the core, so a write
that completed in an earlier transfer is always seen.

4 Normal operation
==================

4.1 Sample timing and counts
----------------------------

The chip reads one sample from the input crossing every third ``clk`` cycle, on
fixed phases of a modulo-6 cadence counter. Each read slot is one sample period,
and the 32-bit ``SAMPLE_COUNT`` counts the slots since the chip reset. If the
crossing has no sample for a slot (after a reset of the sample path, or after
the sample clock stopped), the slot still counts, the lanes process a zero
sample, ``STATUS.underflow`` is set, and every running channel sets the
``lost`` flag in its next record. The crossing then waits until four samples are
stored and resumes on the same cadence phase. The FIFO holds 16 samples. A sample
that arrives while it is full is dropped, ``STATUS.overflow`` is set, and the
next slot that the lanes see is a lost slot. An overflow means that the sample
clock is not locked to the core clock. The FIFO is not re-primed then, and the
host recovers with a sample reset.

The first read slot after the chip reset has ``SAMPLE_COUNT`` 0. Slots before
the first prime are lost slots, so ``STATUS.underflow`` reads 1 shortly after the
chip reset and after every sample reset until the host clears it. While the
sample reset is held, both sticky bits read 0. Reads after a prime restart on an
even count, so ``PRIME_COUNT`` is always even.

After a prime, the first sample read is the first one captured after the FIFO
was reset or ran empty, and ``PRIME_COUNT`` holds its ``SAMPLE_COUNT``. A host
that stops ``smp_clk`` for at least eight periods therefore knows exactly which
captured sample carries which count: the first one captured after the clock
resumes carries ``PRIME_COUNT``, and each later one the next count.

4.2 Channel hand-over
---------------------

A channel is handed over in three steps.

1. The host writes the channel's configuration registers (section 5.3) while the
   channel is idle.
2. The host writes ``START_SAMPLE`` with a sample count at which a code period of
   the signal begins, and ``CODE_PHASE`` with the code phase fraction at that
   sample.
3. The host writes ``COMMAND.start``. The channel is armed, and starts on the
   sample whose ``SAMPLE_COUNT`` equals ``START_SAMPLE``, with chip 0 of its codes
   and the handed-over words.

If, when ``COMMAND.start`` is written, ``START_SAMPLE`` lies less than 16 samples
ahead of ``SAMPLE_COUNT`` (or behind it, in 32-bit modulo arithmetic), the channel
does not start: its state becomes ``late`` and stays so until the next command.
At the start, the loop engine loads its frequency integrator from
``CARRIER_WORD``, and its previous data angle, data bit and lock count from
``LOOP_INIT``. The search engine clears the channel's 240 search words and its
best phases, which are not valid until each phase has been scored over a whole
secondary code period.

Configuration writes to a channel that is armed or running are ignored.
``COMMAND.stop`` returns the channel to idle at once. A loop engine write-back
for a dump taken before the channel's latest start or stop is discarded.

4.3 Tracking
------------

A running channel integrates one code period at a time until both its pilot and
its data best phases are valid. It then integrates ``CONFIG.int_length`` code
periods, except that an integration also ends where the data secondary code
(at the best data phase) returns to chip 0, so no integration spans a data
symbol boundary. At the end of each integration the loop engine updates the
carrier and code rate words, and the lane uses them from the channel's next slot
that follows the write-back. Section 6 of the specification gives the
arithmetic.

The loop closes within 40 ``clk`` cycles of the epoch-ending sample of the
integration when no other channel waits for the loop engine, and within
34 + 4k cycles when k channels are ahead of it. The record field
``closure`` (section 7) gives the latency of the channel's most recent loop update
in samples, which is one third of it in cycles.

4.4 Measurement epochs
----------------------

A measurement epoch is ``EPOCH_LENGTH`` samples. At the epoch-ending sample every
channel's state is captured. The record stream for that epoch starts exactly 120
``clk`` cycles after the epoch-ending sample was read from the crossing: that is
the first rising edge of ``mp_clk`` at which the host sees ``mp_epoch`` high.
The stream is ``LANES * 3 * 32`` bytes (288 for three lanes), records for channels
0 to 8 in order, record words 0 to 7 in order, each word's most significant byte
first. ``mp_valid`` is high for exactly those bytes. A new ``EPOCH_LENGTH`` takes
effect at the next epoch boundary. The epoch count loads the reset length when
the chip reset is released, so the first epoch is always 40,920 samples long and
ends on the sample with ``SAMPLE_COUNT`` 40,919. A length written after the chip
reset applies from the second epoch on. Because the epoch length is even and read slots
keep their cadence phase, the stream always starts on the same ``mp_clk`` phase
relative to the epoch-ending sample, whatever reset or re-prime came before.

5 Registers
===========

5.1 Address map
---------------

Registers are 32 bits wide, at word addresses. The map is listed below.

==================  ==========================================
Address             Block
==================  ==========================================
0x0000 to 0x00FF    global registers (5.2)
0x1000 + 0x80 * c   channel c registers, c = 0 to 3 * LANES - 1 (5.3)
==================  ==========================================

Unmapped addresses read 0 and ignore writes. Reserved bits read 0.

5.2 Global registers
--------------------

The global registers are listed below. Access: RW read and write, RO read only,
W1C write 1 to clear, WO write only (reads 0).

=======  ==================  ======  ============  ===========================================================
Offset   Name                Access  Reset         Fields
=======  ==================  ======  ============  ===========================================================
0x000    ID                  RO      0x7CA0_0003   [31:8] 0x7CA000, [7:0] LANES
0x004    CONTROL             RW      0             [0] core_reset, [1] sample_reset
0x008    STATUS              RO/W1C  0             [0] underflow (W1C), [1] overflow (W1C), [2] primed (RO),
                                                   [3] streaming (RO)
0x00C    EPOCH_LENGTH        RW      40920         [31:0] samples; bit 0 reads 0; below 72 * LANES the register
                                                   holds 72 * LANES
0x010    SAMPLE_COUNT        RO      0             [31:0] read slots since the chip reset
0x014    PLL_GAINS           RW      0             [15:0] Kp, [31:16] Ki, both signed
0x018    FLL_DLL_GAINS       RW      0             [15:0] Kf, [31:16] Kd, both signed
0x01C    CODE_AIDING         RW      0             [15:0] aid, unsigned, scaled by 2^-16
0x020    SHIFTS              RW      0             [4:0] acc_shift, [12:8] search_shift, [20:16] energy_shift
0x024    LOCK_THRESHOLD      RW      0x0800        [15:0] phase error bound for the lock count
0x028    BIST_CONTROL        WO      0             [0] start
0x02C    BIST_STATUS         RO      0             [0] busy, [1] done, [2] refused,
                                                   [17+2*LANES:16] fail, one bit per macro (5.4)
0x030    CHANNEL_STATE       RO      0             [2c+1:2c] state of channel c: 0 idle, 1 armed, 2 running, 3 late
0x034    SCRATCH             RW      0             [31:0] no function
0x038    PRIME_COUNT         RO      0             [31:0] ``SAMPLE_COUNT`` of the first sample read after the latest prime
=======  ==================  ======  ============  ===========================================================

``STATUS.primed`` reads 0 from an underflow or a sample reset until the FIFO has
primed again. ``STATUS.streaming`` reads 1 from the cycle in which an epoch-ending
sample is read from the crossing until the rising edge of ``mp_clk`` at which the
host captures the last byte of that epoch's stream, 118 + 192 * ``LANES`` ``clk``
cycles later (694 in this part).

5.3 Channel registers
---------------------

Channel c occupies 0x1000 + 0x80 * c. Every RW register of a channel accepts
writes only while the channel is idle or late. ``COMMAND`` is always accepted
outside a core reset.

=======  ==================  ======  ============  ===========================================================
Offset   Name                Access  Reset         Fields
=======  ==================  ======  ============  ===========================================================
0x00     COMMAND             WO      0             [0] start, [1] stop (stop wins when both are 1)
0x04     CONFIG              RW      0x0000_0100   [0] band (0 band A, 1 band B), [12:8] int_length in code
                                                   periods (1 to 20; 0 reads 1, above 20 reads 20)
0x08     CARRIER_WORD        RW      0             [31:0] signed carrier word at hand-over
0x0C     CARRIER_PHASE       RW      0             [31:0] carrier phase at the start sample
0x10     CODE_RATE           RW      0x4000_0000   [30:0] code rate word at hand-over
0x14     CODE_PHASE          RW      0             [31:0] code phase fraction at the start sample
0x18     CODE_LENGTH         RW      10230         [13:0] chips per code period (128 to 16383; below 128 reads 128)
0x1C     PILOT_XA            RW      0             [13:0] initial state, [29:16] feedback taps, [31] 14 stages
                                                   (with 13 stages, bits 13 and 29 must be 0)
0x20     PILOT_XB            RW      0             as PILOT_XA
0x24     DATA_XA             RW      0             as PILOT_XA
0x28     DATA_XB             RW      0             as PILOT_XA
0x2C     SHORT_CYCLE         RW      0             [13:0] pilot XA short-cycle count, [29:16] data XA count; 0 off
0x30     SEC_LENGTH          RW      0x0000_0101   [6:0] pilot code chips (1 to 100), [12:8] data code chips (1 to 20);
                                                   0 reads 1, above the maximum reads the maximum
0x34     SEC_DATA            RW      0             [19:0] data secondary chips, chip i at bit i
0x38     LOOP_INIT           RW      0             [15:0] previous data angle, [16] data bit, [20:17] lock count
0x3C     START_SAMPLE        RW      0             [31:0] sample count of the start
0x40     SEC_PILOT0          RW      0             pilot secondary chips 0 to 31, chip i at bit i
0x44     SEC_PILOT1          RW      0             chips 32 to 63
0x48     SEC_PILOT2          RW      0             chips 64 to 95
0x4C     SEC_PILOT3          RW      0             [3:0] chips 96 to 99
0x50     LIVE_CARRIER        RO      0             carrier word in use, after a stop the last one used
0x54     LIVE_CODE           RO      0             [30:0] code rate word in use, after a stop the last one used
0x58     SEARCH_STATUS       RO      0             [6:0] best pilot phase, [7] pilot valid, [12:8] best data phase,
                                                   [13] data valid, [14] pilot frozen, [15] data frozen,
                                                   [16] lock, [17] data bit
=======  ==================  ======  ============  ===========================================================

A write of a value outside a field's range stores the nearest legal value, as
the table gives, and reads back as stored.

Bits 15:0 of ``SEARCH_STATUS`` show the search engine's latest results. A valid
flag is set at the code period end at which the count reaches 2 L (datapath
arithmetic, section 4), while the best phases and frozen flags change only when
that period's search pass has scored, up to about 750 cycles later. A read in
between can therefore show a phase as valid with the best phase of the pass
before. The lane takes these results at the channel's next code period end, so
they can be newer than the search fields of record word 0 (section 7).

5.4 Memory BIST
---------------

Writing ``BIST_CONTROL.start`` runs a March C- test on every SRAM at once (``2 * LANES + 2``, eight in this part).
It is accepted only while every channel is idle or late, the record port is not
streaming, every search engine is idle and no core reset is asserted. Otherwise ``BIST_STATUS.refused`` is
set and nothing else changes. While BIST runs, ``busy`` is 1, ``COMMAND.start``
writes are ignored and no epoch is processed (records of those epochs are not
sent). At the end ``done`` is 1 and each fail bit gives the result for its macro:
bit 16 + 2l is lane l's coherent-sum SRAM, bit 17 + 2l its energy SRAM, and bits
16 + 2 * LANES and 17 + 2 * LANES the record banks 0 and 1. An accepted start
clears ``done``, ``refused`` and the fail bits. BIST destroys the SRAM contents,
and the search words of every channel are cleared again at its next start.

6 Requests that meet
====================

The outcome wherever two requests can meet on one register or resource is listed
below.

========================================  ============================================================
Case                                      Outcome
========================================  ============================================================
host write and loop write-back            never meet: the host writes hand-over words, the engine
                                          writes the words in use (``LIVE_*``), and a write-back for a
                                          dump from before the latest start or stop is discarded
host configuration write while running    ignored
``COMMAND.start`` while armed or running  the channel is armed again from the ``START_SAMPLE`` that it
                                          holds, or goes late when that lies less than 16 samples
                                          ahead or behind (section 4.2)
``COMMAND`` during a core reset           ignored
BIST start while busy                     refused (section 5.4)
channel start during BIST                 ignored
epoch end during BIST                     no record stream for that epoch
``EPOCH_LENGTH`` write mid-epoch          takes effect at the next epoch boundary
bank swap and streaming                   the stream always reads the bank filled for its epoch; the
                                          next epoch's fill goes to the other bank, and the minimum
                                          epoch lets the stream end before that bank is filled again
two channels' dumps on one cycle          the order among waiting dumps is free, and each dump served
                                          ahead of a channel's dump adds up to 4 cycles to its
                                          closure (section 4.3)
gain or threshold write in a loop update  each field of ``PLL_GAINS``, ``FLL_DLL_GAINS``,
                                          ``CODE_AIDING`` and ``LOCK_THRESHOLD`` is read once per
                                          update, which uses the old or the new value of each field,
                                          field by field
``STATUS`` clearing write and new event   the bit of an underflow or overflow in the same cycle
                                          stays set
host read and register update same cycle  the read returns the value before the update
========================================  ============================================================

7 Record format
===============

Each record is eight 32-bit words. Words are listed below.

=====  ===========================================================================================
Word   Fields
=====  ===========================================================================================
0      [31:28] channel, [27] running, [26] lost, [25] pilot valid, [24] data valid, [23] lock,
       [22] data bit, [21] frozen (pilot or data), [20:14] best pilot phase, [13:9] best data phase,
       [8] reserved, [7:0] closure in samples of the latest loop update (saturating at 255)
1      [31:0] samples processed by the channel since its start
2      [31:0] ``SAMPLE_COUNT`` of the epoch-ending sample
3      [31:0] carrier phase after the epoch-ending sample
4      [31:18] code chip index, [17:0] code phase fraction bits 31:14, after the epoch-ending sample
5      [31:0] carrier word in use
6      [30:0] code rate word in use
7      [31:16] pilot prompt I, [15:0] pilot prompt Q, of the latest dump since the start,
       including a dump that ends on the epoch-ending sample, and 0 before the channel's first dump
=====  ===========================================================================================

The search fields of word 0 (valid and frozen flags, best phases) are those
that the lane used for the channel's latest code period that ended at or before
the epoch-ending sample, that is, the search results from before that period's
own search pass, which ends up to about 750 cycles later. A record therefore
shows the result of a code period's pass only once the following code period has
ended, and shows neither phase valid nor frozen, with both phases 0, until the
channel's second code period since its start has ended. Lock and data bit
include every dump that the loop engine has written back by the epoch-ending
sample, and so every dump whose new words the lane has used by then. They may or
may not include a dump that the engine has not yet written back, which can be
one that ended up to 29 + 4k cycles before the epoch-ending sample when k dumps
are served ahead of it. They never include the dump that ends on the
epoch-ending sample.

An idle, armed or late channel's record has word 0 with only its channel number
and word 2 filled, and zeros elsewhere. The ``lost`` flag is set when the channel
processed a lost slot (section 4.1) in the epoch since its latest start.
