.. ===========================================================================
.. floorplan.rst: TUMUT-TCA die, pad ring, macros and power grid
.. ===========================================================================

=====================
TUMUT-TCA floorplan
=====================

TUMUT-TCA is a square die with 17 pad cells on each side. The data flows from
the sample pads on the west side through the lanes to the record port on the
east side. The search SRAMs stand in stacked pairs along the north and south
edges of the core, and the sample crossing, the loop engine and the formatter
lie in a band across the middle.

1 Die and core
==============

The outline was sized at 53% core utilization on the three-lane netlist of run
place-i1 and is fixed from then on. The flow takes the core as fixed numbers,
and the floorplan stage reports the utilization that the netlist reaches in
it. The derivation is listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - standard cell area A\ :sub:`cells`, three lanes, run place-i1
     - 2.0376 mm\ :sup:`2` (120,667 cells)
   * - macro area A\ :sub:`macros`, six 512x32 and two 256x32 macros
     - 0.5773 mm\ :sup:`2`
   * - core utilization U
     - 53%
   * - core side sqrt((A\ :sub:`cells` + A\ :sub:`macros`) / U)
     - 2,221.2 um
   * - core, snapped to 0.48 um sites and 3.78 um rows
     - 2,221.44 x 2,222.64 um
   * - die side, core + 2 x 362.88 um
     - 2,948.40 um
   * - die area
     - 8.693 mm\ :sup:`2`

Utilization is counted on the floorplan database, after tie repair, removal
of the synthesis buffers, scan replacement and tap insertion and before
placement adds buffers. It is the area of the standard cells, taps and macros
over the core area. The outline allows up to 55%, which leaves 2 points for
late RTL changes. Placement, the clock tree and repair add about 10 points.

Each side of the die takes 362.88 um beyond the core. The seal ring, the bond
pads and the pad cells take 320 um of it, and the gap of at least 40 um holds
the core ring and the pad connections. The offset snaps to 3.36 um, a
multiple of both track pitches. The 17 pad cells of a side are 80 um wide.
With the two 180 um corner cells a side needs 1,720 um, and the pads do not
set the die size.

2 Pad ring
==========

The pads of each side are listed below in order, from west to east on the
north and south sides and from south to north on the west and east sides. The
bits of a bus are placed most significant first in that direction.

========  ============  ============  ============  ============
Position  North         West          East          South
========  ============  ============  ============  ============
1         IOVDD         IOVSS         IOVSS         IOVSS
2         IOVSS         smp_b_q[2]    mp_data[0]    scan_in[3]
3         IOVDD         smp_b_q[1]    mp_data[1]    scan_in[2]
4         IOVSS         smp_b_q[0]    IOVDD         scan_in[1]
5         VDD           smp_b_i[2]    mp_data[2]    scan_in[0]
6         VSS           smp_b_i[1]    mp_data[3]    VDD
7         spi_cs_n      smp_b_i[0]    VSS           VSS
8         spi_sclk      VSS           mp_valid      scan_en
9         clk           smp_clk       mp_clk        IOVDD
10        spi_mosi      VDD           mp_epoch      test_mode
11        spi_miso      smp_a_i[2]    VDD           VDD
12        rst_n         smp_a_i[1]    mp_data[4]    VSS
13        VDD           smp_a_i[0]    mp_data[5]    scan_out[3]
14        VSS           smp_a_q[2]    IOVSS         scan_out[2]
15        IOVDD         smp_a_q[1]    mp_data[6]    scan_out[1]
16        IOVSS         smp_a_q[0]    mp_data[7]    scan_out[0]
17        IOVDD         IOVDD         IOVDD         IOVSS
========  ============  ============  ============  ============

This gives 40 signal pads, six core VDD and six core VSS pads with at least one
of each per side, and eight IOVDD and eight IOVSS pads. Input pads are
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``spi_miso`` is
``sg13g2_IOPadTriOut16mA``. The three clocks enter and leave at the middle of
their sides, and the core supply pads sit near the middle of each side, where
the grid feeds the lanes best.

3 Macros
========

3.1 Stacked pairs
-----------------

Four 512x32 macros side by side are 4 x 416.64 = 1,666.56 um wide. With
80 um between neighbours and a free central channel of 200 um they need
2,027 um, which leaves 195 um of the 2,221.44 um core side (section 1) and no
room along the edge for the lanes' logic. A lane's two macros are therefore
stacked as a pair facing each other. The upper macro is placed R0
with its pins down, and the lower one MX with its pins up.

The channel between the two macros of a pair is set to 140 um. Each macro is
placed on the 3.78 um row grid, so the channel that is built is 141.30 um tall,
and the pair is 416.64 um wide and 2 x 191.34 + 141.30 = 523.98 um tall. Every
macro has a 40 um halo on all four sides. The channel therefore keeps 61.30 um
between the halos, where the rows cut around the halos leave 15 rows
(56.70 um). These rows hold the address, data and read registers of both
macros and the lane's BIST engine. The rest of the search engine lies beside
the pair.

3.2 Pair positions
------------------

The pairs stand against the north and south core edges, the first half of the
lanes (rounded up) on the north edge and the rest on the south edge. Each edge
is filled from both corners so that its middle stays free, and the macro
placement script stops with an error when an edge keeps less than 200 um free
between its pairs. The outer halo of a corner pair lies outside the core, so an
edge with two pairs needs 2 x (416.64 + 40) + 200 = 1,113.28 um.

With three lanes, lanes 0 and 1 stand against the west and east corners of the
north edge, with 1,308.16 um free between their halos, and lane 2 stands
against the west corner of the south edge, with 1,764.80 um free east of its
halo. Each pair with its inner halo takes 563.98 um from the south core edge
and 565.42 um from the north one, where the row grid leaves 1.44 um above the
upper macro. The band between the halos of the north and south pairs is
therefore 1,093.24 um tall.

With five lanes the north edge holds three pairs, the first against the west
core edge and the first two west of the channel. That needs a core side of at
least 1,907 um, so that the channel still contains the centre line. The
floorplan script derives all positions from ``LANES``.

3.3 Record banks
----------------

The two 256x32 record banks stand against the east core edge, one above and one
below the middle of that edge, with their pins towards each other. The
formatter and the record port registers lie between them, next to the
``mp_valid``, ``mp_clk`` and ``mp_epoch`` pads, so that the paths from the port
registers to these pads are short and equal. The banks sit as far apart as the
halos of the search SRAM pairs in the east corners allow, which leaves
848.90 um between them.

4 Logic placement
=================

A lane's correlator logic lies beside its pair and inward of it. The centre
band holds the sample crossing at its west end, the loop engine in the middle
and the formatter at its east end. The SPI block sits at the north end of the
central channel, below the SPI and clock pads. The scan ports reach the logic
through the central channel of the south edge. Channels that global routing
shows under pressure are kept free of cells by soft placement blockages.

5 Power grid
============

5.1 Ring and straps
-------------------

The core supply enters on the six VDD and six VSS pads into a core ring on
TopMetal1 and TopMetal2. The VDD and VSS rings are 10 um wide and stand 5 um
apart, 6 um outside the core: on TopMetal2 the kit asks for 5 um beside a
line wider than 5 um over a parallel run of more than 50 um (TM2.bR), and
the two rings run side by side along each edge of the core. The kit's own
deck writes that rule as a separation from the layer's wide part with
shielding on, under which a wide line's own edge shields the line beside it,
so it passes rings 4 um apart; ``check-topmetal2`` judges the rule with
shielding off on the GDS of the frozen design and of the power ECO, and in CI
on the floorplan's grid. TopMetal1 straps run vertically and TopMetal2 straps
horizontally across the core. Metal5 straps run horizontally over each pair,
crossing the macros' Metal4 supply pins, and over the lane logic, where stacked
vias join them to the Metal1 rails. Signals are routed on Metal1 to Metal5 only.

5.2 Reserved positions
----------------------

The power-virus ECO adds straps and vias and spreads clock buffers without
moving a signal wire. Its positions are reserved in the frozen design. Over the
lane logic, one spare Metal5 position lies between each two neighbouring Metal5
straps, and one spare TopMetal1 position between each two neighbouring
TopMetal1 straps. Each spare Metal5 position carries a routing blockage, and
its via stacks are kept free by keep-outs on Metal2 to Metal4. No cell is
placed in the rows on either side of a landing (a placement blockage of 3.48
by 7.56 um at each of the 4,539 landings, 2.4% of the core), because the
router could reach the pins of such a cell only through the Metal2 keep-out.
The horizontal
sample and record buses are steered onto the tracks between them. The reserved
tracks are counted in the routing budget from the first global route.

5.3 Reserved position check
---------------------------

A script finds each signal shape that lies inside a reserved position of the
routed database, and fails if there is one. Before the virus IR run, a trial
ECO fills all positions and must pass DRC and LVS.

6 IR drop
=========

6.1 Budget
----------

The static IR drop must stay within 2% of the 1.2 V supply, 24 mV, on each
rail. It is measured from the supply pads, without the current of the pad cells
themselves. Because the chip is one flat level, the whole budget belongs to the
core grid. The frozen design must meet it with the activity of the sustained
tracking run. The power-virus ECO must meet it at 1.25 times the virus power.
Static drop is linear in current, which makes this 1.6% (19.2 mV) at the virus
power.

6.2 Virus activity
------------------

At the default epoch of one millisecond a run of 40,000 cycles holds at most
one epoch end, so neither the search nor the record port would be busy. The
virus therefore uses the settings listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Setting
     - Value
     - Reason
   * - channels
     - all ``3 * LANES`` running
     - all lanes and search engines busy
   * - code period
     - ``CODE_LENGTH`` 128 chips, ``CODE_RATE`` 0x7FFF_FFFF, about 256
       samples
     - shortest legal period, a search pass every 768 cycles
   * - secondary codes
     - 100 pilot chips and 20 data chips
     - each search pass covers 120 entries, 720 of 768 cycles with three
       channels aligned
   * - integration length
     - 1 code period
     - a dump at every code period
   * - measurement epoch
     - ``EPOCH_LENGTH`` ``72 * LANES`` samples (216 for three lanes)
     - shortest epoch, ``mp_valid`` high for 576 of 648 cycles
   * - samples
     - codes alternating between 0 and 7 on both bands
     - all sample bits toggle at each sample
   * - carrier words
     - near a quarter of the sample rate
     - the table index changes at each sample

The search pass of a channel covers only its own phases (datapath arithmetic,
section 4), so shorter secondary codes would leave the search SRAMs idle for
most of each code period. With the full lengths the best phases do not become
valid within the run, and each integration then ends after one code period.
The length of the run is set by the stopping rule of the specification,
section 11.4.

7 Floorplan checks
==================

A script in CI holds the placed design and the flow's settings to the targets
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - core utilization at floorplan
     - 53% +- 2 points in the fixed outline
   * - macro count
     - ``2 * LANES + 2`` macros
   * - macro legality
     - every macro inside the core, on the manufacturing grid, placed FIRM or
       LOCKED, and apart from every other macro
   * - supplies
     - every supply pin of every instance, pads and macros included, on a net
   * - keep-outs
     - a halo of at least 40 um on every side of every macro, a hard placement
       blockage over the macro and its halo within the core, and no row inside
       them
   * - pad order
     - the pads of each side in the order of section 2
   * - macro orientation
     - upper macro of each pair R0 with its pins on its lower edge, lower one
       MX with its pins on its upper edge, both at the same x and at least
       80 um apart, and each record bank within 1 um of the east core edge,
       R0 with its pins down above the middle and MX with its pins up below it
   * - scan chains
     - each of the four chains, followed from its ``scan_in`` pad through scan
       inputs and lockup latches, ends on a ``scan_out`` pad and not on the
       first stage of a synchronizer
   * - scan balance
     - every scan register in a chain, and the longest chain at most 10% of
       the mean length longer than the shortest
   * - routing layers
     - the flow's routing layers within Metal1 to Metal5, and no net routed in
       the placed database
