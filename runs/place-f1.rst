.. ===========================================================================
.. place-f1.rst: registered dump handshake, unit resets, fixed outline
.. ===========================================================================

=====================================================================
Run place-f1: registered dump handshake, unit resets, fixed outline
=====================================================================

The flow ran from synthesis through the placement report's global route
(flow variant ``base``, 8 threads) on the RTL and flow of commit 5ae79ef. The
RTL now registers the dump handshake between the lanes and the loop engine
and releases each unit's reset through its own stage. The outline is fixed at
the size of run place-i1 (core 2221.44 x 2222.64 um, die 2948.40 um), and the
floorplan reports the netlist at 53.07% of it::

    core            2221.44 x 2222.64 um, 4937461.4 um2
    utilization     (2042823.9 + 577296.4) / 4937461.4 = 53.07 %

Setup at the slow corner, with placement parasitics, 5% derates and 250 ps
uncertainty, after each stage:

==========================  ===========  ============  ============
Stage                       WNS (ns)     TNS (ns)      place-i1 WNS
==========================  ===========  ============  ============
global placement            -3.27        -998.2        -4.17
scan stitch                 -3.28        -1,035.7      -4.20
repair and setup repair     -0.10        -0.37         -0.05
detailed placement          -0.186       -0.594        -0.094
==========================  ===========  ============  ============

Only the record port outputs remain below zero, and they are timed with ideal
clocks here. The reset recovery paths of run place-i1 (-0.094 and -0.057 ns
through 13 buffer levels from one synchronizer) are gone, and the lane dump
holding registers that led setup repair at -2.38 ns now meet::

    -0.186   3      u_core/u_formatter.mp_data[*]$_DFF_NN0_/Q     mp_data[*]
    -0.031   3      u_core/u_formatter.mp_epoch$_DFF_NN0_/Q       mp_epoch
    -0.029   3      u_core/u_formatter.mp_valid$_DFF_NN0_/Q       mp_valid

Stage times were 309 s for synthesis, 688 s for global placement, 758 s for
repair and 63 s for detailed placement. The placed chip holds 24,020
registers and latches, 97,318 other logic cells, 19,066 buffers and 8 macros,
at 63.2% of the core. The global route had no overflow (12.85 m of wire) but
took 23 min 31 s, against 10 min 31 s for place-i1, in extra iterations.

The unit report on the placed database gives each unit's standard cells. Every
lane now fills the quadrant of its SRAM pair, and the loop engine takes the
south-east quadrant beside the formatter.

=================  ======  ==========  ============  ===================
Unit               Cells   Area (um2)  Centroid      To its pair (um)
=================  ======  ==========  ============  ===================
lane 0             34,114  671,277     1031, 1876    640
lane 1             33,773  670,923     1941, 1882    619
lane 2             33,742  668,345     1178, 887     661
sample crossing    480     18,373      445, 1116
loop engine        24,879  358,758     2067, 824
formatter          577     17,115      2418, 1353
=================  ======  ==========  ============  ===================

From west to east by centroid the order is sample crossing, lanes 0 and 2,
SPI and registers, lane 1, loop engine and formatter, so the data enters in
the west and leaves in the east. A trial with a placement region for each
lane around its pair's quadrant stopped in global placement (GPL-0301,
utilization inside the regions reported as 183% and 362%), and with the lanes
already in their quadrants it was not taken further. The picture
``doc/images/tca_chip_placed.png`` comes from this run. Hold was not analysed.
