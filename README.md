# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Routed tca_chip, run route-s9 on commit 3d3fa3b, coloured by unit](doc/images/tca_chip_routed.png)

The picture is the routed design of run route-s9 after its antenna ECO
(flow of commit 3d3fa3b, RTL of 6b646b6), with the standard cells
coloured by unit. Each lane fills the quadrant of its SRAM pair (north-west, north-east and
south-west), the loop engine the south-east quadrant, and the data enter
at the sample crossing in the west and leave through the formatter and
its record banks in the east.

## Status

The design is **not signed off**. Release 1.0 (tag `v1.0`, release notes
in `doc/release_notes.rst`) was signed off as far as it goes on the routed
database of run route-s7 (flow of commit b4252ff) and the power-virus ECO
built on it: the sign-off command found no failure outside
`signoff/pending` on either (run release-r1), where two faults of the
command and one locked limit stand.

Three RTL faults of release 1.0 are mended at commit 6b646b6: the search
fields of record word 0 when a code period ends on the epoch-ending
sample, the record port's clear by a core reset at the host's capture
phase, and a `CODE_AIDING` write between the halves of the aiding
product. Each has a directed case at the end of the bench's search run
that fails on release 1.0's RTL and passes on the mended one. The RTL
freeze stands, and these mends are its only change since commit 3d48989.

The mends change the netlist, so release 1.0's layout no longer matches
the RTL. Run route-s9 (runs/route-s9.rst) builds the layout again from
synthesis in an empty build folder, with the VDD and VSS core rings 5 um
apart, as the kit's TopMetal2 rule TM2.bR asks beside a line wider than
5 um over a run of more than 50 um (commit eac78f4), and with a timing
ECO that also buffers the driver of a standard-cell pin near its
library's slew limit (commit 3d3fa3b). `make signoff` ran on route-s9 at commit 3d3fa3b
(`SIGNOFF_FLAGS=--record`). The frozen design's command finds no failure
outside `signoff/pending` (SIGNOFF OPEN, 26 checks passed): slack 36 of
36 (setup +0.017 ns, hold +0.013 ns), clock slew 103.66 ps at most, drc,
lvs 25 of 25, antenna, IR, gatesim, equiv and rtl pass, and routing and
electrical stay open on their rows. Every own check passes on it,
`check-topmetal2` (no TM2.bR violation among 6,283 TopMetal2 polygons)
and the strict antenna deck included. The power ECO built on this
database meets its virus IR bar (0.900% against 1.6%), and its command
finds no failure outside `signoff/pending` (SIGNOFF OPEN, 28 checks
passed, on the same two rows); its own checks pass, `check-topmetal2`
(7,295 polygons) and the strict antenna deck on its GDS included. The
table gives route-s9's figures where a row names it, and release 1.0's
elsewhere.

`make signoff` from an empty folder, with the flow, the ECO and the two
sign-off commands one after the other, comes to about 5 h 23 min here by
the measured parts of route-s9 at 14 threads, against the aim of about
five hours: the flow to the detailed route 4,386 s of the first finish's
6,300 s, the stages from the timing ECO on 2,690 s of the second finish,
and `make signoff` 12,307 s. No single run from an empty folder was
timed. The two commands cannot run together in the machine's 47 GB, and
the ECO build beside the frozen command was stopped for want of memory
and ran again after it, as `make signoff` provides. Run rebuild-r1
(runs/rebuild-r1.rst) showed that the frozen flow builds release 1.0's
database again from an empty folder, byte for byte, since commit 41cb35e
bounds its setup repair by rounds instead of minutes. Figures name the
run and the commit whose flow produced them; every miss stands in
`signoff/pending` with its figure.

The chip is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply to it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench | every run passes | 3 runs (the search run with the directed cases of the three mended faults), `signoff` bench 8 of 8 items | route-s9, 3d3fa3b | met |
| Bench length | all runs under 40 s together | 27.4 s with little else running; 34.3 s with the flow of route-s8 beside it at 12 threads (bench-v3); 43.2 s inside a clean-clone CI run (cd799f9) and 40.4 s with that CI run beside it (91e23f8); 40.4 s inside `make signoff` with its own checks and the ECO build beside it (route-s8, 03e98dd); 19.1 s and 17.3 s inside `make signoff` on route-s9 (eac78f4 and 3d3fa3b), so the budget is missed on a loaded machine (`signoff` figure rtl_simulation_s) | bench-v3, 7587e34; 91e23f8; route-s8, 03e98dd; route-s9, 3d3fa3b | met unloaded, over under load |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 15 of 20; `signoff` mutants 2 of 2 items | route-s9, 3d3fa3b | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches; `signoff` coverage 6 of 6 | route-s9, 3d3fa3b | met |
| Gatesim | every run from three random starts and all ones, synthesized and final netlists | 6 of 6 items, both netlists | route-s9, 3d3fa3b | met |
| Equivalence of the final netlist to the synthesized one | proved | equiv 6 of 6 (scan_en = 0), 24,056 of 24,056 registers | route-s9, 3d3fa3b | met |
| RTL match of the final netlist | proved | `signoff` rtl 6 of 6 items (scan_en = 0): 24,906 of 24,906 next states, 24,595 clocks and resets, 1,244 macro inputs proved equal to the RTL; on every layout from route-s3 to route-s8 the check left 2,103 or 2,104 registers of the search units unproved; `check-rtl` proves the synthesized netlist against the RTL (97,883 of 97,883 bits) | route-s9, 3d3fa3b | met |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | 1000 | bench, ea9ba7d | met |
| Loop closure | at most 40 cycles without contention, 34 + 4k with k ahead | 33 cycles (ea9ba7d); 63 cycles with 8 ahead (3d48989) | bench | met |
| Memory BIST over SPI | pass for every macro, refusals of R8, shown on the final netlist | 8 of 8 macros pass in the epoch run, which gatesim ran on the final netlist | route-s9, 3d3fa3b | met |
| Virus run and its length | every channel tracking and searching, Burch's rule within 40,000 cycles | on the ECO's final netlist (route-s9, ECO at 3d3fa3b; `make check-virus`): 16 windows of 648 cycles, 100% of pins annotated, mean 190.01 mW at the typical corner, spread 1.14 mW, Burch's rule met (N >= 0.07); on the synthesized netlist 169.5 mW (virus-v2) | route-s9, 3d3fa3b; virus-v2, 9512c36 | met on the final netlist |
| Planned size | 240,000 cells locked | 129,556 cells synthesized (`signoff` size 2 of 2) | route-s9, eac78f4 | met |
| Die area | 8,520,000 to 8,870,000 um2 | 8,693,063 um2 (2,948.40 um square, fixed outline) | place-f1, 5ae79ef | met |
| Core utilization at floorplan | 53%, at most 55% | 53.13% (`make check-utilization`, in `make signoff`) | route-s9, 3d3fa3b | met |
| Global route | no overflow | overflow 0 | route-s9, eac78f4 | met |
| Detailed route | no violation | 0 after the antenna round, after the timing ECO's route and after the antenna ECO's route (router's own count) | route-s9, 3d3fa3b | met in the router |
| Router rule check on the database | no marker | no marker; only `top_layer` fails, on the 40 ports that lie on the kit's bond pads (a `tool:` row; check-reserved finds no wire above Metal5) | route-s9, 3d3fa3b | open (tool) |
| Setup, func, slow | WNS >= 0 | +0.017 ns (`signoff` slack 36 of 36, every corner and mode met); +0.043 ns on release 1.0's layout (route-s7) | route-s9, 3d3fa3b | met |
| Hold, func and shift | >= 0 at every corner | +0.013 ns (shift, fast), +0.045 ns in func (`signoff` slack); +0.037 ns on route-s7 | route-s9, 3d3fa3b | met |
| Recovery and removal | >= 0 | recovery +1.317 ns, removal +0.186 ns (`signoff` slack) | route-s9, 3d3fa3b | met |
| Core skew | 0.6 ns | 0.480 ns slow, 0.252 ns fast (`make check-skew` on the routed parasitics) | route-s9, 3d3fa3b | met |
| Record port skew | 0.5 ns around the mean | at most 0.196 ns (`signoff` clocks, every port skew item) | route-s9, 3d3fa3b | met |
| Clock slew | 150 ps at the typical corner | 103.66 ps at most, 0 of 24,058 clock pins over (`signoff` clocks); the clock slew ECO found no pin over 140 ps | route-s9, 3d3fa3b | met |
| Slew, capacitance | Liberty's limits | every item but the `spi_miso` pad, 10.25 pF against the 10 pF its tables reach (the locked 10 pF holds every output, the requirements state it for the measurement outputs); every SRAM input within its limit; on route-s9's first finish (eac78f4) one loop-engine net was 2 to 4 ps over the slow slew limit of 2.507 ns, which the timing ECO of 3d3fa3b buffers | route-s9, 3d3fa3b | open (locked load) |
| Crossings | every crossing listed, with its structure | every crossing passes (11 of 11) | route-s9, 3d3fa3b | met |
| Static IR, tracking run | 2% (24 mV) per rail | VDD 10.3 mV (0.856%), VSS 8.73 mV (0.728%) | route-s9, 3d3fa3b | met |
| Power, tracking run | reported | 194.45 mW at the typical corner (clock network 51.65 mW, pads 21.91 mW) | route-s9, 3d3fa3b | reported |
| Scan | four balanced chains | every chain shifts its traced length bit for bit on the final database (6,009 to 6,019 registers) | route-s9, 3d3fa3b | met |
| No unknown control output after reset | four-state simulation | none unknown in 20 us, synthesized and final netlists | route-s9, 3d3fa3b | met |
| Density and fill | the kit's density rules | the kit's density deck passes: Activ 38.14%, GatPoly 16.53%, Metal1 to Metal5 38.87%, 39.77%, 49.53%, 54.59%, 53.46%, TopMetal1 47.10%, TopMetal2 41.75% | route-s5, 2921f89; density passes in drc on route-s9 (3d3fa3b) | met |
| DRC, LVS, antennas | clean | drc: 591 rules and density clean (the extra rules are left out, as at the release for over 10,000 cells), 942 Pad.fR markers at the kit's bond pads not counted; `check-topmetal2` (TM2.bR with shielding off) finds no violation among 6,283 TopMetal2 polygons, where the rings 4 um apart of release 1.0 and route-s8 gave two markers; lvs 25 of 25; `antenna` passed; `check-antenna` (the strict deck) finds no violation of its 31 rules after the antenna ECO | route-s9, 3d3fa3b | met |
| Recorded figures | `runs/signoff.csv` | 36 figures of the frozen design, written by `signoff run --record` | route-s9, 3d3fa3b | met |
| Power-virus IR ECO | 2% at 1.25 times virus power (1.6% at the virus power) | after the ECO on route-s9's database: VDD 10.8 mV (0.900%), VSS 9.23 mV (0.769%); 208.28 mW; its `signoff` SIGNOFF OPEN, 28 checks passed (slack 36 of 36 with setup +0.134 ns and hold +0.013 ns, frozen 7 of 7, clocks 22 of 22, rtl, drc, lvs 25 of 25, goals 5 of 5, faults); open only routing and electrical, as the frozen design; `check-topmetal2` finds no violation among its 7,295 TopMetal2 polygons; the ECO's clock spreading moved no buffer, since its rule (eight others within 10 um) never holds on the routed tree | route-s9, 3d3fa3b | met on IR; clock spreading missed (`eco-clock-spreading`); ECO verdict open on the frozen design's rows |
| `make signoff` in five hours | under about five hours | about 5 h 23 min from an empty folder by the measured parts of route-s9 at 14 threads: the flow to the detailed route 4,386 s (first finish), the stages from the timing ECO on 2,690 s (second finish), then `make signoff` 12,307 s at 3d3fa3b; the ECO build beside the frozen command was stopped for want of memory and ran after it (2,614 s), and the ECO's command took 5,198 s; no single run from an empty folder was timed | route-s9, eac78f4 and 3d3fa3b | open |

![Static IR of the tracking run, VDD left and VSS right, 0 to 10.28 mV from blue to red (run route-s9, sign-off at 3d3fa3b)](doc/images/tca_chip_ir_tracking.png)

The map is the static drop on the tracking run before the power ECO (run
route-s9 after its antenna ECO, flow and sign-off of commit 3d3fa3b),
drawn by `scripts/ir_map.py` from the sign-off IR check's node voltages.

![Static IR of the virus run after the power ECO on route-s9's database, VDD left and VSS right, 0 to 10.80 mV (run route-s9, ECO at 3d3fa3b)](doc/images/tca_chip_ir_virus_eco.png)

The virus run's static drop after the power ECO on route-s9's database
(commit 3d3fa3b), from the ECO's sign-off IR check. The maps before
and after the power ECO on run route-s4's database (run eco-t2, 0 to
11 mV):

![Static IR of the virus run before the power ECO, VDD left and VSS right (run eco-t2)](doc/images/tca_chip_ir_virus_before.png)

![Static IR of the virus run after the power ECO, VDD left and VSS right (run eco-t2)](doc/images/tca_chip_ir_virus_after.png)

Closed on release 1.0's layout (runs route-s7 and release-r1, RTL of
3d48989): the pinout, clocks, modes and memories; the specification and
its review table; the bit-exact reference model; the constraints by mode;
the floorplan check; the fixed outline; the tester's shift timing; the
virus run with Burch's rule on the synthesized netlist (run virus-v2);
static IR of the tracking run; metal density and fill; crossings; setup,
hold, recovery and removal in both modes at every corner; the clock slew;
the core skew; the record port's skew; every SRAM input's slew; the
router's markers; shift-mode hold; drc with the kit's main rules (the
extra rules are left out, as the release bars leave them out for this
size); lvs; every check of `signoff` on the frozen design but the three
open ones (lock, design, size, placement, structure, antenna, bench,
crossings, equiv, grid, macros, coverage, parasitics, electrical items
but one, corners, slack, gatesim, exceptions, clocks, sdc, constrained,
mutants, power, ir, drc, lvs, goals, and the record in
`runs/signoff.csv`); the same on the power ECO, with frozen and faults
(`SIGNOFF OPEN`); `make signoff`'s own checks on the frozen design and on
the ECO, the strict antenna deck (`check-antenna`) included; the virus
run with Burch's rule on the ECO's final netlist (`check-virus`); the
virus IR within its bar after the ECO; `make views`, which builds every
hand-off view; release 1.0 with its notes.

Closed on the mended RTL (6b646b6) and the layout of run route-s9 (flow
of 3d3fa3b, `make signoff` at 3d3fa3b): the three faults, each with its
directed case; the bench with its mutant and coverage bars; the core
rings 5 um apart, so that TopMetal2 meets TM2.bR on both GDS
(`check-topmetal2`); global and detailed routing with no violation; the
timing ECO ending with no setup, hold, SRAM input slew or standard-cell
slew miss on its own extraction; the clock slew ECO, which found no
clock pin over 140 ps; the antenna ECO, after which the strict antenna
deck finds no violation; the GDS with seal ring and fill; every check of
`signoff` on the frozen design but the two open rows (size, placement,
structure, antenna, bench, crossings, equiv, rtl, grid, macros,
coverage, parasitics, corners, slack, gatesim, exceptions, clocks, sdc,
constrained, mutants, power, ir, drc, lvs, goals, and the record in
`runs/signoff.csv`); the same on the power ECO, with frozen and faults
(`SIGNOFF OPEN`); every own check on both (`check-topmetal2`,
the strict antenna deck, scan, the four-state simulation on both
netlists, `check-rtl`, the core skew, the utilization, the reserved
positions, and the virus run with Burch's rule on the ECO's final
netlist); the virus IR within its bar after the ECO.

Open: the `spi_miso` pad's locked load past its tables (a locked-limit
row); the routing check's count of the bond pads' ports (a tool row);
the power ECO's clock spreading, which moves no buffer
(`eco-clock-spreading`); `make signoff` from an empty build folder
within about five hours (about 5 h 23 min here by route-s9's parts); the bench's length on a loaded machine
(`bench-length`; 43.2 s inside a clean-clone CI run, under 40 s inside
`make signoff` on route-s9); `make views` has not run on route-s9's
databases, so the hand-off views are route-s8's. The layouts of release 1.0 and run
route-s8 keep their rings 4 um apart and the two TM2.bR markers
(integration notes, section 12). The bench's check of `SEARCH_STATUS`
accepts, within a search pass, a new valid flag with the previous best
phase, as the interface specification allows, but no read of the bench
lands in such a window, so that part of the check has not been seen to
act. The 100 ns by which `rst_n` must rise before the first shift edge
after a reset in test mode (integration notes, section 9) is a bound
derived from the `func` constraints, not a timed figure.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tca_chip` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc/`) and the Tcl stages |
| `scripts/` | own checks: floorplan, scan shift, four-state simulation, netlist against the RTL, skew, utilization, reserved positions, antennas, TopMetal2 spacing beside wide lines, virus power |
| `signoff/` | sign-off configuration, locked limits, crossings, pending list |
| `doc/` | specification (reStructuredText) |
| `runs/` | run table and records |
| `eco/` | power-virus ECO stage on the frozen routed database |
| `tests/faults/` | bad inputs that the own checks must reject |
| `tests/topmetal2/` | drawn cases that `check-topmetal2` must pass and fail |
| `tests/schedule/` | stand-in jobs for the check of `make signoff`'s job order |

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
it, and `check-topmetal2` on the floorplan's power grid streamed with the
pads and SRAMs; `make check-topmetal2-cases` runs the check on drawn cases
that it must pass and fail. `make place` continues to detailed placement, and `make place-report`
adds the timing report, a global route and the placed picture. `make grt`,
`make route` and `make gds` continue through the clock tree, global routing
and its setup round, detailed routing, fill, seal ring and GDS, and `make
picture-routed` draws the routed design. A stage reruns when the content of
its scripts, constraints or its own section of `flow/config.mk` changes,
and every later stage with it.

`make signoff` runs every check of `signoff run signoff/tca_chip.toml` and,
beside it, the project's own checks on the final database: `check-scan`,
`check-xprop` on the synthesized and the final netlists, `check-rtl` (the
synthesized netlist proved against the RTL register by register, which
stands in for the sign-off command's `rtl` check, see signoff/pending),
`check-skew` on the
extracted parasitics, `check-utilization`, `check-reserved` (no signal shape
inside a reserved strap position or above Metal5), `check-antenna` (the kit's antenna
deck on the GDS with each diode counted only where it protects the judged
layer) and `check-topmetal2` (the kit's TopMetal2 rule TM2.bR, 5 um beside a
line wider than 5 um over a run of more than 50 um, with shielding off,
which the kit's deck leaves on). Beside the frozen design's sign-off, `make signoff` builds the
power-virus ECO from the frozen database (`make eco`, at `ECO_CORES`
threads) and runs the ECO's own checks (`check-antenna` and
`check-topmetal2` on its GDS,
`check-skew` on its parasitics and `check-virus` on its final netlist);
`signoff run signoff/tca_chip-eco.toml` starts once the frozen design's
command has ended and the ECO is built, without waiting for either
design's own checks, since the two commands together need more memory
than the machine has. The jobs beside a command are the kernel's first
choice if memory runs out, and an ECO build that fails beside the frozen
command runs once more after it. `make check-schedule` (part of `make
ci`) runs these five jobs with stand-ins and checks their order, the
second ECO build and the failure report. `make views` builds the
hand-off views. `make check-virus` runs the virus run on a
netlist with one SAIF file per epoch window, the power of each window in
OpenSTA, Burch's rule on them and the SRAM accesses per macro. The virus run
is not in the sign-off bench's list, which it would take past 40 s, and is
the power workload of the power-virus ECO. `make correlate-rc RC_RUN=name`
fits the layers' wire capacitance on a routed build's extraction and
writes `flow/scripts/set_rc.tcl`, which every stage reads (generated from
run route-s2). After detailed routing, the timing ECO stage (`make eco-timing`,
part of the chain to the final stage) times the routed wires on their
extraction, puts a buffer beside each slow gate that drives a long wire on
a path below the setup margin, buffers the stage that slows an SRAM input
over 0.54 ns and the driver of each standard-cell pin less than 0.1 ns
inside its library's slew limit, puts a delay cell ahead of each hold
miss, and routes the changed nets again (`flow/scripts/timing_mend.tcl`), in further rounds on
its own extraction while a miss remains (up to three). The clock slew ECO
stage after it (`make eco-clock`, `flow/scripts/clock_slew_eco.tcl`) times
every register, clock gate and SRAM clock pin at the typical corner on the
extracted wires and gives the driver of each clock net with a pin over
0.140 ns the next larger buffer or inverter, then routes its nets again;
with no pin over, it copies the database. The antenna ECO stage after it
(`make eco-antenna`, `flow/scripts/antenna_eco.tcl`) judges the routed
nets by each layer's cumulative antenna ratio less 2%, which covers the
cells' Metal1 pins that the router's check leaves out, and an SRAM
input's net by that bound less the pin's own ratio inside the macro; it
puts a diode beside each flagged gate and a buffer beside each flagged
SRAM pin, then routes the touched nets again. The power ECO runs
one round on its own routed wires. `make signoff` ran as one command in
runs route-s2, route-s5 (from the global route on), route-s6 (from an
empty build folder), route-s7 (from the timing ECO on, before the ECO
joined it) and route-s8 (twice, with the ECO's build, checks and
command: from the routed database after the clock slew ECO at e9c6029,
and from the one after the antenna ECO at 03e98dd) and route-s9 (twice,
on its first finish at eac78f4 and its second at 3d3fa3b); `make eco`
ran on run route-s4's database (run eco-t2), route-s5's (run eco-t3),
route-s7's (runs route-s7 and release-r1), route-s8's and route-s9's;
`make views` ran on
route-s7's first ECO database, on the mended one (f949e06) and on
route-s8's (e9c6029, and 03e98dd after the antenna ECO). The own checks
run outside CI.
