.. ===========================================================================
.. specification.rst: TUMUT-TCA design specification
.. ===========================================================================

=========================
TUMUT-TCA specification
=========================

TUMUT-TCA is a tracking baseband for the GNSS receivers of small satellites.
It tracks up to 12 signals of the L5, E5a and E5b bands, each as a pilot and
data pair, and is built in IHP SG13G2 with a 122.76 MHz core clock. The host
acquires each signal and hands the channel over with its code phase, its code
and carrier frequency words, its code generator states and its secondary codes.
The chip then tracks the channel and sends one eight-word measurement record
per channel and measurement epoch.

The pins, registers and record format are specified in the interface
specification, and the arithmetic of the lane, the search and the loop engine
in the datapath arithmetic. This document gives the structure behind them.
The physical design is given in the floorplan and in the clocking and timing
documents.

1 Design
========

1.1 Use
-------

Samples arrive from two bands as 3-bit I and Q words at 40.92 Msps, together
with the clock that launched them. Band A carries L5 or E5a and band B carries
E5b, and each channel is assigned to one band. The host works through the SPI
register port. It hands channels over, sets the loop gains and the measurement
epoch, and reads the records from the 8-bit record port.

1.2 Structure
-------------

The chip is one flat level. ``tca_chip`` holds the 68 pad cells and
``tca_core``, which holds all units. The parameter ``LANES`` of ``tca_core``
sets the size. It is 3 in this part, and values from 3 to 5 are accepted. Each
lane serves three channels, which gives ``3 * LANES`` channels.

The units are listed below with their cell counts in the synthesized netlist
of run place-i1 (commit 991bea2), which replaced the first estimates of about
8,000 cells a lane. Counts are IHP cells with scan flops, buffers and tie
cells included. Units below 2,000 cells are merged into ``tca_core`` by
synthesis and are counted there.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Job
     - Cells
   * - ``tca_lane`` (x ``LANES``)
     - three channels in turn with carrier NCO and wipe-off, code NCO with four
       LFSRs (``tca_lfsr``), early, prompt and late pilot and prompt data
       accumulators, secondary-code search (``tca_search``, 7,600 cells of
       the lane)
     - 24,400 to 24,800 each
   * - ``tca_loop_engine``
     - CORDIC (``tca_cordic``), divider (``tca_divider``), two multipliers
       (``tca_multiplier``), PLL, FLL assist, DLL, bit and lock detection,
       loop state of all channels
     - 12,200
   * - ``tca_core`` and merged units
     - sample crossing and time base (``tca_sample_cdc``, ``tca_timebase``),
       formatter with its two record banks (``tca_formatter``), SPI slave and
       register file (``tca_spi``, ``tca_regs``), ``LANES`` + 1 March C-
       engines (``tca_mbist``), memory wrappers, clock gates and
       synchronizers
     - 3,700
   * - ``tca_chip``
     - pad cells
     - 68

The total is 128,760 cells for three lanes, or about 120,000 logic cells
without buffers and tie cells (119,600 in run place-i1). The planned size is
240,000 cells, twice that count, which leaves room for the scan, clock tree
and repair buffers that the layout adds.

The data flows from west to east. The sample crossing delivers one sample to
all lanes every third ``clk`` cycle. Each lane correlates its three channels
on that sample and presents a dump to the loop engine at the end of each
integration. The engine returns new carrier and code words to the lane. At the
end of each measurement epoch the lanes capture the state of all channels,
and the formatter builds the records and sends them out of the record port.

2 Sample crossing and time base
===============================

2.1 Sample crossing
-------------------

The 12 sample bits are captured on the rising edge of ``smp_clk`` one period
after the edge that launched them. A 16-entry FIFO with Gray-coded pointers
carries them into ``clk``. After a reset of the sample path the read side waits
until four entries are stored, and then reads one entry every third ``clk``
cycle at a fixed phase of the cadence counter. Because the two clocks are locked
in frequency, the fill stays close to four entries and far from both limits.
Underflow, overflow and the re-prime that follows them are specified in the
interface specification, section 4.1.

2.2 Cadence counter and sample count
------------------------------------

One modulo-6 cadence counter in ``tca_timebase`` gives two FIFO read slots
in each of its cycles, the phase of the ``mp_clk`` divider and the start of
each epoch. The 32-bit ``SAMPLE_COUNT`` counts read slots, and a slot in which
the FIFO has no sample still counts. The epoch counter counts samples up to
``EPOCH_LENGTH``. The cadence counter, the sample count and the epoch counter
are reset by ``rst_n`` only.

2.3 Epoch strobe
----------------

The record stream of an epoch starts a fixed number of ``clk`` cycles after the
epoch-ending sample leaves the FIFO. The number is given in the interface
specification, section 4.4. It holds because the two read slots fall on
opposite phases of the ``mp_clk`` divider and the epoch length is always even,
so the epoch-ending sample is always read in the same slot and at the same
divider phase. Reads after a prime resume in the same slot, and neither a core
reset, a sample reset nor a re-prime touches the cadence counter or the sample
count. A new epoch length takes effect at the next epoch boundary.

3 Lanes
=======

3.1 Time sharing and pipeline
-----------------------------

A lane processes its three channels in three consecutive cycles, all on the
same sample (datapath arithmetic, section 1.1). The state of each channel
rotates through a three-stage ring, which gives each recurrence three cycles
to complete. These are the carrier phase, the code phase, the LFSR steps and the
accumulators. A lane therefore correlates one channel-sample per cycle, which
is 1000 per 1000 cycles at full rate.

The lane pipeline has the five stages listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - carrier NCO phase and sine and cosine table
   * - 2
     - carrier wipe-off
   * - 3
     - code NCO, chip advance and LFSR steps
   * - 4
     - multiplication by the primary and secondary chips
   * - 5
     - accumulation

The code NCO places the early and late chips half a chip either side of the
prompt chip. Each channel keeps early, prompt and late pilot sums and a prompt
data sum with the secondary code wiped off, and one-code-period pilot and data
prompt sums without it for the search.

3.2 Codes
---------

The pilot code and the data code of a channel are each the exclusive OR of two
LFSRs. The initial state, feedback taps and stage count of each LFSR are
loaded from registers, together with a short-cycle count for the first
register of each pair. The tap encoding is given in the datapath arithmetic,
section 2.4.

The L5 codes are defined in IS-GPS-705 (Navstar GPS Space Segment/User Segment
L5 Interfaces), section 3.2.1, and the E5a and E5b codes in the Galileo Open
Service Signal-in-Space Interface Control Document, section 3.4. The figures
that the tests use are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Signal
     - Primary code
     - Secondary code
   * - L5 I5 (data)
     - 10,230 chips at 10.23 Mchip/s from two 13-stage registers, XA with
       1 + x^9 + x^10 + x^12 + x^13 restarted after 8190 chips, XB with
       1 + x + x^3 + x^4 + x^6 + x^7 + x^8 + x^12 + x^13
     - Neuman-Hofman, 10 chips
   * - L5 Q5 (pilot)
     - as I5
     - Neuman-Hofman, 20 chips
   * - E5a-I (data)
     - 10,230 chips at 10.23 Mchip/s from two 14-stage registers, no short
       cycle
     - CS20, 20 chips
   * - E5a-Q (pilot)
     - as E5a-I
     - CS100, 100 chips
   * - E5b-I (data)
     - as E5a-I
     - CS4, 4 chips
   * - E5b-Q (pilot)
     - as E5a-I
     - CS100, 100 chips

At 40.92 Msps a chip lasts four samples. ``CODE_LENGTH`` is at least 128 chips
and the code rate word stays below half a chip per sample. A code period is
therefore at least 256 samples long. That is the shortest period that the
search allows (section 4).

3.3 Hand-over
-------------

A channel starts on the sample whose ``SAMPLE_COUNT`` equals ``START_SAMPLE``,
so the handed-over code phase refers to a known sample. The start is compared
with the free-running 32-bit ``SAMPLE_COUNT``. A start that lies less than 16
samples ahead when ``COMMAND.start`` is written is refused, and the channel
reads as ``late`` (interface specification, section 4.2). At the start the
loop engine loads the frequency integrator, the previous data angle, the data
bit and the lock count from the handed-over words, and the search clears the
channel's search words. Each dump and write-back carries a generation bit, so
a write-back for a dump taken before the latest start or stop is discarded.

3.4 Integration
---------------

At each code period the lane multiplies the pilot and data chips by the
secondary chips at the best phases found so far. Integrations longer than one
code period then add coherently. A channel integrates one code period at a time
until both best phases are valid. It then integrates ``CONFIG.int_length`` code
periods, and an integration also ends at each data symbol boundary of the best
data phase (datapath arithmetic, section 3). Until the pilot best phase is
valid, the PLL uses a two-quadrant discriminator that ignores the sign of the
secondary chip.

4 Secondary-code search
=======================

At each code period the search engine of a lane takes the one-code-period
pilot and data prompt sums of the channel whose period ended. It adds them,
signed by the hypothesised secondary chip, into the coherent sum of each
secondary-code phase (up to 100 pilot and 20 data phases). The coherent sums
(I and Q, 16 bits each) are kept in one 512x32 SRAM and the energies (32 bits,
unsigned) in the other, at the addresses given in the datapath arithmetic,
section 4.

Each phase is scored at the end of its own hypothesised secondary-code period.
Its coherent energy, scaled, is added to its saturating energy word, and its
coherent sum is cleared. A phase's coherent sum therefore always spans a whole
secondary-code period aligned with its own hypothesis, and the true phase of a
data code, such as the 4-chip E5b code, is never summed across a data symbol
boundary. The best phase of each code is the one with the highest energy. It
becomes valid once each phase has been scored over a whole period. When an
energy word saturates, the energies and the best phase of that code are frozen
until the next start of the channel, and a saturated search cannot move the
best phase.

Each SRAM is single-port and is accessed in the order read p, read p+1, write
p, write p+1, which gives two cycles per entry. A channel has at most 120
entries, which take 240 cycles, and three channels that end their code periods
on one sample take 720 cycles. A pass therefore ends within the 768 cycles of
the shortest code period of 256 samples, before the next one is due. Because
the macro's clock-to-output time at the slow corner is about 6.4 to 6.6 ns,
read data goes into a register beside the macro with no logic in front of it.
The energy update uses the same schedule behind a pipelined squarer.

5 Loop engine
=============

5.1 Structure
-------------

Each channel has a dump holding register, and a round-robin arbiter passes the
dumps to the engine. A lane presents one held dump at a time, with its valid and
channel select in flops, and keeps it until the arbiter's grant arrives. The
grant is a flop as well, and the engine takes the dump in the cycle in which the
grant is high, so no combinational path runs from a lane through the engine back
into a lane. The engine runs four vectors of each dump through one
pipelined CORDIC with 16 iterations in 8 stages. These are the pilot prompt for
the PLL, the data prompt for the FLL and bit detection, and the early and late
sums for the DLL. The normalized DLL discriminator uses a divider pipelined at
2 bits per stage. The filters are a second-order PLL with first-order FLL
assist and a first-order DLL with carrier aiding. They run on two pipelined
multipliers, one for the carrier side and one for the code side. Each resource
is used at most four times per dump, and the engine accepts a new dump each
four cycles. The loop state of all channels is held in flops. The engine
writes the new carrier word and code rate word back to the lane. The filter
arithmetic is given in the datapath arithmetic, section 5.

5.2 Loop closure
----------------

Loop closure is counted from the cycle in which the first lane stage takes the
last sample of a dump to the cycle in which it takes the channel's first
sample on the new words. The budget is listed below.

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Step
     - Cycles
     - Cumulative
   * - lane pipeline up to the accumulator dump
     - 5
     - 5
   * - dump holding register, registered grant, engine input register
     - 3
     - 8
   * - CORDIC input register
     - 1
     - 9
   * - CORDIC in 8 stages, four vectors issued back to back
     - 11
     - 20
   * - sum and difference of the early and late magnitudes, divider in
       6 stages
     - 7
     - 27
   * - DLL gain on the code-side multiplier (2 stages)
     - 2
     - 29
   * - code rate word with carrier aiding
     - 1
     - 30
   * - write-back registers into the lane
     - 2
     - 32
   * - wait for the channel's slot
     - 1
     - 33

The secondary-code wipe-off lies in lane stage 4, inside this budget. Both ends
of the interval fall in the channel's slot, which makes the latency a whole
number of samples.

Without contention, the new words take effect exactly 11 samples (33 cycles)
after the dump's last sample. This leaves 7 cycles against the bound of 40.
Each dump that the arbiter serves ahead of a channel delays its write-back by
four cycles, so with k channels ahead the write-back arrives 32 + 4k cycles
after the dump's last sample and the new words take effect within 34 + 4k
cycles. For 12 channels ending an integration on one sample the last closes
within 78 cycles, and for 15 channels within 90 cycles. The record
gives the latency of each channel's latest loop update (interface
specification, section 7).

6 Formatter and record port
===========================

At the epoch-ending sample each lane captures the phases and counts of each
channel in that channel's slot. The formatter then writes eight words per
channel into the free record bank, swaps the banks and sends the filled bank
out on ``mp_data`` at two ``clk`` cycles per byte. ``mp_clk`` comes from a
divider flop on ``clk`` whose phase is set by the cadence counter. The data
registers of the port are clocked on the falling edge of ``clk`` for the
reason given in the clocking and timing document, section 4.2.

A stream is ``96 * LANES`` bytes and lasts ``192 * LANES`` cycles (768 cycles,
or 256 samples, for four lanes). The shortest epoch of ``72 * LANES`` samples
leaves ``24 * LANES`` cycles after the stream for the bank fill of the next
epoch, one word per cycle.

7 SPI and register file
=======================

The SPI slave shifts on ``spi_sclk`` and keeps the command, address and data of
a finished write in held registers. A toggle synchronizer carries the write
into ``clk``, where the toggle qualifies the held registers. A read is fetched
when its last address bit has been sampled, and the ``clk`` side returns the
held read data with a toggle of its own. The timing of both directions is
given in the clocking and timing document, section 4.3. The register file
drives a configuration bus to the lanes and the loop engine. The host writes
the hand-over words and the engine writes the words in use, and the two do not
meet on one register (interface specification, section 6).

8 Memories
==========

8.1 Macros
----------

The chip has ten single-port SRAM macros of the kit, each with a BIST port.
They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 38 18 28

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - 2 per lane (8)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - coherent sums, energies
   * - 2 in the formatter
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - record banks, used in turn

Each macro sits behind its wrapper, and ``A_DLY`` is tied to 1. The wrapper
keeps ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each side of each
change of ``A_BIST_EN``, as the macro's datasheet requires, and an assertion in
the wrapper checks the rule.

8.2 Memory BIST
---------------

There are ``LANES + 1`` March C- engines. Each lane has one for its pair, and
the formatter has one for the two record banks. Each engine drives its macros
through the BIST port, and no BIST multiplexer lies on a functional path. A
write of ``BIST_CONTROL.start`` starts all engines together. The conditions
under which a start is accepted, the blocking of channel starts and epochs
during the run, and the status bits are given in the interface specification,
section 5.4.

9 Resets
========

The chip has four resets. ``rst_n`` resets the whole chip through reset
synchronizers in the ``clk`` and ``smp_clk`` domains. The sample reset bit
resets both sides of the sample FIFO. The core reset bit resets the lanes, the
loop engine, the search and the formatter, and leaves the SPI logic, the
register file and the time base running. ``spi_cs_n`` high resets the SPI shift
logic. No port accepts a transfer while the logic behind it is in reset. The
minimum length of each reset, what it clears, and what the ports return during
and after it are given in the interface specification, section 2. The reset
tree is given in the clocking and timing document, section 5.

10 Test
=======

There are four scan chains, from ``scan_in[3:0]`` to ``scan_out[3:0]`` on the
south pads. They are balanced in length and stitched after placement. The
content of each chain is listed below.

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

In shift mode all clock pads carry the same shift clock. A falling-edge flop
that follows a rising-edge flop takes the bit in the same shift cycle, and one
bit is lost. The falling-edge flops are therefore placed only at the head of a
chain that does not start with ``smp_clk`` or ``spi_sclk`` flops. A lockup latch
is placed at each change of clock domain, and no chain ends on the first stage
of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` cells with the test
enable driven by ``scan_en``. In test mode each reset follows ``rst_n``
alone. The reset synchronizers are bypassed, and the sample and core reset bits
and the SPI shift reset from ``spi_cs_n`` are blocked, because the reset bits
are scan flops and would otherwise reset part of a chain while it shifts.

11 Verification
===============

11.1 Model and test cases
-------------------------

A bit-accurate model in ``model/`` implements the interface specification and
the datapath arithmetic. It generates the test cases in ``tests/cases/``, and
the testbench reads them. The self-checking top-level testbench is written from
the specifications, independently of the RTL.

11.2 Bench runs
---------------

The bench has the five runs listed below, each selected by ``+test=NAME``.
Every run starts with a chip reset, and the first epoch after it keeps the
reset length of 40,920 samples (122,760 cycles), so each run places the
checks that need no record in that epoch. The workload, search and epoch runs
form the bench of the sign-off configuration, whose three runs must stay
within 40 seconds together. The virus run is not in that list, because its
first epoch alone costs about a third of that time. It runs as the power
workload of the power-virus ECO and in the virus power check (section 11.4).
The directed run holds the directed cases of the search run alone, from a
chip reset, and is not in that list either.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Checks
   * - ``workload``
     - In the first epoch, channel 7 handed over six times from -800 Hz to
       30 kHz Doppler with its words in use after each first dump, and one
       full period of eight standard L5, E5a and E5b codes. Then every
       channel tracking and searching the workload case on short epochs,
       each record and register view against the model, throughput, loop
       closure and the SPI shift reset.
   * - ``search``
     - Search case: best phases found, saturation and freeze, each data
       phase scored over its own secondary period, integrations cut at data
       symbol boundaries, three channels aligned at the shortest code period.
       Late starts, register reset values and classes, back-to-back writes
       at 20 MHz, ``EPOCH_LENGTH`` below its minimum and written mid-epoch.
       Then the directed cases: the search fields of record word 0 in eight
       records whose epoch-ending sample also ends a code period, core
       resets landing in four consecutive cycles of a record stream with the
       record port low after each, and 48 ``CODE_AIDING`` writes, each one
       cycle later against a loop update, with ``LIVE_CODE`` after every
       update equal to the aiding product of the old or the new value and
       both seen.
   * - ``epoch``
     - Chip reset at its minimum length and in each cycle of an SPI and a
       sample transfer, the sample FIFO at twelve sample clock phases, core
       and sample resets alone, together, in mid-traffic and during a stream,
       the virus case on the shortest epochs, the contention case with
       closure with k channels ahead, constant strobe latency, and BIST.
   * - ``virus``
     - Every channel tracking and searching at the settings of the floorplan
       document, section 6.2, over a set number of windows of one shortest
       epoch (``+virus_windows=N``, 16 by default): each record against the
       model, each window exactly one epoch long with exactly one 288-byte
       stream, which gives the ``mp_valid`` duty.
   * - ``directed``
     - The directed cases of the search run, with the aiding writes in the
       first epoch. In either run ``+only=aiding``, ``+only=view`` or
       ``+only=port`` keeps one directed case alone.

The behaviours that earlier versions of this table gave runs of their own
(closure, hand-over, SPI, resets, BIST, codes and FIFO) are checked inside
these runs, as *Testbench cases*, section 4, lists.

The BIST check of the epoch run writes ``BIST_CONTROL.start`` during a record
stream and with a channel running, and expects it refused with the stream
unchanged. It then starts a full March C- run between two streams, writes a
second start and a ``COMMAND.start`` while it runs, and expects both ignored,
no record stream, and a pass bit for each of the eight macros. A start that
is refused only because a search pass still runs cannot be made from the
pins. At 20 MHz an SPI write lands at least 356 ``clk`` cycles after the one
before, and a lane's three channels must be stopped by three writes, so the
pass of the channel stopped last, 240 cycles at most, has ended before the
start can arrive.

The bench does not see inside the chip, so it counts no SRAM accesses. The
virus power check counts them on the netlist (section 11.4).

11.3 Figures
------------

The bench prints the figures listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``FIGURE lane_samples_per_kcycle N``
     - channel-samples correlated per lane per 1000 ``clk`` cycles, counted
       from the records over a window of whole sample periods (1000 at full
       rate)
   * - ``FIGURE loop_closure_cycles N``
     - longest closure without contention that the run observed, in ``clk``
       cycles
   * - ``FIGURE workload_window_start_ns N``, ``workload_window_end_ns``
     - strobes of the first and last stream of the workload case with every
       channel running
   * - ``FIGURE virus_window_start_ns N``, ``virus_window_end_ns``
     - first and last strobe of the virus windows
   * - ``FIGURE virus_windows N``, ``virus_window_cycles``
     - number of virus windows and their total length in ``clk`` cycles
   * - ``FIGURE virus_valid_duty_permille N``
     - ``mp_valid`` high time over the virus windows, in thousandths (889
       at the shortest epoch)
   * - ``FIGURE virus_records_checked N``, ``virus_prompts_checked``
     - records and dump prompts of the virus case checked against the model
   * - ``FIGURE bist_macros_passed N``, ``bist_cycles``
     - macros whose fail bit is clear after the March C- run, and the run's
       length in ``clk`` cycles

11.4 Power runs
---------------

The ``workload`` run gives the activity for the static IR drop of the frozen
design, over the window from ``workload_window_start_ns`` to
``workload_window_end_ns``. The window leaves out the first epoch, in which
only the hand-over and code channels run and the record port is idle, so the
power is that of sustained tracking. The ``virus`` run gives the activity for
the power-virus ECO, over the window from ``virus_window_start_ns`` to
``virus_window_end_ns``. For power, both run on the final netlist through the
SRAM models and across all three clocks, and no default toggle rate is used.
The activity is thus simulated through the memories and across more than one
clock, as in *Simulation-Based Circuit-Activity Estimation for FPGAs
Containing Hard Blocks*, section 4.

The ``virus`` run is cut into windows of one measurement epoch each, and the
power of each window is computed from its activity. The run is long enough
when the number of windows N meets Burch's criterion on total power, as given
in *Statistical Power Estimation on FPGAs*, section 1 (Introduction). N must
be at least the square of t S / (e p), where p and S are the mean and the
standard deviation of the window powers, e is the relative error and t is the
Student t value for N - 1 degrees of freedom at the chosen confidence. The run
uses a relative error of 5% at 95% confidence. It fails if the criterion is
not met within 40,000 ``clk`` cycles, that is 60 windows.

The virus power check (``make check-virus``) applies the criterion. It
simulates the virus run on a netlist with Verilator, writes one SAIF file per
window, and computes the power of each window at the typical corner with
OpenSTA. It also counts the cycles in which each SRAM's ``A_MEN`` is high.
A lane's coherent-sum SRAM must show 720 accesses per code period of 256
samples, within one pass, and each record bank 72 accesses per epoch, within
one fill.

The static drop is linear in the current. The grid is a resistive network
whose supply pads are held at the supply voltage, so the node voltages follow
from G v = i with the cell currents i as sources. Those currents are taken as
each cell's power over the nominal supply. Scaling every current by k scales
every drop by k, so a drop of 2% at 1.25 times the virus power is a drop of
2% / 1.25 = 1.6% (19.2 mV) at the virus power itself.

11.5 Other checks
-----------------

The design is signed off at the level ``tca_chip`` in the modes ``func`` and
``shift`` at the slow, typical and fast corners, against the limits of its
sign-off configuration. Scripts of the project cover the rest. These are a scan
shift simulation through every chain on the final netlist, a short four-state
simulation in which no control output is unknown after reset, and the check
that no signal shape lies inside a reserved strap position (floorplan document,
section 5.3).
