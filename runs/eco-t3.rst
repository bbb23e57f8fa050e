.. ===========================================================================
.. eco-t3.rst: SRAM input slew in the timing ECO, and the power ECO's timing
.. ===========================================================================

===========================================================================
Run eco-t3: SRAM input slew, and the power ECO with a timing round
===========================================================================

Two trials on run route-s5's databases (flow of commit 2921f89), each in a
checkout of its own at four threads, on a machine that also ran run
route-s6 (``make signoff`` from an empty build folder) at 14 threads. Stage
times are therefore longer than on a free machine.

* The timing ECO of commit 3100d13 (mending in
  ``flow/scripts/timing_mend.tcl``, SRAM inputs held under
  ``TIMING_ECO_MACRO_SLEW`` = 0.54 ns) on route-s5's detailed routes
  (``5_2_drt.odb`` with its parasitics), in the checkout of the earlier
  ECO rerun. This trial ran before the walk learnt to stop at a register
  (section 1).
* The power ECO of commit e1bf363 (without its skip of an empty route,
  added after the trial had routed) on route-s5's final database, with its
  sign-off checks slack, clocks, electrical, frozen, power, ir and antenna
  (``signoff run signoff/tca_chip-eco.toml -D frozen=`` route-s5's results
  ``--only ... -j 4``), and frozen again once the ``[frozen]`` table was
  mended.

1 SRAM input slew
=================

Run route-s5 ended with one electrical miss besides the ``spi_miso`` pad:
lane 2's coherent SRAM ``A_DIN[2]`` at 0.598 ns against the 0.5952 ns of
the SRAM's slow view. The slew there did not come from the pin's driver::

    u_core/g_lane[2].u_lane/u_search/_09226_/Y  sg13g2_o21ai_1  0.120 pF  slew 1.799 ns
    u_core/g_lane[2].u_lane/u_search/_09227_/Y  sg13g2_nor2_1   0.017 pF  slew 0.418 ns (input B at 1.799 ns)
    u_core/g_lane[2].u_lane/u_sram_coherent/u_macro/A_DIN[2]              slew 0.598 ns

The path had 1.5 ns of setup slack, so the ECO, which reads failing paths
only, never looked at it. Fourteen SRAM inputs were over 0.5 ns. The ECO
now walks back from each SRAM input over 0.54 ns along the input of largest
slew, and buffers every stage on the way with over 0.5 ns of output slew on
a net wider than 60 um (the pin's own driver when there is none). The
first trial's walk went on through a register into its scan input, and so
buffered the scan net of ``square_q[8]`` for lane 0's ``A_BIST_EN``; the
walk now stops at a register or clock gate (commit 3100d13, as committed).

======================================  =====================  ==============================
Timing ECO on route-s5's routes         route-s5               trial
======================================  =====================  ==============================
setup WNS, slow (stage's extraction)    -0.023                 +0.075
hold WNS, fast (stage's extraction)     +0.045                 +0.045
SRAM inputs over 0.54 ns                7                      2 (BIST enables, limit 1 ns)
worst SRAM data input slew              0.598 ns               0.527 ns
wire buffers / delay cells              37 / 102               61 / 102
nets routed again                       266                    314
stage time                              2,567 s (8 threads)    7,035 s (4 threads, loaded)
======================================  =====================  ==============================

The route went from 1,601 violations to 0, and one antenna round followed.

2 Power ECO: what the spreading moved in run eco-t2
===================================================

Run eco-t2 moved 28 bunched clock buffers and broke hold. Timing of the
eco-t2 database against route-s4's, at the slow corner with each one's own
extraction, shows why: the worst hold path, into lane 2's energy SRAM
``A_DIN[26]``, kept its data arrival (4.506 and 4.517 ns) but the SRAM's
clock came 0.302 ns later (3.727 and 4.029 ns). The SRAM's clock passes a
chain of nine ``sg13g2_buf_2`` balance buffers (``clock_balance_220``,
``669`` to ``676``), one driving the next, which the spreading pulled apart:
each stage's load rose from about 0.004 pF to 0.016 to 0.021 pF, and its
delay from about 0.11 to 0.16 ns. Hold went from +0.047 to -0.244 ns.

Such chains carry little current. The ECO now spreads only buffers that
drive two or more sinks. On route-s5's database none of these bunches
(1,743 in the lane bands, at most 3 others within 10 um), so none moves.

3 Power ECO with its timing round
=================================

::

    Reserved: 36 Metal5 positions, 4539 stack keep-outs, 2 TopMetal1 bands
    Metal5 straps added: 72
    Via stacks added: 2271
    TopMetal1 straps added: 178
    Crossing vias added: 4795
    Clock buffers in the lane bands: 1743, 0 bunched (most neighbours within 10 um: 3)
    Clock buffers moved: 0, largest move 0.0 um; bunched after: 0 (most neighbours 3)
    Nets to reroute: 0

The router then ran over the die for no net (1,847 s, 0 violations); the
ECO now leaves the route out when no net lost its wires. Its timing round
on its own extraction::

    Timing on the ECO's routed wires
      slow       -0.025         -0.025      0.102          0.000
      fast        2.598          0.000      0.045          0.000
    Routed: 2 endpoints below 0.050 ns of hold, setup WNS -0.025 ns, 7 macro inputs over 0.540 ns of slew
    Timing ECO: 22 new or resized cells, 20 wire buffers, 2 delay cells
    Timing ECO: 44 nets to route again

The 44 nets routed from 608 violations to 0 (3,724 s), one antenna round
(19, 7, 0) followed, and no antenna violation was left. The stage took
10,958 s at four threads on the loaded machine, 1,847 s of it in the empty
route.

4 The ECO's sign-off checks
===========================

=================  =========================================================
Check              Result
=================  =========================================================
slack              PASS, 36 of 36 items (both modes, every corner)
electrical         FAIL, 13 of 19: only ``spi_miso``'s pad, 10.25 pF against
                   10 pF (the locked-limit row of the frozen design); every
                   SRAM input within its limit
clocks             FAIL, 20 of 22: the 2 clock pins of route-s5 at 156.29 ps
                   (route-s5's own tree; the split by slew of commit 8e9541b
                   is in run route-s6)
frozen             FAIL first: ``netlist`` counted the loads of the 20 new
                   buffers as 97 changes, and 4 ``except`` entries matched no
                   change; with ``logic`` kept instead of ``netlist`` and no
                   ``except`` entry (commit e1bf363): PASS, 7 of 7
antenna            PASS
power, ir          see section 5
=================  =========================================================

5 Virus IR
==========

The power check ran the bench's virus run (``+test=virus``) on the ECO's
final netlist, at the typical corner, with 100% of 533,960 pins
annotated: 208.47 mW over its windows (clock network 52.40 mW, macros
10.88 mW, pads 22.55 mW; eco-t2 on route-s4's database: 208.07 mW). The
static drop, fed at the six pads of each rail::

    drop/VSS pass 0.76775 % (at most 2), 9.21 mV at clkbuf_leaf_967_core_clk_regs (1630.04, 2328.78)
    drop/VDD pass 0.89442 % (at most 2), 10.7 mV at u_core/g_lane[2].u_lane/_35180_ (1387.46, 397.235)

Both rails are within the virus bar of 1.6%. The command's ``[[goal]]``
check, which holds the 1.6%, was not among the checks run. The drop
before the ECO was not measured on route-s5's database; on route-s4's it
was 0.902% and 0.778% (run eco-t2), and the straps took 0.1 mV off each
rail there.

6 Not run
=========

drc, lvs and the rest of the ECO configuration's checks; the views. The
ECO has not yet run on the database of a full ``make signoff`` with the
timing ECO of commit 3100d13.
