# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Placed tca_chip, rerun of route-s1 on commit 063f7a7, coloured by unit](doc/images/tca_chip_placed.png)

The picture is the placed design of the rerun of run route-s1 on commit
063f7a7, with the standard cells coloured by unit and the rows beside the
spare strap landings left free. Each lane fills the quadrant of its SRAM
pair (north-west, north-east and south-west), the loop engine the south-east
quadrant, and the data enter at the sample crossing in the west and leave
through the formatter and its record banks in the east.

## Status

The design is **not signed off**. The RTL is frozen: it has not changed
since commit 3d48989, and the first full pass (run route-s1) was built from
it. That pass went from synthesis through the clock tree and global routing
with setup and hold met on the global routes, but detailed routing stalled
at 70 Metal2 violations against the keep-outs of the spare strap landings
and was stopped before it saved a database. So there is still no routed
database, no GDS, no sign-off verdict and no IR map. The cause is mended at
the floorplan (commit 063f7a7) and the next pass starts there. Figures below
name the run and commit that produced them. `runs/` holds the records, and
every `signoff` miss stands in `signoff/pending` with its figure.

The chip is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply to it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench | every run passes | 3 runs, `signoff` bench 8 of 8 items | bench, e187086 | met |
| Bench length | all runs under 40 s | 42 s under load, 39.3 s on a lighter load (`signoff` notes the excess, which slows gatesim and mutants) | bench, e187086 and 6483c06 | open |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 15 of 20 | bench-v2, 74b4151 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | bench-v2, e918bdc | met |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | 1000 | bench, ea9ba7d | met |
| Loop closure | at most 40 cycles without contention, 34 + 4k with k ahead | 33 cycles (ea9ba7d); 63 cycles with 8 ahead (3d48989) | bench | met |
| Second review cases S1 to S5 | directed checks | all five pass | bench, 3d48989 | met |
| Memory BIST over SPI | pass for every macro, refusals of R8, shown on the final netlist | 8 of 8 macros pass, refused during a stream and with a channel running (RTL); no final netlist yet | virus-v1, 0f1c3e3 | open |
| Virus run | every channel tracking and searching, under 40,000 cycles | 16 one-epoch windows, 10,368 cycles, `mp_valid` 888 per mille, 171 records checked; passes on the synthesized netlist | virus-v1, 0f1c3e3 | met |
| Virus length by Burch's rule | 5% at 95% confidence within 40,000 cycles | not judged: 22.6% of pins annotated by the SAIF windows against 95% (`make check-virus`) | virus-v1, 0f1c3e3 | open |
| Planned size | 240,000 cells locked | 129,351 cells in the synthesized netlist | route-s1 synthesis | met |
| Die area | 8,520,000 to 8,870,000 um2 | 8,693,063 um2 (2,948.40 um square, fixed outline) | place-f1, 5ae79ef | met |
| Core utilization at floorplan | 53%, at most 55% in the fixed outline | 53.07% (`make check-utilization`; 60.13% with scan flops) | route-s1, 063f7a7 | met |
| Setup after placement | WNS no worse than -0.41 ns with ideal clocks | -0.36 ns | route-s1 | met |
| Clock tree | fewer buffers and less insertion than route-f1 | 5,367 buffers against 10,470; clk insertion 3.10 to 3.59 ns slow against 3.98 to 4.43 ns | route-s1, 7987421 | met at the tree |
| Core skew | 0.6 ns | 0.468 ns slow, 0.260 ns fast (`make check-skew` on the tree database, placement wires) | route-s1, 7987421 | met at the tree |
| Setup and hold after the tree | met | setup +0.118 ns, hold +0.193 ns slow and +0.093 ns fast | route-s1 | met |
| Global route | no overflow, setup within 0.3 ns before detailed routing | overflow 0, 13.20 m; setup +0.083 ns, hold +0.199 ns slow and +0.043 ns fast | route-s1, 6e12d67 | met |
| Detailed route | no violation | stalled at 70 Metal2 violations (pin access against spare via keep-outs), stopped in pass 7 | route-s1, 6e12d67 | open |
| Setup and hold, both modes, all corners, routed | met | not run (no routed database) | none | open |
| Scan | four balanced chains on the south pads | every chain shifts its traced length bit for bit (`make check-scan`, placed database) | 443aa0a database | met at placement |
| No unknown control output after reset | four-state simulation | none unknown in 20 us (`make check-xprop`, synthesized netlist) | route-s1 netlist | met |
| Port budgets | sample 2 to 10 ns, record port 7 ns, SPI 20/22 ns | constrained (`signoff --early`); not timed on a routed database | none | open |
| Static IR, tracking run | 2% (24 mV) per rail | not run; `[power]` set to the tracking run's window at the typical corner | none | open |
| Power-virus IR ECO | 2% at 1.25 times virus power | ECO stage written and tried on a database without wiring; not run | eco-t1, fbb1e21 | open |
| Seal ring, fill, DRC, LVS, antennas | clean | not run on a routed design; the strict antenna check rejects its bad input | none | open |
| Gatesim | every run from three random starts and all ones, synthesized and final netlists | synthesized netlist: all runs passed on the bench one step before ea9ba7d; not run on the current bench; no final netlist | gatesim, ea9ba7d | open |

Closed: the pinout, clocks, modes and memories; the specification and its
review table; the bit-exact reference model; the constraints by mode
(`signoff --early` passes sdc, constrained and exceptions); the floorplan
check; the locked planned size; the fixed outline; the tester's shift
timing, with the `scan_in` hold mended by the flow; the RTL freeze; the
bench with the mutant and coverage bars (run bench-v2); the virus run and
the BIST result per macro on RTL (run virus-v1); a clock tree of half the
buffers with skew inside 0.6 ns (runs cts-t1 and route-s1); setup and hold
on the global routes (run route-s1); content stamps that hash each stage's
own settings by relative path.

Open: detailed routing, fill, seal ring, GDS and views, which wait for a
pass from the floorplan with the landing blockages; the full sign-off run in
both modes, the IR maps before and after the power ECO, and the ECO itself;
gatesim on the current bench and on a final netlist; Burch's rule on the
virus run; the bench length, which is at its 40 s bound; `make signoff`
from a clean checkout within five hours, which the measured stages
already exceed (runs/route-s1.rst, section 5).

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
the power workload of the power-virus ECO. `make signoff`, `make eco` and
`make views` have not yet run to their end, since no routed database exists.
The own checks run outside CI.
