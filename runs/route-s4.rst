.. ===========================================================================
.. route-s4.rst: third pass from synthesis, with the timing ECO stage
.. ===========================================================================

======================================================================
Run route-s4: third pass from synthesis, with the timing ECO on routes
======================================================================

The flow of commit 1e61709 ran from synthesis to the GDS in a clean
checkout of that commit with an empty build folder. It holds the fixes
since run route-s3: the shift-mode hold session with the longer delay cell
and the D inputs that the tester's ports reach (commit 37c3488), the
constraints of commit d469288 (the locked 10 pF on ``spi_miso``), the
shared clock sink groups (commit c90d465), and the timing ECO stage after
detailed routing, now in the chain to the final stage. The stages up to
the global route's shift session ran at eight threads, detailed routing
and the stages after it at thirteen. The machine was shared throughout
with the drc and lvs run on route-s3's GDS (section 5), a trial of the ECO
stage on route-s3's routed database (section 3.1) and two investigations,
so the stage times in section 6 are longer than on a free machine.

1 Synthesis to the global route
===============================

The synthesized netlist is byte for byte that of run route-s3 (same RTL,
same settings), and placement and the tree followed it: after the
post-tree repair setup read +0.078 ns and hold +0.161 / +0.086 ns at the
slow and fast corners on placement wires, and clk reached its 23,723
registers from 3.458 to 4.349 ns (median 3.719 ns). The global route had no
overflow (13.15 m).

==================================================  ==========  ==========
Step (global routes)                                Setup slow  Hold fast
==================================================  ==========  ==========
final global routes, before repair                  -2.807      -2.305 (a)
after design repair                                 -0.733      -2.269 (a)
after setup repair and two hold fix rounds          +0.056      +0.050
==================================================  ==========  ==========

(a) both corners in one session, so the generated ``mp_clk`` takes its
latency from both; the record port is judged one corner at a time.

The shift session mended the scan-path and port-fed D inputs in shift
mode at the fast corner: -0.424 ns (TNS -33.67 ns) before, 197 delay cells
(``sg13g2_dlygate4sd3_1``) in the first round and 89 in the second, +0.050
ns after. The sign-off run of route-s3 had found 181 to 200 such inputs
missing by up to -0.841 ns.

2 Detailed route
================

Thirteen threads. The route took 4,052 s, then one antenna round (26 nets,
back to 0 violations). The stage, with extraction, took 5,385 s.

=========  ==========
Iteration  Violations
=========  ==========
0          61,979
1          18,641
2          17,291
3          666
4          41
5 to 11    3, 3, 1, 1, 1, 1, 0
=========  ==========

On the extracted wires, with both corners in the session, setup read
-0.430 ns at the slow corner (TNS -4.961 ns) on the lane configuration
reads, as in route-s3, and func hold -0.067 ns at the fast corner on SRAM
inputs.

3 Timing ECO
============

The ECO stage (``flow/scripts/timing_eco.tcl``) times the routed database
on its own extraction. On the paths below the setup margin of 0.1 ns, a
gate that takes over 0.6 ns on a net whose pins span over 60 um gets a
``sg13g2_buf_4`` beside it, which then drives the long wire. Every hold
miss below 0.05 ns (both modes' paths, scan_en and test_mode released)
gets a delay cell on its load pin where setup allows it. Only the new cells
are legalized; the nets on their pins lose their wires and are routed
again.

3.1 Trial on route-s3's routed database
---------------------------------------

The stage ran first on a copy of route-s3's ``5_2_drt.odb`` at four
threads. The first attempt found no slow stage, since a path's pins come
endpoint first, and was stopped. The second crashed in
``sta::Path::vertex``, because reading an arrival frees the path ends that
are still to be read, and the third stopped on ``sta::db_pin_to_sta``,
which does not exist. The fourth was killed by the out-of-memory killer
while the machine also ran the drc decks. The fifth ran to its end (6,561
s on the shared machine)::

    Routed: 86 endpoints below 0.050 ns of hold, setup WNS -0.423 ns
    Wire buffer: 45 slow stages, 45 buffers
    Timing ECO: 131 new or resized cells, 45 wire buffers, 86 delay cells
    Timing ECO: 260 nets to route again
    Timing after the ECO
      corner  setup WNS      setup TNS   hold WNS       hold TNS
      slow        0.094          0.000      0.036          0.000
      fast        2.606          0.000     -0.064         -0.064

The one miss left is ``u_sram_energy/u_macro/A_DIN[26]`` of lane 2, which
had a ``sg13g2_dlygate4sd1_1`` put ahead of it at -0.067 ns and read -0.064
ns after: the cell adds about 0.1 ns at the fast corner, and the sharper
slew at the macro pin raised the macro's hold time by about as much. The
stage now puts the longer ``sg13g2_dlygate4sd3_1`` wherever setup allows
it (commit ea8e6db, not yet run).

3.2 In this run
---------------

::

    Setup: 22 endpoints below 0.100 ns
    Routed: 74 endpoints below 0.050 ns of hold, setup WNS -0.430 ns
    Wire buffer: 53 slow stages, 53 buffers
    Hold fix: 74 endpoints below 0.05 ns, 74 delay cells
    Timing ECO: 127 new or resized cells, 53 wire buffers, 74 delay cells
    Timing ECO: 252 nets to route again
    Timing after the ECO
      corner  setup WNS      setup TNS   hold WNS       hold TNS
      slow       -0.022         -0.022      0.047          0.000
      fast        2.595          0.000     -0.062         -0.062

The slowest stages it buffered took 2.015 ns (lane 0, 181 um of pin span)
and 1.651 ns (lane 2, 409 um). The ECO's route took 793 s (1,343, 227, 214
and 0 violations), no antenna repair was needed, and the stage took 1,372
s. One setup endpoint (lane 1's ``read_data[5]``, -0.022 ns) and one hold
endpoint at the fast corner (-0.062 ns) were left.

4 Final stage and GDS
=====================

The final stage (355 s) wrote the database, netlist, DEF and the SPEF of
each corner; its own report, both corners in one session, reads the
record port at -0.414 ns of setup and -1.944 ns of hold, which neither
corner has alone (the port passes at sign-off, section 5). The GDS with
seal ring and fill in eight stripes took 218 s. The design holds 3,369,513
um2 of cells (68% of the core's rows).

5 Sign-off
==========

The timing, electrical and layout checks ran on the final database
(``signoff run signoff/tca_chip.toml -j 13 --only slack, clocks,
electrical, parasitics, corners, sdc, constrained, exceptions, antenna,
equiv, structure, placement, size, routing``, own output folder, 1,311 s):
``SIGNOFF PARTIAL tca_chip (not signed off): 10 passed; open: routing,
slack, clocks, electrical``. drc, lvs, the bench, gatesim, rtl, crossings,
power and ir did not run on this database.

=============  ==========  ====================================================
Check          Result      Figure or first failing item
=============  ==========  ====================================================
size           PASS        2 of 2
placement      PASS        3 of 3
structure      PASS        7 of 7
equiv          PASS        6 of 6, with scan_en = 0
antenna        PASS        1 of 1
parasitics     PASS        3 of 3
corners        PASS        12 of 12
exceptions     PASS        3 of 3
constrained    PASS        19 of 19
sdc            PASS        24 of 24
slack          open        31 of 36: setup -0.022 ns at the slow corner on 1
                           of 49,012 endpoints; hold -0.051 ns fast and
                           -0.021 ns typical, both modes, on 1 endpoint
electrical     open        13 of 19: only ``spi_miso``'s pad at 10.25 pF
                           against 10 pF, in both modes at every corner; the
                           SRAM input slews of route-s3 pass
clocks         open        20 of 22: 6 clock pins over 150 ps at the typical
                           corner, worst 224.95 ps on lane 2's channel 1
                           configuration register; every port skew passes
                           (clk 0.133 ns slow in func)
routing        open        5 of 6: only top_layer, the 40 ports on the bond
                           pads (a ``tool:`` row)
=============  ==========  ====================================================

The setup path runs from ``lane_cfg_addr[2]`` through lane 1's
configuration read to ``read_data[5]``; the hold path from lane 2's
``u_search/energy_total[26]`` through its ECO delay cell to the energy
SRAM's ``A_DIN[26]`` (section 3.1). Every shift-mode D input now meets
hold (route-s3: 181 to 200 inputs, -0.841 ns slow).

``make check-skew`` on the final database and its SPEF: 1.066 ns at the
slow corner (3.016 ns at lane 2's ``ra_sum[41]`` to 4.082 ns at the
formatter's north SRAM clock pin), FAIL against 0.6 ns; 0.445 ns at the
fast corner. The node-by-node balance on the global routes (commit
038efac) was not in this run's flow.

=============================  ==========  ==========
Figure                         route-s3    route-s4
=============================  ==========  ==========
setup WNS, func slow (ns)      -0.423      -0.022
setup endpoints missing        8           1
hold WNS, func fast (ns)       -0.048      -0.051
hold endpoints missing, fast   12          1
shift hold WNS, slow (ns)      -0.841      met
SRAM input slews over          2           0
clock pins over 150 ps (typ)   6           6
core skew, slow (ns)           1.114       1.066
=============================  ==========  ==========

6 Stage times
=============

====================  ==========  =========  ====================================
Stage                 Time (s)    Threads    Note
====================  ==========  =========  ====================================
1_synth               268         8
2_1 to 2_5            57          8          floorplan, pads, macros, scan, grid
3_1_place_gp          1,119       8
3_2_scan_stitch       8           8
3_3_resize            724         8
3_4_detail_place      76          8
4_1_cts               377         8
4_2_repair            341         8
5_1_1_grt             1,760       8
5_1_2_repair          948         8
5_1_3_shift_hold      156         8
5_2_drt               5,385       13         with the antenna round and the
                                             extraction of three corners
5_3_eco               1,372       13         timing ECO (section 3.2)
6_1_final             355         13
6_2_gds               218         8 stripes
====================  ==========  =========  ====================================

From synthesis to the GDS the stages took 13,164 s (3 h 39 min) on the
shared machine, against 2 h 59 min for route-s3 on a free one; detailed
routing is the longest stage (90 min), then the global route's sessions
(48 min) and the ECO (23 min).

7 Findings for the next pass
===========================

* The last setup endpoint and the last hold endpoint: the ECO's longer
  delay cell (commit ea8e6db) is for the hold one. On the setup path a
  ``sg13g2_nor4_2`` of lane 1's configuration read takes 2.006 ns on 152
  fF; it was not among the ECO's 53 buffered stages (in route-s3's trial
  the same gate was buffered). Either its path was above the ECO's
  margin when the stage timed it or the gate was faster before the
  reroute; the stage's log does not tell which. A second round of the
  ECO's timing after its own route would reach it.
* Core skew: ``leaf_balance.tcl`` (commit 038efac) goes into the global
  route's repair session; it reached 0.342 ns on route-s3's global routes,
  and the routed arrivals scatter about 0.07 ns (one sigma) around the
  global-route ones.
* Clock slew: six clock pins over 150 ps at the typical corner, the worst
  (224.95 ps) on a lane 2 configuration register. All six hang on leaf nets
  of clock gate subtrees (``clock_gate_leaf_1307``, ``_808``, ``_1205``,
  ``_205`` and ``_1409``, each an ``sg13g2_buf_8`` with six or seven loads),
  read from the final database with the typical SPEF in a session of its
  own. The repeaters that ``leaf_balance.tcl`` puts on clock nets with over
  0.15 ns of wire are meant for such nets; whether they reach these five is
  not yet known.
* drc: the one-site fill cells of route-s3's 17 pSD.k markers are taken
  out by the fill step since commit a897664.
* Time: from synthesis to the GDS 3 h 39 min on a shared machine. With
  the sign-off run's drc (extra0 alone took 4 h 15 min at one thread
  beside other work in route-s3's third part) and lvs (97 min), one
  ``make signoff`` has yet to be timed on a free machine.
