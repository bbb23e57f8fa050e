.. ===========================================================================
.. integration.rst: TUMUT-TCA notes for chip and board integration
.. ===========================================================================

===============================
TUMUT-TCA integration notes
===============================

TUMUT-TCA connects to the receiver front end through its sample port, to the
host through the SPI port, and to the measurement sink through the record
port. It is delivered as one flat chip with its pad ring, seal ring and fill.
The function of each pin is given in the interface specification, section
1.1. ``scan_en`` and ``test_mode`` are tied low in the mission.

1 Pinout
========

The die is square, with 17 pad cells on each side and a corner cell at each
corner. The pads are listed below in order, from west to east on the north
and south sides and from south to north on the west and east sides. The bits
of a bus are placed most significant first in that direction.

========  ============  ============  ============  ============
Position  North         West          East          South
========  ============  ============  ============  ============
1         IOVDD         IOVSS         IOVSS         IOVSS
2         IOVSS         smp_b_q[2]    mp_data[0]    scan_in[3]
3         IOVDD         smp_b_q[1]    mp_data[1]    scan_in[2]
4         IOVSS         smp_b_q[0]    IOVDD         scan_in[1]
5         VDD           smp_b_i[2]    mp_data[2]    scan_in[0]
6         VSS           smp_b_i[1]    mp_data[3]    VDD
7         spi_cs_n      smp_b_i[0]    VSS           VSS
8         spi_sclk      VSS           mp_valid      scan_en
9         clk           smp_clk       mp_clk        IOVDD
10        spi_mosi      VDD           mp_epoch      test_mode
11        spi_miso      smp_a_i[2]    VDD           VDD
12        rst_n         smp_a_i[1]    mp_data[4]    VSS
13        VDD           smp_a_i[0]    mp_data[5]    scan_out[3]
14        VSS           smp_a_q[2]    IOVSS         scan_out[2]
15        IOVDD         smp_a_q[1]    mp_data[6]    scan_out[1]
16        IOVSS         smp_a_q[0]    mp_data[7]    scan_out[0]
17        IOVDD         IOVDD         IOVDD         IOVSS
========  ============  ============  ============  ============

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``spi_miso``
uses the tri-state ``sg13g2_IOPadTriOut16mA``. The die is 2,948.40 um on a
side. The hand-off views are the GDS with seal ring and fill, an abstract LEF,
Liberty models at the slow, typical and fast corners, the final netlist, SPEF
at each corner and the SDC of the ``func`` and ``shift`` modes.

2 Supplies
==========

The core supply of 1.2 V enters on six VDD and six VSS pads, with at least one
of each per side, into a core ring on TopMetal1 and TopMetal2. The pad ring is
supplied on eight IOVDD and eight IOVSS pads. The supply pads and their
currents are listed below. Currents come from the sign-off power analysis of
the two power runs of the specification, section 11.4. The tracking run's
figure is that of the routed database of run route-s3, before timing
closure, and the SRAMs' part rests on their typical-only Liberty, so it is
an estimate; the virus run has not been analysed on a routed database yet.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 31 31

   * - Net
     - Pads
     - Voltage
     - Current, tracking run
     - Current, virus run
   * - VDD
     - 6
     - 1.2 V
     - 144 mA (172.3 mW of core cells and SRAMs, typical corner)
     - not yet measured
   * - VSS
     - 6
     - 0 V
     - 144 mA
     - not yet measured
   * - IOVDD
     - 8
     - 3.3 V
     - not yet measured
     - not yet measured
   * - IOVSS
     - 8
     - 0 V
     - not yet measured
     - not yet measured

The static IR budget of 24 mV on each core rail (floorplan document, section
6.1) is used up on the die, from the supply pads to the cells. Timing is signed
off at 1.08 V at the cells. The package and the board must therefore keep the
core supply between the VDD and VSS pads at 1.128 V or more under load, which
is 1.08 V plus 24 mV on each rail.

3 Clocks
========

The clocks and their sources are listed below. The uncertainty, the
variation and the relation between the clocks are given in the clocking and
timing document, section 1.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - Clock
     - Source
     - Frequency
     - Note
   * - ``clk``
     - board oscillator, pad ``clk``
     - 122.76 MHz
     - core clock, runs whenever the chip is out of reset
   * - ``smp_clk``
     - front end, pad ``smp_clk``
     - 40.92 MHz
     - locked in frequency to ``clk``, any phase
   * - ``spi_sclk``
     - host, pad ``spi_sclk``
     - 20 MHz at most
     - mode 0, runs only while ``spi_cs_n`` is low
   * - ``mp_clk``
     - chip, pad ``mp_clk``
     - 61.38 MHz
     - ``clk`` divided by 2, sent with the record data

In the ``shift`` mode the tester drives ``clk``, ``smp_clk`` and ``spi_sclk``
from one 20 MHz clock (section 9).

4 Power-up and reset
====================

The chip is brought up in the steps below.

1. The supplies are applied with ``rst_n`` low and ``spi_cs_n`` high.
2. ``clk`` and ``smp_clk`` run while ``rst_n`` is held low for at least 200 ns.
3. ``rst_n`` is released while ``spi_cs_n`` is high.
4. The first transfer, whose first rising edge of ``spi_sclk`` comes 100 ns or
   more after ``rst_n`` rises, reads ``ID``. This confirms the SPI port and
   gives ``LANES``.
5. The global registers are written. The sample FIFO primes by itself once
   samples arrive, and ``STATUS.primed`` then reads 1.
6. ``STATUS.underflow`` is cleared. It is set after reset because the read
   slots before the first prime find no sample.

The resets and their minimum lengths are listed below. Their full behaviour is
given in the interface specification, sections 2.1 and 2.2.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Reset
     - Asserted by
     - Minimum length
     - Note
   * - chip reset
     - ``rst_n`` low
     - 200 ns
     - with ``clk`` and ``smp_clk`` running
   * - sample reset
     - ``CONTROL.sample_reset`` written 1
     - until written 0
     - at least one further SPI transfer
   * - core reset
     - ``CONTROL.core_reset`` written 1
     - until written 0
     - register values and the SPI port are kept
   * - SPI shift reset
     - ``spi_cs_n`` high
     - 100 ns
     - between any two transfers

A sample or core reset takes effect two ``clk`` cycles after its write
completes in the core domain. The core reset ends in the lanes, the loop
engine and the formatter four ``clk`` cycles after the write of 0 completes.
During a core reset ``mp_clk`` keeps running and the other record port outputs
stay low.

5 SPI programming
=================

The SPI port works in mode 0, most significant bit first. The transfers are
listed below. Their fields are given in the interface specification, section
3.1.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Transfer
     - Bits on ``spi_mosi``
     - Length
     - Time at 20 MHz
   * - write
     - command 0x02, address (16), data (32)
     - 56 bits
     - 2.8 us
   * - read
     - command 0x03, address (16), dummy (8), then data (32) on ``spi_miso``
     - 64 bits
     - 3.2 us

A write takes effect once its 32nd data bit is sampled. A transfer that ends
early has no effect. ``spi_cs_n`` stays high for at least 100 ns between
transfers.

The timing at the pins is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - ``spi_mosi`` and ``spi_cs_n`` valid after the falling edge of ``spi_sclk``
     - 20 ns at most
   * - ``spi_miso`` valid after the rising edge of ``spi_sclk``
     - 22 ns at most
   * - first read data bit (bit 31) driven after
     - the rising edge that samples the eighth dummy bit
   * - host captures each read bit on
     - the next rising edge of ``spi_sclk``
   * - ``spi_miso`` while ``spi_cs_n`` is high
     - high impedance
   * - load on ``spi_miso`` (board and host)
     - 10 pF; the kit characterizes its tri-state pads to 10 pF at the pad
       pin, which adds 0.25 pF of its own, so at the full load the pad's
       delay is extrapolated slightly beyond its tables

6 Channel hand-over
===================

The hand-over steps are given in the interface specification, section 4.2. A
write takes about 115 samples at 20 MHz, so the configuration registers are
best written first. The host then reads ``SAMPLE_COUNT``, chooses a
``START_SAMPLE`` at a code period boundary of the signal a few thousand
samples ahead, and writes ``START_SAMPLE``, ``CODE_PHASE``, ``CARRIER_PHASE``
and ``COMMAND.start``. A read of ``CHANNEL_STATE`` then shows ``armed`` or
``running``. A channel that reads ``late`` is given a later ``START_SAMPLE`` and
started again.

7 Sample-count alignment
========================

The host must know which of its samples carries which ``SAMPLE_COUNT``, both to
hand channels over and to time-tag the records. The chip gives the count of
the first sample read after each prime in ``PRIME_COUNT`` (interface
specification, section 4.1). To align, the host stops ``smp_clk`` for at least
eight periods and starts it again. Once ``STATUS.primed`` reads 1, the first
sample that the host sent after the restart carries ``PRIME_COUNT`` and each
later sample the next count. The stop sets ``STATUS.underflow`` and the
``lost`` flag in the next records, which is expected. Any later underflow or
overflow breaks the alignment, and the host then repeats it.

8 Record port
=============

The host samples ``mp_data``, ``mp_valid`` and ``mp_epoch`` on the rising edge
of ``mp_clk``. The chip changes them half a ``clk`` period before the falling
edge of ``mp_clk`` and meets a 7 ns output delay into 10 pF against ``mp_clk``
at its pin (clocking and timing document, section 4.2). The data are
therefore settled 7 ns before each rising edge of ``mp_clk`` at the pins and
do not change before it. Each byte is held for one ``mp_clk`` period. The
board traces of ``mp_clk`` and the ten data and control lines are matched, and
each load stays within 10 pF.

A stream starts exactly 120 ``clk`` cycles after the epoch-ending sample was
read from the crossing, with ``mp_epoch`` high on its first byte. It is
``96 * LANES`` bytes (288 in this part), and ``mp_valid`` is high for exactly
those bytes. The content is given in the interface specification, sections
4.4 and 7.

9 Scan
======

The four chains run from ``scan_in[3:0]`` to ``scan_out[3:0]`` on the south
side. Their content is listed below (specification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Chain
     - Head
     - Remainder
   * - 0
     - ``smp_clk`` flops, then a lockup latch
     - rising-edge ``clk`` flops
   * - 1
     - ``spi_sclk`` flops, then a lockup latch
     - rising-edge ``clk`` flops
   * - 2
     - falling-edge record port registers
     - rising-edge ``clk`` flops
   * - 3
     - rising-edge ``clk`` flops
     - rising-edge ``clk`` flops

The chains are shifted in the steps below.

1. ``test_mode`` is set to 1. Every reset synchronizer is then bypassed, and
   the reset bits and ``spi_cs_n`` no longer reset any flop.
2. ``rst_n`` is held high and ``spi_cs_n`` low.
3. ``scan_en`` is set to 1.
4. One shift clock of at most 20 MHz drives ``clk``, ``smp_clk`` and
   ``spi_sclk`` together, and each rising edge moves every chain by one bit.

The tester's timing in shift is listed below, against the rising edge of the
shift clock at the pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - shift clock period
     - 50 ns at least
   * - ``scan_in`` valid after the rising edge
     - 0 to 10 ns
   * - ``scan_out`` settled before the next rising edge
     - 10 ns
   * - ``scan_out`` held after that edge
     - 0 ns
   * - ``scan_en``, ``test_mode``, ``rst_n`` and ``spi_cs_n``
     - static during the shift
   * - ``rst_n`` rising after a reset in test mode, with the shift clock
       stopped, before the first rising edge
     - 100 ns at least

No mode times the release of ``rst_n`` in test mode (clocking and timing
document, section 2), so the 100 ns figure rests on a bound from the ``func``
constraints rather than on a measurement. The release passes the bypassed chip
reset synchronizer, then the core or sample synchronizer or a unit stage, and
then the reset tree of each unit. In ``func`` every one of these segments is
timed at the slow corner, and sign-off meets each check. The ``rst_n`` input
and the crossings into the ``smp_clk`` and ``spi_sclk`` registers are bounded
to 8.145 ns. Each segment between ``clk`` registers is a recovery check within
one ``clk`` period, and the sample reset tree is one within one ``smp_clk``
period (24.437 ns). The longest chain, through the sample synchronizer into the
capture registers, therefore takes at most 8.145 + 8.145 + 24.437 = 40.7 ns,
and the chain through the core synchronizer and a lane stage at most
4 x 8.145 = 32.6 ns. Each bypassed stage adds the delay of its multiplexer and
the clock skew allowed in ``func``, together well under a nanosecond, so 100 ns
leaves more than twice the bound.

10 Memory BIST
==============

BIST is run in the steps below. The status bits are given in the interface
specification, section 5.4.

1. All channels are stopped with ``COMMAND.stop``.
2. The host waits until ``STATUS.streaming`` reads 0. At an ``EPOCH_LENGTH``
   below 40 + 64 * ``LANES`` samples (232 in this part) the streams follow each
   other, so ``streaming`` never reads 0 and BIST is always refused. The host
   then first writes a longer ``EPOCH_LENGTH``, such as the reset value of
   40,920 samples, which takes effect at the next epoch boundary.
3. ``BIST_CONTROL.start`` is written.
4. ``BIST_STATUS`` is read. If ``refused`` is set, a search pass or a stream
   was still running, and the host repeats from step 2.
5. ``BIST_STATUS`` is polled until ``done`` is 1, and the fail bits give the
   result of each macro.
6. The channels are handed over again, since BIST destroys the SRAM contents.

No record is sent for an epoch that ends during BIST.

11 Static IR drop
=================

The static drop is judged on each core rail from the supply pads, without the
pad cells' own current. The frozen design is judged with the activity of the
tracking run, and the power-virus ECO with that of the virus run, whose limit
of 2% at 1.25 times the virus power is 1.6% (19.2 mV) at the virus power. The
figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - Run and database
     - Rail
     - Limit
     - Drop
     - Worst place
   * - tracking, route-s8
     - VDD
     - 24 mV
     - 10.4 mV (0.863%)
     - (1399.2, 397.4) um
   * - tracking, route-s8
     - VSS
     - 24 mV
     - 8.85 mV (0.737%)
     - (1509.1, 2359.0) um
   * - virus, route-s8 after the ECO
     - VDD
     - 19.2 mV
     - 10.9 mV (0.908%)
     - (1399.2, 397.4) um
   * - virus, route-s8 after the ECO
     - VSS
     - 19.2 mV
     - 9.34 mV (0.778%)
     - (1313.2, 2229.9) um

The tracking figures come from the sign-off IR check of run route-s8
after its antenna ECO (flow of commit 25f6173, checked at commit
03e98dd), fed at the six pads of each rail; their map is
``doc/images/tca_chip_ir_tracking.png``. The virus figures come from the
same check of the ECO's sign-off configuration on the power ECO built on
route-s8's final database at the same commit; their map is
``doc/images/tca_chip_ir_virus_eco.png``. On release 1.0's layout (run
route-s7) the tracking drop was 10.29 mV and 8.72 mV, and the virus drop
after the ECO 10.73 mV and 9.21 mV. On run route-s4's database the
virus drop was 0.902% (VDD) and 0.778% (VSS) before the ECO and 0.892% and
0.767% after it (run eco-t2), whose maps are
``doc/images/tca_chip_ir_virus_before.png`` and
``doc/images/tca_chip_ir_virus_after.png``. The SRAMs enter these
figures as their Liberty power on their LEF abstracts, so the drop inside
and next to them is an estimate.

12 Known limitations
====================

The layout is not signed off. The README gives the state of each target,
with the run that measured it, and the release notes list the open items
of release 1.0. On the layout of run route-s9, the frozen design and the
power-virus ECO built on it meet slack, clocks, IR, rtl, drc and lvs, and
the ECO its frozen table; both sign-off commands find no failure outside
the pending rows (routing and electrical). After the flow's antenna ECO
the strict antenna deck finds no violation on either GDS. The hand-off
views of ``make views`` are those of the ECO's database of run route-s8.

``tca_chip-eco:drc:rule/TM2.bR``: on the layouts of release 1.0 and run
route-s8 the VDD and VSS core rings, 10 um wide, stand 4 um apart, and
on TopMetal2 the kit asks for 5 um beside a line wider than 5 um over a
parallel run of more than 50 um. The GDS of the frozen design and of the
power ECO each have the two markers at (1473.60, 344.88) and (1473.60,
2603.52), the full length of the rings' south and north sides. The
rings of run route-s9 stand 5 um apart, and ``check-topmetal2`` finds
no violation on either of its GDS.

The capture cycle of a scan test, with ``test_mode`` at 1 and ``scan_en`` at 0,
is not a timed mode. The functional paths are timed at 122.76 MHz in ``func``,
and a capture at the 20 MHz shift rate has more time than that. In func mode
the paths between ``clk``, ``smp_clk`` and ``spi_sclk`` keep no hold check,
since those clocks are asynchronous there; with the tester's one clock on all
three pads they are in phase, so a capture pulse should clock one of the
three at a time, or the captures across them be masked.

``spi_miso``'s tri-state pad is characterized to 10 pF at its pad pin, which
adds 0.25 pF of its own; at the full board load of 10 pF its delay is taken
slightly beyond its tables.

An overflow of the sample FIFO means that ``smp_clk`` is not locked to
``clk``. The FIFO is then not re-primed, and the host recovers with a sample
reset and a new alignment (section 7).
