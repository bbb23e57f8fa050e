# ============================================================================
# Makefile: TUMUT-TCA flow from synthesis to placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
FLOW_VARIANT  ?= base
NUM_CORES     ?= 8
SDC_FILE      ?= $(CURDIR)/flow/sdc/func.sdc
VERILOG_FILES ?= $(wildcard $(CURDIR)/rtl/*.sv)

BUILD   = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/tca_chip/$(FLOW_VARIANT)
LOGS    = $(BUILD)/logs/ihp-sg13g2/tca_chip/$(FLOW_VARIANT)
REPORTS = $(BUILD)/reports/ihp-sg13g2/tca_chip/$(FLOW_VARIANT)
OBJECTS = $(BUILD)/objects/ihp-sg13g2/tca_chip/$(FLOW_VARIANT)
STAMPS  = $(BUILD)/stamps/$(FLOW_VARIANT)
VARS    = $(OBJECTS)/vars.tcl

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
           NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE) VERILOG_FILES="$(VERILOG_FILES)"
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

SCRIPTS = flow/scripts
COMMON  = flow/config.mk $(SCRIPTS)/open.tcl $(SDC_FILE)

.PHONY: synth floorplan place place-report check-floorplan clean-flow FORCE

synth:     $(RESULTS)/1_2_yosys.v
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date. Each
# stamp lists the one before it, so a change runs every later stage too.
define update_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage script in OpenROAD with the flow's variables, logged and timed
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	cd $(BUILD) && FLOW_VARS=$(VARS) $(OPENROAD) $(CURDIR)/$(SCRIPTS)/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/stage_times.txt
endef

# ----------------------------------------------------------------------------
# Flow variables
# ----------------------------------------------------------------------------

$(STAMPS)/vars: flow/config.mk FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum flow/config.mk; echo "SDC_FILE $(SDC_FILE)"; echo "VERILOG_FILES $(VERILOG_FILES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VARS): $(STAMPS)/vars
	@rm -f $(OBJECTS)/vars.*
	@$(ORFS) vars > /dev/null

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis reads only the design, library and synthesis settings
$(STAMPS)/1_synth: $(VERILOG_FILES) flow/config.mk FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(VERILOG_FILES); sed -n '/^# Design/,/^# Floorplan/p' flow/config.mk | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/1_2_yosys.v: $(STAMPS)/1_synth | $(VARS)
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(ORFS) clean_synth > /dev/null; \
	$(ORFS) do-yosys-canonicalize do-yosys; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/stage_times.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(STAMPS)/2_1_floorplan: $(STAMPS)/1_synth $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/tracks.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan | $(RESULTS)/1_2_yosys.v $(VARS)
	$(call run_stage,2_1_floorplan,floorplan)

$(STAMPS)/2_2_pads: $(STAMPS)/2_1_floorplan $(SCRIPTS)/pads.tcl flow/pinout.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/2_2_pads.odb: $(STAMPS)/2_2_pads | $(RESULTS)/2_1_floorplan.odb
	$(call run_stage,2_2_pads,pads)

$(STAMPS)/2_3_macros: $(STAMPS)/2_2_pads $(SCRIPTS)/macros.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/2_3_macros.odb: $(STAMPS)/2_3_macros | $(RESULTS)/2_2_pads.odb
	$(call run_stage,2_3_macros,macros)

$(STAMPS)/2_4_scan: $(STAMPS)/2_3_macros $(SCRIPTS)/scan_replace.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/2_4_scan.odb: $(STAMPS)/2_4_scan | $(RESULTS)/2_3_macros.odb
	$(call run_stage,2_4_scan,scan_replace)

$(STAMPS)/2_5_pdn: $(STAMPS)/2_4_scan $(SCRIPTS)/pdn.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_5_pdn | $(RESULTS)/2_4_scan.odb
	$(call run_stage,2_5_pdn,pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAMPS)/3_1_place_gp: $(STAMPS)/2_5_pdn $(SCRIPTS)/global_place.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/3_1_place_gp.odb: $(STAMPS)/3_1_place_gp | $(RESULTS)/2_floorplan.odb
	$(call run_stage,3_1_place_gp,global_place)

$(STAMPS)/3_2_scan_stitch: $(STAMPS)/3_1_place_gp $(SCRIPTS)/scan_stitch.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch | $(RESULTS)/3_1_place_gp.odb
	$(call run_stage,3_2_scan_stitch,scan_stitch)

$(STAMPS)/3_3_resize: $(STAMPS)/3_2_scan_stitch $(SCRIPTS)/resize.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/3_3_resize.odb: $(STAMPS)/3_3_resize | $(RESULTS)/3_2_scan_stitch.odb
	$(call run_stage,3_3_resize,resize)

$(STAMPS)/3_4_detail_place: $(STAMPS)/3_3_resize $(SCRIPTS)/detail_place.tcl $(COMMON) FORCE
	$(update_stamp)
$(RESULTS)/3_place.odb: $(STAMPS)/3_4_detail_place | $(RESULTS)/3_3_resize.odb
	$(call run_stage,3_4_detail_place,detail_place)

# ----------------------------------------------------------------------------
# Placement report and checks
# ----------------------------------------------------------------------------

# Timing at the slow corner, a global route for congestion and a picture
place-report: place
	$(call run_stage,3_5_report,report_place)
	@cd $(BUILD) && FLOW_VARS=$(VARS) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit $(CURDIR)/$(SCRIPTS)/picture.tcl \
	    > $(LOGS)/3_6_picture.log 2>&1

check-floorplan: place
	cd $(BUILD) && FLOW_VARS=$(VARS) $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(OBJECTS) $(STAMPS)

# ----------------------------------------------------------------------------
# Cases, bench and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  = signoff/tca_chip.toml
FUNCTION_CHECKS = lock,design,bench
PLACED_GP       = $(RESULTS)/3_2_scan_stitch.odb

.PHONY: cases check-cases bench early check-floorplan-gp ci ci-flow

cases:
	python3 model/gen_cases.py

# The committed cases must be exactly what the generator writes
check-cases: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

early: $(PLACED_GP)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/signoff/early

check-floorplan-gp: $(PLACED_GP)
	cd $(BUILD) && CHECK_PLACED=$(PLACED_GP) FLOW_VARS=$(VARS) $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# The bench is one long compile on one core, so it runs beside the flow
ci: check-cases
	$(MAKE) --no-print-directory -j2 --output-sync=target bench ci-flow

ci-flow: early check-floorplan-gp

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state simulation, skew and utilization
# ----------------------------------------------------------------------------

include scripts/checks.mk
