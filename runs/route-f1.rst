.. ===========================================================================
.. route-f1.rst: clock tree and global route of the place-f1 database
.. ===========================================================================

=================================================================
Run route-f1: clock tree and global route on the place-f1 layout
=================================================================

The clock tree, post-tree repair and global route stages ran on the placed
database of run place-f1 (RTL of commit 5ae79ef) with the stage scripts of
commit 3a4da53, at 8 threads. The stages before the tree were not run again,
because that commit adds settings and procedures that they do not read; their
stamps were rewritten by hand in the scratch build. Detailed routing was
started and then stopped, because the global-route database missed setup by
1.79 ns, far beyond the 0.3 ns at which routing is to start.

1 Clock tree
============

``clk`` runs from its north pad down a trunk of four ``sg13g2_buf_16`` (1,159
um) to a root at the core centre. The stock builder works below the root with
clusters of at most 8, and a balance step adds buffers ahead of each early
group of sinks until its median arrival meets the latest group's. The record
port has its own branches beside the east pads. ``smp_clk`` and ``spi_sclk``
stay local to the sample crossing and the SPI block.

=========================  ==========
Clock tree cells           Count
=========================  ==========
trunk buffers              4
tree buffers               7,877
record port buffers        4
balance buffers            2,585
=========================  ==========

``make check-skew`` on the repaired tree database, with placement estimates
of the wires, passed at both corners::

    PASS  check-skew     slow: clk arrival spread 0.534 ns, limit 0.600 ns
    PASS  check-skew     fast: clk arrival spread 0.226 ns, limit 0.600 ns

The insertion delay of ``clk`` is 4.3 to 4.9 ns at the slow corner and about
2 ns at the fast one.

2 Timing
========

Each corner was judged in a session of its own (``stage_timing.tcl``), since
a session with both corners mixes their delays on the generated ``mp_clk``.
The figures are in ns, with the SDC's uncertainty and 5% derates.

======================================  ==============  ==============  ==============
Stage                                   Setup slow      Hold slow       Hold fast
======================================  ==============  ==============  ==============
tree, before repair (both corners)      -1.030          -4.097          -2.332
post-tree repair, placement wires       +0.048          -2.238          -1.115
global route, after its repairs         -1.793          -0.132          not run
======================================  ==============  ==============  ==============

After the post-tree repair one endpoint misses hold at each corner. At the
fast corner it is the scan input of the first register of chain 2, which
``scan_in[2]`` reaches 0.98 ns after the ideal clock edge at the port while
the register's clock arrives about 2.1 ns later. That is a matter of the
input budget of ``scan_in`` against the tree's insertion delay, to be
constrained from the registers' clock rather than padded.

The global route had no overflow (13.52 m of wire, 12 min 45 s) with layer
adjustments of 0.55, 0.40 and 0.10. Setup repair on its parasitics took WNS
from -1.183 to -0.119 ns in three rounds (586 s). Hold repair with the scan
enable free then ran for 1,195 s, the incremental route and 1,942 antenna
diodes followed (1,500 beside the SRAMs, 442 from ``repair_antennas``, which
left no violation), and the stage ended with setup at -1.793 ns at the slow
corner alone. The worst path is a lane configuration read, from
``lane_cfg_addr`` to ``read_data[12]`` of lane 2, where one ``nand4_1``
takes 2.47 ns on its wire. The whole stage took 4,463 s.

A setup repair on that database, in a session of the slow corner alone,
took it from -1.793 to -0.202 ns (TNS -28.98 to -1.44 ns) in about 13
minutes. The stage therefore needs a setup repair after the antenna step,
and its hold repair, which took most of its time, is to be bounded. Neither
change has been run in the stage yet.

3 Detailed route
================

Not done on this database. A trial of the detailed route stage on the older
place-i1 layout, at 5 threads, reached 30% of its first pass after about 10
minutes with 8,910 violations and 6.3 GB of memory, so one pass takes about
half an hour at this size.
