.. ===========================================================================
.. design_review.rst: TUMUT-TCA plan review findings and their fixes
.. ===========================================================================

===========================
TUMUT-TCA design review
===========================

The plan was reviewed against the requirements by reviewers who had no part in
it and were given only the requirements and the plan. Concrete cases were
worked through the plan, and each fault was reported together with the case
that shows it. Findings R1 to R16 come from the first review and S1 to S6 from
a second review of the revised plan. Each finding was held, and its fix is part
of the specification.

A finding is high when the chip fails its function or a sign-off target in
ordinary use, medium when it fails in a corner case or on a margin, and low
when performance is reduced. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 13 29 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 SPI chip select destroys a transfer
     - The SPI reset from ``spi_cs_n`` passed a synchronizer, so the first two
       command bits were lost. ``spi_cs_n`` rising 25 ns after the last edge
       cleared the held write and its toggle while the core was still
       capturing them, which gave a false access to address 0.
     - high
     - The shift logic is reset asynchronously by the chip reset or
       ``spi_cs_n``, with its release timed as recovery. The held registers and
       the toggle are reset by the chip reset only. A minimum ``spi_cs_n`` high
       time is given.
     - bench behaviours spi and resets (epoch, search and workload runs)
   * - R2 Hand-over values do not reach the loops
     - After a hand-over at 2.5 kHz Doppler the frequency integrator kept the
       previous signal's value, and the enable took effect tens of samples away
       from the handed-over code phase.
     - high
     - A channel starts at a sample count written by the host, and the engine's
       loop state is loaded from the handed-over words.
     - bench behaviour handover (workload run)
   * - R3 Secondary chips summed before wipe-off
     - With the wipe-off applied once per dump, an L5 pilot at integration
       length 4 lost 2 to 10 dB, and the search could never match a phase.
     - high
     - The lane wipes the secondary code off at each code period at the best
       phases, and keeps one-period prompts without it for the search.
     - bench run ``search``
   * - R4 L5 codes need the XA short cycle
     - Restarting the registers only at the code length made 987 of the
       10,230 chips of PRN 1 Q5 wrong.
     - high
     - Each XA register has a loaded short-cycle count, 8190 for L5 and off for
       E5.
     - bench behaviour codes (workload run)
   * - R5 Epoch strobe latency moves
     - A core reset or a re-prime restarted only part of the epoch count, read
       cadence and divider, and each later strobe moved by one ``clk`` cycle.
     - high
     - One modulo-6 cadence counter, reset by ``rst_n`` only, sets read slots,
       divider phase and epoch start. Missed slots count, the epoch has a
       minimum and a new length waits for the next boundary.
     - bench run ``epoch``
   * - R6 Search energies overflow and start stale
     - Unscaled energies wrapped after about five 100 ms periods on a strong
       pilot, and old SRAM contents chose the first best phase.
     - medium
     - Energies are scaled and saturate, a channel's words are cleared at its
       start, and the best phase is valid only after a whole period, with a
       two-quadrant PLL until then.
     - bench run ``search``
   * - R7 Short code periods overrun the search
     - Three aligned channels need 720 SRAM cycles, more than a code period
       under 240 samples gives, and the backlog grows.
     - medium
     - The register limits give a code period of at least 256 samples.
     - bench run ``search``
   * - R8 BIST can start while the SRAMs are in use
     - A BIST start in the middle of a record stream took over the banks that
       were being sent, and a search pass could still be running.
     - medium
     - BIST is accepted only with the formatter and search idle, blocks starts
       and epochs, and the wrapper idles both ports around each change of
       ``A_BIST_EN``.
     - bench behaviour bist (epoch run), with the result of every macro, also
       in gatesim on the netlists
   * - R9 Loop engine contention bound
     - An iterative divider and one shared multiplier were busy six and five
       cycles per dump, so the twelfth aligned channel closed at 100 cycles.
     - medium
     - The divider is pipelined and the filters use two multipliers. Each
       resource is used four times per dump, and the bound is 34 + 4k cycles
       with the registered grant.
     - bench behaviour closure, contention case (epoch run)
   * - R10 Early and late spacing
     - Early and late a full chip from prompt leave the normalized
       discriminator without a linear region.
     - low
     - The code NCO places early and late half a chip from prompt.
     - bench runs workload and search, DLL words against the model
   * - R11 SRAM strips do not fit the core
     - Four 512x32 macros abreast with halos and a central channel are wider
       than the core that 53% utilization gives, and three or five lanes fit no
       better.
     - high
     - A lane's macros are stacked as a pair, the pairs stand along the north
       and south edges with the centre free, and their positions follow from
       ``LANES``.
     - floorplan runs at 53% for 3, 4 and 5 lanes, runs/, and the CI floorplan
       check
   * - R12 Virus run without search or streaming
     - At the default epoch a run under 40,000 cycles holds at most one epoch
       end, so the record port and the search SRAMs are busy under 2% of it.
     - high
     - The virus uses the shortest legal code period and epoch, and each window
       of its stopping rule spans at least one epoch.
     - virus run, and the virus power check (``make check-virus``) with SRAM
       accesses per macro and Burch's rule (run virus-v1)
   * - R13 Search read-modify-write against SRAM read time
     - The macro's slow-corner clock-to-output left about 1.7 ns for a sign and
       a 16-bit add, and three cycles per entry needed 1,080 cycles for three
       aligned channels.
     - medium
     - Read data is registered with no logic in front, accesses are interleaved
       at two cycles per entry, and the squarer is pipelined.
     - bench run ``search``, slow-corner timing of the wrapper paths (routed
       run, runs/)
   * - R14 Spare strap positions left empty are not reserved
     - The router fills free Metal5 tracks in the lanes, and the via stacks of
       an added strap land on routed Metal2 to Metal4 wires.
     - medium
     - Spare positions carry routing blockages on Metal5 and keep-outs on
       Metal2 to Metal4, counted from the first global route.
     - reserved position check and trial ECO (ECO run, runs/)
   * - R15 Record port setup budget
     - A launch on the falling edge of ``mp_clk`` left about 0.4 ns after
       uncertainty and output pad variation.
     - medium
     - The port's data registers are clocked on the falling edge of ``clk``.
     - timing of the ``mp_`` outputs at both corners with ``mp_clk``
       propagated (routed run, runs/)
   * - R16 SPI reads cannot return data
     - Only finished transfers crossed into ``clk``, but a read finishes only
       after its data has been sent.
     - medium
     - A read is fetched at its last address bit and answered with a toggle and
       held data.
     - bench behaviour spi, read-back of every register class (epoch and
       search runs)
   * - S1 Energies saturate during long tracking
     - During long tracking of a strong signal the energy words reach full
       scale, after which the energies no longer tell the phases apart.
     - medium
     - When an energy saturates, the energies and best phase of that code
       freeze until the next start.
     - bench run ``search``
   * - S2 E5b data search window straddles a symbol
     - With one common clear at the end of the secondary period, the coherent
       sums of most E5b data phases span two data symbols and cancel when the
       data bit changes.
     - medium
     - Each phase is scored and cleared at the end of its own hypothesised
       secondary-code period.
     - bench run ``search``
   * - S3 Long integrations are not aligned
     - Integrations of several code periods start wherever the channel started,
       so they span data symbol boundaries and the data prompt cancels when
       the data bit changes.
     - high
     - One code period at a time until both best phases are valid, then
       integrations end at each data symbol boundary.
     - bench run ``search``
   * - S4 Eight-entry FIFO reports full after priming
     - With four entries primed and the read pointer seen late through its
       synchronizer, the write side of an eight-entry FIFO can see it full and
       drop samples.
     - high
     - The FIFO has 16 entries and primes at four.
     - bench behaviour fifo, twelve sample clock phases (epoch run)
   * - S5 A late hand-over starts an epoch later
     - A start written after its sample had passed in the epoch count was
       matched one epoch later, and the handed-over code phase was then wrong.
     - medium
     - The start is matched against the free-running 32-bit ``SAMPLE_COUNT``,
       and a start less than 16 samples ahead is refused with the state
       ``late``.
     - bench behaviour late starts (search run)
   * - S6 Falling-edge registers at the end of a chain lose a bit
     - A falling-edge flop after rising-edge flops of the same shift clock
       takes the bit in the same cycle, so the chain is one bit short.
     - high
     - The falling-edge record port registers stand at the head of a chain
       that does not start with ``smp_clk`` or ``spi_sclk`` flops.
     - ``check-scan``, scan shift simulation through every chain, which fails
       when the falling-edge registers end a chain
