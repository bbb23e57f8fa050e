.. ===========================================================================
.. route-s3.rst: second pass from synthesis, with the closure fixes of route-s2
.. ===========================================================================

=======================================================================
Run route-s3: second pass from synthesis with the fixes of run route-s2
=======================================================================

The whole flow ran again from synthesis on one machine, alone but for a
continuous-integration run at the lowest priority, with the fixes that run
route-s2 called for: the flow's wire parasitics fitted on route-s2's
extraction (``flow/scripts/set_rc.tcl``), the reset synchronizers kept
apart in synthesis, delay cells on the hold misses that repair leaves at
global route, shift mode's scan-path hold mended in a session of its own,
the record port balanced on the global routes, the detailed route saved
before extraction, and the denser metal fill. The stages up to the global
route used the scripts of commit 4f1e68e, the global route's repair session
those of commit a1104b7 (after two failed attempts, section 2), and the
stages after it the scripts of a1104b7.

1 Synthesis to the tree
=======================

Synthesis (347 s) kept all 16 reset synchronizers as modules of their own
(``tca_reset_sync$tca_chip.u_core.u_rst_spi`` and so on); in route-s2 seven
of the chip reset's stages had merged into one register.

With the fitted wire capacitance the placement read worse than before, and
repair brought it back:

================================  ==========  ==========
Step (setup, slow corner)         route-s2    route-s3
================================  ==========  ==========
global placement, before repair   -3.73       -4.49
after placement repair            -0.07       -0.14
after the tree, before repair     n/a         -0.264
after the post-tree repair        +0.102      +0.078
================================  ==========  ==========

The tree holds 5,493 cells: 4 trunk buffers, 1,709 in the 232 gated
subtrees, 2,975 from the tree builder, 2 fanout splits, 799 balance
buffers (0.096 ns each at the slow corner) and 4 on the record port
branch. On placement wires at the slow corner clk reached its 23,723
registers from 3.458 to 4.347 ns (1% 3.600, median 3.719, 99% 3.882 ns;
the latest is the ``mp_clk`` divider). The post-tree hold repair inserted
1,364 buffers.

2 Global route
==============

The route had no overflow (13.15 m; Metal2 49.9%, Metal3 43.9%, Metal4
26.1%, Metal5 14.4% of their capacity).

=================================================  ==========  ==========
Step                                               Setup slow  Hold fast
=================================================  ==========  ==========
global route, before repair                        -3.974      -2.302 (a)
after design, setup and hold repair, before the    -0.038      n/a
incremental route
after the incremental route (stage 5_1_1)          -3.910      -0.055
design repair on the final routes (stage 5_1_2)    -0.237      n/a
after the setup round of its own                   +0.100      n/a
after the record port balance and the hold fix     +0.095      +0.050
=================================================  ==========  ==========

(a) At the record port outputs, which the two-corner session times with
both corners' ``mp_clk`` latency; the port is excluded from repair there
and judged at sign-off.

The worst path before repair ran through lane 1's configuration read to
``read_data[2]``. Setup repair brought it to -0.038 ns, but the
incremental route that followed the hold repair took a 265 um net from an
``sg13g2_o21ai_1`` in lane 1 to a repair buffer over 1.6 mm of guides, east
and back through the logic beside the formatter's north SRAM::

     1  0.346 pF  5.146  3.704  11.970 ^ u_core/g_lane[1].u_lane/_23985_/Y (sg13g2_o21ai_1)

A count over the database found 30 nets whose guides ran more than three
times their bounding box and 200 um beyond it, all but a few in lanes 0
and 1. The repair session's setup rounds stopped at -1.840 ns: they resize
and buffer, but each new net is estimated from placement, not from the
detour. The session now runs ``repair_design`` on the final routes first;
it found 55 slew misses, and the setup round then met +0.100 ns.

Two attempts of that session failed before it ran through, and are kept
here: the first on a wrong argument to ``all_registers`` in the record port
balance (``-rise_clock`` takes the clock), the second in the incremental
router (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``), because the
balance made its buffers in the database directly; it now uses
``insert_buffer`` after a legalization.

The record port balance found both halves 0.30 ns ahead of the mean of the
rising-edge clk registers (3.566 and 3.561 ns against 3.869 ns) and put 3
balance buffers ahead of each; afterwards they read 3.920 and 3.921 ns.
The hold fix put in 59 delay cells in its first round and none after.
Shift mode, timed alone at the fast corner, read -0.327 ns on two scan
inputs that the chains reach straight from ``scan_in`` (an SPI register
and a sample FIFO entry); three rounds of one ``sg13g2_dlygate4sd1_1`` each
left one at -0.083 ns (``u_spi.req_wdata[26]/SCD``): that cell adds about
0.1 ns at the fast corner, so the shift session needs a longer one.

clk arrivals on the global routes (slow corner): 3.532 to 4.541 ns (1%
3.620, median 3.845, 99% 4.434 ns). The tree balanced on placement wires
to 0.42 ns; on the routes the latest registers are lane 1's, beside the
detours above.

3 Detailed route
================

Fourteen threads, alone on the machine but for the CI run at the lowest
priority.

========================  ==========  ===========  ==========
Pass                      Violations  Time         Memory
========================  ==========  ===========  ==========
pin access                            5 min 43 s   1.6 GB
0                         61,469      15 min 0 s   8.2 GB
1                         18,715      14 min 4 s   8.4 GB
2                         17,177      11 min 39 s  8.3 GB
3                         577         5 min 14 s   8.3 GB
4                         8           24 s         8.3 GB
5 (guide tiles)           0           0 s          8.3 GB
========================  ==========  ===========  ==========

The first route took 46 min 28 s. 26 nets then broke the antenna rule, 31
diodes went in, and the second route (pin access 5 min 38 s again, then
636, 75, 33 and 0 violations) took 6 min 7 s. The stage, extraction of the
three corners included, took 4,418 s against 7,408 s at ten threads in
route-s2. 9.88 m of wire (Metal2 2.42 m, Metal3 3.58 m, Metal4 2.39 m,
Metal5 1.50 m) and 1,233,151 vias; no antenna violation after the second
route. The database is now saved before the extraction.

4 Final stage and GDS
=====================

The final stage named no net apart from an instance (0 renamed) and read
its SPEF back with no partly annotated driver (380 drivers unannotated,
which are the nets without wire). Its own timing (both corners in one
session, the flow's extraction) read -0.428 ns of setup at the slow corner
(TNS -4.9 ns) and -0.065 ns of hold at the slow corner; the fast corner's
-1.927 ns of hold is the record port, whose ``mp_clk`` latency the
two-corner session mixes. clk reached its registers from 3.160 to 4.242 ns
at the slow corner (1% 3.293, median 3.549, 99% 4.059 ns).

The GDS stage took 217 s: the merge and seal ring, then the eight fill
stripes in parallel (39 s to 135 s each) and their merge (19 s).

5 Sign-off
==========

The sign-off command ran in two parts, each with its own output folder, on
the working tree of commit d469288 (whose constraints differ from those of
the flow run only in 0.3 pF of board load on ``spi_miso``, section 7):
every check but drc and lvs at nine jobs (50 min 38 s), and drc and lvs at
four jobs beside it.

5.1 Checks
----------

``SIGNOFF FAIL tca_chip (not signed off): 21 passed; failed: rtl,
crossings; open: routing, slack, clocks, electrical; not applicable:
faults; not run: frozen, drc, lvs, rebuilt, levels, record`` (the first
part).

=============  ==========  ====================================================
Check          Result      Figure or first failing item
=============  ==========  ====================================================
lock           PASS        2 of 2
design         PASS        14 of 14
size           PASS        2 of 2 (120,260 logic cells, 154,540 placed)
placement      PASS        3 of 3
structure      PASS        7 of 7
antenna        PASS        1 of 1
equiv          PASS        6 of 6, with scan_en = 0
crossings      FAIL        11 of 12: every crossing passes; the pending row
                           of route-s2's merged synchronizers now matches
                           nothing ("remove the row")
bench          PASS        8 of 8
coverage       PASS        6 of 6
grid           PASS        11 of 11
parasitics     PASS        3 of 3
electrical     open        ``spi_miso`` pad 10.25 pF against 10 pF; 2 SRAM
                           inputs at 0.640 and 0.609 ns against 0.595 ns
corners        PASS        12 of 12
slack          open        setup and hold, section 5.2; recovery and removal
                           pass (worst recovery +0.810 ns)
macros         PASS        11 of 11
gatesim        PASS        6 of 6, synthesized and final netlists
exceptions     PASS        3 of 3
constrained    PASS        19 of 19
clocks         open        port skew passes (0.234 ns); 6 clock pins over
                           150 ps of slew at the typical corner, worst 234.7
                           ps
sdc            PASS        24 of 24
routing        open        only top_layer: the 40 ports on the bond pads;
                           no Min_Area or spacing marker
mutants        PASS        2 of 2
power          PASS        5 of 5: 194.22 mW at the typical corner
ir             PASS        2 of 2: VDD 10.26 mV (0.855%), VSS 8.71 mV
                           (0.726%)
rtl            FAIL        5 of 6: 2,104 of 24,053 registers not proved,
                           section 5.4
goals          PASS        4 of 4
faults         N/A         no fault is listed
=============  ==========  ====================================================

5.2 Timing
----------

======================  ==========  ==============  ==========  ==========
Mode, corner            Setup (ns)  Endpoints       Hold (ns)   Endpoints
======================  ==========  ==============  ==========  ==========
func, slow              -0.423      8 (TNS -1.264)  -0.065      2
func, typical           +1.970      0               -0.034      4
func, fast              +2.582      0               -0.048      12
shift, slow             +6.007      0               -0.841      181
shift, typical          +9.312      0               -0.552      185
shift, fast             +11.014     0               -0.380      200
======================  ==========  ==============  ==========  ==========

Against route-s2: setup -3.816 ns on 596 endpoints, func hold -0.204 ns on
519, shift hold -2.122 ns and recovery -0.150 ns. The worst setup path is
again a lane configuration read, ``lane_cfg_addr[5]`` to lane 2's
``read_data[8]``. The global routes read +0.095 ns as the design's worst
setup slack, so about 0.5 ns separates them from the extraction on the
worst paths. The func hold misses are SRAM data and BIST inputs. The
shift misses are D inputs that ``smp_b_i[1]`` and the other sample inputs,
and ``spi_mosi``, reach with the tester's 0 ns of hold: the constraints
keep those ports' hold checks (the early run's constrained check refused to
cut them), and the shift session of commit 37c3488 delays them (196 and 87
cells in two rounds, +0.050 ns on this run's global routes, as a trial).

5.3 Clocks and power
--------------------

clk's latency at the slow corner is 3.388 ns (the command's figure), its
skew 1.082 ns over every register. The record port registers now lie within
0.234 ns of the mean (route-s2: 0.624 ns). Power on the tracking run at the
typical corner: 194.22 mW, of which 51.91 mW in the clock network (26.7%),
98.71 mW sequential, 21.52 mW combinational, 21.95 mW in the pads and
0.14 mW in the SRAMs (an estimate: their Liberty is typical only).

The IR map ``doc/images/tca_chip_ir_tracking.png`` is redrawn from this
run (``scripts/ir_map.py``): VDD worst 10.26 mV at (1557.4, 729.5) um, VSS
8.71 mV at (1559.5, 2328.2) um, 0 to 10.26 mV from blue to red.

5.4 The RTL match
-----------------

``rtl`` proved 21,949 of 24,053 registers; 108 differ, 11 are undecided,
1,996 unmatched and 95 without a partner (``points.txt``): the lanes'
search units (``clear_address``, ``job_index``, ``job_phase``,
``clear_pending``), the lanes' ``rc_sum_sign`` and ``c_sum``, and the loop
engine's ``pll_error_reg``, CORDIC ``z_reg`` and divider ``partial_reg``.
Registers such as ``rc_sum_sign[0]`` are named alike on both sides and
still have no partner. The check passed on route-s2's netlist (points.txt
empty). ``equiv`` proves this final netlist equal to its synthesized one,
and the bench passes on both (gatesim), so the difference lies between the
RTL and this synthesis, whose one change is the reset synchronizers kept as
modules. The check's own reading of the RTL (``read_slang-optimised/read.ys``
in its folder) flattens it and runs Yosys's coarse synthesis and ``opt
-full``, which merge equal registers such as those synchronizers; whether
that is what leaves these points unproved has not been tested. The cause is
not found yet.

After the run, the two synthesized netlists were compared module by
module. Only ``tca_core`` (the kept synchronizers, and ``mp_clk`` no longer
merged with the timebase's cadence register) and the three search units
differ; the search units hold the same 911 registers, mapped differently.
Yosys proofs with the registers paired by name, from free states, found
each lane's search unit (2,790 of 2,790 points) and ``tca_core`` (4,750 of
4,750) equal to route-s2's netlist, which passed the check, so the points
that the check leaves are not functional differences. The check's ABC run
on this netlist used a conflict limit of 100, where the run on route-s2's
used 3,000. The item is listed as a fault of the command, with the
project's own ``check-rtl`` (the synthesized netlist proved against the
RTL, 97,815 of 97,815 bits; it fails on a netlist with one search-unit
gate changed) and ``equiv`` standing in.

6 Stage times
=============

====================  ==========  =========  ====================================
Stage                 Time (s)    Threads    Note
====================  ==========  =========  ====================================
1_synth               347         14
2_1 to 2_5            67          14         floorplan, pads, macros, scan, grid
3_1_place_gp          809         14         run again after a stop 4.5 min in
3_2_scan_stitch       8           14
3_3_resize            781         14
3_4_detail_place      63          14
4_1_cts               298         14
4_2_repair            333         14
5_1_1_grt             1,835       14         route 7.5 min, hold repair 362 s,
                                             setup rounds 635 s
5_1_2_repair          1,003       14         the third attempt (section 2)
5_1_3_shift_hold      177         14
5_2_drt               4,418       14         with the antenna round and the
                                             extraction of three corners
6_1_final             365         14
6_2_gds               217         8 stripes
sign-off, part 1      3,038       9 jobs     all checks but drc and lvs
====================  ==========  =========  ====================================

From synthesis to the GDS the successful stages took 10,721 s (2 h 59
min), against about 3 h 15 min in route-s2; detailed routing is still the
longest stage (74 min), then the global route's two sessions (47 min).
The two failed attempts of the repair session and the stop in global
placement cost about 20 min more. drc, lvs and the own checks are given
in section 5.5.

7 Differences from a clean build
================================

The flow ran from a build folder of its own with the committed scripts of
each stage, restarted twice (at global placement and at the global route)
when the repair session's scripts changed; stages already done kept their
results only where their inputs were unchanged. The sign-off ran on the
constraints of commit d469288, which undid two statements that the flow
still held: a 9.7 pF board load on ``spi_miso`` (10 pF at sign-off, as the
locked limits ask for every output), and, in shift mode only, the sample
inputs' hold at 2 ns and ``spi_mosi`` timed from the falling edge (0 ns
from the rising edge at sign-off, as the limits ask). The shift session at
global route therefore did not see the 196 D inputs that sign-off then
found (section 5.2).

5.5 drc, lvs and the own checks
-------------------------------

The second part (drc and lvs at four jobs) ran beside the first. The
density deck took 59 min 39 s and passed: Activ 38.13%, GatPoly 16.54%,
Metal1 38.84%, Metal2 39.83%, Metal3 49.53%, Metal4 54.56%, Metal5 53.37%,
TopMetal1 47.10%, TopMetal2 41.75% of the die, and no 800 um window out of
its bounds (route-s2: Metal2 24.2%, 81 windows under 25%). Six further
deck parts (extra1 to extra5, wells) were clean; extra0, front, back and
lvs had not finished 2 h 24 min in (lvs was still extracting) and were
stopped then, with the strict antenna deck of ``check-antenna``, to give a
last CI run the machine before the session ended.

A third part ran drc and lvs again on the same GDS (``signoff run
signoff/tca_chip.toml -j 10 --only drc,lvs``, own output folder), beside a
second pass of the flow, a timing ECO trial and two investigations, so its
times are long. lvs passed every item (25 of 26, the last being the stale
pending row of this run's first part, since removed) in 5,844 s, of which
Magic's extraction of the flat top took about 76 min. Of the drc deck,
front, wells, density and extra1 to extra5 reported no marker; back
reported only the 942 Pad.fR markers of the kit's bond pads against their
I/O cells, which the check notes and does not count. extra0, at one
thread, took 15,270 s and found 17 ``pSD.k`` markers (min. pSD area 0.25
um2), each 0.62 by 0.36 um at x = 2126.8 um: a pair of ``sg13g2_fill_1``
stacked across a row edge in the one-site gap between a strap keep-out and
the end of a row beside lane 1's SRAMs, with no cell on either side. The
fill step now takes such cells out again (commit a897664; 99 on this
database). The part's verdict was ``OPEN drc 3 of 4 items passed`` (the
open item being this run's pending row).

The own checks (``make signoff-checks``) on the final database:

======================  =======  ==============================================
Check                   Result   Figure
======================  =======  ==============================================
check-scan              PASS     4 chains of 6,007 to 6,016 registers, every bit
check-xprop, synthesis  PASS     no output unknown from 50 ns to 20 us
check-xprop, final      PASS     no output unknown from 50 ns to 20 us
check-skew              FAIL     1.114 ns slow (3.009 ns at a lane 2 register to
                                 4.123 ns at the formatter's north SRAM clock
                                 pin), 0.447 ns fast (passes)
check-utilization       PASS     53.09%
check-reserved          PASS     no signal shape in 13,743 reserved positions or
                                 above Metal5 (4,893,881 shapes)
check-antenna           stopped  the strict deck had not ended after about
                                 75 min and was stopped
======================  =======  ==============================================

8 Findings for the next pass
============================

* Core skew. On the global routes the groups of the clk tree (the tree
  below each clock gate, the register tree, each SRAM clock pin) spread
  0.05 ns or less inside, but their medians spread from 3.612 to 4.502 ns
  at the slow corner: the late ones are groups in lanes 0 and 1 that the
  tree stage had given three to six balance buffers on placement
  estimates, and the formatter's north SRAM clock pin with ten.
  ``flow/scripts/tree_balance.tcl`` (not in the flow) takes balance buffers
  out of late groups and puts them ahead of early ones on the global
  routes. A trial on this run's global-route database took 306 out and put
  51 in (0.115 ns each): group medians 3.611 to 4.182 ns, setup +0.013 ns
  and hold +0.094 ns at the slow corner, but the registers still spread
  3.532 to 4.494 ns, since single registers lie far from their group's
  median. It needs the leaves as well before it goes into the flow.
  It was replaced after this run by ``leaf_balance.tcl`` (commit 038efac),
  which balances node by node down to the leaves: on a copy of this run's
  global-route database the sinks spread 0.342 ns at the slow corner
  (0.961 ns before) and 0.220 ns at the fast one.
* Detours. The incremental routes after repair detour new nets through
  crowded lane logic (30 nets over three times their bounding box).
  Design repair on the final routes mends their slew; the detours
  themselves stay in the guides that detailed routing follows.
* Setup on extraction reads about 0.5 ns worse than on the global routes
  on the lane configuration reads; the timing ECO stage on the routed wires
  is the place to close the last 8 endpoints and the func hold misses.
* The RTL match (section 5.4).
* The record port balance assumes 0.096 ns a buffer (the tree stage's step
  on placement estimates); on the global routes three buffers moved each
  half by 0.354 ns, about 0.118 ns each. The result stayed within the
  tolerance (3.920 ns against 3.869 ns), but the step is better measured
  on the routes.
* After this run, the tree stage and the tree balance share their grouping
  of clk's sinks (``flow/scripts/clock_groups.tcl``), and the two global
  route sessions share their incremental re-route (``hold_fix.tcl``); the
  grouping read as before on this run's global routes, and the tree stage
  has not yet run with it.
