.. ===========================================================================
.. route-s1.rst: first full pass from synthesis to GDS
.. ===========================================================================

===================================================
Run route-s1: first full pass from synthesis to GDS
===================================================

The whole flow ran from a clean build folder on the RTL that is frozen at
this pass, with the clock tree of run cts-t1 and the global route stages of
commit 6e12d67. Each stage ran with the thread count given in section 5, and
detailed routing ran alone on the machine.

1 Synthesis to the clock tree
=============================

Synthesis gave 129,351 cells (3,666,370 um2 with the SRAMs). Design repair
now buffers every wire over 400 um at placement and after the tree, because
the worst path of run route-f1 was a ``sg13g2_nand4_1`` that took 2.47 ns on
a long wire while its slew was still inside Liberty's limit. Placement ended
at -0.36 ns with ideal clocks, inside the -0.41 ns bound.

The tree of run cts-t1 was built on this placement. Its cells are listed
below by kind.

===========================  ==========  ==========
Clock cells                  route-f1    route-s1
===========================  ==========  ==========
trunk                        4           4
gated subtrees               2,852       1,709
tree builder                 5,025       2,985
fanout splits                0           2
balance                      2,585       663
record port                  4           4
total                        10,470      5,367
===========================  ==========  ==========

At the slow corner the clk registers see 3.10 to 3.59 ns of insertion delay
(median 3.32 ns) on placement wires, against 3.98 to 4.43 ns for the old
tree on the same netlist. ``make check-skew`` on the tree database::

    PASS  check-skew     slow: clk arrival spread 0.468 ns, limit 0.600 ns
    PASS  check-skew     fast: clk arrival spread 0.260 ns, limit 0.600 ns

The post-tree repair found 1,079 hold endpoints,
inserted 1,106 hold buffers in 104 s, and ended with setup at +0.118 ns and
hold at +0.193 ns (slow) and +0.093 ns (fast). The ``scan_in[2]`` hold miss
of run route-f1 is gone: the tester's shift timing is now stated in the
clocking document (section 2), and the repair mends the first register of
each chain against the full insertion delay.

2 Global route
==============

The global route had no overflow (13.20 m of wire, 9 min 39 s). On its
parasitics setup read -3.04 ns before repair, which design repair took to
-1.01 ns and four setup rounds to +0.10 ns in 181 s.

Two faults of the stage were found and mended on the way.

* Started ahead of the repairs, the incremental route legalized and
  rerouted every move at once, and design repair had not finished after 14
  minutes. The repairs now come before ``global_route -start_incremental``,
  as in the stock flow.
* After the antenna diodes, a setup repair in the same session stopped
  with::

      [ERROR EST-0104] inconsistent parasitics state
      Error: global_route.tcl, 125 EST-0104

  and the stage's database was lost. The stage now saves 5_1_1_grt.odb
  after the antennas, and ``global_route_repair.tcl`` repairs setup in a
  session of its own on the saved routes.

Hold repair at global route took 607 s. Its first 120 iterations mended the
real misses (worst -0.180 ns against the 0.1 ns margin), and the rest were
spent on one scan input that stayed 0.037 ns short of the margin with 0.063
ns of slack. The several-corners latency of ``mp_clk`` played no part,
since the record port outputs are false paths in the repair sessions. The
margin at global route is therefore the next change (section 6).

The timing of each step is listed below, in ns at the slow corner for setup
and at both corners for hold, as read in the stage's own session.

=========================================  ==========  ==========  ==========
Step                                       Setup slow  Hold slow   Hold fast
=========================================  ==========  ==========  ==========
after the tree, before repair              -0.870      -3.363      -1.581
after the post-tree repair                 +0.118      +0.193      +0.093
global route, before repair                -3.037      -0.059      (a)
after repair and the antenna diodes        -0.616      +0.199      +0.043
after the setup round of its own           +0.083      +0.199      +0.043
=========================================  ==========  ==========  ==========

(a) -1.654 ns at the record port outputs, which the session mixes from
both corners' ``mp_clk`` latency; the other endpoints are not listed there.

3 Detailed route
================

Detailed routing ran at 14 threads, alone on the machine, on the global
route database above with the fill cells in place. Its passes are listed
below.

========================  ==========  ============  ==========
Pass                      Violations  Time          Memory
========================  ==========  ============  ==========
pin access                            6 min 46 s    1.6 GB
0                         60,311      15 min 51 s   8.6 GB
1                         18,134      16 min 35 s   9.1 GB
2                         16,438      14 min 45 s   9.1 GB
3                         488         7 min 28 s    9.1 GB
4                         93          2 min 5 s     9.1 GB
5 (guide tiles)           70          7 s           9.1 GB
6 (guide tiles)           70          6 s           9.1 GB
7 (stubborn tiles)        69 at 90%   over 24 min   19 GB
========================  ==========  ============  ==========

From pass 5 on the count stalled at 70, all on Metal2 (59 shorts, 11
spacing), and the stubborn-tile pass took over 24 minutes and 19 GB for
them. The report of pass 5 names an obstruction against a signal net in all
70::

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:u_core/g_lane\[1\].u_lane/_15669_
        bbox = (1647.2600, 2161.4400) - (1647.3400, 2161.6750) on Layer Metal2

Each box lies on the edge of a Metal2 keep-out of a spare via stack (the
rail at y = 2162.16 um, its keep-out 0.72 um to each side). The cells beside
those landings have pins that the router can reach only through the
keep-out, so no number of passes clears them. The run was stopped in pass
7, before it saved a database, because the remaining 22 passes would have
taken hours without removing a violation.

The fix is at the floorplan (commit 063f7a7): a placement blockage over
the rows on both sides of each of the 4,539 landings, 3.48 by 7.56 um (2.4%
of the core), keeps cells from under them. It moves the placement, so the
next pass starts from the floorplan.

4 Sign-off
==========

Not run. No routed database was saved, so there is no final netlist, GDS,
parasitics, sign-off verdict or IR map from this pass. The checks that do
not need the layout ran on their own.

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
``signoff --only design,bench`` (e187086)  PASS, 14 and 8 items; the runs took 42 s under load
``make check-xprop``, synthesized netlist  PASS, no output unknown from 50 ns to 20 us
``make check-utilization``                 PASS, 53.07% (synthesized netlist in the outline)
``make check-antenna``, bad input          FAIL as it must, 14 violations of 7 rules
=========================================  ==============================================

Until commit 063f7a7 check-utilization read the database after scan
replacement, where the scan flops take the same netlist to 60.13% of the
core. It now reads the synthesized netlist in the outline, which is how the
outline was derived at 53%.

5 Stage times
=============

The wall time and thread count of each stage are listed below. The global
place, resize and clock stages shared the machine with other runs.

====================  ===========  =========
Stage                 Time (s)     Threads
====================  ===========  =========
1_synth               301          1
2_1 to 2_5 floorplan  79           8
3_1_place_gp          1,218        8
3_2_scan_stitch       7            8
3_3_resize            634          8
3_4_detail_place      69           8
4_1_cts               335          10
4_2_repair            341          10
5_1_1_grt             2,616        12
5_1_2_repair          308          12
5_2_drt (stopped)     about 5,700  14
====================  ===========  =========

The stages from synthesis to the end of global routing took 1 h 38 min.
Detailed routing to pass 6 took 64 minutes, so a clean pass needs about 1 h
10 min. The longest stages and their causes are these.

* Global route (44 min). The route itself takes 9 min 39 s. Hold repair
  took 607 s, most of it on endpoints between 0.05 and 0.1 ns of slack
  that it could not bring to the 0.1 ns margin, and design repair took
  about ten minutes on the routed wires.
* Global placement (20 min), timing-driven with one reweighting pass.
* Detailed routing (about 70 min for a clean pass), most of it in passes
  0 to 2 over the whole die.

With the fill, GDS, sign-off and own checks still to be measured, a clean
``make signoff`` is expected to take longer than the five hours aimed at.

6 Next
======

* Rerun from the floorplan with the landing blockages, and route to GDS. A
  rerun on commit 063f7a7 reached the end of the post-tree repair before it
  was stopped ahead of global routing: placement at -0.07 ns with ideal
  clocks, 5,315 clock buffers, clk insertion 3.02 to 3.51 ns at the slow
  corner, setup +0.102 ns and hold +0.134 ns (slow) and +0.100 ns (fast)
  after the repair. Its routing is not yet known.
* Repair hold at global route to a margin of 0.05 ns, since the post-tree
  repair already holds 0.1 ns on placement wires and the rest of the
  stage's hold time went to endpoints inside that band.
* Run ``make signoff`` on the first routed database, with the own checks.
