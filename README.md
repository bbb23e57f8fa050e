# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Placed tca_chip, run place-f1, coloured by unit](doc/images/tca_chip_placed.png)

The picture is the placed design of run place-f1 (commit 5ae79ef), with the
standard cells coloured by unit. Each lane fills the quadrant of its SRAM
pair (north-west, north-east and south-west), the loop engine the south-east
quadrant, and the data enter at the sample crossing in the west and leave
through the formatter and its record banks in the east.

## Status

The design is **not signed off**, and the RTL is not frozen. The RTL, the
reference model, the testbench, the constraints and the flow stages from
synthesis to GDS exist. The bench passes. The full-size design has been
taken through the clock tree and global routing (run route-f1), but not
through detailed routing, so there is no routed database, no GDS, no full
sign-off run and no IR map. Figures below name the run and commit that
produced them. `runs/` holds the records, and every `signoff` miss stands in
`signoff/pending` with its figure.

The chip is one flat level, so flat timing across a hierarchy of hardened
blocks does not apply to it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench | every run passes | 3 runs, `signoff` bench 8 of 8 items | bench, 6483c06 | met |
| Bench length | all runs under 40 s | 39.3 s, 683,612 cycles (53 s under a heavier load at 74b4151) | bench, 6483c06 | met, 0.7 s of margin |
| Memory BIST over SPI | pass for every macro, refusals of R8, shown on the final netlist | 8 of 8 macros pass, refused during a stream and with a channel running (RTL); not run on a netlist | virus-v1, 0f1c3e3 | open |
| Virus run | every channel tracking and searching, under 40,000 cycles | 16 one-epoch windows, 10,368 cycles, `mp_valid` 888 per mille, 171 records checked; passes on the synthesized netlist | virus-v1 | met |
| Virus SRAM accesses | coherent sums 720 per code period, banks 72 per epoch | 9,744 against 9,720, and 1,152 per bank in 16 windows (synthesized netlist) | virus-v1 | met |
| Virus length by Burch's rule | 5% at 95% confidence within 40,000 cycles | not judged: 22.6% of pins annotated by the SAIF windows against 95% (`make check-virus`) | virus-v1 | open |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | 1000 | bench, ea9ba7d | met |
| Loop closure | at most 40 cycles without contention, 34 + 4k with k ahead | 33 cycles (ea9ba7d); 63 cycles with 8 ahead (3d48989) | bench |  met |
| Second review cases S1 to S5 | directed checks | all five pass (`frozen_records` 35, `short_data_code_phase` 2, `symbol_cut_integrations` 5, `fifo_clean_phases` 12 of 12, `late_starts_refused` 4 of 4) | bench, 3d48989 | met |
| Planned size | 240,000 cells locked | 119,605 logic cells without buffers and ties (`signoff` size check) | place-i1 netlist, 960b368 | met |
| Die area | 8,520,000 to 8,870,000 um2 | 8,693,063 um2 (2,948.40 um square, fixed outline) | place-f1, 5ae79ef | met |
| Core utilization at floorplan | 53%, at most 55% in the fixed outline | 53.07% | place-f1, 5ae79ef | met |
| Setup after placement | WNS no worse than -0.41 ns with ideal clocks | WNS -0.186 ns, TNS -0.59 ns, record port outputs only | place-f1, 5ae79ef | met |
| Core skew | 0.6 ns | 0.534 ns slow, 0.226 ns fast (`make check-skew`, placement wires) | route-f1, 3a4da53 | met at the tree |
| Setup after the tree | slow corner | +0.048 ns | route-f1, 3a4da53 | met |
| Hold after the tree | fast corner | -1.115 ns, one endpoint (`scan_in[2]` budget) | route-f1, 3a4da53 | open |
| Global route | no overflow, setup within 0.3 ns before detailed routing | overflow 0, 13.52 m; setup -1.793 ns | route-f1, 3a4da53 | open |
| Setup and hold, both modes, all corners, routed | met | not run (no routed database) | none | open |
| Scan | four balanced chains on the south pads | every chain shifts its traced length bit for bit (`make check-scan`, placed database) | 443aa0a database | met at placement |
| No unknown control output after reset | four-state simulation | none unknown in 20 us (`make check-xprop`, synthesized netlist) | 443aa0a netlist | met |
| Port budgets | sample 2 to 10 ns, record port 7 ns, SPI 20/22 ns | constrained (`signoff --early`); record port not timed on a routed database | none | open |
| Static IR, tracking run | 2% (24 mV) per rail | not run; `[power]` set to the tracking run's window at the typical corner | none | open |
| Power-virus IR ECO | 2% at 1.25 times virus power | not run | none | open |
| Seal ring, fill, DRC, LVS, antennas | clean | not run on a routed design | none | open |
| Gatesim | every run from three random starts and all ones, synthesized and final netlists | synthesized netlist: all runs pass (bench one step before ea9ba7d; the final bench from seed 1 only); final netlist: none exists | gatesim, ea9ba7d | open |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 15 of 20 | mutants, 74b4151 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | coverage, e918bdc | met |

Closed: the pinout, clocks, modes and memories; the specification and its
review table; the bit-exact reference model; the constraints by mode
(`signoff --early` passes sdc, constrained and exceptions); the floorplan
check; the locked planned size; the fixed outline; placed timing within its
bound with the registered dump handshake and a reset release stage in every
unit (run place-f1); the bench on three runs, with directed checks of the
second review's cases 1 to 5 and assertions for the timing exceptions inside
one clock family; a clock tree within the skew limit (run route-f1); the
mutant and coverage bars (run bench-v2).

Open: setup at global route (-1.793 ns before a repair after the antenna
step, which brought a trial to -0.202 ns); hold of `scan_in` against the
tree's insertion delay; detailed routing, fill, seal ring, GDS and views;
the full sign-off run in both modes and the IR map; gatesim on a final
netlist; clock gates placed a median 129 um from their registers; RTL
freeze, which waits for the first full pass.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tca_chip` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc/`) and the Tcl stages |
| `scripts/` | own checks: floorplan, scan shift, four-state simulation, skew, utilization |
| `signoff/` | sign-off configuration, locked limits, crossings, pending list |
| `doc/` | specification (reStructuredText) |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit at `PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It regenerates the cases and compares them with the committed ones, runs
`signoff run signoff/tca_chip.toml --only lock,design,bench` and, beside it,
the flow through global placement and scan stitching, `signoff run --early` on
that database and the floorplan check on it. `make place` continues to detailed
placement, and `make place-report` adds the timing report, a global route and
the picture. `make grt`, `make route` and `make gds` continue through the
clock tree, global and detailed routing, fill, seal ring and GDS, and
`make signoff` runs every check of `signoff run signoff/tca_chip.toml` and
then the project's own checks on the final database: `check-scan`,
`check-xprop`, `check-skew` and `check-utilization` (scripts/checks.mk).
`make check-virus` runs the virus run on a netlist with one SAIF file per
epoch window, the power of each window in OpenSTA, Burch's rule on them and
the SRAM accesses per macro. The virus run is not in the sign-off bench's
list, which it would take past 40 s, and is the power workload of the
power-virus ECO.
`make signoff` has not yet been run to its end, since no routed database
exists. The own checks run outside CI.
