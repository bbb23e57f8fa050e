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
extracted wires (section 2). The sign-off command then found one clock
pin over its slew limit (section 4), which the clock slew ECO of commit
e9c6029 mends (section 5), and ``make signoff`` ran on that database
(section 7).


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


4 Sign-off checks before the clock slew ECO
===========================================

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
row. The clock slew miss is one pin, 0.63 ps over, and was listed in
``signoff/pending`` until section 5 mended it. The flow's own reports
after the finishing stage show the record port at -1.3 ns of setup and -1.5 ns of hold, which is the two-corner
session's mix of the ``mp_clk`` latency seen since run route-s1; the
command's one-corner timing meets it.


5 The clock slew ECO
====================

The sign-off command's clocks check on the database of section 3
(section 4) found one register clock pin at 150.63 ps of slew at the
typical corner, against the 150 ps limit. The flow's own extraction of the same database
read 150.632 ps there. The pin's net is a gated-clock leaf::

    net clock_gate_leaf_1148_net driver clock_gate_leaf_1148/X sg13g2_buf_8 loads 7
     Wire capacitance: 0.1430
     Total capacitance: 0.1632-0.1638
    q[2]/CLK 0.150632   q[6]/CLK 0.148654   q[4]/CLK 0.145886
    q[3]/CLK 0.103107   q[12]/CLK 0.098941  q[11]/CLK 0.097051  q[7]/CLK 0.092401

The seven registers of lane 2's channel 0 LFSR 2 lie over 297 um of pin
span. The tree's repair judges clock sinks on estimated wires at the
global route, and the timing ECO judges setup, hold and SRAM input slew,
so nothing after the detailed route looked at clock pins. Swapping the
driver for a sg13g2_buf_16 on the same wires gave 121 ps at the worst pin
and moved the seven registers' clock 19 ps earlier at the typical corner.
The worst hold path from them (a scan input at the fast corner) went from
0.10 to 0.09 ns on the final parasitics.

Commit e9c6029 adds the clock slew ECO stage after the timing ECO
(``flow/scripts/clock_slew_eco.tcl``). It extracts the timing ECO's
database in a session of its own, times every register, clock gate and
SRAM clock pin at the typical corner, gives the driver of each net with a
pin over 0.140 ns the next larger buffer or inverter, legalizes only that
cell, routes the nets on its pins again and times the result on its own
extraction. On route-s8's database::

    Clock pins over 0.140 ns of slew at the typical corner: 3
    Clock slew ECO: clock_gate_leaf_1148 (sg13g2_buf_8) drives ...u_lfsr.q[2]$_DFF_PN0_/CLK
      at 0.1506 ns over 297.4 um of pin span, to sg13g2_buf_16
    Clock slew ECO round 1: 1 drivers resized, 2 nets to route again
    Detailed route: 1120 s
    Clock pins over 0.140 ns of slew at the typical corner: 0

The buffer moved 18 um in legalization. The detailed route repeated the
pin access of the whole die for the two nets and ended with no violation
and no antenna violation. The stage took 1,590 s at 14 threads, and the
finishing stage 278 s and the GDS 211 s after it.


6 Stage times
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
5_4 clock slew ECO    1,590       none
6_1 finishing         278         611
6_2 GDS               211         314
sum                   16,563      16,005
====================  ==========  ==========

The timing ECO's first attempt, with one round, took 2,737 s and is not
in the sum. The clock slew ECO ran at 14 threads, alone, and the
finishing and GDS figures are those of its database (314 s and 256 s
before it). The detailed route is the longest stage: 4,042 s to no
violation, of which the first three passes took 16.9, 15.7 and 15.7 min,
then 1,438 s for the antenna round of 36 nets, which repeats the pin
access of the whole die.


7 make signoff
==============

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran at commit e9c6029
on the database of section 5: the frozen design's command at 10 jobs,
beside it its own checks (the strict antenna deck at 4 threads) and the
power ECO's build at 4 threads, then the ECO's own checks and its
command. The frozen design's command ended::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       22 of 23 items passed
            fail pending/slew/*: nothing fails under the pending row tca_chip:clocks:slew/*: remove the row
    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    OPEN  rtl          5 of 6 items passed
            fail registers: 2103 of 24039 registers' next states differ from the RTL: ...u_search.clear_address[0], ...
    PASS  lvs          25 of 25 items passed, 4906 s
    PASS  drc          3 of 3 items passed, 5244 s
    SIGNOFF FAIL tca_chip (not signed off): 25 passed; failed: clocks; open: rtl, routing, electrical

The one failure is the pending row of the clock pin that section 5
mended: every clock pin now lies within the limit (118.62 ps at most, 0
of 24,058 pins over), and the row is taken out. The three open checks
are the rows of earlier runs: the `spi_miso` pad's locked load, the
routing check's count of the bond pads' ports and the rtl check's
unproved registers of the search units (2,103 of 24,039, against 2,104
of 24,053 on route-s7). Its main figures, written to
``runs/signoff.csv``:

==========================  ===================  ===================
Figure                      route-s8             route-s7
==========================  ===================  ===================
setup slack                 +0.098 ns            +0.043 ns
hold slack                  +0.030 ns            +0.037 ns
clock slew                  118.62 ps            101.86 ps
static IR, VDD and VSS      10.4 and 8.85 mV     10.29 and 8.72 mV
power, tracking run         195.71 mW            194.64 mW
cell area                   2,792,100 um2        2,794,790 um2
wire length                 9.794 m              9.880 m
==========================  ===================  ===================

Bench 8 of 8, coverage (lines 100%, branches 99.7%), mutants (28 of 30,
15 of 20), gatesim 6 of 6 on both netlists, equiv 6 of 6, crossings,
antenna, power, IR, drc (591 rules and density) and lvs pass. The
command took 5,268 s.

The own checks took 4,979 s beside it. Scan (chains of 6,011 to 6,019
registers, every bit), the four-state simulation on both netlists,
check-rtl (97,883 of 97,883 bits), the core skew (0.554 ns slow, 0.220 ns
fast, limit 0.6 ns), the utilization (53.13%) and the reserved positions
pass. The strict antenna deck fails::

      Ant.b_Metal3              4
      Ant.b_Metal4              6
      Ant.b_Metal5              6
      Ant.b_TopMetal1           6
      Ant.b_TopMetal2           6
    FAIL  check-antenna  28 violations of 5 rules

The 28 markers are three nets, each marked on every layer above its
worst, at two gate shapes each:

==================================  ========  ========  ==========================
Gate                                deck      router    worst layers
==================================  ========  ========  ==========================
lane 1's coherent SRAM A_ADDR[6]    243.7     187.97    Metal2 86.5, Metal3 156.4
lane 2 ``_36410_`` a22oi_1 B2       200.6     199.80    Metal4 161.8
lane 2 ``_31478_`` nor3_1 A         200.2     199.86    Metal3 198.6
==================================  ========  ========  ==========================

The router's figures come from ``check_antennas -net NET -verbose`` on
the final database. For the two standard cells the deck adds the cell's
Metal1 pin (0.8 and 0.4), which the router leaves out, so nets just
under 200 by the router's count break the rule. For the SRAM input the
router leaves out the pin's own metal inside the macro, for which the
LEF gives a cumulative ratio of 55.4 on Metal2, and the diode beside the
pin joins the net only through Metal4, so it protects nothing below.
The sign-off command's antenna check passes, and route-s7's GDS had no
marker. The three nets stand in ``signoff/pending`` (``check-antenna``)
until an ECO on the routed database mends them.

Two probes on the database of section 5 size that ECO. With the
cumulative ratio of Metal1 to TopMetal2 set to 196 in memory (a margin of
2% for the cells' Metal1 pins), the router's check flags six nets, the
two standard-cell nets above among them. With 140 for the nets of the
SRAM inputs (200 less the pin's 55.4 inside the macro and a margin),
``check_antennas -net`` flags 1 of the 1,228 macro input nets, lane 1's
coherent SRAM ``A_ADDR[6]``, in 67 s.


8 The power ECO and its sign-off
================================

The power ECO's build ran beside the frozen design's command, at 4
threads, on route-s8's final database: 4,001 s for the ECO stage, of
which 2,916 s were its timing round's detailed route, and 403 s for its
GDS. It added 72 Metal5 and 176 TopMetal1 straps (2 left out for
spacing) and 4,778 crossing vias, and moved no clock buffer::

    Clock buffers moved: 0, largest move 0.0 um; bunched after: 0 (most neighbours 5)
      slow        0.084          0.000      0.103          0.000
      fast        2.526          0.000      0.050          0.000

Its own checks passed but for the strict antenna deck, which marks the
same 28 shapes as on the frozen design's GDS: the core skew (0.554 ns
slow, 0.220 ns fast) and the virus run on its final netlist (16 windows
of 648 cycles, 100% of pins annotated, mean 191.15 mW, Burch's rule met
from 3 windows). Its command ended::

    PASS  slack        36 of 36 items passed, 1425 s
    PASS  frozen       7 of 7 items passed, 1682 s
    PASS  clocks       22 of 22 items passed, 2065 s
    PASS  ir           2 of 2 items passed, 2633 s
    PASS  drc          3 of 3 items passed, 5425 s
    PASS  lvs          25 of 25 items passed, 5459 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 235 s
    SIGNOFF OPEN tca_chip-eco (not signed off): 28 passed; open: rtl, routing, electrical

The virus IR is 10.9 mV on VDD (0.908%) and 9.34 mV on VSS (0.778%),
against the ECO's bar of 1.6%, at 209.77 mW. Setup is +0.110 ns and hold
+0.031 ns. The three open checks are the frozen design's rows. The
command took 5,720 s.

``make signoff`` took 11,497 s from its start to its verdict at 14
threads for the flow's stages and 10 jobs for each command: the
finishing stage and the GDS, then the five jobs. It reported::

    make signoff: failed: frozen-command (1) frozen-checks (2) eco-checks (2)

The frozen command failed only on the clock slew row, which is taken
out, and both own-check jobs on the strict antenna deck alone.


9 Hand-off views and what was not run
=====================================

``make views NUM_CORES=8`` ran on the ECO's database after ``make
signoff`` and took 320 s, most of it the three Liberty models, each in a
session of its own corner. It wrote the GDS, LEF, netlist, Liberty and
SPEF at the slow, typical and fast corners and the two SDC files, with
their checksums.

The detailed route was not run again after the clock slew ECO, which
routed only its two nets. The strict antenna deck's three nets were
mended later, by the antenna ECO of section 10.


10 The antenna ECO
==================

The antenna ECO stage (``flow/scripts/antenna_eco.tcl``, after the clock
slew ECO) judges the routed nets by the tighter bounds of the probes in
section 7: each layer's cumulative ratio less 2%, and for the nets of
the SRAM inputs that bound less the pin's own ratio from the SRAM's LEF
(310 pins carry one). It ran at 10 threads on the database of section 5,
beside a CI run::

    Antenna ECO round 1: 1 SRAM inputs and 14 gates over the bounds
    Antenna ECO: u_core/g_lane\[1\].u_lane/u_sram_coherent/u_macro/A_ADDR[6] buffered by antenna_buf_1
    Antenna ECO: u_core/g_lane\[2\].u_lane/_31478_/A, diode antenna_diode_5
    Antenna ECO: u_core/g_lane\[2\].u_lane/_36410_/B2, diode antenna_diode_10
    Antenna ECO round 1: 15 new cells, 8 nets to route again
    Detailed route: 1229 s
    Antenna ECO round 2: 0 SRAM inputs and 0 gates over the bounds
    5_5_antenna 1489 s

The 14 gates lie on six nets, those of the probe. Each diode stands
within 9 um of its gate. The SRAM pin's buffer could not stand beside
the pin, since the SRAM's keep-out leaves no free site there, and the
legalizer put it 143.8 um away, so the pin's net is about 149 um long;
by the router's count it lies under the SRAM's bound of 140.6. The
finishing stage (263 s) and the GDS (201 s) followed. The sign-off
command's timing checks on the new database (``--only timing``, five
jobs) pass but for the ``spi_miso`` pad's pending row: slack 36 of 36
with setup +0.097 ns and hold +0.030 ns, clocks 22 of 22 with 118.62 ps
of clock slew at most.

The strict antenna deck on the new GDS (``make check-antenna
ANTENNA_THREADS=14``) took 3973 s, mostly on one core, and passed::

    PASS  check-antenna  no violation of 31 rules

Section 11 gives ``make signoff`` on this database.

``make picture-routed`` drew the final database after the antenna ECO
(``doc/images/tca_chip_routed.png``, 34 s).


11 make signoff after the antenna ECO
=====================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran at commit
03e98dd, whose flow is that of 25f6173, on the database of section 10.
The stage stamps matched, so the finishing stage and the GDS were not
run again: the five jobs started at once, and the whole took 12,131 s.

The frozen design's command (5,790 s at 10 jobs) ended::

    PASS  slack        36 of 36 items passed, 1143 s
    PASS  clocks       22 of 22 items passed, 1831 s
    OPEN  electrical   13 of 19 items passed, 1129 s
    OPEN  routing      5 of 6 items passed, 2502 s
    OPEN  rtl          5 of 6 items passed, 4669 s
    PASS  lvs          25 of 25 items passed, 5425 s
    PASS  drc          3 of 3 items passed, 5766 s
    SIGNOFF OPEN tca_chip (not signed off): 26 passed; open: rtl, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, placement, structure,
antenna, crossings (11 of 11), grid, equiv (24,056 of 24,056 registers),
bench 8 of 8, coverage (lines 100%, branches 99.7%), macros, parasitics,
corners, gatesim 6 of 6, exceptions, constrained, sdc, power, mutants (28
of 30, 15 of 20), ir and goals. The three open checks are the rows of
earlier runs, unchanged: the ``spi_miso`` pad's 10.25 pF, the 40 bond-pad
ports on TopMetal2 and 2,103 of 24,039 registers of the search units that
the rtl check leaves unproved. The bench's three runs took 40.4 s
(``rtl_simulation_s``), with the own checks and the ECO build beside them.

==========================  ===================  ===================
Figure                      03e98dd              e9c6029
==========================  ===================  ===================
setup slack                 +0.097 ns            +0.098 ns
hold slack                  +0.030 ns            +0.030 ns
clock slew                  118.62 ps            118.62 ps
record port skew, func      0.140 ns             0.140 ns
static IR, VDD and VSS      10.4 and 8.85 mV     10.4 and 8.85 mV
power, tracking run         195.71 mW            195.71 mW
cell area                   2,792,190 um2        2,792,100 um2
wire length                 9.794 m              9.794 m
==========================  ===================  ===================

The own checks took 5,398 s beside it and all passed: scan (6,011 to
6,019 registers a chain, every bit), the four-state simulation on both
netlists, check-rtl (97,883 of 97,883 bits), the core skew (0.554 ns
slow, 0.220 ns fast), the utilization (53.13%), the reserved positions,
and the strict antenna deck::

    PASS  check-antenna  no violation of 31 rules

The power ECO's build ran beside the frozen command at 4 threads: 4,586 s
for the ECO stage (its timing round's detailed route 3,184 s) and 424 s
for its GDS. As on the database before, it added 72 Metal5 and 176
TopMetal1 straps (2 left out for spacing), 2,271 via stacks and 4,778
crossing vias, moved no clock buffer (five neighbours at most) and
buffered 10 wires in its timing round. Its own checks took 5,716 s and
passed: the strict antenna deck on its GDS (no violation of 31 rules),
the core skew (0.554 and 0.220 ns) and the virus run on its final
netlist (16 windows, mean 191.152 mW, spread 1.126 mW, Burch's rule met
from 3 windows). Its command (6,340 s) ended::

    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF OPEN tca_chip-eco (not signed off): 28 passed; open: rtl, routing, electrical; not applicable: rebuilt, levels, record

The virus IR is 10.9 mV on VDD (0.908%) and 9.34 mV on VSS (0.778%),
against the ECO's bar of 1.6%, at 209.77 mW. Setup is +0.113 ns and hold
+0.031 ns. ``runs/signoff.csv`` holds the figures of both commands, and
the IR maps of the README were drawn again from the two IR checks.
Every job ended with status 0.

The flow's own final report of the ECO, with the slow and fast corners
in one session, lists -1.300 ns of setup and -1.532 ns of hold, all in
the record port's group: there ``mp_clk`` takes its latency from both
corners, which is why that group is judged in a session of one corner
(``flow/scripts/open.tcl``); the sign-off command times each corner
alone and meets both.

``make views NUM_CORES=8`` then ran on the ECO's database in 318 s and
wrote the hand-off views (GDS, LEF, netlist, Liberty and SPEF at the
three corners, the two SDC files) with their checksums.
