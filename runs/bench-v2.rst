.. ===========================================================================
.. bench-v2.rst: mutant survivors answered, first coverage run
.. ===========================================================================

=======================================================
Run bench-v2: mutant survivors answered and coverage
=======================================================

The mutant check ran on commit efac2a7, the bench was given tests for the
survivors that the specification lets it see, and the mutant and coverage
checks ran again on the new bench. The RTL is that of commit ea9ba7d and
was not changed. Every check ran from the project's root with the commands
below, on a shared machine, at the thread counts given.

::

    signoff run signoff/tca_chip.toml --only mutants -j 3 --out build/signoff/mutants
    signoff run signoff/tca_chip.toml --only coverage -j 1 --out build/signoff/coverage
    signoff run signoff/tca_chip.toml --only mutants -j 2 --out build/signoff/mutants2
    signoff run signoff/tca_chip.toml --only bench -j 3 --out build/signoff/bench3
    signoff run signoff/tca_chip.toml --only bench -j 3 --out build/signoff/bench4

1 Survivors
===========

The first run (commit efac2a7, 3 threads) caught 25 of the 30 mutants drawn
over all modules, one more than run bench-v1 because of the word 7 check
added after it, and 14 of the 20 drawn in control logic::

    OPEN  mutants      1 of 2 items passed, 1775 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors, their place and what the bench now does about them are
listed below.

======  =======  ====================================================  ========================================
Number  Draw     Place and change                                      Answer
======  =======  ====================================================  ========================================
4       all      ``tca_lane_dump.sv:54``, lane 0 holding register of   none; the register is read only after a
                 channel 1 never reset                                 dump has written it
17      all      ``tca_multiplier.sv:65``, carrier multiplier row 4,   negative FLL gain in the saturation case
                 sign bit of a negative multiplicand stuck
25      all      ``tca_reset_sync.sv:15``, first stage of the          none found
                 formatter configuration reset not reset
27      all      ``tca_search.sv:423``, lane 0 energy saturation       channel 0 of the saturation case freezes
                 detect stuck at 0                                     in lane 0
28      all      ``tca_lane.sv:122``, lane 2 search input overflow     ``search_shift`` 0 with a lane 2 channel
                 detect inverted for shifts below 3
95      control  ``tca_sample_cdc.sv:75``, FIFO entry 14 written       overflow test added, mutant not caught
                 while full
102     control  ``tca_search.sv:180``, lane 0 search job of a         none; needs a command in the cycle of a
                 channel started or stopped in that cycle              job issue
103     control  ``tca_lane.sv:1519``, lane 0 start announcement       none; the flop takes its input at every
                 never reset                                           edge, so it differs only before the
                                                                       first one
105     control  ``tca_mbist.sv:110``, lane 0 BIST descending          none; fault-free SRAM models pass either
                 elements start at address 255                         way
107     control  ``tca_lane.sv:1253``, lane 1 processes idle channels  none found
111     control  ``tca_reset_sync.sv:27``, sample reset inverted in    chip reset in test mode
                 test mode
======  =======  ====================================================  ========================================

2 New checks
============

The epoch run runs ``smp_clk`` one ``clk`` period short for 45 periods with a
plain channel running in every lane. The crossing must report overflow
without a new prime (``STATUS`` 0xE, ``PRIME_COUNT`` unchanged), and the
record of that epoch must carry the ``lost`` flag in all three lanes. The
sample resets that follow recover the crossing. Mutant 95 still passes, since
a sample written over a stored one shows only in the correlation sums, and
the interface specification does not fix which samples a full FIFO drops.

The model writes a new case, ``saturation``, which the search run plays after
the search case with every other channel stopped. It sets ``search_shift``
and ``energy_shift`` to 0 and the FLL gain to -32. Channel 0 in lane 0 takes
a full-scale signal on a 256-chip code, so its one-period pilot sums (about
38,900) pass the 16-bit search input, and its energies freeze after four
code periods. Channel 6 in lane 2 stays below the search input. Every record
and register view is checked against the model, and six records of
channel 0 show its search frozen. The search run then makes a chip reset
with ``test_mode`` at 1 and expects ``STATUS`` to show the crossing primed,
with one SPI transfer only, because test mode also bypasses the SPI shift
reset.

Before the full run, each answered mutant was run alone on the mutated
netlist with the new bench, and each failed the search run::

    search 17: channel 0 epoch count 68351: words 5/6 (words in use) ffffb6c9 7fffffff, expected ffffaec9 7fffffff
    search 27: channel 0: SEARCH_STATUS 00022080 at count 70400 to 70417, expected e080
    search 28: channel 6 epoch count 69863: word 7 (pilot prompt) 00d302ad, expected ff2dfd53
    search 111: STATUS 00000001 after a chip reset in test mode, expected primed with underflow

3 Coverage
==========

The first coverage run (commit 34c5beb) passed, and found six branch arms
unreached. The tool's line and the items of its report were::

    PASS  coverage     3 of 3 items passed, 532 s
    lines: 99.766 % (at least 90), 1703 of 1707 covered
    branches: 99.164 % (at least 90), 712 of 718 covered

The search input overflow in ``tca_lane`` was reached by making channel 0 of
the saturation case full scale (commit 74b4151). The BIST fail compare in
``tca_mbist`` and the channel 3 arm of the record read port in
``tca_lane_record`` cannot be reached from any input, so they stand as
``[[coverage.exclude]]`` entries with that reason (commit e918bdc). The
second run gave::

    PASS  coverage     6 of 6 items passed, 561 s
    lines: 100 % (at least 90), 1701 of 1701 covered
    branches: 99.719 % (at least 90), 710 of 712 covered

Two branch arms stay unreached. They are listed below by module.

==============  ==========================  ====================================================
Module          Place                       Reason
==============  ==========================  ====================================================
``tca_search``  ``tca_search.sv:596``       the code period count saturates at 255, and no case
                                            runs a channel for 255 code periods
``tca_spi``     ``tca_spi.sv:91``           read data is zero only when the core response misses
                                            the last dummy bit, and the bench runs every clock at
                                            its stated period
==============  ==========================  ====================================================

4 Results
=========

The mutant check on the new bench (commit 74b4151, 2 threads) passed both
bars. Mutant 96 was set aside by the tool's rule on idle RAM pins and
redrawn, and mutants 100, 104 and 112 were proved equivalent. The tool's
lines and the two passing items of its report were::

    FAIL  mutants      2 of 3 items passed, 2283 s
            fail pending/all: nothing fails under the pending row tca_chip:mutants:all: remove the row
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (3 others proved equivalent, 1 set aside)

The only failing item was the pending row itself, which is now removed. The
bench passed with every figure as before and one new one::

    PASS  bench        8 of 8 items passed, 318 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    FIGURE saturation_frozen_records 6

The time of the runs depends on the load of the shared machine. Run one
after the other on one thread each, beside each other and in the same
minutes, the bench of commit efac2a7 with the overflow test took 45.0 s and
the new bench 46.2 s. Commit 6483c06 then left out nine stop writes after
the saturation case, which the chip reset of the test-mode check makes
unneeded, and the search run fell to 216,682 cycles. The bench check on that
commit, at a lighter load, printed no note on the time, and its runs took
10.8 s (workload), 13.6 s (search) and 14.8 s (epoch), 39.3 s in all::

    PASS  bench        8 of 8 items passed, 327 s

That leaves 0.7 s of margin, which a busier machine takes away.

The figures before and after are listed below.

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
commit                          efac2a7             74b4151 to 6483c06
mutants over all modules        25 of 30            28 of 30
mutants in control logic        14 of 20            15 of 20
coverage, lines                 not run             100 %
coverage, branches              not run             99.719 %
bench runs                      3                   3
simulated cycles                659,678             683,612
time of the runs, same minutes  45.0 s              46.2 s
time of the runs, tool          38.1 s              39.3 s
==============================  ==================  ==================

The bench figures before are those of commit efac2a7 with the overflow test
of section 2 added, and the mutant figures before are those of commit
efac2a7 itself. The cycle counts are those that the runs print. Before,
they are 190,830 (workload), 192,748 (search) and 276,100 (epoch), and after
it the search run grows to 219,895 at commit 74b4151 and 216,682 at commit
6483c06. The times of the same minutes are those of commit 74b4151. The
tool's times were taken at different loads and are not comparable with each
other.

5 Open
======

Mutants 4 and 25 of the draw over all modules and 95, 102, 103, 105 and 107
of the control draw survive. The bars allow for them, and no test from the
specification was found for any of them. Mutant 95 would need the interface
specification to state which samples a full FIFO drops, so that a prompt
check across an overflow could be written. Mutant 107 would need a check of
the loop closure of plain channels beside a stopped channel of the same
lane.

The prompt check of plain channels across lost slots was not written. The
gatesim check was not run on the new bench. The mutant and coverage checks
were not run again on commit 6483c06, which only removes writes after the
last checked record. The bench keeps under 40 s only on a lightly loaded
machine; the same check took 53 s under load.
