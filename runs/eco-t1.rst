.. ===========================================================================
.. eco-t1.rst: power-virus ECO edits tried on a trial database
.. ===========================================================================

============================================================
Run eco-t1: power-virus ECO edits on a trial database
============================================================

The ECO stage (``eco/power_eco.tcl``) was tried on a trial database and not
on the frozen design, which has not been built yet. The trial is a copy of
``5_2_drt.odb`` of an older three-lane layout, from a detailed-route trial of
the flow. It holds the pad ring, the grid with its reserved positions, the
placed cells, 1,995 antenna diodes and 170,682 fill cells, but no signal
wiring. None of its 151,827 signal and clock nets has a wire, and
``design_is_routed`` gives 0. The stage therefore ran with ``ECO_ROUTE=0``,
which stops after the edits, the legalization and the fill and writes
``6_0_eco_edit.odb``. Incremental global routing, detailed routing, antenna
repair, timing and IR were not run. Each run used 2 threads and took 5 to 15
minutes on the shared machine. The command was::

    cd build/flow && ECO_ROUTE=0 ECO_FROZEN_DB=<copy of the trial database> \
        FLOW_VARS=<eco variant vars.tcl> ECO_CLOCK_* ... \
        openroad -no_init -threads 2 -exit eco/power_eco.tcl

1 Straps and vias
=================

The stage found the reservations by query and filled every one. Its own lines
were::

    Reserved: 36 Metal5 positions, 4539 stack keep-outs, 2 TopMetal1 bands
    Strap widths: Metal5 2.0 um, TopMetal1 4.0 um
    Metal5 straps added: 72
    Via stacks added: 2271
    TopMetal1 straps added: 178
    Crossing vias added: 4795
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Each Metal5 position holds one strap on each of its two rails. Of the 4,539
keep-outs, 2,268 lie under frozen TopMetal1 straps, whose stacks to the rails
were already there, and the other 2,271 got a new stack of Via1 to Via4 with
four cuts. Their columns give 89 spare TopMetal1 positions of the two nets,
and each got a strap across both lane bands. The crossing vias join
the new straps to the TopMetal1, Metal5 and TopMetal2 straps of their net,
with the via arrays that the frozen grid uses. The first run stopped at
``FLW-0702`` because the most common Metal5 width, 0.62 um, belonged to short
shapes and not to the straps. Only shapes longer than a tenth of the core now
count as straps.

The TopMetal1 reservations of the frozen grid are narrower than the straps
that they reserve. ``pdn.tcl`` draws each from the spare VDD position to the
spare VSS position of a pair, but the VSS position lies 8 um west of the VDD
one, so the blockage is 3 um wide (x 413.78 to 416.78 um) where the two 4 um
straps at 411.28 and 419.28 um need 13 um. TopMetal1 carries no signal, so
nothing was routed there, and the ECO takes the positions from the keep-outs
instead. The frozen design is not changed for it.

2 Clock buffers
===============

Of the 3,116 buffers and inverters that drive a clock net in the lane bands,
251 had eight or more others within 10 um (20 at most). They were legalized
with padding while every other cell was locked. The three settings tried are
listed below.

======================  ===========  ===========  ===============  ================
Setting                 Moved        Largest      Still bunched    Most neighbours
======================  ===========  ===========  ===============  ================
before                  0            0            251              20
4 sites, no bound       242          125.6 um     19               10
2 sites, 50 um          143          70.2 um      154              16
4 sites, 50 um          failed       failed       failed           failed
======================  ===========  ===========  ===============  ================

The lanes are dense, so free sites for a padded buffer are often tens of um
away. Without a bound the legalizer moved a buffer up to 126 um, which would
change that branch's latency. With four sites and the bound, 23 balance
buffers found no site::

    Total Placement Failures:         23
    [ERROR DPL-0036] Detailed placement failed.

The stage keeps two sites within 50 um on each axis, the only setting of the
three that both passed and stayed near the tree. It leaves 154 of the 251
buffers bunched, so the spreading is not done. Room near them would have to
come from moving their neighbouring cells as well, which the ``[frozen]``
placement item would then have to list.

3 Reserved-position check
=========================

``make check-reserved`` was run on the trial database and on two copies of
it into which ``tests/faults/reserved_wire.tcl`` had drawn one signal net (a
Metal5 wire with a via to Metal4 at its end)::

    trial database     FAIL  check-reserved  ... has no signal wiring, so it is not a routed database
    wire 10 um beside  PASS  check-reserved  no signal shape inside 13743 reserved positions (1 nets, 4 shapes)
    wire inside        FAIL  check-reserved  2 signal shapes inside 13743 reserved positions (1 nets, 4 shapes)

The wire inside was reported with its via's Metal5 box, and the via's Metal4
box, which lies outside every keep-out, was not. The first version of the
check crashed on the probe, because the wire shape calls of the Tcl interface
return empty shapes. It now walks each wire with the path iterator. On a
routed frozen database the check has not been run.

4 Not run
=========

The route round, antennas, the finishing stage, the GDS, the views, the
``[frozen]`` comparison and every sign-off check of the ECO wait for the frozen
routed database. The virus run of the bench, and with it the IR figures, did
not exist yet.
