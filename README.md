# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Routed tca_chip, run route-s5 on commit 2921f89, coloured by unit](doc/images/tca_chip_routed.png)

The picture is the routed design of run route-s5 (flow of commit 2921f89),
with the standard cells coloured by unit. Each lane fills the quadrant of
its SRAM pair (north-west, north-east and south-west), the loop engine the
south-east quadrant, and the data enter at the sample crossing in the west
and leave through the formatter and its record banks in the east.

## Status

The design is **not signed off**. The RTL is frozen: it has not changed
since commit 3d48989. Run route-s5 (runs/route-s5.rst) is the first
`make signoff` that ran as one command since run route-s2, in a clean
checkout of commit 2921f89. Its build folder held run route-s4's
synthesis, placement and tree, whose inputs had not changed, so the flow
ran from the global route; the machine also ran the power ECO trial and a
second timing ECO beside it. It is the first pass with the clk tree
balanced node by node on the global routes: the core skew now passes
(0.439 ns slow, 0.223 ns fast). At sign-off, setup misses on 1 endpoint by
0.023 ns, hold is met in both modes at every corner, 2 clock pins exceed
150 ps of slew by up to 4.85 ps, and one SRAM input slew exceeds its
limit by 0.003 ns; drc with the kit's main rules and lvs pass. The timing
ECO with the output-slew criterion of commit 62777e3, run again on
route-s5's routes, met every slack item at sign-off (route-s5, section 6);
it has not yet run in a full `make signoff`. Figures name the run and the
commit whose flow
produced them; every `signoff` miss stands in `signoff/pending` with its
figure.

The chip is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply to it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench | every run passes | 3 runs, `signoff` bench 8 of 8 items | route-s5, 2921f89 | met |
| Bench length | all runs under 40 s | 42 s in route-s2 (`signoff` notes the excess, which slows gatesim and mutants) | route-s2, a389687 | open |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 15 of 20 (bench-v2); `signoff` mutants 2 of 2 items | route-s5, 2921f89 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (bench-v2); `signoff` coverage 6 of 6 | route-s5, 2921f89 | met |
| Gatesim | every run from three random starts and all ones, synthesized and final netlists | 6 of 6 items, both netlists | route-s5, 2921f89 | met |
| Equivalence of the final netlist to the synthesized one | proved | equiv 6 of 6 (scan_en = 0) | route-s5, 2921f89 | met |
| RTL match of the final netlist | proved | `signoff` rtl leaves the same 2,104 of 24,053 registers unproved as in route-s3 (a `tool:` row); `check-rtl` proves the synthesized netlist against the RTL (97,815 of 97,815 bits) and equiv the final netlist against it | route-s5, 2921f89 | open (tool) |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | 1000 | bench, ea9ba7d | met |
| Loop closure | at most 40 cycles without contention, 34 + 4k with k ahead | 33 cycles (ea9ba7d); 63 cycles with 8 ahead (3d48989) | bench | met |
| Memory BIST over SPI | pass for every macro, refusals of R8, shown on the final netlist | 8 of 8 macros pass in the epoch run, which gatesim ran on the final netlist | route-s5, 2921f89 | met |
| Virus run and its length | every channel tracking and searching, Burch's rule within 40,000 cycles | 16 windows of 648 cycles, 100% of pins annotated, 169.5 mW, rule met from 3 windows (synthesized netlist, virus-v2); on route-s4's final netlist the bench passes and the windows take 207.95 mW at the typical corner (eco-t2) | virus-v2, 9512c36; eco-t2, e2e45cd | met on the synthesized netlist |
| Planned size | 240,000 cells locked | 129,350 cells synthesized; 120,260 logic cells after layout | route-s4, 1e61709 | met |
| Die area | 8,520,000 to 8,870,000 um2 | 8,693,063 um2 (2,948.40 um square, fixed outline) | place-f1, 5ae79ef | met |
| Core utilization at floorplan | 53%, at most 55% | 53.09% (`make check-utilization`) | route-s3, a1104b7 | met |
| Global route | no overflow | overflow 0, 13.15 m | route-s5, 2921f89 | met |
| Detailed route | no violation | 0 after the antenna round and 0 after the timing ECO's route (router's own count) | route-s5, 2921f89 | met in the router |
| Router rule check on the database | no marker | no marker; only `top_layer` fails, on the 40 ports that lie on the kit's bond pads (a `tool:` row; check-reserved finds no wire above Metal5) | route-s5, 2921f89 | open (tool) |
| Setup, func, slow | WNS >= 0 | -0.023 ns, 1 of 49,012 endpoints (lane 1 configuration read); the ECO's slew criterion (62777e3) met every slack item on the same routes, setup +0.078 ns and hold +0.039 ns (route-s5 section 6), not yet in a full run | route-s5, 2921f89 | open |
| Hold, func and shift | >= 0 at every corner | met in both modes at every corner | route-s5, 2921f89 | met |
| Recovery and removal | >= 0 | met (`signoff` slack) | route-s5, 2921f89 | met |
| Core skew | 0.6 ns | 0.439 ns slow, 0.223 ns fast (`make check-skew` on the routed parasitics; route-s4: 1.066 ns), after the node-by-node balance on the global routes | route-s5, 2921f89 | met |
| Record port skew | 0.5 ns around the mean | passes (`signoff` clocks, every port skew item) | route-s5, 2921f89 | met |
| Clock slew | 150 ps at the typical corner | 2 pins over, worst 154.85 ps (route-s4: 6 pins, 224.95 ps); the split of clock nets by their pin slew (8e9541b) is not yet routed | route-s5, 2921f89 | open |
| Slew, capacitance | Liberty's limits | the `spi_miso` pad, 10.25 pF against the 10 pF its tables reach (the locked 10 pF holds every output, the requirements state it for the measurement outputs), and one SRAM input, 0.598 ns against 0.595 ns at the slow corner | route-s5, 2921f89 | open |
| Crossings | every crossing listed, with its structure | every crossing passes (11 of 11) | route-s5, 2921f89 | met |
| Static IR, tracking run | 2% (24 mV) per rail | VDD 10.29 mV (0.858%), VSS 8.73 mV (0.727%) | route-s5, 2921f89 | met |
| Power, tracking run | reported | 194.78 mW at the typical corner | route-s5, 2921f89 | reported |
| Scan | four balanced chains | every chain shifts its traced length bit for bit on the final database (6,007 to 6,016 registers) | route-s5, 2921f89 | met |
| No unknown control output after reset | four-state simulation | none unknown in 20 us, synthesized and final netlists | route-s5, 2921f89 | met |
| Density and fill | the kit's density rules | the kit's density deck passes: Activ 38.14%, GatPoly 16.53%, Metal1 to Metal5 38.87%, 39.77%, 49.53%, 54.59%, 53.46%, TopMetal1 47.10%, TopMetal2 41.75% | route-s5, 2921f89 | met |
| DRC, LVS, antennas | clean | drc: every deck part of the main rules clean (the extra rules are left out, as at the release for over 10,000 cells; route-s3's pSD.k markers are gone), back's Pad.fR markers at the kit's bond pads not counted; lvs 25 of 25; `antenna` passed; `check-antenna` timed out at 90 min in its last rule (limit now 2 h) | route-s5, 2921f89 | open (check-antenna) |
| Power-virus IR ECO | 2% at 1.25 times virus power (1.6% at the virus power) | on route-s4's database: VDD 0.902% before and 0.892% after the ECO, VSS 0.778% and 0.767%; the ECO's clock spreading upsets hold and setup at lane 2's energy SRAM, so its timing is not yet met | eco-t2, e2e45cd | open |
| `make signoff` in five hours | under about five hours | 4 h 58 min from the global route on a loaded machine (GDS after 3 h 03 min, sign-off command 1 h 41 min, own checks 1 h 54 min beside it); about 5 h 47 min with the 50 min of synthesis to the tree that the build kept | route-s5, 2921f89 | open |

![Static IR of the tracking run, VDD left and VSS right, 0 to 10.29 mV from blue to red (run route-s5)](doc/images/tca_chip_ir_tracking.png)

The map is the static drop on the tracking run before any ECO (run
route-s5, flow of commit 2921f89), drawn by `scripts/ir_map.py` from the
sign-off IR check's node voltages. The virus run's maps before and after
the power ECO, on run route-s4's database (run eco-t2, 0 to 11 mV):

![Static IR of the virus run before the power ECO, VDD left and VSS right (run eco-t2)](doc/images/tca_chip_ir_virus_before.png)

![Static IR of the virus run after the power ECO, VDD left and VSS right (run eco-t2)](doc/images/tca_chip_ir_virus_after.png)

Closed: the pinout, clocks, modes and memories; the specification and its
review table; the bit-exact reference model; the constraints by mode; the
floorplan check; the fixed outline; the tester's shift timing; the RTL
freeze; the bench with its mutant, coverage and gatesim bars; the virus run
with Burch's rule on the synthesized netlist (run virus-v2); global and
detailed routing with no violation; the GDS with seal ring and fill; static
IR of the tracking run, and the virus run's IR within its bar before and
after the power ECO (route-s4's database); metal density and fill;
crossings; recovery and removal; hold in both modes at every corner; the
core skew; the record port's skew; the router's markers; shift-mode hold;
drc with the kit's main rules (the extra rules are left out, as the
release bars leave them out for this size); lvs; the checks that
`signoff` passed in run route-s5 (design, size, placement, structure,
antenna, bench, crossings, equiv, grid, macros, coverage, parasitics,
corners, gatesim, exceptions, sdc, constrained, mutants, power, ir,
lvs, goals), and `make signoff`'s own checks but `check-antenna`.

Open: setup (1 endpoint, 0.023 ns in route-s5; the ECO's slew criterion
of commit 62777e3 met it on the same routes); 2 clock pins over
the slew limit (the split by pin slew of commit 8e9541b is not yet
routed); one SRAM input slew; the `spi_miso` pad's load past its tables;
the RTL match of the sign-off command (a tool row, with `check-rtl`
standing in); the routing check's count of the bond pads' ports (a tool
row); `check-antenna`, which timed out at 90 min near its end (its limit
is 2 h since 744e862); the power ECO's timing after its clock spreading,
its sign-off and the views; `make signoff` from an empty build folder
within five hours (route-s5 took 4 h 58 min from the global route on a
loaded machine, about 5 h 47 min with synthesis to the tree).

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

`make signoff` runs every check of `signoff run signoff/tca_chip.toml` and,
beside it, the project's own checks on the final database: `check-scan`,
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
and routes the changed nets again. `make signoff` ran as one command in runs
route-s2 and route-s5 (route-s5 from the global route on); `make eco` ran
on run route-s4's database (run eco-t2); `make views` has not yet run to
its end. The own checks run outside CI.
