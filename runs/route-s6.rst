.. ===========================================================================
.. route-s6.rst: make signoff from an empty build folder
.. ===========================================================================

=================================================================
Run route-s6: ``make signoff`` from an empty build folder
=================================================================

``make signoff`` ran as one command in a fresh clone of commit 0853d82,
with ``build`` linked to an empty folder, so every stage ran from the RTL
to the sign-off verdict. ``NUM_CORES`` was 14, the sign-off command ran
at 10 jobs and the strict antenna deck at 4 threads. The flow since run
route-s5 adds the split of clock nets by their slew at a clock pin
(8e9541b), the timing ECO's output-slew criterion (62777e3) and its ten
paths to each endpoint (9ba802f), and the antenna deck's limit of 2 h
(744e862).

The machine was not free. Beside the run, at four threads each: the
timing ECO trial and the power ECO trial of run eco-t3 (from the global
placement to the detailed route), the ECO's sign-off checks (four jobs,
from the sign-off command on), and the timing ECO of commit 3100d13 on
this run's own routes (section 6, from the sign-off command on). The
stage times are therefore longer than on a free machine.

1 Stage times
=============

Wall time of each stage (``stage_times.txt``), at 14 threads unless
noted; the run started at 06:17:16 and the GDS was written at 10:14:43.

====================  =========  ==========================================
Stage                 seconds    note
====================  =========  ==========================================
1 synthesis           283        the build of route-s2 to route-s5 had kept it
2 floorplan to grid   56         floorplan, pads, macros, scan, grid
3_1 global place      757
3_2 scan stitch       6
3_3 resize            672
3_4 detail place      59
4_1 tree              306
4_2 tree repair       363
5_1_1 global route    1,731      route-s5: 1,523
5_1_2 repair          1,327      route-s5: 1,151; clock balance and repair
5_1_3 shift hold      174
5_2 detailed route    5,438      route-s5: 5,086; section 5
5_3 timing ECO        2,506      route-s5: 2,567
6_1 finishing         351
6_2 GDS               210        fill in 8 stripes, seal ring
to GDS                14,247     3 h 57 min
7 sign-off command    6,479      10 jobs; lvs 6,446 s, drc 5,170 s, rtl 3,977 s
own checks            7,601      beside the command; check-antenna last
whole run             21,850     6 h 04 min, 06:17:16 to 12:21:26
====================  =========  ==========================================


2 The flow's own timing
=======================

Global route: no overflow. The repair session balanced the tree on the
final global routes::

    Leaf balance: 28 repeaters on clock nets with over 0.15 ns of wire or over 0.15 ns of slew at a clock pin (10 nets by their slew alone)
    Leaf balance: 165 buffers put in ahead of 111 nodes, 48 taken out, 1040 sinks late
    Leaf balance: 81 buffers put in ahead of 77 nodes, 107 taken out, 954 sinks late

and ended at setup +0.032 ns (slow) and hold +0.037 ns (fast) on the
global routes. Detailed route, first pass: pin access 7 min 22 s, then
63,661, 20,455, 18,163, 571, 20 and 0 violations (iterations of 18.6,
15.3, 14.7, 7.8 and 0.5 min); 35 nets broke the antenna rule, and their
round (pin access again, 7 min 49 s) went from 920 to 0 violations. On the
extracted routes the timing ECO found 78 hold endpoints under its 0.05 ns
margin and setup at -0.262 ns, added 45 wire buffers and 80 delay cells,
routed 243 nets again (1,131 to 0, then one antenna round of 2 nets) and
ended at setup +0.043 ns and hold +0.041 ns (fast) on its own extraction.

3 Verdict
=========

The sign-off command, on the GDS and final database of this run::

    SIGNOFF FAIL tca_chip (not signed off): 24 passed; failed: slack, clocks; open: rtl, routing, electrical, record; not applicable: frozen, rebuilt, levels, faults

slack and clocks failed only on their pending rows, which nothing fails
under any more: both rows are removed. Every other check passed but the
four open ones, each on its pending row.

==================  =====================================================
Check               Result
==================  =====================================================
slack               36 of 36 timing items met: setup +0.043 ns (slow,
                    func), hold +0.037 ns, both modes at every corner
clocks              22 of 22 met: clock slew at most 101.86 ps at the
                    typical corner (route-s5: 2 pins at 156.29 ps), every
                    port skew within its limit
electrical          open: ``spi_miso``'s 10.25 pF (locked load) and lane
                    2's coherent SRAM ``A_DIN[2]`` at 0.6144 ns against
                    0.5952 ns (slow, both modes); section 6
rtl                 open (tool row): the same 2,104 of 24,053 registers
routing             open (tool row): the 40 ports on the bond pads
record              open: no runs/signoff.csv row yet
drc                 PASS: 591 KLayout rules and density (5,170 s)
lvs                 PASS: 25 of 25, 315,145 instances, 153,707 nets, 44
                    ports (6,446 s)
ir                  PASS: VDD 10.29 mV (0.858%), VSS 8.72 mV (0.727%)
power               PASS: 194.64 mW on the tracking run (typical corner)
bench, gatesim,     PASS (bench length 33.2 s for all runs)
mutants, coverage
==================  =====================================================

The own checks beside the command::

    PASS  check-scan     4 chains, every length and every bit as traced
    PASS  check-xprop    no output unknown from 50 ns to 20.0 us (synthesized and final netlists)
    PASS  check-rtl      97815 compared bits proved equal
    PASS  check-skew     slow: clk arrival spread 0.532 ns, limit 0.600 ns
    PASS  check-skew     fast: clk arrival spread 0.228 ns, limit 0.600 ns
    PASS  check-utilization  53.09 % of the core, limit 55 %
    PASS  check-reserved  no signal shape inside 13743 reserved positions or above Metal5 (153323 nets, 4912390 shapes)
    PASS  check-antenna  no violation of 31 rules


4 Findings
==========

* The split of clock nets by their slew at a clock pin (8e9541b) put
  28 repeaters on the clock nets, 10 of them by slew alone, and took the
  worst clock pin from 156.29 ps to 101.86 ps. The two configuration
  registers of route-s5 are no longer the worst.
* The core skew rose from 0.439 ns (route-s5) to 0.532 ns at the slow
  corner, within the 0.6 ns limit.
* The timing ECO's output-slew criterion held: setup +0.043 ns at
  sign-off, against -0.023 ns in route-s5.
* The SRAM input slew of route-s5 came back on the same pin (0.6144 ns):
  the timing ECO of this flow reads failing paths only.
* The rtl check, tried again with the command's version 1.6d, left the
  same 2,104 registers unproved; the routing check still counts the bond
  pads' ports. Both stay tool rows.


5 What makes the run long
=========================

The whole run took 6 h 04 min (21,850 s) on a machine that also ran four-thread
trials (see the introduction), against the aim of five hours. To the GDS: 3 h 57 min.
The longest parts:

* The sign-off command, 1 h 48 min, is its lvs (6,446 s) and drc
  (5,170 s), each one process: the drc and lvs decks' time follows the
  core's area. It is not the project's to shorten, beyond the core's size.
* Detailed routing, 5,438 s: pin access over the die took 7 min 22 s and
  again 7 min 49 s for the antenna round of 35 nets; iterations 1 and 2
  took 15.3 and 14.7 min and went only from 20,455 to 18,163 violations
  before iteration 3 cleared them to 571. The global-route layer
  adjustments (0.55 on Metal2, 0.40 on Metal3, 0.10 above) are below
  those that 'signoff help closing' found to halve the detailed route on
  this kit (0.65, 0.5, 0.15); that is the next thing to try, judged at
  global route for overflow and timing first.
* The timing ECO, 2,506 s: its own detailed route runs the router's
  passes over the whole die again for 243 nets (931 s, then an antenna
  round).
* The global route and its repair, 3,058 s together.
* The strict antenna deck, beside the command: it started at 10:37:58, after the other own checks
  (20 min), and passed at about 12:21 (about 6,200 s): the own checks took
  7,601 s, 1,122 s longer than the command, so the deck set the run's
  end. It now starts first, beside the other own checks (commit after
  this record).


6 The SRAM input repair on this run's routes
============================================

The timing ECO of commit 3100d13 ran once more on this run's detailed
routes (``5_2_drt.odb`` and its parasitics, linked into a build folder of
its own in a checkout of that commit), from the sign-off command on, at
four threads on the loaded machine (6,361 s)::

    Routed: 78 endpoints below 0.050 ns of hold, setup WNS -0.262 ns, 4 macro inputs over 0.540 ns of slew
    Macro input slew: u_core/g_lane[2].u_lane/u_sram_coherent/u_macro/A_DIN[2] 0.614 ns, buffered at {u_core/g_lane[2].u_lane/u_search/_09226_/Y}
    Timing ECO: 129 new or resized cells, 49 wire buffers, 80 delay cells
    Timing after the ECO
      slow        0.043          0.000      0.089          0.000
      fast        2.577          0.000      0.041          0.000
    After the ECO: 1 macro inputs over 0.540 ns of slew
      u_core/g_lane[1].u_lane/u_sram_energy/u_macro/A_BIST_EN 0.553 ns

Every SRAM data input is now under 0.54 ns on the stage's own extraction;
the one input left over it is a BIST enable, whose limit is 1 ns. After
the finishing stage (577 s), the sign-off command's slack, clocks and
electrical checks on this database (``--only slack,clocks,electrical -j
3``, in the checkout of commit 3d41e05, whose pending list still held the
rows of slack and clocks)::

    OPEN  electrical   13 of 19 items passed, 987 s
    FAIL  slack        36 of 37 items passed, 989 s
    FAIL  clocks       22 of 23 items passed, 1602 s
    figures: period_ns=8.145 setup_slack_ns=0.043219 hold_slack_ns=0.037139

electrical now fails only on ``spi_miso``'s locked load (six items, 10.25
pF); the SRAM input slew is gone. slack and clocks failed only on their
stale pending rows, which commit 023a75d removed: every timing and clock
item was met. This database has not been through drc, lvs and the rest;
a ``make signoff`` of the current flow is the next run.

