.. ===========================================================================
.. route-s8.rst: the mended RTL laid out from synthesis
.. ===========================================================================

==========================================================================
Run route-s8: the mended RTL laid out from synthesis
==========================================================================

The RTL of commit 6b646b6 mends three faults of release 1.0 (the record's
search view when a code period ends on the epoch-ending sample, the
record port's clear at the host's capture phase, and a ``CODE_AIDING``
write between the halves of the aiding product). It changes the netlist,
so the layout was built again by the frozen flow from an empty build
folder, in a clean checkout, at 12 threads. The bench checks ran beside it
at 2 to 4 threads for part of the time.

Synthesis gave 129,592 cells (129,350 in route-s6), and every later file
differs from release 1.0's. The flow reached the timing ECO with the
figures of section 1. The ECO's one round left a hold miss on an SRAM
input, which commit 3329f38 mends by further rounds on the ECO's own
extracted wires (section 2).


1 Flow to the timing ECO
========================

The main figures of each stage are listed below beside route-s6's, the
last build of release 1.0's netlist from an empty folder.

==========================  ===================  ===================
Stage                       route-s8             route-s6
==========================  ===================  ===================
setup repair rounds (tree,  3, 3, 3              4, 4, 7
global route, repair)
after the tree repair       setup +0.099 ns,
                            hold +0.094 ns
global route overflow       0                    0
after the repair stage      setup -0.093 ns,     setup +0.032 ns,
                            hold +0.027 ns       hold +0.037 ns
detailed route violations   63,661, 20,292,      63,661, 20,455,
                            18,310, 535, 21, 8,  18,163, 571, 20, 0
                            8, 0
antenna round               36 nets, 1,284 to 0  35 nets, 920 to 0
routed wires, before ECO    setup -0.363 ns,     setup -0.262 ns,
                            99 hold endpoints    78 hold endpoints
                            below 0.05 ns,       below 0.05 ns
                            8 SRAM inputs over
                            0.54 ns of slew
==========================  ===================  ===================

The one setup miss after the repair stage is lane 0's search sum adder
(``g_sum[1].added[4]``, -0.09 ns), which the timing ECO mends with wire
buffers. The first iteration of the detailed route counted the same
number of violations as route-s6's from a different placement. The later
iterations differ.


2 The hold miss after the timing ECO
====================================

The ECO's first round added 76 wire buffers and 115 delay cells and
routed 328 nets again. On its own extracted wires it ended::

    Timing after the ECO
      corner  setup WNS      setup TNS   hold WNS       hold TNS
      slow        0.073          0.000      0.016          0.000
      fast        2.526          0.000     -0.022         -0.022

The one miss is lane 2's coherent SRAM input ``A_DIN[0]`` at the fast
corner::

    ... u_search/_09185_/Y (sg13g2_o21ai_1)
    ... u_search/eco_wire_7642174/X (sg13g2_buf_4)
    ... u_search/_09186_/Y (sg13g2_nor2_1)
    1.754   data arrival time
    0.298   library hold time
    -0.022  slack (VIOLATED)

The round had buffered that input's stage because its slew was 0.546 ns,
over the 0.54 ns bound. The buffer sharpened the slew at the pin, which
raised the macro's hold time, and the round's hold repair had judged the
path on estimated wires before the buffer was routed. The stage timed
its result only once, after saving it.

Commit 3329f38 extracts each saved round in a session of its own and
runs a further round while any corner shows a setup or hold miss or an
SRAM input over its slew bound, up to ``TIMING_ECO_ROUNDS`` = 3 rounds in
all. The detailed route was kept, and the flow ran again from the timing
ECO.


3 The timing ECO in two rounds
==============================

The flow ran again from the timing ECO at commit 3329f38. Its first round
repeated the run before to the figure, and the second round took the
three endpoints below the 0.05 ns hold margin and the two below the
0.1 ns setup margin::

    Routed: 3 endpoints below 0.050 ns of hold, setup WNS 0.073 ns, 0 macro inputs over 0.540 ns of slew
    Timing ECO: 13 new or resized cells, 10 wire buffers, 3 delay cells
    Timing ECO: 26 nets to route again
    Timing after ECO round 2
      corner  setup WNS      setup TNS   hold WNS       hold TNS
      slow        0.104          0.000      0.104          0.000
      fast        2.526          0.000      0.050          0.000
    After the ECO: 0 macro inputs over 0.540 ns of slew

No miss was left, so no third round ran. The detailed route of the
second round took 1,469 s for 26 nets, and the first round's 1,203 s for
328, since the router's pin access and passes went over the whole die
(their progress lines count every instance). The stage took
4,979 s in all, against 2,737 s with one round.


4 Stage times
=============

The stage times are listed below in seconds, at 12 threads, beside those
of run rebuild-r1 (14 threads, alone). The bench checks ran beside this
run from the global place to the detailed route, at 2 to 4 threads, so the
figures are not those of a machine left to the flow.

====================  ==========  ==========
Stage                 route-s8    rebuild-r1
====================  ==========  ==========
1 synthesis           180         269
2_1 to 2_5            43          79
3_1 global place      778         891
3_2 scan stitch       4           7
3_3 resize            673         811
3_4 detail place      47          55
4_1 tree              212         309
4_2 tree repair       258         367
5_1_1 global route    1,001       2,007
5_1_2 repair          866         1,446
5_1_3 shift hold      163         206
5_2 detailed route    5,480       5,733
5_3 timing ECO        4,979       2,900
6_1 finishing         314         611
6_2 GDS               256         314
sum                   15,254      16,005
====================  ==========  ==========

The timing ECO's first attempt, with one round, took 2,737 s and is not
in the sum. The detailed route is the longest stage: 4,042 s to no
violation, of which the first three passes took 16.9, 15.7 and 15.7 min,
then 1,438 s for the antenna round of 36 nets, which repeats the pin
access of the whole die.


5 Sign-off checks on the layout
===============================

The sign-off command ran its timing checks and the layout checks that
need no simulation on the final database (``--only
timing,size,structure,placement,macros,grid``, six jobs, 970 s)::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       20 of 22 items passed
            fail slew/func/typ_1p20V_25C: 150.63 ps (at most 150), u_core/g_lane[2].u_lane/g_channel[0].u_config.g_lfsr[2].u_lfsr.q[2]$_DFF_PN0_/CLK; 1 of 24058 pins over
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    figures: synth_cells=1.2956e+05 ... setup_slack_ns=0.10372 hold_slack_ns=0.030293

electrical fails only on the ``spi_miso`` pad's six items of its pending
row. The clock slew miss is one pin, 0.63 ps over, and stands in
``signoff/pending``; the timing ECO's rounds judge setup, hold and SRAM
input slew, not the slew at clock pins, so the next step is to add that
to them. The flow's own reports after the finishing stage show the record
port at -1.3 ns of setup and -1.5 ns of hold, which is the two-corner
session's mix of the ``mp_clk`` latency seen since run route-s1; the
command's one-corner timing meets it.


6 Not run
=========

The command's bench on the netlists (gatesim), equiv, rtl, crossings,
routing, antenna, power, ir, drc and lvs did not run on this layout, nor
did the own checks, the power ECO or the ECO's command. The record of
``runs/signoff.csv`` still holds release 1.0's figures.
