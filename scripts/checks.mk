# ============================================================================
# checks.mk: own checks of the netlists, layout and GDS
# ============================================================================

CHECK_DIR ?= $(CURDIR)/build/checks
RUN_CHECK  = $(CURDIR)/scripts/run_check.sh

.PHONY: check-scan check-xprop check-rtl check-skew check-utilization check-reserved check-antenna check-virus


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DB   ?= $(RESULTS)/3_place.odb
SCAN_SEED ?= 1

check-scan:
	$(RUN_CHECK) check-scan 900 scripts/check_scan.sh $(SCAN_DB) $(CHECK_DIR)/scan $(SCAN_SEED)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# The short run ends 20 us after power-up. The first record stream comes
# only after the first 40,920-sample epoch, about 80 minutes of Icarus, so
# it is asked for with XPROP_STREAMS=2.
XPROP_NETLIST ?= $(RESULTS)/1_2_yosys.v
XPROP_RUN_US  ?= 20
XPROP_STREAMS ?= 0
XPROP_SECONDS ?= $(if $(filter 0,$(XPROP_STREAMS)),600,7200)
XPROP_WORK    ?= $(CHECK_DIR)/xprop

check-xprop:
	$(RUN_CHECK) check-xprop $(XPROP_SECONDS) scripts/check_xprop.sh $(XPROP_NETLIST) $(XPROP_WORK) \
	    $(XPROP_RUN_US) $(XPROP_STREAMS)

# ----------------------------------------------------------------------------
# Netlist against the RTL
# ----------------------------------------------------------------------------

# Registers pair by name, and each next state and output is proved with ABC.
# About ten minutes and 3.5 GB on one core.
RTL_NETLIST ?= $(RESULTS)/1_2_yosys.v

check-rtl:
	FLOW_HOME=$(FLOW_HOME) $(RUN_CHECK) check-rtl 1800 scripts/check_rtl.sh $(RTL_NETLIST) $(CHECK_DIR)/rtl

# ----------------------------------------------------------------------------
# Core skew
# ----------------------------------------------------------------------------

# Without SPEF files the wires are estimated from the placement
SKEW_DB        ?= $(RESULTS)/4_cts.odb
SKEW_LIMIT     ?= 0.6
SKEW_CORNERS   ?= slow fast
SKEW_SPEF_SLOW ?=
SKEW_SPEF_FAST ?=

check-skew:
	FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VARS) SKEW_SPEF_SLOW=$(SKEW_SPEF_SLOW) SKEW_SPEF_FAST=$(SKEW_SPEF_FAST) \
	    $(RUN_CHECK) check-skew 900 scripts/check_skew.sh $(SKEW_DB) $(SKEW_LIMIT) $(SKEW_CORNERS)

# ----------------------------------------------------------------------------
# Core utilization
# ----------------------------------------------------------------------------

# The synthesized netlist in the outline, taps included, before scan
# replacement and placement add area, which is how the outline was derived at
# 53%; it allows 2 points for late RTL changes. Scan flops take the same
# netlist to about 60% (2_floorplan.odb), which the placement density holds.
UTIL_DB    ?= $(RESULTS)/2_1_floorplan.odb
UTIL_LIMIT ?= 55

check-utilization:
	UTIL_DB=$(UTIL_DB) UTIL_LIMIT=$(UTIL_LIMIT) \
	    $(RUN_CHECK) check-utilization 300 openroad -no_init -threads 1 -exit scripts/check_utilization.tcl

# ----------------------------------------------------------------------------
# Antennas on the GDS
# ----------------------------------------------------------------------------

# The deck evaluates its cumulative ratios layer by layer, each in one
# thread: on run route-s3's GDS it reached the last via layer 70 min in, at
# 3.6 GB, beside other work, and on route-s7's frozen and ECO GDS it took
# 1 h 43 min at up to 7.1 GB. It runs beside a sign-off command, and its
# time limit of 3 h leaves room for a loaded machine.
ANTENNA_GDS     ?= $(RESULTS)/6_final.gds
ANTENNA_THREADS ?= 8

check-antenna:
	$(RUN_CHECK) check-antenna 10800 scripts/check_antenna.sh $(ANTENNA_GDS) $(CHECK_DIR)/antenna $(ANTENNA_THREADS)

# ----------------------------------------------------------------------------
# TopMetal2 space beside wide lines
# ----------------------------------------------------------------------------

# The kit's rule TM2.bR with shielding off, on the final GDS and, in CI, on
# the floorplan's grid streamed with the pads and SRAMs. TopMetal2 carries
# only the grid and the pads, so the floorplan's grid is the frozen design's
# TopMetal2 but for the via landings of later stages.
TOPMETAL2_GDS ?= $(RESULTS)/6_final.gds
TOPMETAL2_FP   = $(CURDIR)/build/checks/topmetal2_floorplan
TOPMETAL2_FP_RESULTS = $(TOPMETAL2_FP)/results/ihp-sg13g2/tca_chip/grid

.PHONY: check-topmetal2 check-topmetal2-floorplan check-topmetal2-cases

check-topmetal2:
	$(RUN_CHECK) check-topmetal2 1800 scripts/check_topmetal2.sh $(TOPMETAL2_GDS) $(CHECK_DIR)/topmetal2 4

check-topmetal2-floorplan: $(RESULTS)/2_floorplan.odb
	rm -rf $(TOPMETAL2_FP); mkdir -p $(TOPMETAL2_FP_RESULTS) $(TOPMETAL2_FP)/logs/ihp-sg13g2/tca_chip/grid
	TOPMETAL2_DB=$(RESULTS)/2_floorplan.odb TOPMETAL2_DEF=$(TOPMETAL2_FP_RESULTS)/6_final.def \
	    openroad -no_init -threads 1 -exit scripts/write_grid_def.tcl > $(TOPMETAL2_FP)/def.log 2>&1
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(TOPMETAL2_FP) FLOW_VARIANT=grid do-klayout_tech do-klayout do-gds-merged \
	    > $(TOPMETAL2_FP)/stream.log 2>&1
	$(RUN_CHECK) check-topmetal2 600 scripts/check_topmetal2.sh $(TOPMETAL2_FP_RESULTS)/6_1_merged.gds \
	    $(TOPMETAL2_FP)/check 4

# Drawn cases that the check must pass or fail, and a missing file
check-topmetal2-cases:
	tests/topmetal2/check.sh

# ----------------------------------------------------------------------------
# Reserved strap positions
# ----------------------------------------------------------------------------

# The frozen routed database still holds the reservations that the power
# ECO fills, so the check reads it and not the ECO's
RESERVED_DB ?= $(RESULTS)/6_final.odb

check-reserved:
	RESERVED_DB=$(RESERVED_DB) \
	    $(RUN_CHECK) check-reserved 900 openroad -no_init -threads 1 -exit scripts/check_reserved.tcl

# ----------------------------------------------------------------------------
# Virus power windows
# ----------------------------------------------------------------------------

# The virus run on a netlist with one SAIF file per epoch window, the power
# of each window at the typical corner, Burch's rule on those powers and the
# SRAM accesses of each macro. The run holds the first 1 ms epoch, so the
# build and the run take about an hour on two cores.
VIRUS_NETLIST ?= $(RESULTS)/1_2_yosys.v
VIRUS_WINDOWS ?= 16

check-virus:
	$(RUN_CHECK) check-virus 7200 scripts/virus_power.sh $(VIRUS_NETLIST) $(CHECK_DIR)/virus $(VIRUS_WINDOWS)
