# ============================================================================
# config.mk: flow settings of the TUMUT-TCA chip
# ============================================================================

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = tca_chip
export PLATFORM           = ihp-sg13g2
export VERILOG_FILES     ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE          ?= $(FLOW_DIR)/sdc/func.sdc
export SYNTH_HDL_FRONTEND = slang
export LANES              = 3

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where timing is signed off
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform quotes this list, which breaks the variable file that the
# flow's own stages read
export REMOVE_CELLS_FOR_LEC = bondpad_70* sg13g2*

# Wire parasitics of the estimates at each corner, fitted on the extracted
# wires of a routed run (make correlate-rc). The platform's values put
# Metal5 at 0.086 fF/um, which the extraction of run route-s2 read as 0.19.
export FLOW_RC_TCL = $(FLOW_DIR)/scripts/set_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8145
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export REMOVE_ABC_BUFFERS      = 1
export DONT_USE_CELLS         += sg13g2_IOPad*
export DONT_BUFFER_PORTS       = 1

# ----------------------------------------------------------------------------
# Floorplan, pads and macros
# ----------------------------------------------------------------------------

# The outline is fixed at the size that the three-lane netlist of run
# place-i1 gave at 53% utilization; the floorplan reports the utilization
# that the netlist reaches in it
export CORE_UTILIZATION = 53
export CORE_WIDTH       = 2221.44
export CORE_HEIGHT      = 2222.64
export FOOTPRINT_TCL    = $(FLOW_DIR)/scripts/pads.tcl
export MAKE_TRACKS      = $(FLOW_DIR)/scripts/tracks.tcl
export PDN_TCL          = $(FLOW_DIR)/scripts/pdn.tcl

# Gap from the pad ring to the core, for the core ring and the pad wires
export PAD_CORE_GAP = 40

# Macro keep-out on every side, and the search channel of a lane's pair
export MACRO_HALO   = 40
export PAIR_CHANNEL = 140

# Middle of every core edge kept free of macros
export EDGE_CENTRE_FREE = 200

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                      = 0.62
export GPL_TIMING_DRIVEN                  = 1
export GPL_TIMING_OVERFLOW                = 79
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PLACE_REPAIR_TIMING                = 1

# At the slow corner a minimum-size gate takes over a nanosecond on 400 um of
# Metal2 or Metal3 while its slew is still within Liberty's limit, so design
# repair buffers every longer wire
export MAX_WIRE_LENGTH                    = 400
export SETUP_SLACK_MARGIN                 = 0.1
export TNS_END_PERCENT                    = 100
export SCAN_CHAINS                        = 4
export LOCKUP_LATCH                       = sg13g2_dllrq_1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the clock nets too, so no sink
# cluster is larger. The clk trunk has a buffer every trunk pitch from the
# pad to the core centre, and the record port branch is built of the same
# buffer after the tree. The builder skips a net whose driver is in its own
# buffer list (CTS-0105), so sg13g2_buf_16 stays out of that list while it
# drives the trunk. A repeater every 400 um keeps the wire delay of a span
# below the buffer's own delay and took 1.5 ns off the slow-corner insertion
# against 100 um.
export CLOCK_TRUNK_BUFFER         = sg13g2_buf_16
export CLOCK_TRUNK_PITCH          = 300
export CLOCK_BRANCH_BUFFER        = sg13g2_buf_16
export CTS_BUF_LIST               = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER            = sg13g2_buf_8
export CTS_CLUSTER_SIZE           = 8
export CTS_CLUSTER_DIAMETER       = 60
export CTS_MACRO_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE           = 400

# Buffer of the subtrees below the clk gates: a root beside each gate, a
# middle level and the leaves
export CLOCK_GATE_BUFFER = sg13g2_buf_8

# Buffers ahead of each early group of clk sinks bring its median arrival
# to the latest group's, within the tolerance in ns
export CLOCK_BALANCE_BUFFER    = sg13g2_buf_2
export CLOCK_BALANCE_TOLERANCE = 0.05

# Distance in um from the record port branch to the tree buffer that feeds it
export CLOCK_BRANCH_REACH = 500

# Free sites on each side of a clock buffer while it is legalized
export CLOCK_BUFFER_PADDING = 2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The stages after the tree read the constraints again with the tree built
export TREE_SDC_FILE = $(SDC_FILE)

# Setup repair after the tree and at global route runs in at most this
# many rounds. A round makes up to REPAIR_PASSES moves on one endpoint and
# REPAIR_ITERATIONS in all, then one on each further endpoint of the
# TNS_END_PERCENT share. In run route-s6 every repair ended on its own
# after 4 to 7 rounds. Hold is repaired at both corners with a margin,
# since 0.03 ns left no slack at sign-off.
export CTS_REPAIR_ROUNDS   = 8
export GRT_REPAIR_ROUNDS   = 8
export REPAIR_ITERATIONS   = 1000
export REPAIR_PASSES       = 50
export HOLD_SLACK_MARGIN   = 0.1
export HOLD_BUFFER_PERCENT = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_DIR)/scripts/fastroute.tcl

# Diodes beside the SRAM pins, whose LEF has no antenna values
export SRAM_DIODE_CELL   = sg13g2_antennanp
export SRAM_DIODE_OFFSET = 5

export GRT_CONGESTION_ITERATIONS    = 50
export GRT_ANTENNA_ITERATIONS       = 5
export GRT_ANTENNA_MARGIN           = 20
export DRT_ANTENNA_ITERATIONS       = 1
export DETAILED_ROUTE_END_ITERATION = 30

# Hold margin of the repair at global route. The repair after the tree has
# brought every endpoint to HOLD_SLACK_MARGIN already; at global route the
# endpoints left between 0.05 and 0.1 ns took ten minutes of buffering that
# did not reach 0.1. A margin of 0.03 ns left nothing at sign-off, 0.05 is
# kept above it.
export GRT_HOLD_SLACK_MARGIN = 0.05

# Delay cell ahead of each hold miss that repair leaves at global route,
# and its delay in ns at the slow corner into a flop's input, which the
# pin's setup slack must cover beyond the setup margin, in up to so many
# rounds
export HOLD_FIX_CELL       = sg13g2_dlygate4sd1_1
export HOLD_FIX_CELL_DELAY = 0.5
export HOLD_FIX_ROUNDS     = 3

# Delay of one clock balance buffer at the slow corner, as the tree stage
# measures it, for the record port's balance on the global routes
export RECORD_BALANCE_STEP = 0.096

# Balance of clk on the global routes. A clock net with more wire delay
# (ns) than the limit gets a repeater for each cluster of its loads beyond
# the reach (um). Each round then brings the sinks into the window (ns).
# The tree stage, on placement wires, put a sink within 0.15 ns (one sigma)
# of its routed arrival in run route-s3, and the global routes within 0.07.
# A clock net whose slew at a register or macro clock pin exceeds the slew
# limit (ns, at the session's slow corner, whose slews exceed the typical
# ones at which the 150 ps limit holds) is split in the same way.
export CLOCK_WIRE_LIMIT      = 0.15
export CLOCK_SINK_SLEW_LIMIT = 0.15
export CLOCK_REPEATER_REACH  = 150
export CLOCK_LEAF_WINDOW    = 0.25
export CLOCK_LEAF_ROUNDS    = 2

# Shift mode's constraints, for the scan paths' hold at global route, and
# the delay cell that its session puts ahead of a scan input. Its paths have
# 50 ns of period; one sg13g2_dlygate4sd1_1 adds about 0.1 ns at the fast
# corner, and three of them left -0.083 ns on a chain's first register in
# run route-s3.
export SHIFT_SDC_FILE       = $(FLOW_DIR)/sdc/shift.sdc
export SHIFT_HOLD_FIX_CELL  = sg13g2_dlygate4sd3_1
export SHIFT_HOLD_FIX_DELAY = 1.0

# The timing ECO on the routed wires mends hold below this margin with a
# delay cell of the given slow delay (ns) where setup allows it, and with
# the shorter one of the global route elsewhere. On the paths below the
# setup margin, a gate that takes longer than the stage delay (ns) on a net
# whose pins span more than the span (um) gets a buffer beside it. In run
# route-s3 the worst paths had four single-drive gates of 1.2 to 1.7 ns
# each on 170 to 284 um of span, and no other stage over 0.45 ns.
export TIMING_ECO_HOLD_MARGIN     = 0.05
export TIMING_ECO_HOLD_CELL       = sg13g2_dlygate4sd3_1
export TIMING_ECO_HOLD_CELL_DELAY = 1.0
export TIMING_ECO_STAGE_DELAY = 0.6
export TIMING_ECO_SPAN        = 60
export TIMING_ECO_BUFFER      = sg13g2_buf_4

# Plain fill cells only: the kit's decap cells break M1.b beside some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The timing ECO reads up to this many paths to each endpoint below the
# setup margin. In run route-s4 the one setup miss left after the ECO was
# the second path to its endpoint, whose worst path the ECO had mended (53
# slow stages from one path to each endpoint).
export TIMING_ECO_PATHS = 10

# A gate whose output slew exceeds this (ns) on such a wire also gets a
# buffer, whatever its own delay. In run route-s5 the one setup miss left
# after the ECO (-0.023 ns) held a sg13g2_and3_2 of 0.570 ns on 306 um and
# a sg13g2_nand3_1 of 0.565 ns on 182 um, each under the stage delay of
# 0.6 ns but with 0.57 and 0.61 ns of output slew.
export TIMING_ECO_STAGE_SLEW = 0.5

# Every signal input of the SRAMs is held under this slew (ns). The SRAMs'
# slow views limit their data, address and control inputs to 0.5952 ns (1 ns
# for the BIST enable); run route-s5 ended with lane 2's coherent SRAM
# A_DIN[2] at 0.598 ns, and 13 more inputs over 0.5 ns.
export TIMING_ECO_MACRO_SLEW = 0.54

# A standard-cell pin whose slew comes less than this margin (ns) inside the
# limit of its library gets the same buffer at its net's driver. In run
# route-s9 a sg13g2_a21oi_1 drove 0.197 pF over 257 um to its one load with
# 2.509 ns of slew, against the slow view's limit of 2.507 ns; the next
# standard-cell pins came more than 0.1 ns inside their limits.
export TIMING_ECO_SIGNAL_SLEW_MARGIN = 0.1

# The ECO runs further rounds on its own extracted wires while a miss
# remains, up to this count in all. In run route-s8 a buffer that sharpened
# the slew at lane 2's coherent SRAM A_DIN[0] raised the macro's hold time,
# and the pin ended at -0.022 ns of hold after the first round.
export TIMING_ECO_ROUNDS = 3

# ----------------------------------------------------------------------------
# Clock slew ECO
# ----------------------------------------------------------------------------

# The clock slew ECO gives the driver of a clock net the next larger cell
# where a clock pin's slew at the typical corner exceeds this (ns) on the
# extracted routed wires, 10 ps inside the 150 ps limit. The flow's own
# extraction read 150.632 ps at the one pin over the limit in run route-s8,
# where the sign-off command read 150.63 ps. Up to this many rounds.
export CLOCK_ECO_SLEW   = 0.140
export CLOCK_ECO_ROUNDS = 2

# ----------------------------------------------------------------------------
# Antenna ECO
# ----------------------------------------------------------------------------

# The antenna ECO judges the routed nets by each layer's cumulative ratio
# less this margin (percent), which covers a cell's Metal1 pin (0.8 at a
# sg13g2_a22oi_1 input in run route-s8), and an SRAM input's net by that
# bound less the pin's own ratio. A flagged SRAM input gets this buffer
# beside its pin. Up to this many rounds.
export ANTENNA_ECO_MARGIN = 2
export ANTENNA_ECO_BUFFER = sg13g2_buf_4
export ANTENNA_ECO_ROUNDS = 2

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. The slow and fast parasitics scale
# every capacitance by the spread that sign-off applies to those rules.
export RC_SCALE_SLOW = 1.12
export RC_SCALE_TYP  = 1.0
export RC_SCALE_FAST = 0.88
