.. ===========================================================================
.. place-i1.rst: restructured lane and engine, setup repair at placement
.. ===========================================================================

=============================================================
Run place-i1: restructured RTL and setup repair at placement
=============================================================

The flow ran from synthesis through a global route (flow variant ``base``, 8
threads) on the RTL and flow of commit 991bea2: the lane
ring restructured (stage C controls computed in stage B, registered one-hot
selects, no carry over 16 bits in one stage), the loop engine and search
engine restructured for timing, the configuration bus and record requests
registered on their way to the lanes, timing-driven global placement, and
``repair_timing`` enabled at placement. A trial placement before it, with an
earlier draft of the new lane and the old engine and no setup repair, had
left long wires on single-drive cells (0.2 pF on an ``inv_1``, 1.7 ns) and a
WNS of -3.67 ns (TNS -290 ns). A trial ``repair_timing`` on that database took
it to -0.08 ns in 212 s, so setup repair is now on at placement::

    [INFO RSZ-0094] Found 1542 endpoints with setup violations.
    final | 0 | 78 | 13 | 0 | 7 | +0.0% | -0.048 | -0.3 | -0.3 | 12 | mp_data[7]

Setup at the slow corner, with placement parasitics, 5% derates and 250 ps
uncertainty, after each stage:

==========================  ===========  ============
Stage                       WNS (ns)     TNS (ns)
==========================  ===========  ============
global placement            -4.17        -1,475.3
scan stitch                 -4.20        -1,561.7
repair and setup repair     -0.05        -0.31
detailed placement          -0.094       -1.08
place-t1, for comparison    -2.74        -1,131.8
==========================  ===========  ============

Stage times were 395 s for synthesis, 1,360 s for global placement, 622 s
for repair and 57 s for detailed placement. The placed chip holds 24,014
registers and latches, 96,653 other logic cells, 19,470 buffers and 8
macros, at 63.1% of a core of 2221.44 x 2222.64 um (die 2948.40 um). The
synthesized netlist has 119,600 cells without buffers and ties, against
128,480 before.

The remaining endpoints below zero are listed below.

=======  =====  ==============================================  ==============================================
Slack    Depth  Start                                           End
=======  =====  ==============================================  ==============================================
-0.094   13     core reset synchronizer                         lane dump holding registers (recovery)
-0.063   3      formatter ``mp_data`` (falling edge)            ``mp_data`` pads
-0.057   15     core reset synchronizer                         lane ring registers (recovery)
-0.045   24     lane ``rb_chips``                               lane ``rc_sum_carry``
=======  =====  ==============================================  ==============================================

The global route had no overflow (12.28 m of wire, 10 min 31 s). The
placed bound of -0.41 ns is met. The record port paths are timed with
ideal clocks here and are judged again once the clock tree exists. The reset
recovery paths are a matter of the reset net's buffering, which the clock
tree stage repairs with propagated clocks. Hold was not analysed. The layout
picture ``doc/images/tca_chip_placed.png`` comes from this run.
