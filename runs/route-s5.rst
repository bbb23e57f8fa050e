.. ===========================================================================
.. route-s5.rst: make signoff from the global route, with the clock balance
.. ===========================================================================

======================================================================
Run route-s5: ``make signoff`` from the global route, with the balance
======================================================================

``make signoff`` ran as one command in a clean checkout of commit 2921f89
(``git worktree``, no local change), with its build folder linked to that
of run route-s4. The stage stamps hash content, so synthesis, placement
and the tree (whose inputs had not changed since route-s4's commit
1e61709) were kept, and the flow ran from the global route: the Routing
section of ``flow/config.mk`` had changed since route-s4. The flow since
route-s4 adds:

* the node-by-node balance of the clk tree on the global routes
  (``leaf_balance.tcl``, commit 038efac), with repeaters on long clock
  nets;
* the timing ECO's longer delay cell where setup allows it (ea8e6db);
* the fill step's removal of one-site fill cells with no neighbour
  (a897664, 2de5f40);
* the own checks beside the sign-off command instead of after it, and the
  kit's extra drc rules left out as the release bars leave them out for a
  design of over 10,000 cells (2921f89).

``NUM_CORES`` was 14 and the command ran at 10 jobs, the strict antenna
deck at 4 threads. The machine was not free: the power ECO trial (run
eco-t2, four threads) and its two virus IR checks (two jobs each) ran
beside the global route and the detailed route, and from the timing ECO
on, a second copy of this build ran the timing ECO of commit e2e45cd
(section 6) at six threads. Stage times are therefore longer than on a
free machine.

1 Global route and clock balance
================================

``5_1_1_grt`` took 1,523 s, with no overflow. The repair session
(``5_1_2_repair``, 1,151 s) balanced the tree on the final global routes
before its data repair::

    Leaf balance: 19 repeaters on clock nets with over 0.15 ns of wire
    Leaf balance: sinks 3.532 to 4.518 ns, window 3.943 to 4.193 ns, buffer step 0.125 ns
    Leaf balance: 145 buffers put in ahead of 97 nodes, 46 taken out, 972 sinks late
    Leaf balance: sinks 3.796 to 4.277 ns, window 3.802 to 4.052 ns, buffer step 0.126 ns
    Leaf balance: 82 buffers put in ahead of 78 nodes, 56 taken out, 973 sinks late

==================================================  ==========  ==========
Step (global routes, both corners in the session)   Setup slow  Hold fast
==================================================  ==========  ==========
final global routes, before repair                  -2.807      -2.305
after the clk balance                               -2.763      -2.301
after design repair (5 setup rounds, 198 s)         -0.930      -2.298
after the hold fix                                  +0.062      +0.051
end of the session                                  +0.038      +0.037
==================================================  ==========  ==========

The shift session took 154 s.

2 Detailed route
================

Fourteen threads. The route took 55 min (63,712, 20,474, 18,438, 575, 11,
4, 4 and 0 violations), the antenna round 22 nets (545, 56, 15, 0
violations after its reroute, then no antenna violation), and the stage
with the extraction of three corners 5,086 s.

3 Timing ECO
============

::

    Routed: 93 endpoints below 0.050 ns of hold, setup WNS -0.415 ns
    Setup: 12 endpoints below 0.100 ns
    Wire buffer: 37 slow stages, 37 buffers
    Hold fix: 93 endpoints below 0.05 ns, 93 delay cells
    Hold fix: 9 endpoints below 0.05 ns, 9 delay cells
    Timing ECO: 139 new or resized cells, 37 wire buffers, 102 delay cells
    Timing ECO: 266 nets to route again
    Timing after the ECO
      corner  setup WNS      setup TNS   hold WNS       hold TNS
      slow       -0.023         -0.023      0.102          0.000
      fast        2.598          0.000      0.045          0.000

The first 93 delay cells are the longer ``sg13g2_dlygate4sd3_1`` where
setup allows it, the other 9 the shorter cell. The ECO's route went from
1,285 violations to 0 in four iterations, an antenna round repaired 2 nets
(49, 4, 3, 0), and the stage took 2,567 s (route-s4: 1,372 s on a less
loaded machine). One setup endpoint was left, again a lane 1
configuration read (``read_data[4]``, -0.02 ns); the energy SRAM input of
lane 2 that missed hold in route-s4 now meets it.

4 Final stage and GDS
=====================

The final stage took 304 s and the GDS with seal ring and fill 209 s.

5 Sign-off
==========

``make signoff`` ran ``signoff run signoff/tca_chip.toml -j 10 --out
build/signoff/full`` and, beside it, the own checks. The command's
verdict was ``SIGNOFF FAIL tca_chip (not signed off): 22 passed; failed:
drc, record; open: rtl, routing, slack, clocks, electrical``. The lock
check printed N/A, since the checkout lay outside the project's usual
folder and the command found no locked limits to compare; the other
checks ran.

=============  ==========  ====================================================
Check          Result      Figure or first failing item
=============  ==========  ====================================================
design         PASS        14 of 14
size           PASS        2 of 2
placement      PASS        3 of 3
structure      PASS        7 of 7
antenna        PASS        1 of 1
bench          PASS        8 of 8
crossings      PASS        11 of 11
equiv          PASS        6 of 6, with scan_en = 0
grid           PASS        11 of 11
macros         PASS        11 of 11
coverage       PASS        6 of 6
parasitics     PASS        3 of 3
corners        PASS        12 of 12
gatesim        PASS        6 of 6
exceptions     PASS        3 of 3
sdc            PASS        24 of 24
constrained    PASS        19 of 19
mutants        PASS        2 of 2
power          PASS        5 of 5 (tracking run)
ir             PASS        2 of 2: VDD 10.29 mV (0.858%), VSS 8.73 mV (0.727%)
slack          open        35 of 36: setup -0.0226 ns at the slow corner on 1
                           of 49,012 endpoints (``lane_cfg_addr[2]`` to lane
                           1's ``read_data[4]``); hold met in both modes at
                           every corner
electrical     open        11 of 19: ``spi_miso``'s pad at 10.25 pF (6 items)
                           and lane 2's coherent SRAM ``A_DIN[2]`` at 0.5979
                           ns of slew against 0.5952 ns at the slow corner,
                           in both modes
clocks         open        20 of 22: 2 clock pins over 150 ps at the typical
                           corner, worst 154.85 ps on lane 0's channel 1
                           configuration register ``q[0]`` (route-s4: 6 pins,
                           224.95 ps)
routing        open        5 of 6: only top_layer, the 40 ports on the bond
                           pads (a ``tool:`` row)
record         ERROR       0 of 1: runs/signoff.csv has no row; it is
                           written with ``--record`` once the figures are
                           final (now a pending row)
rtl            open        5 of 6: the same 2,104 registers as in route-s3
                           (a ``tool:`` row); ``check-rtl`` passes
drc            FAIL        3 of 4: every deck part clean; the one failing
                           item is the pending row of route-s3's pSD.k
                           markers, which the fill step's fix removed (row
                           removed). The kit's extra rules were not run.
                           Density: Activ 38.14%, GatPoly 16.53%, Metal1 to
                           Metal5 38.87, 39.77, 49.53, 54.59, 53.46%,
                           TopMetal1 47.10%, TopMetal2 41.75%
lvs            PASS        25 of 25 (6,079 s)
=============  ==========  ====================================================

The setup path is that of route-s4's last miss, one register further: 0.41
ns of its budget goes to the clock, which reaches ``lane_cfg_addr[2]`` at
3.761 ns and lane 1's ``read_data[4]`` at 3.353 ns, and two gates below the
ECO's 0.6 ns stage delay drive long wires (a ``sg13g2_and3_2`` of 0.740 ns
on 176 fF and a ``sg13g2_nand3_1`` of 0.569 ns on 44 fF with 0.612 ns of
output slew). The slew criterion of commit 62777e3 selects both (section
6).

The own checks:

======================  =======  ==============================================
Check                   Result   Figure
======================  =======  ==============================================
check-scan              PASS     4 chains of 6,007 to 6,016 registers, every bit
check-xprop, synthesis  PASS     no output unknown from 50 ns to 20 us
check-rtl               PASS     97,815 of 97,815 bits proved equal
check-xprop, final      PASS     no output unknown from 50 ns to 20 us
check-skew              PASS     0.439 ns slow, 0.223 ns fast (route-s4: 1.066
                                 and 0.445 ns)
check-utilization       PASS     53.09%
check-reserved          PASS     no signal shape in 13,743 reserved positions
                                 or above Metal5 (153,363 nets, 4,913,537
                                 shapes)
check-antenna           FAIL     timed out after 5,400 s in its last rule
                                 (``Ant.b`` of TopMetal1); the limit is 2 h
                                 since commit 744e862
======================  =======  ==============================================

6 The timing ECO run again on the same routes
=============================================

A copy of this run's build folder, taken after detailed routing, ran the
timing ECO and the stages after it twice more, each in a clean checkout
with ``make gds``; only the ECO stage and those after it ran, since the
Routing section and every earlier input were unchanged.

* Commit e2e45cd (``NUM_CORES=6``): the ECO reads up to ten paths to each
  endpoint below the margin (``TIMING_ECO_PATHS``). It found 41 slow
  stages instead of 37 and ended at -0.024 ns of setup, on the same
  endpoint: the two gates of section 5 take under 0.6 ns each, so no
  number of paths selects them.
* Commit 569372e (``NUM_CORES=8``), which is e2e45cd with commit 62777e3's
  change alone: a gate with over 0.5 ns of output slew on a long wire is
  buffered too (``TIMING_ECO_STAGE_SLEW``). The ECO found 55 slow stages,
  among them both gates of the last path::

      Wire buffer: u_core/g_lane[1].u_lane/_33590_/X took 0.570 ns on 306.4 um of pin span, 1 loads: sg13g2_buf_4
      Wire buffer: u_core/g_lane[1].u_lane/_33604_/Y took 0.565 ns on 182.3 um of pin span, 1 loads: sg13g2_buf_4
      Timing ECO: 157 new or resized cells, 55 wire buffers, 102 delay cells
      Timing ECO: 302 nets to route again
      Timing after the ECO
        corner  setup WNS      setup TNS   hold WNS       hold TNS
        slow        0.078          0.000      0.102          0.000
        fast        2.598          0.000      0.045          0.000

  Its route went from 1,611 violations to 0 in four iterations and one
  antenna round mended 1 net (4, 1, 0). The stage took 3,374 s beside
  the sign-off of section 5. The sign-off command's timing checks on its
  final database (``--only slack,clocks,electrical -j 6``, own output
  folder) gave slack 36 of 37 items, the one failing item being the
  pending row of section 5 (``nothing fails under the pending row``):
  setup and hold are met in both modes at every corner (figures
  ``setup_slack_ns=0.078166``, ``hold_slack_ns=0.038846``). electrical and
  clocks read as in section 5 (``spi_miso`` and lane 2's ``A_DIN[2]``; the
  2 clock pins): ``SIGNOFF FAIL tca_chip (not signed off): 0 passed;
  failed: slack; open: clocks, electrical``, slack failing only on the
  stale row.

7 Stage times
=============

====================  ==========  =========  ====================================
Stage                 Time (s)    Threads    Note
====================  ==========  =========  ====================================
1_synth to 4_2        kept        -          from route-s4's build: 2,970 s at 8
                                             threads there
5_1_1_grt             1,523       14
5_1_2_repair          1,151       14         with the clk balance
5_1_3_shift_hold      154         14
5_2_drt               5,086       14         route 55 min, antenna round about
                                             20 min, extraction
5_3_eco               2,567       14         beside section 6's first rerun
6_1_final             304         14
6_2_gds               209         8 stripes
7 sign-off command    6,080       10 jobs    lvs 6,079 s and drc 5,222 s the
                                             longest parts; drc and lvs began
                                             26 min after the command
7 own checks          6,842       1 to 4     beside the command; check-antenna
                                             alone 5,400 s (timed out)
====================  ==========  =========  ====================================

``make signoff`` started at 00:09:35 and ended at about 05:07 (4 h 58 min)
with the GDS at 03:12:53; with the 2,970 s of synthesis to the tree that
this build kept, a run from an empty folder would take about 5 h 47 min
on this machine as loaded, over the five-hour aim. The longest parts are
the own antenna deck (about 95 min at one thread per layer), lvs (101
min, of which Magic's extraction about 74 min), detailed routing (85 min)
and the timing ECO (43 min on the loaded machine, 23 min in route-s4).
The 7_signoff line of the stage times was not written: under the shell's
``-e`` the command's failing exit ended its subshell before the line, and
the recipe's last ``grep`` then stopped make before it printed its
summary. Both are mended (commit after this record's).

8 Findings for the next pass
============================

* Setup: the ECO's output-slew criterion (62777e3) closed the last path on
  these routes (section 6); it runs in the next full pass.
* Clock slew: the split of clock nets by their slew at a clock pin
  (8e9541b) puts a repeater beside every configuration register q[0] more
  than 150 um from its leaf buffer; not yet routed.
* SRAM input slew: lane 2's coherent SRAM ``A_DIN[2]`` at 0.5979 ns
  against 0.5952 ns (slow corner); the timing ECO buffers slow stages on
  failing paths only, not nets over a pin's slew limit.
* check-antenna: the strict deck needs about 95 min; its limit is 2 h.
* Time: the first 26 min of the command pass before drc and lvs start;
  the antenna deck and lvs set the tail.
