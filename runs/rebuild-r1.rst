.. ===========================================================================
.. rebuild-r1.rst: the frozen flow again from an empty build folder
.. ===========================================================================

==========================================================================
Run rebuild-r1: the frozen flow again from an empty build folder
==========================================================================

A clean checkout with an empty build folder ran the frozen design's flow
at 14 threads, alone on the machine, to find out whether ``make`` builds
the released database again from the committed files. Each stage's result
was compared by sha256 with the result of run route-s6 (the detailed
route) and run route-s7 (timing ECO onwards), from which release 1.0 was
signed off. The first attempt, at commit ecce89f, built a different
global route from the same files. The cause was a time budget in the
setup repair, which commit 41cb35e replaced by a count of rounds. The
second attempt, at that commit, built every result again to the GDS:
the databases, netlist and DEF byte for byte, the GDS and SPEF files
apart from their date fields (section 3).


1 The first attempt
===================

Synthesis, the floorplan, placement and the clock tree came out equal to
route-s6's, file for file. The global route stage did not::

    route-s6   Setup round 4: WNS -0.038 -> -0.038 ns, TNS -0.1 -> -0.0 ns, 35 s
               Setup repair: 4 rounds in 558 s
    ecce89f    Setup round 3: WNS -0.081 -> -0.038 ns, TNS -0.1 -> -0.1 ns, 77 s
               Setup repair: 3 rounds in 653 s

Both runs made the same moves with the same slacks in the first three
rounds, which took 501 s in route-s6 and 630 s here. The repair then
stopped on its budget of ``GRT_REPAIR_MINUTES`` = 10, one round before
route-s6's last, so ``5_1_1_grt.odb`` differed and every later stage
would have built another design. The stage hashes its inputs and was
right to run, but its output followed the machine's speed. The run was
stopped there.


2 The fix
=========

``repair_setup_rounds`` (``flow/scripts/open.tcl``) now stops when a
round improves neither WNS nor TNS, as before, or after
``CTS_REPAIR_ROUNDS`` and ``GRT_REPAIR_ROUNDS`` rounds, both 8, in place
of the budgets of 20 and 10 minutes. Every repair in route-s6 had ended
on its own (4 rounds after the tree, 4 at the global route and 7 in the
repair stage), so the new bound reproduces those results. The change
touches ``open.tcl``, which every stage from the floorplan on reads, so
the second attempt ran again from the floorplan. Synthesis reads none of
the changed files and was kept from the first attempt, whose netlist
equals route-s6's.


3 The second attempt
====================

Each result of the second attempt (commit 41cb35e) is compared below with
the file of route-s6 or route-s7 (first 16 hex digits of sha256).

=====================  ==================  ==========
Result                 sha256              Same file
=====================  ==================  ==========
1_2_yosys.v            23901f1b95f84bbe    yes (first attempt)
2_floorplan.odb        2c50feb5cbe50023    yes
3_place.odb            6e6dc8eb282da2ba    yes
4_1_cts.odb            b7a1ad9790096fc9    yes
4_cts.odb              c54d19481e943295    yes
5_1_1_grt.odb          cfdc5893afee0e99    yes
5_1_grt.odb            e81c978570bd0af0    yes
5_2_drt.odb            be7f5925d3acb66c    yes
5_3_eco.odb            62d9cd85edd8b19e    yes
6_final.odb            62d9cd85edd8b19e    yes (route-s7)
6_final.v              da8fcb128dd7805c    yes
6_final.def            9d0a0736e9226901    yes
6_final.gds            8572566c9fc1c007    no, dates only
=====================  ==================  ==========

The detailed route counted the same violations after each iteration as
route-s6's (63,661, 20,455, 18,163, 571, 20 and 0, then 920, 62, 56, 1
and 0 in the antenna round), and its three SPEF files differ from
route-s6's only in the date line of their headers. The timing ECO printed
route-s7's figures (78 hold endpoints below 0.050 ns, setup WNS
-0.262 ns, 129 new or resized cells, 251 nets routed again). The GDS
differs from route-s7's only in the date fields of its library and
structure records: with those set to zero both files hash to
c3c2569e1f9d6924. The final SPEF files differ only in their date lines.


4 Stage times
=============

The stage times are listed below in seconds, at 14 threads with nothing
else running, beside those of route-s6 (loaded machine) for comparison.
The same stage with the same inputs ran up to 49% longer from one attempt
to the next (global placement 598 s and 891 s), so the machine's speed
varied during the day by about that much.

====================  ==========  ==========  ==========
Stage                 route-s6    ecce89f     41cb35e
====================  ==========  ==========  ==========
1 synthesis           283         269         kept
2_1 to 2_5            56          50          79
3_1 global place      757         598         891
3_2 scan stitch       6           5           7
3_3 resize            672         642         811
3_4 detail place      59          56          55
4_1 tree              306         317         309
4_2 tree repair       363         345         367
5_1_1 global route    1,731       1,929       2,007
5_1_2 repair          1,327       stopped     1,446
5_1_3 shift hold      174                     206
5_2 detailed route    5,438                   5,733
5_3 timing ECO        2,506                   2,900
6_1 finishing         351                     611
6_2 GDS               210                     314
sum                   14,239                  16,005
====================  ==========  ==========  ==========

route-s6 took 14,247 s of wall time to its GDS. The second attempt's sum
adds the first attempt's synthesis.


5 Not run
=========

The ECO was not built from the rebuilt database, and neither sign-off
command ran on it: the run stopped when the GDS was written. Since the
final database is route-s7's file, the command's result on it is that of
run release-r1, but no command has judged this build.
