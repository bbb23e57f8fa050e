.. ===========================================================================
.. route-s9.rst: the core rings 5 um apart, laid out from synthesis
.. ===========================================================================

==========================================================================
Run route-s9: the core rings 5 um apart, laid out from synthesis
==========================================================================

The layouts of release 1.0 and run route-s8 set the VDD and VSS core
rings, each 10 um wide, 4 um apart on TopMetal1 and TopMetal2. The kit's
rule TM2.bR asks for 5 um on TopMetal2 beside a line wider than 5 um over
a parallel run of more than 50 um, and the rings run side by side along
the core's south and north edges (TopMetal2 carries the rings' horizontal
sides). The power ECO's GDS of route-s8 was found to hold the two markers
``tca_chip-eco:drc:rule/TM2.bR`` at (1473.60, 344.88) and (1473.60,
2603.52), the centres of those two runs. Commit eac78f4 sets the rings
5 um apart (``flow/scripts/pdn.tcl``) and adds ``check-topmetal2``. The
change reaches every stage from the power grid on, and the build folder
of route-s8 was gone with the machine, so the layout was built again from
synthesis in an empty build folder, in a clean checkout, at 14 threads
with nothing else running but one CI run (section 3).


1 The rule and the kit's deck
=============================

The kit's deck writes TM2.bR as a separation between TopMetal2 and its
part wider than 5 um, with a projection of more than 50 um, with
KLayout's default shielding. A wide line lies on both layers, so its own
edge, coincident on the second layer, shields the line beside it from the
wide part, and the rule passes two 10 um lines 4 um apart. On the old
floorplan's grid, streamed with the pads and SRAMs, the kit's TopMetal2
table reported no violation, and the same separation with shielding off
(``transparent``) gave the two markers of the ECO's GDS::

    TM2.bR  4.00 um apart at (1473.60, 344.88)
    TM2.bR  4.00 um apart at (1473.60, 2603.52)
    FAIL  check-topmetal2  2 TM2.bR violations

``check-topmetal2`` (``scripts/check_topmetal2.sh`` and
``scripts/check_topmetal2.drc``) runs that separation with the kit's
values from its rule table, outside inductor regions, and counts each
pair once. It runs on the GDS of the frozen design and of the power ECO
in ``make signoff``'s own checks, and in CI on the floorplan's grid
(``make check-topmetal2-floorplan``). ``make check-topmetal2-cases``
(part of ``make ci``) draws six cases and checks the verdicts: two
10 um lines 4 um apart over 2 mm, and a 10 um line 4.9 um beside a 4 um
line over 200 um, fail; the same rings 5 um apart, 4 um apart over a run
of exactly 50 um, a 5 um and a 4 um line 2 um apart, and 10 um lines
4 um apart over an inductor region pass; a missing file fails.


2 The grid before the rebuild
=============================

TopMetal2 holds only the power grid and the pads, so the floorplan's
grid decides the layer but for the via landings that later stages add.
The power ECO's strap and via steps (``eco/power_eco.tcl`` up to its
clock spreading) ran on the floorplan's database before and after the
change, and each grid was streamed with the pads and SRAMs by the stock
merge. Both gave the ECO's counts on route-s8's routed database: 72
Metal5 and 176 TopMetal1 straps (two left out by the spacing test), 2,271
via stacks and 4,778 crossing vias.

=======================  ==================  ==================
Grid                     rings 4 um apart    rings 5 um apart
=======================  ==================  ==================
frozen, TM2.bR           2 markers           none (6,259 poly.)
with the ECO, TM2.bR     2 markers           none (7,271 poly.)
kit TopMetal2 table      passed              passed
kit TopMetal1, TopVia1   not run             passed
and TopVia2 tables
=======================  ==================  ==================

The DEF of the two floorplans holds the same count of TopMetal1,
TopMetal2 and via shapes, so every pad connection of the ring is kept.


3 The flow, first finish
========================

``make gds NUM_CORES=14`` ran from synthesis in an empty build folder, in
a clean checkout of the flow of commit eac78f4, from 08:04 to 09:49 (1 h
45 min). Stage times (s), at 14 threads:

=====================  ======  =====================  ======
Stage                  Time    Stage                  Time
=====================  ======  =====================  ======
1 synthesis            100     5_1_1 global route     620
2_1 to 2_5 floorplan   27      5_1_2 setup repair     431
3_1 global placement   358     5_1_3 shift hold       89
3_2 scan stitch        3       5_2 detailed route     2,070
3_3 resize             525     5_3 timing ECO         1,092
3_4 detailed placement 28      5_4 clock slew ECO     100
4_1 clock tree         126     5_5 antenna ECO        454
4_2 repair             144     6_1 finishing          162
                               6_2 GDS                106
=====================  ======  =====================  ======

Global routing ended with no overflow; the setup repair at global route
took four rounds and left WNS at +0.008 ns. The detailed route went from
61,116 violations at its first pass to none, and its antenna round from
596 to none; its first count differs from route-s8's, so the layout is a
new one and needs every check again. The timing ECO found setup at
-0.125 ns, 18 endpoints under the hold margin and 4 SRAM inputs over
0.54 ns on the routed wires, and after its one round setup at +0.018 ns
(slow) and hold at +0.103 ns (slow) and +0.050 ns (fast). The clock slew
ECO found no clock pin over 0.140 ns and copied the database.


4 make signoff on the first finish
==================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran on that database
from 09:49 to 12:40 (10,230 s). The ECO build beside the frozen command
was stopped by the kernel for want of memory in its finishing stage and
ran again once the frozen command had ended, as ``make signoff`` provides.
Job times (s): the frozen design's own checks 3,137 and its command 4,171;
the ECO's finishing 1,805, its GDS 160, its own checks 2,733 and its
command 3,866.

Both commands ended ``SIGNOFF OPEN`` (26 and 28 checks passed), open on
routing and electrical. Setup +0.018 ns and hold +0.013 ns on the frozen
design, +0.105 ns and +0.013 ns on the ECO; ``check-topmetal2`` passed on
both GDS (6,283 and 7,295 TopMetal2 polygons), and every other own check
passed. The ``rtl`` check passed on both designs (6 of 6 items), where
every layout from route-s3 to route-s8 had left 2,103 or 2,104 registers
unproved.

The electrical check held one miss outside the ``spi_miso`` pad's row: in
both modes at the slow corner, ``u_core/u_loop_engine/_14359_``, a
``sg13g2_a21oi_1``, drove 0.197 pF (0.194 pF of wire) to its one load
``_14360_/C`` 257 um away, with 2.509 ns of slew at its output and
2.511 ns at the load, against the slow view's limit of 2.507 ns (2.512
and 2.514 ns on the ECO). The routed wires of the timing ECO's own
extraction gave the same figures, and on that extraction the next
standard-cell pins came 0.148 ns inside their limits. The timing ECO judged setup, hold and the
SRAM inputs, but no other slew limit.


5 The second finish
===================

Commit 3d3fa3b gives the timing ECO a further miss: a standard-cell pin
less than ``TIMING_ECO_SIGNAL_SLEW_MARGIN`` (0.1 ns) inside its library's
slew limit at any corner, whose net's driver gets the same buffer as a
slow wire (``slow_signal_pins`` and ``signal_slew_stages`` in
``flow/scripts/timing_mend.tcl``). Pad pins, which drive the board load,
and SRAM inputs, which have their own bound, are left out. The stages
from the timing ECO on ran again on the first finish's detailed route
(``make gds NUM_CORES=14``, 16:03 to 16:48, 2,690 s):

=====================  ======
Stage                  Time
=====================  ======
5_3 timing ECO         1,496
5_4 clock slew ECO     141
5_5 antenna ECO        708
6_1 finishing          191
6_2 GDS                147
=====================  ======

On the routed wires the ECO found what the first finish had found, and
two standard-cell pins less than 0.1 ns inside their limit, both on the
loop engine's net: it put one ``sg13g2_buf_4`` beside
``u_core/u_loop_engine/_14359_`` among its 33 wire buffers and 20 delay
cells (53 new cells, 101 nets routed again), and after its one round
found setup at +0.017 ns (slow), hold at +0.103 ns (slow) and +0.050 ns
(fast), no SRAM input over 0.54 ns and no standard-cell pin less than
0.1 ns inside its limit. The clock slew ECO found no clock pin over
0.140 ns. The antenna ECO put diodes at the same 14 gates as on the
first finish, and its second round found none over the bounds. The
timing ECO took 404 s longer than on the first finish and the antenna
ECO 254 s longer; the cause was not traced. Each slew report takes
about 20 s on this database (a trial session on the first finish's
timing ECO database, with both corners, read it four times and checked
for a miss in 2 min 44 s, the database and parasitics included).


6 make signoff on the second finish
===================================

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` ran on the second
finish at commit 3d3fa3b, from 16:48 to 20:14 (12,307 s). The ECO build
beside the frozen command was again stopped for want of memory and ran
after it (finishing 2,354 s, GDS 260 s). Job times (s): the ECO's own
checks 3,943 and its command 5,198; the frozen command ended at 17:58.

The frozen design's command ended ``SIGNOFF OPEN`` (26 checks passed;
open: routing, electrical). The electrical check passed 13 of 19 items:
no slew item fails, and the six that fail are the ``spi_miso`` pad's
capacitance, 10.25 pF against 10 pF, in both modes at every corner, under
its pending row. Other figures of the frozen design:

=============================  =========================================
Item                           Figure
=============================  =========================================
setup, func, slow              +0.017 ns (slack 36 of 36)
hold                           +0.013 ns (shift, fast), +0.045 ns (func)
recovery, removal              +1.317 ns, +0.186 ns
clock slew, typical            103.66 ps, 0 of 24,058 clock pins over
record port skew               0.196 ns at most
core skew (check-skew)         0.480 ns slow, 0.252 ns fast
static IR, tracking run        VDD 10.3 mV (0.856%), VSS 8.73 mV (0.728%)
power, tracking run            194.45 mW (clock 51.65 mW, pads 21.91 mW)
rtl                            6 of 6: 24,906 next states, 24,595 clocks
                               and resets, 1,244 macro inputs proved
equiv                          24,056 of 24,056 registers
drc, lvs, antenna              passed; lvs 25 of 25
routing                        0 rule violations, 0 shorts, 0 opens;
                               top_layer open on its row (40 pad ports)
bench                          8 of 8; 17.3 s of RTL simulation
check-topmetal2                no violation among 6,283 polygons
check-antenna                  no violation of 31 rules
check-utilization              53.13% of the core
=============================  =========================================

The power ECO's command ended ``SIGNOFF OPEN`` (28 checks passed; open:
routing and electrical, the same six ``spi_miso`` items). Setup +0.134
ns, hold +0.013 ns, slack 36 of 36, frozen 7 of 7, clocks 22 of 22
(104.49 ps), rtl 6 of 6, drc, lvs 25 of 25, goals 5 of 5 and faults
passed; virus IR VDD 10.8 mV (0.900%) and VSS 9.23 mV (0.769%) against
the bar of 1.6%, 208.28 mW. Its own checks passed: ``check-topmetal2``
(no violation among 7,295 TopMetal2 polygons), ``check-antenna``,
``check-skew`` (0.475 ns slow, 0.251 ns fast) and ``check-virus`` (16
windows of 648 cycles, mean 190.01 mW, spread 1.14 mW, Burch's rule met
with N >= 0.07). The ``rtl`` check passed on both designs, so its two
pending rows are gone.

Excerpt of the ``make signoff`` output::

    PASS  check-topmetal2  no TM2.bR violation among 6283 TopMetal2 polygons
    PASS  check-antenna  no violation of 31 rules
    OPEN  electrical   13 of 19 items passed, 517 s
    PASS  slack        36 of 36 items passed, 525 s
    PASS  rtl          6 of 6 items passed, 2488 s
    SIGNOFF OPEN tca_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  check-virus    16 windows meet Burch's rule (N >= 0.07), mean 190.007 mW
    PASS  check-topmetal2  no TM2.bR violation among 7295 TopMetal2 polygons
    SIGNOFF OPEN tca_chip-eco (not signed off): 28 passed; open: routing, electrical; not applicable: lock, rebuilt, levels, record

By the measured parts, ``make signoff`` from an empty build folder comes
to about 5 h 23 min here: 4,386 s of flow to the detailed route, 2,690 s
from the timing ECO on and 12,307 s of ``make signoff``. The ECO build
that does not finish beside the frozen command adds its whole length.
