# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Routed tca_chip, run route-s2 on commit a389687, coloured by unit](doc/images/tca_chip_routed.png)

The picture is the routed design of run route-s2 (commit a389687), with the
standard cells coloured by unit. Each lane fills the quadrant of its SRAM
pair (north-west, north-east and south-west), the loop engine the south-east
quadrant, and the data enter at the sample crossing in the west and leave
through the formatter and its record banks in the east.

## Status

The design is **not signed off**. The RTL is frozen: it has not changed
since commit 3d48989. Run route-s2 is the first pass that reached a routed
database, a GDS and a sign-off run: detailed routing ended with no
violation, and `make signoff` ran every check in both modes at the slow,
typical and fast corners. Timing, crossings, electrical rules, clocks and
the router's rule check fail; their causes are found and mended on the
flow side (below), but no pass has yet run through the mended flow. The
sign-off process was stopped by the machine's out-of-memory killer while
drc and lvs ran beside other jobs, so drc, lvs, goals and faults are taken
from a second run of those checks alone (runs/route-s2.rst, section 4.1).
Figures below name the run and commit that produced them; every `signoff`
miss stands in `signoff/pending` with its figure.

The chip is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply to it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench | every run passes | 3 runs, `signoff` bench 8 of 8 items | route-s2, a389687 | met |
| Bench length | all runs under 40 s | 42 s (`signoff` notes the excess, which slows gatesim and mutants) | route-s2, a389687 | open |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 15 of 20 (bench-v2); `signoff` mutants 2 of 2 items | route-s2, a389687 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (bench-v2); `signoff` coverage 6 of 6 | route-s2, a389687 | met |
| Gatesim | every run from three random starts and all ones, synthesized and final netlists | 6 of 6 items, both netlists | route-s2, a389687 | met |
| Equivalence and RTL match of the final netlist | proved | equiv 6 of 6, rtl 6 of 6 (compared with scan_en = 0) | route-s2, a389687 | met |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | 1000 | bench, ea9ba7d | met |
| Loop closure | at most 40 cycles without contention, 34 + 4k with k ahead | 33 cycles (ea9ba7d); 63 cycles with 8 ahead (3d48989) | bench | met |
| Memory BIST over SPI | pass for every macro, refusals of R8, shown on the final netlist | 8 of 8 macros pass in the epoch run, which gatesim ran on the final netlist | route-s2, a389687 | met |
| Virus run and its length | every channel tracking and searching, Burch's rule within 40,000 cycles | 16 windows of 648 cycles, 100% of pins annotated, 169.5 mW, rule met from 3 windows (synthesized netlist) | virus-v2, 9512c36 | met on the synthesized netlist |
| Planned size | 240,000 cells locked | 129,351 cells synthesized; 152,802 placed cells without fill | route-s2 | met |
| Die area | 8,520,000 to 8,870,000 um2 | 8,693,063 um2 (2,948.40 um square, fixed outline) | place-f1, 5ae79ef | met |
| Core utilization at floorplan | 53%, at most 55% | 53.07% (`make check-utilization`) | route-s2, a389687 | met |
| Global route | no overflow | overflow 0, 13.11 m | route-s2, 9512c36 | met |
| Detailed route | no violation | 0 after pass 5, and 0 after the antenna round (router's own count) | route-s2, 9512c36 | met in the router |
| Router rule check on the database | no marker | 27,375 Min_Area (patches dropped by extraction before the save), 15 Metal2 spacing; 40 ports above Metal5 (the bond pads) | route-s2, a389687 | open |
| Setup, func, slow | WNS >= 0 | -3.816 ns, 596 endpoints (wire capacitance underestimated by the flow's estimates) | route-s2, a389687 | open |
| Hold, func and shift | >= 0 at every corner | func fast -0.204 ns (519), shift slow -2.122 ns (263), shift fast -0.972 ns (784) | route-s2, a389687 | open |
| Recovery and removal | >= 0 | -0.150 ns slow (5), -0.061 ns fast (1), on a merged reset synchronizer | route-s2, a389687 | open |
| Core skew | 0.6 ns | 1.590 ns slow, 0.706 ns fast (`make check-skew` on the routed parasitics) | route-s2, a389687 | open |
| Record port skew | 0.5 ns around the mean | 0.624 ns | route-s2, a389687 | open |
| Slew, capacitance | Liberty's limits | 135 pins over slew, 37 over capacitance (slow); `spi_miso` pad 10.25 pF against its tables' 10 pF | route-s2, a389687 | open |
| Crossings | every crossing listed, with its structure | 3 items fail: merged reset synchronizers, a synchronizer's first stage ahead of a lockup latch | route-s2, a389687 | open |
| Static IR, tracking run | 2% (24 mV) per rail | VDD 10.27 mV (0.856%), VSS 8.64 mV (0.720%); map below | route-s2, a389687 | met |
| Power, tracking run | reported | 193.07 mW at the typical corner, clock tree 26.4% | route-s2, a389687 | reported |
| Scan | four balanced chains | every chain shifts its traced length bit for bit on the final database (6,004 to 6,005 registers) | route-s2, a389687 | met |
| No unknown control output after reset | four-state simulation | none unknown in 20 us, synthesized and final netlists | route-s2, a389687 | met |
| Density and fill | the kit's density rules | Activ 38.0%, GatPoly 16.6% met; Metal2 24.2% against 35%, and 81 windows of 800 um under 25% on Metal2 to Metal5; with the two-pass metal fill of 444a438 an own count reads Metal2 35.3% and the least Metal2 and Metal3 windows 18.7% and 22.2% (not yet run through the deck) | route-s2, a389687 | open |
| DRC, LVS, antennas | clean | `antenna` passed; of the DRC deck, density fails as above, two parts were clean and four had not finished; LVS had not finished (runs/route-s2.rst, section 4.1) | route-s2, a389687 | open |
| Power-virus IR ECO | 2% at 1.25 times virus power | ECO stage written, tried only on a database without wiring | eco-t1, fbb1e21 | open |
| `make signoff` in five hours | under about five hours | not met: detailed routing alone took 2 h 3 min at ten threads | route-s2 | open |

![Static IR of the tracking run, VDD left and VSS right, 0 to 10.27 mV from blue to red (run route-s2)](doc/images/tca_chip_ir_tracking.png)

The map is the static drop on the tracking run before any ECO (run
route-s2, commit a389687), drawn by `scripts/ir_map.py` from the sign-off
IR check's node voltages.

Closed: the pinout, clocks, modes and memories; the specification and its
review table; the bit-exact reference model; the constraints by mode; the
floorplan check; the fixed outline; the tester's shift timing; the RTL
freeze; the bench with its mutant, coverage and gatesim bars; the virus run
with Burch's rule on the synthesized netlist (run virus-v2); detailed
routing with no violation; the GDS with seal ring and fill; static IR of
the tracking run; the checks that `signoff` passed in run route-s2 (lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
placement, macros, grid, antenna, power, ir, parasitics, corners, sdc,
constrained, exceptions).

Open: setup, hold, recovery and removal; skew and the record port's skew;
slew and capacitance; crossings; the router's rule check; metal density;
drc and lvs as section 4.1 of runs/route-s2.rst gives them; the power-virus
IR ECO and the views; `make signoff` within five hours. The fixes found in
run route-s2 (wire capacitances fitted on its extraction, delay cells on
the hold misses that repair leaves, the database saved before extraction,
clock nets named apart from their buffers, synchronizer stages kept
together in the chains, denser metal fill) are in the flow but have not run
from synthesis; the merged reset synchronizers are not mended yet.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tca_chip` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc/`) and the Tcl stages |
| `scripts/` | own checks: floorplan, scan shift, four-state simulation, skew, utilization, reserved positions, antennas, virus power |
| `signoff/` | sign-off configuration, locked limits, crossings, pending list |
| `doc/` | specification (reStructuredText) |
| `runs/` | run table and records |
| `eco/` | power-virus ECO stage on the frozen routed database |
| `tests/faults/` | bad inputs that the own checks must reject |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit at `PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the cases and compares them with the committed ones, runs
`signoff run signoff/tca_chip.toml --only lock,design,bench,coverage,mutants`
on six cores and, beside it, the flow through global placement and scan
stitching, `signoff run --early` on that database and the floorplan check on
it. `make place` continues to detailed placement, and `make place-report`
adds the timing report, a global route and the placed picture. `make grt`,
`make route` and `make gds` continue through the clock tree, global routing
and its setup round, detailed routing, fill, seal ring and GDS, and `make
picture-routed` draws the routed design. A stage reruns when the content of
its scripts, constraints or its own section of `flow/config.mk` changes,
and every later stage with it.

`make signoff` runs every check of `signoff run signoff/tca_chip.toml` and
then the project's own checks on the final database: `check-scan`,
`check-xprop` on the synthesized and the final netlists, `check-skew` on the
extracted parasitics, `check-utilization`, `check-reserved` (no signal shape
inside a reserved strap position) and `check-antenna` (the kit's antenna
deck on the GDS with each diode counted only where it protects the judged
layer). `make eco` builds the power-virus ECO from the frozen database and
`make views` the hand-off views. `make check-virus` runs the virus run on a
netlist with one SAIF file per epoch window, the power of each window in
OpenSTA, Burch's rule on them and the SRAM accesses per macro. The virus run
is not in the sign-off bench's list, which it would take past 40 s, and is
the power workload of the power-virus ECO. `make correlate-rc RC_RUN=name`
fits the layers' wire capacitance on a routed build's extraction and
writes `flow/scripts/set_rc.tcl`, which every stage reads (generated from
run route-s2). `make eco-timing` mends hold and setup on the routed wires
by ECO; it is outside the chain to the final stage, since its first try
stopped in setup repair. `make signoff` ran once (run route-s2); `make eco`
and `make views` have not yet run to their end. The own checks run outside
CI.
