# TUMUT-TCA

TUMUT-TCA is a GNSS tracking baseband chip for small-satellite receivers, in IHP
SG13G2 at 122.76 MHz. It tracks up to nine L5, E5a and E5b signals as pilot and
data pairs, after the host has acquired them and handed each channel over. Three
correlator lanes of three channels each wipe off carrier and code, search the
secondary codes in two SRAMs per lane, and feed a shared loop engine (PLL with
FLL assist, bit detection, normalized DLL). One eight-word measurement record
per channel and epoch leaves on an 8-bit source-synchronous port; an SPI port
holds the registers. The chip has 68 pads on a square die.

![Placed tca_chip, run place-i1](doc/images/tca_chip_placed.png)

The picture is the placed design of run place-i1 (commit 991bea2): the three
lane SRAM pairs stand at the north-west, north-east and south-west corners of
the core, the record banks against the east edge.

## Status

The design is **not signed off**. RTL, reference model, testbench, constraints,
the flow through detailed placement and the project's own check scripts exist.
Placed timing meets its bound with ideal clocks. The netlist is larger than the
locked planned size, most bench runs fail, and the clock tree, routing, GDS and
the full sign-off run have not been done. Figures below name the run and commit
that produced them; `runs/` holds the records.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock `clk` after placement | WNS no worse than -0.41 ns before the clock tree | WNS -0.094 ns, TNS -1.08 ns, slow corner, 5% OCV, 250 ps uncertainty, ideal clocks | place-i1, 991bea2 | met |
| Setup and hold, both modes, all corners | met | not run (no clock tree, no routed database) | none | open |
| Core utilization at floorplan | 53% | 53% by construction; 63.1% placed with buffers | place-i1, 991bea2 | met |
| Die | square, 17 pads per side | 2,948.40 um, pads in the plan's order | place-i1, 991bea2 | met |
| Global route overflow | none | 0 (12.28 m of wire) | place-i1, 991bea2 | met |
| Planned size | 64,000 cells locked, at most 1.5 times | 119,600 cells without buffers and ties (`signoff` size check) | place-i1, 991bea2 | open |
| Scan | four balanced chains on the south pads | 5,790 or 5,791 flops each; every chain shifts its traced length bit for bit (`make check-scan`) | 443aa0a database | met at placement |
| No unknown control output after reset | four-state simulation | none unknown in 20 us (`make check-xprop`, synthesized netlist) | 443aa0a netlist | met |
| Core skew | 0.6 ns | not judged (no clock tree; `make check-skew` refuses) | none | open |
| Port budgets | sample 2 to 10 ns, record port 7 ns, SPI 20/22 ns | constrained; record port -0.063 ns with ideal clocks | place-i1, 991bea2 | open until timed |
| Static IR, tracking run | 2% (24 mV) per rail | not run | none | open |
| Power-virus IR ECO | 2% at 1.25 times virus power | not run | none | open |
| Lane throughput | at least 995 channel-samples per lane per 1000 cycles | see `signoff/pending` | bench | open |
| Loop closure | at most 40 cycles without contention | 33 cycles by design; bench figure in `signoff/pending` | bench | open |
| Seal ring, fill, DRC, LVS | clean | not run | none | open |

Closed: the pinout, clocks, modes and memories; the specification and its
review table; the bit-exact reference model, which reproduces all 10,230 chips
of 18 standard L5/E5 codes through the chip's code generator; the constraints by
mode (`signoff --early` passes on the placed database: sdc, constrained,
exceptions); the floorplan check; placed timing within its bound (run
place-i1), reached by restructuring the lane ring, the loop engine and the
search engine, registering the buses between the centre units and the lanes,
timing-driven global placement and setup repair at placement.

Open: the cell count; everything from the clock tree on; the bench runs listed
in `signoff/pending`; the skew check, which waits for a clock tree. Every miss
stands in `signoff/pending` with its figure.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tca_chip` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `flow/` | ORFS settings, constraints by mode (`flow/sdc/`) and the Tcl stages |
| `scripts/` | floorplan and scan check |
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
the picture. The project's own checks are `make check-scan`, `check-xprop`,
`check-skew` and `check-utilization` (scripts/checks.mk); they run outside CI.
