.. ===========================================================================
.. place-t1.rst: timing-driven global placement
.. ===========================================================================

==============================================
Run place-t1: timing-driven global placement
==============================================

The flow ran from synthesis through a global route at commit 3f4bdcb, whose
RTL is that of 443aa0a (flow variant ``base``, 4 threads).
Runs place-r2 and place-b3 had placed without timing, because the
timing-driven placer of this OpenROAD stops in its second timing pass::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)

With a single reweighting pass at 79% overflow
(``-timing_driven_net_reweight_overflow {79}``) the placer completes. Its own
repair of the netlist during placement keeps the buffers and sizes it chooses
while the cells are still close together, and the lanes' cells then stay
nearer their selects and registers::

    [INFO GPL-0106] Timing-driven: worst slack -3.425229e-10
    [INFO GPL-0107] Timing-driven: repair_design delta area: 250137.094 um^2 (+7.96%)

Setup at the slow corner, with placement parasitics, 5% derates and 250 ps
uncertainty, after each stage:

==========================  ===========  ============
Stage                       WNS (ns)     TNS (ns)
==========================  ===========  ============
global placement            -3.10        -1,647.2
scan stitch                 -3.16        -1,797.3
repair_design               -2.57        -1,060.3
detailed placement          -2.74        -1,131.8
place-b3, for comparison    -13.34       -22,904.8
==========================  ===========  ============

The global route had no overflow (12.10 m of wire). The placed chip holds
23,164 registers and latches, 106,356 other logic cells, 21,096 buffers and
8 macros, at 63.1% of the core.

The worst endpoints after detailed placement are listed below.

=======  =====  ==============================================  ==============================================
Slack    Depth  Start                                           End
=======  =====  ==============================================  ==============================================
-2.736   38     lane ``slot_c``                                 lane record ``samples_q``
-2.280   22     lane ``slot_a``                                 lane ``rb_lfsr``
-2.200   14     formatter ``fill_addr``                         lane record ``rec_rdata``
-1.999   13     register file ``u_cfg_request.q``               lane ``read_data``
-1.774   29     lane ``slot_c``                                 lane ``closure``
-1.473   16     lane BIST ``state``                             register file ``u_rsp_rdata``
-1.395   33     loop engine ``stage``                           code multiplier ``top_product``
-1.039   18     core reset synchronizer                         loop engine registers (recovery)
=======  =====  ==============================================  ==============================================

The lane's channel selects remain the largest cause, as in run place-r2, and
the RTL is restructured for them. Three paths run between the centre units
and the lanes at the core's corners, and their long wires leave no room for
the select and multiplexer logic at their ends. They are cut by a register
stage each (configuration bus, record request) and a registered BIST busy.
The reset recovery paths into the loop engine are left to timing repair.
Hold was not analysed, since the clocks are ideal before the tree.
