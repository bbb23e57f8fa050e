.. ===========================================================================
.. release_notes.rst: TUMUT-TCA release notes
.. ===========================================================================

=========================
TUMUT-TCA release notes
=========================

1 Release 1.0
=============

Release 1.0 is the full-size TUMUT-TCA, three correlator lanes of three
channels each, with eight SRAMs and 68 pads on a 2,948.4 um square die in
IHP SG13G2 at 122.76 MHz. The tag ``v1.0`` marks the commit of these
notes. The RTL has been frozen since commit 3d48989. The routed database
is that of run route-s7 (flow of commit b4252ff), and the power-virus ECO
is built on it by ``eco/power_eco.tcl`` as part of ``make signoff``.

The release is **not signed off**. The sign-off command finds no failure
outside ``signoff/pending`` on either configuration, and that list holds
two faults of the command and one locked limit that misstates the
requirements (section 3). The release goes on from this routed database,
as the requirements allow for such items. The release bars of ``signoff
run --release`` were not applied, since they fail on any open item.

The figures come from run release-r1, which ran the sign-off command with
``--record`` on route-s7's frozen database and on the ECO built from it,
and wrote their main figures to ``runs/signoff.csv``. No ``make signoff``
from an empty build folder has run at this commit (section 5).


2 Measured results
==================

The main figures of the two sign-off runs are listed below. The limits
are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Limit
     - Frozen design
     - After the ECO
   * - Setup slack, worst mode and corner
     - >= 0
     - +0.043 ns
     - +0.102 ns
   * - Hold slack, worst mode and corner
     - >= 0
     - +0.037 ns
     - +0.037 ns
   * - Clock slew, typical corner
     - 150 ps
     - 101.86 ps
     - 102.08 ps
   * - Core skew (own check)
     - 0.6 ns
     - 0.532 ns slow, 0.228 ns fast
     - 0.532 ns slow, 0.229 ns fast
   * - Static IR, worst rail
     - 2% on the tracking run, 1.6% on the virus run
     - 0.858% (tracking run)
     - 0.894% (virus run)
   * - Power, typical corner
     - reported
     - 194.64 mW (tracking run)
     - 208.32 mW (virus run)
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - Strict antenna deck (own check)
     - no violation
     - no violation
     - no violation
   * - Bench, all runs together
     - 40 s
     - 31.3 s
     - 32.9 s
   * - Mutants caught
     - 85%, and 70% in control logic
     - 93.3%, 75.0%
     - the same
   * - Coverage of lines and branches
     - 90%
     - 100%, 99.7%
     - the same
   * - Die area
     - 8,520,000 to 8,870,000 um2
     - 8,693,063 um2
     - the same


3 Open items
============

The open items are listed below. Each stands in ``signoff/pending`` with
its figure and cause.

* ``rtl`` (a fault of the command): the check leaves 2,104 of 24,053
  registers of the final netlist unproved, all in or downstream of the
  lanes' search units. ``check-rtl`` (the synthesized netlist proved
  against the RTL, 97,815 of 97,815 bits) and ``equiv`` (the final
  netlist against the synthesized one) stand in.
* ``routing`` (a fault of the command): the check counts the 40 signal
  ports that lie on the kit's bond pads (TopMetal2) against the top
  routing layer Metal5. ``check-reserved`` finds no routed signal or
  clock wire above Metal5.
* ``electrical`` (a locked limit): ``spi_miso``'s tri-state pad drives
  10.25 pF against the 10 pF to which the kit characterizes its
  tri-state pads. The locked board load of 10 pF holds every output,
  while the requirements state it for the measurement outputs only.
* The length of ``make signoff`` from an empty build folder, estimated at
  about 7 h 54 min on this machine against the aim of about five hours
  (section 5).
* The power ECO spreads no clock buffer. Its step moves a clock buffer
  only when eight others lie within 10 um, while the densest cluster of
  the routed tree has three, so it moved none on this database ("Clock
  buffers moved: 0"), and the ECO's ``[frozen]`` table keeps the placement
  and the clock tree. The virus IR bar is met without it.


4 Deliverables
==============

``make views`` builds the hand-off views from the ECO's database, as
listed below. They are built, not committed.

======================  ================================================
View                    Content
======================  ================================================
``tca_chip.gds``        layout with seal ring, fill, SRAM and pad cells
``tca_chip.lef``        abstract of the chip
``tca_chip_*.lib``      Liberty at the slow, typical and fast corners,
                        each written in an OpenROAD session with only its
                        corner loaded
``tca_chip.v``          final netlist
``tca_chip_*.spef``     parasitics at the three corners
``tca_chip_func.sdc``   constraints of the mission mode
``tca_chip_shift.sdc``  constraints of scan shift
======================  ================================================

The integration notes give the pinout, supplies, clocks, reset, SPI
programming, record port, scan, BIST and IR figures.


5 Rebuilding
============

``make signoff`` rebuilds every result from a clean checkout: synthesis,
the flow to the GDS, the sign-off command and the own checks on the
frozen design, the power ECO with its own checks, and the sign-off
command on the ECO. The two commands run one after the other, since
together they need more memory than the machine's 47 GB, and the ECO's
build and the own checks run beside them. From the stage times of runs
route-s6, route-s7 and release-r1 the whole run comes to about 7 h 54 min
here: about 4 h to the GDS and 3 h 38 min to 3 h 54 min for the two commands.


6 Changes after 1.0
===================

The flow of release 1.0 bounded its setup repair after the clock tree and
at the global route by minutes. On a slower machine that stopped one
repair a round early and built a different database from the same files
(run rebuild-r1). Commit 41cb35e bounds the repair by a count of rounds
instead. Every repair of run route-s6 had ended on its own before that
bound, so the fix leaves the database of release 1.0 as it was: a
rebuild from an empty folder at that commit gave it byte for byte. No
later stage bounds its work by time.

Three RTL faults of release 1.0 are mended, each found by a directed case
of the search run that fails on the RTL of 1.0:

* Record word 0 showed the search view of the period before when a code
  period ended on the epoch-ending sample. The record now takes the view
  that the lane takes in that cycle.
* A core reset that cut a record stream could move the record port
  outputs at a falling ``clk`` edge in the low phase of ``mp_clk``, near
  the host's capture edge. The port registers now load and clear only on
  the falling edge inside the high phase of ``mp_clk``.
* A ``CODE_AIDING`` write that reached the loop engine between the two
  halves of the aiding product gave a code rate word of neither value.
  The gain is now taken once per update.

These change the netlist, so release 1.0's routed database no longer
matches the RTL. The layout is built again from synthesis (runs route-s8
and route-s9). Its timing ECO runs further rounds on its own extracted
wires while a setup, hold, SRAM input slew or standard-cell slew miss
remains (the last from run route-s9 on), and a clock slew ECO after
it gives the driver of a clock net the next larger size where a clock
pin exceeds 140 ps at the typical corner on the extracted wires (one
buffer on route-s8, whose pin had 150.63 ps). An antenna ECO after that
judges the routed nets by each layer's cumulative ratio less 2% and an
SRAM input's net by that bound less the pin's own ratio inside the
macro, and puts a diode beside each flagged gate and a buffer beside
each flagged SRAM pin (14 gates and one SRAM address input on route-s8,
where the strict antenna deck had found three nets just over the ratio
of 200). The figures of sections 2 and 3 stay those of release 1.0.
Those of route-s9 are in the README and the run record, which also list
its open items.

The core ring of release 1.0 and of route-s8 has its VDD and VSS rings,
each 10 um wide, 4 um apart. On TopMetal2 that breaks the kit's rule
TM2.bR (5 um beside a line wider than 5 um over a parallel run of more
than 50 um) along the south and north edges of the core, on the frozen
design and on the power ECO alike (``tca_chip-eco:drc:rule/TM2.bR``, two
markers, at (1473.60, 344.88) and (1473.60, 2603.52)). Neither the kit's
deck, which writes the rule with shielding on, nor the sign-off command
reports it. The rings of route-s9 stand 5 um apart, and
``check-topmetal2``, which judges the rule with shielding off, finds no
violation on its frozen design's GDS or on its power ECO's.
