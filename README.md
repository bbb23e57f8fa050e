# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Routed tca_chip, run route-s4 on commit 1e61709, coloured by unit](doc/images/tca_chip_routed.png)

The picture is the routed design of run route-s4 (flow of commit 1e61709),
with the standard cells coloured by unit. Each lane fills the quadrant of
its SRAM pair (north-west, north-east and south-west), the loop engine the
south-east quadrant, and the data enter at the sample crossing in the west
and leave through the formatter and its record banks in the east.

## Status

The design is **not signed off**. The RTL is frozen: it has not changed
since commit 3d48989. Run route-s4 (runs/route-s4.rst) is the third pass
from synthesis, in a clean checkout of commit 1e61709, and the first with
the timing ECO on the routed wires: buffers beside the slow gates on long
wires and delay cells on hold misses, routed again. At sign-off, setup
misses on 1 endpoint by 0.022 ns (route-s3: 8 endpoints, -0.423 ns), hold
on 1 SRAM input by 0.051 ns, every shift-mode input meets hold, and the
SRAM input slews pass. Only the timing, electrical and layout checks ran
on route-s4's database; drc, lvs, the bench and the other checks below
name run route-s3, whose GDS passed lvs and every drc deck part but one
rule (17 pSD.k markers at one-site fill cells, mended in the flow since).
Figures name the run and the commit whose flow produced them; every
`signoff` miss stands in `signoff/pending` with its figure.

The chip is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply to it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench | every run passes | 3 runs, `signoff` bench 8 of 8 items | route-s3, a1104b7 | met |
| Bench length | all runs under 40 s | 42 s in route-s2 (`signoff` notes the excess, which slows gatesim and mutants) | route-s2, a389687 | open |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 15 of 20 (bench-v2); `signoff` mutants 2 of 2 items | route-s3, a1104b7 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (bench-v2); `signoff` coverage 6 of 6 | route-s3, a1104b7 | met |
| Gatesim | every run from three random starts and all ones, synthesized and final netlists | 6 of 6 items, both netlists | route-s3, a1104b7 | met |
| Equivalence of the final netlist to the synthesized one | proved | equiv 6 of 6 (scan_en = 0) | route-s3, a1104b7 | met |
| RTL match of the final netlist | proved | `signoff` rtl leaves 2,104 of 24,053 registers unproved after the search units' mapping changed (a `tool:` row); `check-rtl` proves the synthesized netlist against the RTL (97,815 of 97,815 bits) and equiv the final netlist against it | route-s3, a1104b7; check-rtl 486ba00 | open (tool) |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | 1000 | bench, ea9ba7d | met |
| Loop closure | at most 40 cycles without contention, 34 + 4k with k ahead | 33 cycles (ea9ba7d); 63 cycles with 8 ahead (3d48989) | bench | met |
| Memory BIST over SPI | pass for every macro, refusals of R8, shown on the final netlist | 8 of 8 macros pass in the epoch run, which gatesim ran on the final netlist | route-s3, a1104b7 | met |
| Virus run and its length | every channel tracking and searching, Burch's rule within 40,000 cycles | 16 windows of 648 cycles, 100% of pins annotated, 169.5 mW, rule met from 3 windows (synthesized netlist) | virus-v2, 9512c36 | met on the synthesized netlist |
| Planned size | 240,000 cells locked | 129,350 cells synthesized; 120,260 logic cells after layout | route-s4, 1e61709 | met |
| Die area | 8,520,000 to 8,870,000 um2 | 8,693,063 um2 (2,948.40 um square, fixed outline) | place-f1, 5ae79ef | met |
| Core utilization at floorplan | 53%, at most 55% | 53.09% (`make check-utilization`) | route-s3, a1104b7 | met |
| Global route | no overflow | overflow 0, 13.15 m | route-s4, 1e61709 | met |
| Detailed route | no violation | 0 after the antenna round and 0 after the timing ECO's route (router's own count) | route-s4, 1e61709 | met in the router |
| Router rule check on the database | no marker | no marker; only `top_layer` fails, on the 40 ports that lie on the kit's bond pads (a `tool:` row; check-reserved finds no wire above Metal5) | route-s4, 1e61709 | open (tool) |
| Setup, func, slow | WNS >= 0 | -0.022 ns, 1 endpoint (lane 1 configuration read) | route-s4, 1e61709 | open |
| Hold, func and shift | >= 0 at every corner | -0.051 ns fast, -0.021 ns typical, both modes, on 1 SRAM data input; met at the slow corner; every shift-mode D input met | route-s4, 1e61709 | open |
| Recovery and removal | >= 0 | met (worst recovery +0.810 ns) | route-s3, a1104b7 | met |
| Core skew | 0.6 ns | 1.066 ns slow (3.016 ns at a lane 2 register to 4.082 ns at the formatter's north SRAM clock pin), 0.445 ns fast (`make check-skew` on the routed parasitics); the balance on global routes of commit 038efac gave 0.342 ns on route-s3's global routes, not yet routed | route-s4, 1e61709 | open |
| Record port skew | 0.5 ns around the mean | 0.133 ns (func, slow) | route-s4, 1e61709 | met |
| Clock slew | 150 ps at the typical corner | 6 pins over, worst 224.95 ps | route-s4, 1e61709 | open |
| Slew, capacitance | Liberty's limits | only the `spi_miso` pad, 10.25 pF against the 10 pF its tables reach (the locked 10 pF holds every output, the requirements state it for the measurement outputs) | route-s4, 1e61709 | open |
| Crossings | every crossing listed, with its structure | every crossing passes; the check fails only on the stale pending row, now removed | route-s3, a1104b7 | met |
| Static IR, tracking run | 2% (24 mV) per rail | VDD 10.26 mV (0.855%), VSS 8.71 mV (0.726%); map below | route-s3, a1104b7 | met |
| Power, tracking run | reported | 194.22 mW at the typical corner, clock network 26.7% | route-s3, a1104b7 | reported |
| Scan | four balanced chains | every chain shifts its traced length bit for bit on the final database (6,007 to 6,016 registers) | route-s3, a1104b7 | met |
| No unknown control output after reset | four-state simulation | none unknown in 20 us, synthesized and final netlists | route-s3, a1104b7 | met |
| Density and fill | the kit's density rules | the kit's density deck passes: Activ 38.13%, GatPoly 16.54%, Metal1 to Metal5 38.84%, 39.83%, 49.53%, 54.56%, 53.37%, TopMetal1 47.10%, TopMetal2 41.75%, no 800 um window out of its bounds | route-s3, a1104b7 | met |
| DRC, LVS, antennas | clean | lvs passed (97 min); drc: every deck part clean but extra0, with 17 pSD.k markers at one-site fill cells (mended by commit a897664, not yet run), back's Pad.fR markers at the kit's bond pads not counted; `antenna` passed (route-s4); `check-antenna` not yet run to its end | route-s3, a1104b7 | open |
| Power-virus IR ECO | 2% at 1.25 times virus power | ECO stage written, tried only on a database without wiring | eco-t1, fbb1e21 | open |
| `make signoff` in five hours | under about five hours | not measured as one run; synthesis to GDS 2 h 59 min on a free machine (route-s3) and 3 h 39 min with the timing ECO on a shared one (route-s4); sign-off's checks but drc and lvs 51 min; drc's extra0 part 4 h 15 min at one thread beside other work | route-s3, route-s4 | open |

![Static IR of the tracking run, VDD left and VSS right, 0 to 10.26 mV from blue to red (run route-s3)](doc/images/tca_chip_ir_tracking.png)

The map is the static drop on the tracking run before any ECO (run
route-s3, flow of commit a1104b7), drawn by `scripts/ir_map.py` from the
sign-off IR check's node voltages.

Closed: the pinout, clocks, modes and memories; the specification and its
review table; the bit-exact reference model; the constraints by mode; the
floorplan check; the fixed outline; the tester's shift timing; the RTL
freeze; the bench with its mutant, coverage and gatesim bars; the virus run
with Burch's rule on the synthesized netlist (run virus-v2); global and
detailed routing with no violation; the GDS with seal ring and fill; static
IR of the tracking run; metal density and fill; crossings; recovery and
removal; the record port's skew; the router's markers; shift-mode hold;
the SRAM input slews; lvs; the checks that `signoff` passed in run
route-s3 (lock, design, size, placement, structure, antenna, equiv, bench,
coverage, grid, parasitics, corners, macros, gatesim, exceptions,
constrained, sdc, mutants, power, ir, goals) and again in route-s4 (size,
placement, structure, equiv, antenna, parasitics, corners, exceptions,
constrained, sdc).

Open: setup (1 endpoint) and hold (1 SRAM input); core skew and clock
slew; the `spi_miso` pad's load past its tables; the RTL match of the
sign-off command (a tool row, with `check-rtl` standing in); the routing
check's count of the bond pads' ports (a tool row); drc's pSD.k markers
and `check-antenna`; the power-virus IR ECO and the views; one `make
signoff` within five hours. The flow since commit 1e61709 also balances
the clk tree node by node on the global routes (038efac), puts the longer
delay cell on the ECO's hold misses (ea8e6db) and takes out isolated
one-site fill cells (a897664); none of them has run through routing.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tca_chip` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc/`) and the Tcl stages |
| `scripts/` | own checks: floorplan, scan shift, four-state simulation, netlist against the RTL, skew, utilization, reserved positions, antennas, virus power |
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
`check-xprop` on the synthesized and the final netlists, `check-rtl` (the
synthesized netlist proved against the RTL register by register, which
stands in for the sign-off command's `rtl` check, see signoff/pending),
`check-skew` on the
extracted parasitics, `check-utilization`, `check-reserved` (no signal shape
inside a reserved strap position or above Metal5) and `check-antenna` (the kit's antenna
deck on the GDS with each diode counted only where it protects the judged
layer). `make eco` builds the power-virus ECO from the frozen database and
`make views` the hand-off views. `make check-virus` runs the virus run on a
netlist with one SAIF file per epoch window, the power of each window in
OpenSTA, Burch's rule on them and the SRAM accesses per macro. The virus run
is not in the sign-off bench's list, which it would take past 40 s, and is
the power workload of the power-virus ECO. `make correlate-rc RC_RUN=name`
fits the layers' wire capacitance on a routed build's extraction and
writes `flow/scripts/set_rc.tcl`, which every stage reads (generated from
run route-s2). After detailed routing, the timing ECO stage (`make eco-timing`,
part of the chain to the final stage) times the routed wires on their
extraction, puts a buffer beside each slow gate that drives a long wire on
a path below the setup margin and a delay cell ahead of each hold miss,
and routes the changed nets again. `make signoff` ran once (run route-s2); in run
route-s3 the sign-off command ran in two parts and the own checks after it
(`make signoff-checks`); `make eco` and `make views` have not yet run to
their end. The own checks run outside CI.
