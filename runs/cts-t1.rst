.. ===========================================================================
.. cts-t1.rst: clk tree rebuilt with gated subtrees and long spans
.. ===========================================================================

=============================================================
Run cts-t1: clk tree with gated subtrees and 400 um spans
=============================================================

The clock tree stage ran on the placed database of run place-f1 with the
stage script of commit 1b95e9c, and each trial was judged at the tree stage. The
starting point is the tree of run route-f1, which held 10,470 clock buffers,
put 4.6 to 5.1 ns of insertion delay into the 8.145 ns period at the slow
corner and left 0.52 ns of skew on placement wires. The new tree holds 5,371
buffers, puts 3.1 to 3.5 ns of insertion delay at the slow corner and has
0.35 ns of skew. The post-tree repair that followed met hold at both corners
and left one clock gating check 0.05 ns short.

1 Where the buffers came from
=============================

The buffers of the route-f1 tree are listed below by the part of the tree
that holds them, as counted from their names in its database.

===============================================  ==========
Part of the route-f1 tree                        Buffers
===============================================  ==========
register tree, leaves (14,499 ungated flops)     2,154
register tree, levels 1 to 9                     1,064
subtrees below the 232 clk gates                 2,852
root buffer of each gated subtree                249
tree of the gates and SRAMs                      121
balance chains of ``sg13g2_buf_2``               2,585
trunk and record port                            8
===============================================  ==========

Three causes account for most of them.

* The builder grows a binary tree below every clock gate and splits it until
  a region holds four to eight registers. A gate with 32 registers got 15
  buffers on four levels, and a gate with 186 registers six levels. The
  small gates of the channel configuration therefore arrived early, and the
  balance step put 9 to 13 buffers ahead of each of them (2,000 of the
  2,585).
* The tree of the gates and SRAMs took 2.2 ns from the root to a gate, and
  the gates sat a median 98 um (at most 523 um) from the centroid of their
  registers, so the latest gated groups set the target at 4.65 ns.
* A repeater every 100 um put four buffers on each of the first two levels
  of the register tree and two on each of the next two, 18 to 19 buffers
  from the root to a leaf.

2 Changes
=========

* Each ``clk`` gate moves to the centroid of its registers before the tree
  is built and drives them through a root buffer beside it, a middle level
  and a leaf level of ``sg13g2_buf_8``. The sinks are split into groups of at
  most eight by halving along the longer side of their bounding box. Every
  gated group has the same depth whatever its size.
* The builder gets the list of nets that it is to build (the root net, the
  ``smp_clk`` and ``spi_sclk`` nets and the ``smp_clk`` gate outputs), so it
  leaves the trunk and the gated subtrees alone and sees each gate as one
  sink. It adds no dummy loads.
* A repeater goes every 400 um instead of every 100 um.
* A net that the builder leaves above eight loads is split into groups of
  eight behind buffers of its own. The builder gave the ``spi_sclk`` root 16
  loads, which two buffers now carry.
* The stage prints the clock cells by kind from their names.

3 Trials
========

Each trial ran the stage script at one thread. The figures below come from
the saved database of each trial, in a session of one corner with the
func constraints (5% derates, placement parasitics). Insertion is the late
clock arrival at the 23,702 rising-edge ``clk`` flops. Skew is the result of
``make check-skew`` (no derates). Hold endpoints are counted with
``scan_en`` and ``test_mode`` released, as the hold repair after the tree
sees them, below the flow's margin of 0.1 ns and below zero.

The trials and their settings are listed below.

======  ==================================================================
Trial   Settings
======  ==================================================================
f1      the route-f1 tree (commit 3a4da53), for reference
T1      gated subtrees by script, 100 um spans, dummy loads allowed
T2      as T1 with 250 um spans
T3      as T2 without dummy loads
T4      as T3, early gates moved onto a tree buffer within 200 um whose
        arrival was closer to their target, instead of balance buffers
T5      as T3 with 400 um spans
T6      as T5, early gates and SRAMs moved onto tree buffers within 100 um
cts-t1  as T5 with the fanout split, stage script of this run, 3 threads
======  ==================================================================

The clock buffers of each trial are counted below by kind.

======  =====  =======  =======  =======  =======  ======  ========
Trial   Trunk  Gated    Builder  Dummy    Balance  Other   Total
                                 loads
======  =====  =======  =======  =======  =======  ======  ========
f1      4      0        7,877    0        2,585    4       10,470
T1      4      1,709    3,427    1,114    708      4       6,966
T2      4      1,709    2,967    1,260    713      4       6,657
T3      4      1,709    2,967    0        677      4       5,361
T4      4      1,709    2,967    0        622      4       5,306
T5      4      1,709    2,987    0        665      4       5,369
T6      4      1,709    2,987    0        526      4       5,230
cts-t1  4      1,709    2,987    0        665      6       5,371
======  =====  =======  =======  =======  =======  ======  ========

In f1 the builder's 7,877 include the gated subtrees. Other is the record
port branch and, in cts-t1, the two fanout splits.

Insertion delay and skew of each trial are listed below, in ns.

======  ===================  ===================  =========  =========
Trial   Slow, min/med/max    Fast, min/med/max    Skew slow  Skew fast
======  ===================  ===================  =========  =========
f1      4.565 4.778 5.091    2.062 2.153 2.266    0.523      0.225
T1      3.767 3.927 4.173    1.720 1.789 1.975    0.387      0.249
T2      3.316 3.502 3.704    1.519 1.614 1.778    0.369      0.249
T3      3.312 3.491 3.704    1.517 1.608 1.778    0.373      0.248
T4      3.312 3.494 3.744    1.517 1.612 1.778    0.411      0.248
T5      3.107 3.318 3.478    1.465 1.573 1.707    0.353      0.230
T6      3.107 3.318 3.662    1.465 1.573 1.728    not run    not run
cts-t1  3.107 3.318 3.478    1.465 1.573 1.707    0.353      0.230
======  ===================  ===================  =========  =========

Hold after the tree is listed below. The counts are endpoints below 0.1 ns
and below zero, and the last column is the worst slack, at each corner.

======  ==============  ==============  ================
Trial   Slow            Fast            Worst slow/fast
======  ==============  ==============  ================
f1      500 / 258       3,999 / 439     -4.097 / -1.892
T1      213 / 170       1,204 / 209     -3.252 / -1.532
T2      214 / 168       1,017 / 201     -2.842 / -1.377
T3      209 / 167       999 / 202       -2.838 / -1.376
T4      not run / 165   not run / 212   -2.838 / -1.376
T5      190 / 151       1,056 / 197     -2.640 / -1.332
T6      not run / 151   not run / 284   -2.640 / -1.332
cts-t1  190 / 151       1,056 / 197     -2.640 / -1.332
======  ==============  ==============  ================

For T4 and T6 only the timer's count of endpoints below zero was taken,
which counts a few more at the fast corner (213 for T5 and cts-t1 against
the 197 of the report).

The stage took 400 s at 8 threads for f1, 533 to 671 s at one thread for the
trials and 428 s at 3 threads for cts-t1.

4 What each trial decided
=========================

T1 shows the gated subtrees alone. The 2,852 buffers below the gates became
1,709, the balance chains fell from 2,585 to 708 because the gated groups now
arrive within 0.5 ns of the register tree, and the slow-corner insertion fell
by 0.85 ns. The builder added 1,114 dummy loads to even out its leaves.

T2 and T5 lengthen the span between repeaters. The register tree went from 18
or 19 buffers on a path to 10 or 11 (T2) and 7 or 8 (T5), which took 0.43 and
then a further 0.17 ns off the median insertion at the slow corner, with the
skew no worse. At 400 um the worst clock pin slew was 0.132 ns at the slow
corner and 0.080 ns at the fast one, against 0.182 ns in f1.

T3 drops the dummy loads. That removed 1,260 cells and changed the skew by
4 ps, since the balance step after the builder evens out the groups anyway.

T4 and T6 tried balancing by position instead of delay buffers. Each early
gate (and in T6 each SRAM) moved onto the net of a nearby tree buffer whose
arrival came closer to its target, where the net had room below eight
loads. It saved 55 and 139 balance buffers, but the added wire delayed the
other loads of those nets, the slow skew rose from 0.373 to 0.411 ns (T4)
and the fast hold violators from 197 to 284 (T6). The step was left out.

The worst hold endpoint in every trial is the scan input of the head of
chain 2 (``u_search/period_count[19]``, from ``scan_in[2]``), whose slack
follows the insertion delay because the port is timed against the ideal
clock edge. The SRAM data inputs of the formatter banks follow at -1.0 ns
at the slow corner in f1. The hold endpoints of f1 at the fast corner below
0.1 ns (3,999) match the 4,005 that the route-f1 hold repair found, and
1,056 remain.

5 Tree of run cts-t1
====================

The stage printed the clock cells and arrivals below::

    Gated subtrees: 232 clk gates, 1709 buffers, gates moved a median 96 um, at most 523 um
    Fanout splits: 2 buffers
    Branch balance: 252 groups, 665 buffers of 0.095 ns
    Clock tree cells
      trunk                             4
      gated subtrees                 1709
      tree builder                   2987
      tree builder loads                0
      fanout splits                     2
      balance                         665
      record port                       4
      total                          5371
    Register clock arrivals, late
      clk       23702 flip-flops  min 3.107  1% 3.227  median 3.318  99% 3.411  max 3.478 ns
      smp_clk     214 flip-flops  min 1.297  1% 1.297  median 1.641  99% 1.664  max 1.666 ns
      spi_sclk     92 flip-flops  min 1.554  1% 1.554  median 1.561  99% 1.570  max 1.570 ns

``make check-skew`` on the saved database gave::

    PASS  check-skew     slow: clk arrival spread 0.353 ns, limit 0.600 ns
    PASS  check-skew     fast: clk arrival spread 0.230 ns, limit 0.600 ns

The group medians before the balance step spanned 1.808 to 3.264 ns and
3.214 to 3.361 ns after it. Setup and hold after the tree, before repair, in
a session with both corners (ns) are listed below.

======  ======  ==========  ==========  ==========  ==========
Run     Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
======  ======  ==========  ==========  ==========  ==========
cts-t1  slow    -0.541      -16.487     -2.640      -45.072
cts-t1  fast    2.080       0.000       -1.457      -32.787
f1      slow    -1.030      -37.124     -4.097      -96.583
f1      fast    2.061       0.000       -2.332      -74.640
======  ======  ==========  ==========  ==========  ==========

6 Repair after the tree
=======================

The post-tree repair stage (``cts_repair.tcl``, 3 threads, 510 s) then ran
on this tree. Its figures are listed below beside those of run route-f1, from
the stage reports with both corners in one session.

=============================  ================  ================
Quantity                       cts-t1            route-f1
=============================  ================  ================
hold endpoints found           1,059             4,005
hold buffers inserted          1,042             14
setup WNS, slow (ns)           -0.046            +0.048
setup TNS, slow (ns)           -0.110            0.000
hold WNS, slow / fast (ns)     +0.111 / +0.095   -2.238 / -1.115
repair cells added             1,068             3,785
design area (um2)              3,253,077         3,371,603
=============================  ================  ================

In route-f1 the hold repair stopped after 14 buffers at the scan input of
``period_count[19]``. Here it mended that endpoint with the rest. The one
setup miss left is the clock gating check of a moved gate::

    u_core/g_lane[2].u_lane/u_search/g_inputs[0].u_input_gate.u_icg/GATE
        required 9.91  arrival 9.96  slack -0.05 (VIOLATED)

A gate's clock arrives three buffer levels ahead of its registers, so its
enable has that much less time than a register path, and the move towards
the registers lengthened some enable wires. ``make check-skew`` on the
repaired database gave 0.353 ns at the slow corner and 0.230 ns at the fast
one.

7 Open
======

* The gating check above misses by 0.05 ns after the post-tree repair.
  Global route and the later stages were not run on this tree, so its skew
  and slack on extracted wires are not known yet.
* 665 balance buffers remain. The gated groups still arrive 0.1 to 0.4 ns
  ahead of the register tree, and each SRAM clock takes eight or nine.
* The ``smp_clk`` gates keep the builder's own subtrees.
* The electrical report on the tree database lists 34 items at the slow
  corner (37 in f1), none of them on a clock net. They are the output pads
  into the 10 pF board load, one SRAM data input (``A_DIN[16]`` of lane 0,
  0.63 ns against 0.60 ns) and one placement buffer's load (``fanout30399``).
