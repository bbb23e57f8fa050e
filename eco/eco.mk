# ============================================================================
# eco.mk: power-virus ECO on the frozen routed database
# ============================================================================

ECO_VARIANT  = eco
ECO_FROZEN  ?= $(BUILD)/results/ihp-sg13g2/tca_chip/base/6_final.odb
ECO_RESULTS  = $(BUILD)/results/ihp-sg13g2/tca_chip/$(ECO_VARIANT)
ECO_LOGS     = $(BUILD)/logs/ihp-sg13g2/tca_chip/$(ECO_VARIANT)
ECO_REPORTS  = $(BUILD)/reports/ihp-sg13g2/tca_chip/$(ECO_VARIANT)
ECO_OBJECTS  = $(BUILD)/objects/ihp-sg13g2/tca_chip/$(ECO_VARIANT)
ECO_STAMPS   = $(BUILD)/stamps/$(ECO_VARIANT)
ECO_VARS     = $(ECO_OBJECTS)/vars.tcl
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
               NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE) VERILOG_FILES="$(VERILOG_FILES)"

# ----------------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------------

# A clock buffer counts as bunched with this many others within the window
# (um) around it, and is legalized with this many free sites on each side
# and no further than the reach (um) from where it stood
export ECO_CLOCK_WINDOW     = 10
export ECO_CLOCK_NEIGHBOURS = 8
export ECO_CLOCK_PADDING    = 2
export ECO_CLOCK_REACH      = 50

# Antenna repair and reroute rounds after the ECO route
export ECO_ANTENNA_ROUNDS = 3

# 0 stops after the edits and legalization, for a database without wiring
export ECO_ROUTE ?= 1

.PHONY: eco eco-abstract

eco:          $(ECO_RESULTS)/6_final.gds
eco-abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(ECO_RESULTS)/tca_chip_$(corner).lib)

# ----------------------------------------------------------------------------
# Flow variables
# ----------------------------------------------------------------------------

$(ECO_VARS): $(STAMPS)/vars
	@rm -f $(ECO_OBJECTS)/vars.*
	@$(ECO_ORFS) vars > /dev/null

# ----------------------------------------------------------------------------
# Straps, clock spreading and ECO route
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/6_1_eco: $(ECO_FROZEN) eco/power_eco.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/fastroute.tcl \
                       $(SCRIPTS)/timing_mend.tcl $(SCRIPTS)/hold_fix.tcl $(SCRIPTS)/extract.tcl \
                       $(SCRIPTS)/extract_db.tcl $(COMMON) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call update_stamp,Routing Timing_ECO)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/6_1_eco | $(ECO_VARS)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@echo "== 6_1_eco"
	@start=$$(date +%s); \
	cd $(BUILD) && ECO_FROZEN_DB=$(ECO_FROZEN) FLOW_VARS=$(ECO_VARS) $(OPENROAD) $(CURDIR)/eco/power_eco.tcl \
	    2>&1 | tee $(ECO_LOGS)/6_1_eco.log; \
	echo "6_1_eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/stage_times.txt

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The finishing stage of the frozen flow opens 5_5_antenna.odb, so the ECO's
# database is linked under that name and the same script writes the
# netlist, DEF, abstract LEF and parasitics
$(ECO_STAMPS)/6_2_final: $(ECO_STAMPS)/6_1_eco $(SCRIPTS)/final.tcl $(COMMON) FORCE
	$(update_stamp)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/6_2_final | $(ECO_RESULTS)/6_1_fill.odb
	@ln -sf 6_1_fill.odb $(ECO_RESULTS)/5_5_antenna.odb
	@echo "== 6_2_eco_final"
	@cd $(BUILD) && FLOW_VARS=$(ECO_VARS) $(OPENROAD) $(CURDIR)/$(SCRIPTS)/final.tcl 2>&1 | tee $(ECO_LOGS)/6_2_final.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/tca_chip.lef: \
    $(ECO_RESULTS)/6_final.odb
$(foreach corner,$(ABSTRACT_CORNERS),$(ECO_RESULTS)/6_final_$(corner).spef): $(ECO_RESULTS)/6_final.odb

# GDS with the kit's seal ring and the fill, as for the frozen design
$(ECO_STAMPS)/6_3_gds: $(ECO_STAMPS)/6_2_final $(SCRIPTS)/fill.py FORCE
	$(update_stamp)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/6_3_gds | $(ECO_RESULTS)/6_final.def
	$(call stream_gds,$(ECO_RESULTS),$(ECO_LOGS),$(ECO_ORFS),6_3_gds)

# Liberty timing models, one corner to a session
$(ECO_STAMPS)/6_4_abstract: $(ECO_STAMPS)/6_2_final $(SCRIPTS)/abstract.tcl FORCE
	$(update_stamp)

$(ECO_RESULTS)/tca_chip_%.lib: $(ECO_STAMPS)/6_4_abstract | $(ECO_RESULTS)/6_final.odb
	@echo "== 6_4_abstract_$*"
	@cd $(BUILD) && ABSTRACT_CORNER=$* FLOW_VARS=$(ECO_VARS) $(OPENROAD) $(CURDIR)/$(SCRIPTS)/abstract.tcl \
	    2>&1 | tee $(ECO_LOGS)/6_4_abstract_$*.log
