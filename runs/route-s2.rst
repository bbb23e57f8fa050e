.. ===========================================================================
.. route-s2.rst: first routed database, GDS and full sign-off run
.. ===========================================================================

==============================================================
Run route-s2: first routed database, GDS and full sign-off run
==============================================================

The pass of route-s1 ran again from the floorplan with the placement
blockages beside the spare landings (commit 063f7a7, RTL frozen since
3d48989). Its stages up to the post-tree repair ran in the session before;
this record continues from the global route. The global and detailed route
used the stage scripts of commit 9512c36 (hold margin of 0.05 ns at global
route), the GDS the fill tile of commit 231d2ac, and the final stage the
net renaming of commit a389687. ``make signoff`` then ran the sign-off
command on the result (``-j 12``) and the own checks.

1 Global route
==============

=========================================  ==========  ==========  ==========
Step                                       Setup slow  Hold slow   Hold fast
=========================================  ==========  ==========  ==========
after the post-tree repair                 +0.102      +0.134      +0.100
global route, before repair                -1.930      -0.290      (a)
after repair, hold repair and the diodes   -1.515      +0.127      -0.058
after the setup round of its own           +0.032      +0.127      -0.058
=========================================  ==========  ==========  ==========

(a) -1.596 ns at the record port outputs, which the two-corner session
mixes from both corners' ``mp_clk`` latency.

The route had no overflow (13.11 m, 7 min 33 s; Metal2 49%, Metal3 43%,
Metal4 26%, Metal5 16% of their capacity). The stage took 1,329 s against
2,616 s in route-s1: the hold repair, now to a 0.05 ns margin, took 362 s
and inserted 2 buffers, and ended with::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It spent 550 of its 640 iterations on one scan input,
``u_code_rate.q[3]/SCD``, at -0.102 ns (margin included). 47 endpoints
stayed below the margin, the worst ``u_carrier_word.q[1]/SCD`` at -0.058 ns,
fed straight from the Q of a register 0.38 ns earlier on the tree; most of
them are scan inputs with 7 ns of setup slack. A delay cell on each such
pin (flow/scripts/hold_fix.tcl, on a branch, not in this run) took the
worst to +0.031 ns on the same database in 9 s (section 6).

2 Detailed route
================

Ten threads, beside the virus run and a DRC trial (four to five cores).

========================  ==========  ===========  ==========
Pass                      Violations  Time         Memory
========================  ==========  ===========  ==========
pin access                            8 min 21 s   1.5 GB
0                         61,255      22 min 30 s  7.9 GB
1                         18,557      25 min 33 s  8.1 GB
2                         16,176      25 min 31 s  8.2 GB
3                         417         9 min 57 s   8.2 GB
4                         30          39 s         8.2 GB
5 (guide tiles)           0           3 s          8.2 GB
========================  ==========  ===========  ==========

The Metal2 pin-access shorts of route-s1 did not come back. The first
route took 84 min; 26 nets then broke the antenna rule, 32 diodes went in,
and the second route (pin access 11 min 30 s again, then 508, 50, 35 and 0
violations) took 22 min. The stage took 7,408 s in all. 9.90 m of wire
(Metal2 2.35 m, Metal3 3.50 m, Metal4 2.40 m, Metal5 1.65 m) and 1,219,252
vias; no antenna violation after the second route.

The stage extracted parasitics before it saved its database, which drops
the router's minimum-area patches (section 4, routing).

3 Final stage and GDS
=====================

The final stage read its own SPEF back with 1,001 warnings of the kind::

    [WARNING STA-1652] .../6_final_slow.spef line 570261, pin clock_gate_middle_1496:35 not found.
    Found 387 unannotated drivers.
    Found 2170 partially unannotated drivers.

The clock tree stage names each buffer's output net after the buffer, and
SPEF writes a net's inner node as ``net:N`` like an instance's pin. The
stage now renames 2,344 such nets before it writes anything (commit
a389687); afterwards no driver was partly annotated. The clock tree stage
itself no longer gives the names (branch, section 6).

The GDS stage (291 s) merged the layout, added the seal ring and filled
it: 175,814 to 403,481 metal squares per layer, 58,015 front-end tiles.

Two fill experiments preceded and followed it. Before, the finishing
stages ran on route-s1's global-route database with its fill cells (no
detailed routes), and the kit's density deck read GatPoly at 14.4% of the
die against 15% with the old front-end tile; the tile of commit 231d2ac
(GatPoly bar 2.4 um, Activ bar 2.2 um) read 17.2% GatPoly and 38.4% Activ
by an own area count on the same trial, and the sign-off deck read 16.60%
and 38.04% on this run's GDS. After, the two-pass metal fill of commit
444a438 was applied to this run's sealed GDS and counted the same way
(all shapes flat, 800 um windows at a 400 um step):

=========  ===============  ===============  ================  ================
Layer      Global before    Global after     Least window      Least window
                                             before            after
=========  ===============  ===============  ================  ================
Metal2     24.65%           35.34%           12.61%            18.67%
Metal3     not counted      45.34%           not counted       22.15%
Metal4     not counted      49.82%           not counted       25.59%
Metal5     not counted      54.33%           not counted       26.56%
=========  ===============  ===============  ================  ================

The own count read Metal2 0.45 points above the deck (24.65% against
24.20%). The least Metal2 windows lie in the core, (1200, 800) to (2000,
1600) um and its neighbours; the largest window is 64.88% (limit 75%).

4 Sign-off
==========

``signoff run signoff/tca_chip.toml -j 12`` (both modes, slow, typical and
fast corners, patience 4). The verdict and each check are in section 4.1;
the classes of failure follow.

4.1 Checks
----------

The sign-off process was killed by the machine's out-of-memory killer 76
minutes in (``Out of memory: Killed process 1432 (python3) ...
anon-rss:13814972kB``), while drc and lvs ran beside a trial flow run and
a fill experiment, so it wrote no report.json and no verdict. Every check
it had finished printed its result, listed below from its output. drc,
lvs, goals, faults, levels and record then ran again alone (``--only``,
``-j 5``, own output folder).

=============  ==================  ==============================================
Check          Result              Figure or first failing item
=============  ==================  ==============================================
lock           PASS                2 of 2
design         PASS                14 of 14
placement      PASS                3 of 3
size           PASS                2 of 2
structure      PASS                7 of 7
antenna        PASS                1 of 1 (no ANTENNAGATEAREA for the pads' inputs)
equiv          PASS                6 of 6, with scan_en = 0
bench          PASS                8 of 8; the runs took 42 s against 40 s
crossings      FAIL                8 of 11 (section 4.6)
coverage       PASS                6 of 6
grid           PASS                11 of 11
macros         PASS                11 of 11
mutants        PASS                2 of 2
parasitics     PASS                3 of 3
electrical     FAIL                9 of 19 (section 4.5)
gatesim        PASS                6 of 6, synthesized and final netlists
corners        PASS                12 of 12
slack          FAIL                27 of 36 (sections 4.2 to 4.4)
exceptions     PASS                3 of 3
constrained    PASS                19 of 19
clocks         FAIL                19 of 22 (section 4.5)
sdc            PASS                24 of 24
power          PASS                5 of 5
routing        FAIL                4 of 9 (section 4.7)
ir             PASS                2 of 2 (section 4.8)
rtl            PASS                6 of 6, with scan_en = 0
frozen         N/A                 the configuration freezes nothing
rebuilt        N/A                 no [[rebuilt]] view is listed
drc            FAIL (first run)    density: M2.j 24.2% against 35%; MFil.h: 35, 16, 16 and 14 windows on Metal2 to Metal5 under 25%; two further deck parts clean, four unfinished
lvs            not finished        stopped with the process; the second run had not ended when this record was written
goals          not finished        in the second run
faults         not finished        in the second run
=============  ==================  ==============================================

The own checks of ``make signoff`` ran after it on the final database:

======================  ============  ==============================================
Check                   Result        Figure
======================  ============  ==============================================
check-scan              PASS          4 chains of 6,004 and 6,005 registers, every bit
check-xprop, synthesis  PASS          no output unknown from 50 ns to 20 us
check-xprop, final      PASS          no output unknown from 50 ns to 20 us
check-skew              FAIL          1.590 ns slow (2.801 to 4.391 ns), 0.706 ns fast
check-utilization       PASS          53.07%
check-reserved          PASS          no signal shape in 13,743 reserved positions
check-antenna           not finished  the strict deck had not ended when this record was written
======================  ============  ==============================================

4.2 Setup at the slow corner (func)
-----------------------------------

``setup/func/slow``: -3.816 ns, 596 of 48,980 endpoints, TNS -498.1 ns. The
worst path runs from ``lane_cfg_addr[6]`` through lane 2's configuration
read to ``read_data[8]``::

     1  0.205 pF  2.619  2.087   9.731 ^ u_core/g_lane[2].u_lane/_34046_/Y (sg13g2_a22oi_1)
     1  0.043 pF  1.072  1.502  11.232 v u_core/g_lane[2].u_lane/_34050_/Y (sg13g2_nand3_1)
     1  0.047 pF  0.993  1.120  12.352 ^ u_core/g_lane[2].u_lane/_34051_/Y (sg13g2_a221oi_1)
     1  0.076 pF  1.438  1.574  13.926 v u_core/g_lane[2].u_lane/_34059_/Y (sg13g2_nand4_1)

The same nets read 0.097, 0.017, 0.017 and 0.027 pF of wire on the global
routes, where the path met with +0.27 ns. A fit of every routed net's
extracted wire capacitance (typical corner) on its length per layer gives:

=========  ================  ====================
Layer      Extracted fF/um   Platform estimate
=========  ================  ====================
Metal2     0.160             0.169
Metal3     0.177             0.183
Metal4     0.187             0.166
Metal5     0.190             0.086
=========  ================  ====================

73,677 signal nets of over 20 um, median error of the fit 10.3%; mean
0.179 fF/um on signal and 0.177 on clock wires. The flow's estimates give
Metal5, which carries the long wires, less than half its capacitance, and
no corner spread (sign-off takes 1.12 at the slow corner). With the fitted
values and that spread the same global routes read -3.229 ns and 807
failing endpoints, against -3.816 ns and 596 after extraction: the repairs
at placement, after the tree and at global route worked against loads
about half the real ones on long wires. Fix (branch, section 6): the flow's
wire parasitics are fitted on this run's extraction and generated into
``flow/scripts/set_rc.tcl`` per corner.

4.3 Hold (func fast and typical, shift)
---------------------------------------

``hold/func/fast``: -0.204 ns, 519 endpoints (TNS -29.3 ns); typical 134,
slow 8. On the global routes only 47 endpoints were below 0.05 ns: the
tree's branches grow slower once extracted (clk arrivals 3.0 to 4.57 ns
slow against 3.02 to 3.51 ns on placement wires), and neighbouring
registers on different branches then see 0.4 ns of skew. In shift mode
(all clocks one 50 ns tester clock) 784 endpoints miss at the fast
corner, the worst -0.972 ns from ``u_spi.request_toggle`` (spi_sclk) to
``u_request_sync.sync_stage1`` (clk), -2.12 ns at the slow corner: 609 of
them on D pins, which the flops ignore while scan_en is high but which
the kit's Liberty times without condition, 117 on scan inputs and the
rest on SRAM inputs. The cross-clock D paths are timed in shift only,
since the functional constraints keep the clocks asynchronous, so no
repair session saw them.

4.4 Recovery and removal
------------------------

``recovery/func/slow``: -0.150 ns (5 endpoints); ``removal/func/fast``:
-0.061 ns (1). Both run from ``g_lane[0].u_rst_lane_cfg.sync_stage2``
through a chain of eleven ``sg13g2_buf_1`` (0.35 to 0.87 ns each) to lane
1. Synthesis merged the unit reset synchronizers of the chip reset (SPI,
time base, registers, formatter configuration and the lanes'
configuration stages) into that one register, which then drives them all
across the die (section 4.6).

4.5 Electrical and clocks
-------------------------

``electrical``: slew over Liberty's 2.507 ns on 135 pins at the slow corner
(worst 5.38 ns on ``g_lane[0].u_lane/_36456_/B2``) and capacitance on 37
pins (worst ``place29375/X`` 451 fF against 300), both from the
underestimated wires; and ``u_pad_spi_miso/pad`` at 10.25 pF against the
10 pF that its delay tables reach (board load 10 pF plus the bond pad).
``clocks``: the record port registers spread 0.624 ns around their mean
arrival against 0.5 (``mp_epoch`` at 2.773 ns, mean 3.396 ns); one clock
pin at 192 ps of slew against 150 at the typical corner.

4.6 Crossings
-------------

Three items fail. (1) 93 crossings with no entry, from
``g_lane[0].u_rst_lane_cfg.sync_stage2`` (clk) into the SPI unit
(spi_sclk) and ``spi_miso``; (3) the entry for ``u_rst_spi.sync_stage2``
then matches nothing. Both come from the merge of section 4.4:
``u_rst_spi`` no longer exists in the netlist. (2)
``u_read_pointer_sync.sync_stage1[3]`` feeds ``scan_lockup_0`` as well as
its second stage: the chain order by location put a lockup latch after a
first stage. Fixes: the stitcher now orders each first stage with its
second stage after it (branch, section 6); keeping the synchronizers apart
is not done yet: ``SYNTH_KEEP_MODULES = tca_reset_sync`` stopped synthesis
(``No such module: tca_reset_sync``, since elaboration names the module
once per instance), and a ``(* keep *)`` on the registers or
``(* keep_hierarchy *)`` on the module kept nothing apart in a two-instance
Yosys test.

4.7 Routing
-----------

``routing``: 22,601, 3,435 and 1,339 Min_Area markers on Metal2, Metal3 and
Metal4, which the command explains itself::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

detail_route.tcl extracted before it saved (fixed on the branch). 15
Metal_Spacing markers on Metal2, all on ``net23715`` near (2427.8,
1672.6) um. ``top_layer``: 40 nets above Metal5, every one a port on its
bond pad's TopMetal2 (``clk`` at (1474, 2843) um and so on): the ports of
the chip sit on the bond pads, and the check counts ports.

4.8 IR on the tracking run
--------------------------

``ir`` passed: VDD 10.27 mV (0.856%) worst at (1435.7, 381.8) um, VSS 8.64
mV (0.720%) at (1170.7, 2237.8) um, against 24 mV, static, fed at the six
pads of each rail, on the tracking run's activity at the typical corner.
The map is ``doc/images/tca_chip_ir_tracking.png`` (``scripts/ir_map.py``,
VDD left, VSS right, 0 to 10.27 mV from blue to red, 5.7 um a pixel).

4.9 Power and the clock network
-------------------------------

The power check's instance table (tracking window, typical corner) sums
to 193.07 mW:

=====================  =========  ==========  ======
Kind                   Instances  Power (mW)  Share
=====================  =========  ==========  ======
registers              24,020     98.606      51.1%
clock tree buffers     5,313      50.526      26.2%
pads                   136        21.868      11.3%
other logic            285,076    21.485      11.1%
clock gates            248        0.444       0.2%
SRAMs                  8          0.142       0.1%
=====================  =========  ==========  ======

The clock network (tree buffers and gates) takes 26.4%; most of the
registers' share is also clock, the internal energy of their clock pins.
The SRAM figure rests on the SRAMs' typical-only Liberty and is an
estimate.

4.10 Clock figures
------------------

The tree of this pass holds 5,315 cells: 4 trunk buffers, 1,709 in the
gated subtrees, 2,967 from the tree builder, 2 fanout splits, 629 balance
buffers and 4 on the record port branch. Register arrivals on the
extracted wires of the final stage (slow corner, after the renaming):

=========  =========  =========================  =========================
Clock      Registers  Slow corner (ns)           Fast corner (ns)
=========  =========  =========================  =========================
clk        23,702     3.091 to 4.610, median     1.153 to 1.858
                      3.554                      (check-skew, 23,728 sinks)
smp_clk    214        1.117 to 1.582             not reported
spi_sclk   92         1.717 to 1.729             not reported
=========  =========  =========================  =========================

On placement wires at the tree stage clk read 3.02 to 3.51 ns. check-skew
on the routed parasitics gives 1.590 ns of spread at the slow corner
(2.801 ns at ``mp_epoch`` to 4.391 ns at ``g_lane[1].u_lane/rc_prev``) and
0.706 ns at the fast one, against 0.6 ns.

5 Stage times
=============

====================  ==========  =========
Stage                 Time (s)    Threads
====================  ==========  =========
2_5_pdn               25          8
3_1_place_gp          699         8
3_2_scan_stitch       7           8
3_3_resize            469         8
3_4_detail_place      58          8
4_1_cts               295         8
4_2_repair            249         8
5_1_1_grt             1,329       14
5_1_2_repair          282         14
5_2_drt               7,408       10
6_1_final             362         14
6_2_gds               291         1
7_signoff             see 4.1     12
====================  ==========  =========

Synthesis (301 s) and the first floorplan steps ran in route-s1. From
synthesis to the GDS the stages took about 3 h 15 min, 2 h 3 min of it in
detailed routing at ten threads, which also repeated pin access for the
antenna round. The five-hour aim for ``make signoff`` is not met by this
pass.

6 Fixes made after this run, not yet run through the flow
=========================================================

On a branch of its own, each committed with its measurement, none run from
synthesis yet:

* Wire parasitics fitted on this run (``make correlate-rc``), per corner.
* A delay cell on each hold miss that repair leaves at global route, in
  rounds on the new routes (46 cells, +0.031 ns on this database).
* The detailed route saves before it extracts, and writes the SPEF of each
  corner.
* Clock tree nets named apart from their buffers; synchronizer stages kept
  together in the chains.
* A timing ECO stage on the routed wires (``make eco-timing``), outside the
  chain: its first try on this database stopped in setup repair with
  ``RSZ-0074`` (no global route tree for a net).

A trial of the fitted parasitics from synthesis to the global route ran at
four threads beside the sign-off run, with the stitcher's pairing and the
hold fix (it still had the merged resets). Placement ended at -0.05 ns, the
post-tree repair at +0.087 ns setup and +0.163 / +0.062 ns hold, with clk
arrivals of 3.43 to 3.92 ns on placement wires (3.02 to 3.51 ns with the
platform's values). On the global routes (13.34 m, overflow 0, 11 min 3 s)
the slow corner read -5.591 ns of setup (TNS -1,055 ns) and -0.962 ns of
hold before repair, against -1.930 ns with the platform's values: the
placement-wire estimates still fall far short of the global routes. The
trial was stopped in design repair to free memory for the sign-off
checks, so its repaired figures are not known.
