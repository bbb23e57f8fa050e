.. ===========================================================================
.. eco-t2.rst: power-virus ECO on a routed database, with the virus IR
.. ===========================================================================

==================================================================
Run eco-t2: power-virus ECO on route-s4's routed database
==================================================================

The ECO stage (``eco/power_eco.tcl``, ``make eco``) ran for the first time
on a routed database: the final database of run route-s4 (flow of commit
1e61709), copied aside and given as ``ECO_FROZEN``, at four threads
(``NUM_CORES=4``) on a machine shared with run route-s5. The virus IR was
taken by the sign-off command's power and ir checks of the ECO's
configuration (``signoff/tca_chip-eco.toml``, workload ``+test=virus`` over
its 16 windows, typical corner), once on the frozen database (``-D
eco=`` the frozen results) and once on the ECO's::

    signoff run signoff/tca_chip-eco.toml -D eco=build/flow/results/ihp-sg13g2/tca_chip/base \
        --only power,ir -j 2 --out build/signoff/virus_before_s4
    signoff run signoff/tca_chip-eco.toml --only power,ir -j 2 --out build/signoff/virus_after_s4

1 Two faults of the stage, mended
=================================

* The legalization of the bunched clock buffers failed (``DPL-0036``) for
  seven balance buffers that found no free sites within 50 um at two sites
  of padding. The stage now reads the legalizer's report, puts every
  bunched buffer back, locks those that it names and legalizes the rest
  again (commit 9ba802f). Two rounds were needed here (seven buffers, then
  one).
* The buffers put back came back flipped where the legalizer had tried
  them in a row of the other orientation, so their supply pins missed the
  rails and ``check_power_grid`` stopped the stage after its route::

      [WARNING PSM-0039] Unconnected instance clock_balance_727/VDD at location (2365.511um, 2343.322um).
      [ERROR PSM-0069] Check connectivity failed on VDD.

  Their orientation is now restored with their place (commit e2e45cd).

2 Edits and route
=================

::

    Reserved: 36 Metal5 positions, 4539 stack keep-outs, 2 TopMetal1 bands
    Metal5 straps added: 72
    Via stacks added: 2271
    TopMetal1 straps added: 178
    Crossing vias added: 4795
    Clock buffers in the lane bands: 2178, 37 bunched (most neighbours within 10 um: 13)
    Clock spreading: 7 buffers find no free sites within 50 um and stay: clock_balance_237 ...
    Clock spreading: 1 buffers find no free sites within 50 um and stay: clock_balance_729
    Clock buffers moved: 28, largest move 90.54 um; bunched after: 7 (most neighbours 10)
    Nets to reroute: 43

The route of the 43 nets went from 115 violations to 0 in four
iterations; the antenna check then found no violation, and both supply
nets were connected. The edit and route stage took 3,600 s at four threads
on the shared machine, most of it in the detailed router's passes over
the whole die for 43 nets.

3 Virus IR before and after
===========================

Power over the virus windows (1,001,147 to 1,085,594 ns, 16 windows of 648
cycles) at the typical corner, and the static drop of each rail with ideal
supplies at the six VDD and six VSS pads. The bench passed on each netlist
(``BENCH PASS``, 171 records and 169 prompts checked).

====================  ====================  ====================
Figure                route-s4 (frozen)     after the ECO
====================  ====================  ====================
power                 207.95 mW             208.07 mW
clock network         51.92 mW              51.99 mW
VDD drop              10.82 mV (0.902%)     10.71 mV (0.892%)
VDD worst node        (1403, 396) um        (1403, 396) um
VSS drop              9.34 mV (0.778%)      9.20 mV (0.767%)
VSS worst node        (1630, 2329) um       (1630, 2329) um
power check           1,534 s               1,734 s
ir check              2,232 s               about 2,300 s
====================  ====================  ====================

Both rails are within the virus bar of 1.6% (2% at 1.25 times the virus
power) before the ECO already. The ECO's straps take 0.1 mV off each
rail: the worst VDD node lies at a clock tree buffer near the core's
south edge, between the south-west lane and the loop engine, and the
worst VSS node at a leaf buffer in the north-east lane near the north
edge. The straps over the lanes' flop fields change the drop there by
about 1%; the distance to the pads along the frozen grid sets it. The maps (``scripts/ir_map.py``, 0 to 11 mV from blue to
red) are committed as ``doc/images/tca_chip_ir_virus_before.png`` and
``doc/images/tca_chip_ir_virus_after.png``.

4 Timing after the ECO
======================

The finishing stage's own report (both corners in one session, so the
record port's figures carry the two corners' latencies and are judged one
corner at a time at sign-off) against the same report of route-s4:

=======================  ==================  ==================
Finishing stage          route-s4            after ECO
=======================  ==================  ==================
setup slow WNS / TNS     -0.414 / -3.572     -0.416 / -3.758
hold slow WNS / TNS      +0.047 / 0.000      -0.244 / -0.530
hold fast WNS / TNS      -1.944 / -19.317    -1.946 / -19.565
=======================  ==================  ==================

In the clk group, the worst hold stayed at lane 2's energy SRAM data input
``A_DIN[26]`` but went from -0.06 to -0.14 ns, a slow-corner hold miss
appeared, and the worst setup path moved from lane 1's configuration read
(-0.02 ns) to that SRAM's output register ``dout[29]`` (-0.04 ns). The
record port group reads the same in both. The spread balance buffers sit
in the trees of the lanes' flop fields, and moves of up to 90 um change
the arrivals of their sinks. The
ECO therefore does not yet keep every timing target. It needs the timing
ECO's hold and setup mending after its route, on the ECO's own extracted
wires, or a spreading bound that keeps each branch's arrival.

5 Not run
=========

The ECO's sign-off other than power and ir (its ``[frozen]`` comparison,
timing in both modes, drc, lvs), and the views, were not run on this
trial.
