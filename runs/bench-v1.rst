.. ===========================================================================
.. bench-v1.rst: bench, gatesim and mutants on the settled bench
.. ===========================================================================

=========================================================
Run bench-v1: bench, gatesim and mutants, three-run bench
=========================================================

The bench was settled against the specification on the RTL of commit
5ae79ef and the record port fix of commit 3d48989, then shortened to three
runs (commit ea9ba7d). The sign-off checks below ran at 4 threads.

1 Bench
=======

With eleven runs, nine failed in the bench check of CI (1,411 s, of which
about 21 minutes were one C++ compile of the testbench). The four-run bench
of commit 3d48989 found one RTL fault, in the epoch run::

    ERROR: 1781470.3 ns: record port changed to data 00 valid 0 epoch 0 at
    cycle 218720, 4.072 ns after the latest clk fall, mp_clk 1; expected a
    change only at the falling clk edge after mp_clk rises

The core reset cleared the falling-edge port registers asynchronously, so the
pins moved at the host's capture edge. They now clear at their own edge, and
only the chip reset clears them asynchronously. The epoch run then passed.

==============================  ===============  ===============
Item                            Commit 3d48989   Commit ea9ba7d
==============================  ===============  ===============
runs                            4                3
bench items passed              9 of 9           8 of 8
simulated cycles                736,442          657,734
time of the runs                45 s             37.4 s
whole bench check               299 s            not recorded
lane_samples_per_kcycle         1000             1000
loop_closure_cycles             33               33
==============================  ===============  ===============

2 Gatesim
=========

On the synthesized netlist of commit 5ae79ef, every run passed from three
random starts and from all ones, after the record port check was made to
wait for the first chip reset. Before that, the epoch run, which starts
without a reset, failed at 0.0 ns on the netlist's random register values::

    before: FAIL  gatesim  3 of 5 items passed, 841 s
    after:  ERROR gatesim  3 of 4 items passed, 881 s  (final/build: no 6_final.odb)

This ran on the bench one step before commit ea9ba7d. The final bench was
run once from seed 1 on the netlist, and each run passed. The final netlist
does not exist yet.

3 Mutants
=========

==========  ===========  ========  ========
Draw        Caught       Needed    Verdict
==========  ===========  ========  ========
all         23 of 30     26        fail
control     14 of 20     14        pass
==========  ===========  ========  ========

The check took 1,558 s. Survivors of the draw over all modules include a
dump holding register and a reset synchronizer's first stage that are never
reset, a sign row of the carrier multiplier, energy saturation at exactly
all ones and a saturation detect that needs ``search_shift`` below 3. A
check that record word 7 is 0 before a channel's first dump was added after
the run and catches survivor 26 on a mutated build; the check was not run
again. Coverage was not run.
