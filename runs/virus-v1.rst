.. ===========================================================================
.. virus-v1.rst: virus run, window power and the BIST result per macro
.. ===========================================================================

=========================================================
Run virus-v1: virus run, window power and BIST per macro
=========================================================

The bench gained a virus run (``+test=virus``) on the RTL of commit
efac2a7, the epoch run's BIST check now reports each macro, and the sign-off
configuration gained its ``[power]`` table. The netlist runs used the
synthesized netlist of the main flow at commit 6684141, whose RTL equals
that of efac2a7. Every job ran on two cores.

1 Virus run on the RTL
======================

The virus case starts all nine channels 400 samples before the first epoch
ends, at the settings of the floorplan document, section 6.2. The windows
run from the strobe of that epoch's stream, one shortest epoch each. The
figures of the default 16 windows are listed below (Verilator, ``-O1``).

=================================  ===============
Figure                             Value
=================================  ===============
virus_windows                      16
virus_window_cycles                10,368
virus_window_start_ns              1,001,147
virus_valid_duty_permille          888 (576 of 648 cycles in every window)
virus_records_checked              171 (19 per channel)
virus_prompts_checked              169
loop closure, every channel        11 samples (33 cycles)
cycles of the run                  135,966
CPU time of the run                10.1 s
=================================  ===============

Every window lasted exactly 648 cycles and held exactly one 288-byte stream.
A request for 61 windows, past the 40,000-cycle limit of the specification,
failed as it must::

    ERROR: 0.0 ns: virus: 61 windows asked for, expected 2 to 60
    BENCH FAIL: 1 errors

2 Place of the virus run
========================

The three runs of the sign-off bench took 39.7 s together in the bench check
below, against the bench's 40 s, and the virus run alone takes about 10 s,
of which 122,760 cycles are the first epoch that the chip reset imposes. It
therefore stays out of ``design.json``. An ``[[extra_bench]]`` would add it to
every mutant and to coverage, where its activity repeats the epoch run's
virus case, and is not counted at a release. The virus run is therefore
named only by its plusargs, as the ``[power]`` workload of the power-virus
ECO's configuration, with the window from ``virus_window_start_ns`` to
``virus_window_end_ns``. ``signoff validate`` accepted such a table on a
trial copy of the configuration. That configuration does not exist yet.
``make check-virus`` runs the virus run on a netlist and fails unless it
passes.

3 Bench of the sign-off configuration
=====================================

``signoff run signoff/tca_chip.toml --only bench -j 2 --out
build/signoff/bench`` on commit 0f1c3e3's bench, less a cosmetic change of
the BIST print::

    PASS  bench        8 of 8 items passed, 485 s

=============  ==========  ==========
Run            Wall time   CPU time
=============  ==========  ==========
workload       9.18 s      9.15 s
search         14.44 s     14.37 s
epoch          16.06 s     16.04 s
all            39.68 s     39.56 s
=============  ==========  ==========

The epoch run printed a pass for each of the eight macros
(``bist_macros_passed`` 8) after a March C- run of 9,842 cycles. The record
of run bench-v1 gave 37.4 s for the same three runs. The machine was shared
with a netlist build on the same two cores.

4 Virus run on the netlist
==========================

``scripts/virus_power.sh`` builds the netlist with cell models from the
kit's typical Liberty and the kit's SRAM models, runs the virus run with one
SAIF file per window, and gives each window's power to OpenSTA. Four
attempts failed before a window's activity was read, each on a fault of
the check itself:

* The pad model that Yosys writes from the Liberty passes the high
  impedance of ``spi_miso`` through an inner wire, which Verilator resolved
  to a driven 0::

      ERROR: 105.9 ns: spi_miso driven during the chip reset, expected high impedance

  The tri-state pad now has a direct model.

* From a random start the SPI shift flops kept their start values, because
  Verilator sees no edge on a reset that is low from time 0::

      ERROR: 550.0 ns: spi_miso 1 before the read data of address 0000 (bit 4)

  From all zeros and from seed 7 the run passed (BENCH PASS, 41 s), and
  from all ones it failed in the same way. The check now starts from zeros and leaves random starts to the sign-off
  gatesim.

* A ``tracing_off`` on the bench's files also dropped the netlist below the
  dut instance, so each SAIF file held no net and OpenSTA gave its default
  power, 198.000 mW, to every window. The SRAM enable count failed::

      FAIL  check-virus    window 0: enables of [] traced, expected all 8

  The judge now also fails unless each window annotates 95% of the pins,
  which it showed on those files::

      FAIL  check-virus    0.0% of the pins annotated, expected 95%

* With the whole netlist traced, the C++ build at ``-O1`` had compiled 17
  of its objects after 20 minutes, and it was finished at ``-O0``.

The fifth attempt passed the bench on the netlist in 5.5 minutes (BENCH
PASS, 171 records checked), and its SAIF windows start at the bench's own
first window, 1,001,146,747 ps. OpenSTA then annotated too few pins::

    Annotated 98685 pin activities.
    saif        98685
    unannotated 338211
    FAIL  check-virus    22.6% of the pins annotated, expected 95%

The other 77% of the pins took OpenSTA's default activity, so the window
powers (192 to 199 mW, mean 197.0 mW, S 1.75 mW at the 1 mW resolution of
the report, which now prints six digits) are not the run's power, and
Burch's criterion is not judged on them. The SAIF files hold none of the
netlist's 99,839 nets that Yosys names ``_N_``, because Verilator traces no
signal whose name begins with an underscore unless ``--trace-underscore`` is
given. The check now gives it, but has not been run again with it.

The SRAM accesses come from the cycles with ``A_MEN`` high, which the SAIF
files do give. Over the 16 windows they are listed below.

==================================  =========  ===========  ==========
Macro                               Accesses   Expected     Per window
==================================  =========  ===========  ==========
lane 0, 1 and 2 coherent sums       9,744      9,720        609
lane 0, 1 and 2 energies            164        not stated   10.3
record bank 0                       1,152      1,152        72
record bank 1                       1,152      1,152        72
==================================  =========  ===========  ==========

The coherent-sum SRAMs are busy 94% of the time (609 of 648 cycles), and
each record bank takes exactly one fill or one stream per epoch. The energy
SRAMs are accessed only where a phase ends its own secondary period, about
one pilot and one data phase per code period and channel, so they add little
to the virus power.

5 Open
======

* Pin annotation of the SAIF windows (22.6% against 95%), and with it the
  window powers and N, p, S and t of Burch's criterion. ``make check-virus``
  must run again with ``--trace-underscore``.
* The power-virus ECO's configuration, with the virus run as its
  ``[power]`` workload.
* Gatesim, which runs the epoch run and so shows the BIST result on the
  netlists, was not run. The final netlist does not exist yet.
* A BIST start refused only because a search pass still runs cannot be
  made from the pins (specification, section 11.2), so the bench checks the
  refusal during a stream and with a channel running.
