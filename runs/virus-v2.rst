.. ===========================================================================
.. virus-v2.rst: virus run with every pin annotated, Burch's rule judged
.. ===========================================================================

=====================================================================
Run virus-v2: virus run with every pin annotated, Burch's rule judged
=====================================================================

``make check-virus`` ran again with ``--trace-underscore`` (commit 9512c36's
scripts, RTL frozen since 3d48989) on the synthesized netlist of the build
that run route-s2 continues, two cores, beside the global and detailed route
of that run. The final netlist did not exist yet, so the clock tree's
buffers are not in this netlist and their power is not in these figures.

1 Annotation
============

The SAIF windows now hold the nets that Yosys names ``_N_``::

    annotated pins: 436896 to 436896 of 436896 (100.0% at least)
    FIGURE virus_annotated_pct 100.0

Run virus-v1 annotated 98,685 of the same 436,896 pins (22.6%).

2 Window powers and Burch's rule
================================

The bench passed on the netlist (``BENCH PASS``, 171 records and 169
prompts checked, epoch latency 128 cycles) with 16 windows of 648 cycles
(10,368 cycles) from 1,001,147 ns to 1,085,594 ns. OpenSTA's window powers
at the typical corner, in mW:

======  ========  ======  ========  ======  ========  ======  ========
Window  Power     Window  Power     Window  Power     Window  Power
======  ========  ======  ========  ======  ========  ======  ========
0       166.458   4       169.380   8       169.522   12      170.084
1       168.148   5       169.690   9       170.266   13      169.357
2       169.165   6       168.940   10      170.021   14      170.774
3       169.634   7       170.190   11      170.147   15      170.450
======  ========  ======  ========  ======  ========  ======  ========

::

    N 16, p 169.514 mW, S 1.040 mW, t 2.131, S/p 0.0061, windows needed 0.07, first met at 3
    PASS  check-virus    16 windows meet Burch's rule (N >= 0.07), mean 169.514 mW

With 5% error at 95% confidence the rule needs N >= (t S / (0.05 p))^2 =
0.07 windows, and the first n windows meet it from n = 3 on. The 16 windows
(10,368 cycles) lie well inside the 40,000-cycle bound.

In the last window OpenSTA splits the power as below (typical corner, W).

=============  ==========  ==========  ==========  ==========  ======
Group          Internal    Switching   Leakage     Total       Share
=============  ==========  ==========  ==========  ==========  ======
Sequential     1.171e-01   1.336e-03   1.261e-05   1.184e-01   69.5%
Combinational  5.886e-03   7.251e-03   1.222e-05   1.315e-02   7.7%
Clock          4.493e-04   1.128e-05   1.048e-07   4.607e-04   0.3%
Macro          1.093e-02   0           1.386e-06   1.094e-02   6.4%
Pad            2.259e-03   2.524e-02   5.363e-08   2.750e-02   16.1%
Total          1.366e-01   3.384e-02   2.637e-05   1.705e-01   100%
=============  ==========  ==========  ==========  ==========  ======

Flops take most of it through their clock pins' internal energy. The clock
group holds only the clock gates here, since the tree is built after
synthesis.

3 SRAM accesses
===============

The same counts as in run virus-v1: 9,744 accesses of each lane's
coherent-sum SRAM (609 of 648 cycles per window), 164 of each energy SRAM,
and 1,152 of each record bank (one fill or one stream per epoch).

4 Open
======

* The check on the final netlist, where the tree's buffers add their power.
  The power-virus IR sign-off takes its activity from the final netlist.
