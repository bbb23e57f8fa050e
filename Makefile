# ============================================================================
# Makefile: TUMUT-TCA flow from synthesis to GDS and hand-off views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
FLOW_VARIANT  ?= base
# The stages run one at a time in a full build, so each takes the machine's
# cores less one. CI runs the flow beside the bench at CI_CORES.
NUM_CORES     ?= 14
CI_CORES      ?= 8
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
COMMON  = $(SCRIPTS)/open.tcl $(SCRIPTS)/set_rc.tcl $(SDC_FILE)

# Timing models are written one corner to a session, because a session with
# several corners gives the fast model the slow clock-to-output delays
ABSTRACT_CORNERS = slow typ fast

.PHONY: synth floorplan place cts grt route eco-timing eco-clock eco-antenna final gds abstract handoff stage-timing
.PHONY: place-report picture-routed check-floorplan clean-flow FORCE

synth:     $(RESULTS)/1_2_yosys.v
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_2_drt.odb
eco-timing: $(RESULTS)/5_3_eco.odb
eco-clock: $(RESULTS)/5_4_clock.odb
eco-antenna: $(RESULTS)/5_5_antenna.odb
final:     $(RESULTS)/6_final.odb
gds:       $(RESULTS)/6_final.gds
abstract:  $(foreach corner,$(ABSTRACT_CORNERS),$(RESULTS)/tca_chip_$(corner).lib)

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, never on a new date or a new
# checkout folder. Each stamp lists the one before it, so a change runs every
# later stage too. A stage hashes only the sections of flow/config.mk that it
# reads, named by their titles in $(1).
define update_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)); \
	   $(foreach title,$(1),$(call config_section,$(title)) | sha256sum;) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Lines of the section of the flow settings whose title starts with $(1),
# with _ for a space, up to the next title
config_section = awk -v title='\# $(subst _, ,$(1))' 'previous ~ /^\# -+$$/ && /^\# / {inside = (index($$0, title) == 1)} inside; {previous = $$0}' flow/config.mk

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

# The variable file holds absolute paths, so a new checkout folder rewrites it
$(STAMPS)/vars: flow/config.mk FORCE
	@mkdir -p $(STAMPS)
	@{ echo "CHECKOUT $(CURDIR)"; sha256sum flow/config.mk; echo "SDC_FILE $(patsubst $(CURDIR)/%,%,$(SDC_FILE))"; \
	   echo "VERILOG_FILES $(patsubst $(CURDIR)/%,%,$(VERILOG_FILES))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VARS): $(STAMPS)/vars
	@rm -f $(OBJECTS)/vars.*
	@$(ORFS) vars > /dev/null

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Reset synchronizers that share a clock and a reset are equal registers,
# which flat synthesis merges into one (crossings, sign-off run of route-s2).
# Each stays a module of its own, named as elaboration names each instance.
# The list goes to synthesis alone: the flow's variable file for the later
# stages would read its dollar signs and brackets as Tcl.
RESET_SYNCS = u_rst_chip u_rst_core u_rst_fifo u_rst_smp u_rst_timebase u_rst_spi \
              u_rst_regs u_rst_engine u_rst_formatter u_rst_formatter_cfg \
              $(foreach l,0 1 2,g_lane[$(l)].u_rst_lane g_lane[$(l)].u_rst_lane_cfg)
SYNTH_KEEP  = $(foreach s,$(RESET_SYNCS),tca_reset_sync$$$$tca_chip.u_core.$(s))

# Synthesis reads only the design, library and synthesis settings
$(STAMPS)/1_synth: $(VERILOG_FILES) flow/config.mk FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(VERILOG_FILES)); echo '$(SYNTH_KEEP)'; \
	   $(foreach title,Design Libraries Synthesis,$(call config_section,$(title)) | sha256sum;) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/1_2_yosys.v: $(STAMPS)/1_synth | $(VARS)
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(ORFS) clean_synth > /dev/null; \
	$(ORFS) do-yosys-canonicalize do-yosys SYNTH_KEEP_MODULES='$(SYNTH_KEEP)'; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/stage_times.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(STAMPS)/2_1_floorplan: $(STAMPS)/1_synth $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/tracks.tcl $(COMMON) FORCE
	$(call update_stamp,Floorplan)
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan | $(RESULTS)/1_2_yosys.v $(VARS)
	$(call run_stage,2_1_floorplan,floorplan)

$(STAMPS)/2_2_pads: $(STAMPS)/2_1_floorplan $(SCRIPTS)/pads.tcl flow/pinout.tcl $(COMMON) FORCE
	$(call update_stamp,Floorplan)
$(RESULTS)/2_2_pads.odb: $(STAMPS)/2_2_pads | $(RESULTS)/2_1_floorplan.odb
	$(call run_stage,2_2_pads,pads)

$(STAMPS)/2_3_macros: $(STAMPS)/2_2_pads $(SCRIPTS)/macros.tcl $(COMMON) FORCE
	$(call update_stamp,Floorplan)
$(RESULTS)/2_3_macros.odb: $(STAMPS)/2_3_macros | $(RESULTS)/2_2_pads.odb
	$(call run_stage,2_3_macros,macros)

$(STAMPS)/2_4_scan: $(STAMPS)/2_3_macros $(SCRIPTS)/scan_replace.tcl $(COMMON) FORCE
	$(call update_stamp,Floorplan)
$(RESULTS)/2_4_scan.odb: $(STAMPS)/2_4_scan | $(RESULTS)/2_3_macros.odb
	$(call run_stage,2_4_scan,scan_replace)

$(STAMPS)/2_5_pdn: $(STAMPS)/2_4_scan $(SCRIPTS)/pdn.tcl $(COMMON) FORCE
	$(call update_stamp,Floorplan)
$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_5_pdn | $(RESULTS)/2_4_scan.odb
	$(call run_stage,2_5_pdn,pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAMPS)/3_1_place_gp: $(STAMPS)/2_5_pdn $(SCRIPTS)/global_place.tcl $(COMMON) FORCE
	$(call update_stamp,Placement)
$(RESULTS)/3_1_place_gp.odb: $(STAMPS)/3_1_place_gp | $(RESULTS)/2_floorplan.odb
	$(call run_stage,3_1_place_gp,global_place)

$(STAMPS)/3_2_scan_stitch: $(STAMPS)/3_1_place_gp $(SCRIPTS)/scan_stitch.tcl $(COMMON) FORCE
	$(call update_stamp,Placement)
$(RESULTS)/3_2_scan_stitch.odb: $(STAMPS)/3_2_scan_stitch | $(RESULTS)/3_1_place_gp.odb
	$(call run_stage,3_2_scan_stitch,scan_stitch)

$(STAMPS)/3_3_resize: $(STAMPS)/3_2_scan_stitch $(SCRIPTS)/resize.tcl $(COMMON) FORCE
	$(call update_stamp,Placement)
$(RESULTS)/3_3_resize.odb: $(STAMPS)/3_3_resize | $(RESULTS)/3_2_scan_stitch.odb
	$(call run_stage,3_3_resize,resize)

$(STAMPS)/3_4_detail_place: $(STAMPS)/3_3_resize $(SCRIPTS)/detail_place.tcl $(COMMON) FORCE
	$(call update_stamp,Placement)
$(RESULTS)/3_place.odb: $(STAMPS)/3_4_detail_place | $(RESULTS)/3_3_resize.odb
	$(call run_stage,3_4_detail_place,detail_place)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAMPS)/4_1_cts: $(STAMPS)/3_4_detail_place $(SCRIPTS)/clock_tree.tcl $(SCRIPTS)/clock_groups.tcl $(COMMON) FORCE
	$(call update_stamp,Clock_tree)
$(RESULTS)/4_1_cts.odb: $(STAMPS)/4_1_cts | $(RESULTS)/3_place.odb
	$(call run_stage,4_1_cts,clock_tree)

$(STAMPS)/4_2_repair: $(STAMPS)/4_1_cts $(SCRIPTS)/cts_repair.tcl $(COMMON) FORCE
	$(call update_stamp,Timing_repair)
$(RESULTS)/4_cts.odb: $(STAMPS)/4_2_repair | $(RESULTS)/4_1_cts.odb
	$(call run_stage,4_2_repair,cts_repair)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAMPS)/5_1_1_grt: $(STAMPS)/4_2_repair $(SCRIPTS)/global_route.tcl $(SCRIPTS)/fastroute.tcl $(COMMON) FORCE
	$(call update_stamp,Routing)
$(RESULTS)/5_1_1_grt.odb: $(STAMPS)/5_1_1_grt | $(RESULTS)/4_cts.odb
	$(call run_stage,5_1_1_grt,global_route)

$(STAMPS)/5_1_2_repair: $(STAMPS)/5_1_1_grt $(SCRIPTS)/global_route_repair.tcl $(SCRIPTS)/hold_fix.tcl \
                        $(SCRIPTS)/record_balance.tcl $(SCRIPTS)/leaf_balance.tcl $(SCRIPTS)/shift_hold_fix.tcl \
                        flow/sdc/shift.sdc $(COMMON) FORCE
	$(call update_stamp,Routing)
$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_2_repair | $(RESULTS)/5_1_1_grt.odb
	$(call run_stage,5_1_2_repair,global_route_repair)
	$(call run_stage,5_1_3_shift_hold,shift_hold_fix)

$(STAMPS)/5_2_drt: $(STAMPS)/5_1_2_repair $(SCRIPTS)/detail_route.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/extract.tcl $(COMMON) FORCE
	$(call update_stamp,Routing)
$(RESULTS)/5_2_drt.odb: $(STAMPS)/5_2_drt | $(RESULTS)/5_1_grt.odb
	$(call run_stage,5_2_drt,detail_route)

# Hold and setup on the extracted routed wires, mended by ECO
$(STAMPS)/5_3_eco: $(STAMPS)/5_2_drt $(SCRIPTS)/timing_eco.tcl $(SCRIPTS)/timing_mend.tcl $(SCRIPTS)/hold_fix.tcl $(SCRIPTS)/extract.tcl \
                   $(SCRIPTS)/extract_db.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/fastroute.tcl $(COMMON) FORCE
	$(call update_stamp,Routing Timing_ECO)
$(RESULTS)/5_3_eco.odb: $(STAMPS)/5_3_eco | $(RESULTS)/5_2_drt.odb
	$(call run_stage,5_3_eco,timing_eco)

# Clock pin slew at the typical corner on the extracted routed wires,
# mended by ECO
$(STAMPS)/5_4_clock: $(STAMPS)/5_3_eco $(SCRIPTS)/clock_slew_eco.tcl $(SCRIPTS)/timing_mend.tcl $(SCRIPTS)/extract.tcl \
                     $(SCRIPTS)/extract_db.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/fastroute.tcl $(COMMON) FORCE
	$(call update_stamp,Routing Clock_slew_ECO)
$(RESULTS)/5_4_clock.odb: $(STAMPS)/5_4_clock | $(RESULTS)/5_3_eco.odb
	$(call run_stage,5_4_clock,clock_slew_eco)

# Antenna ratios with the cells' Metal1 pins and the SRAM pins' own metal,
# mended by ECO
$(STAMPS)/5_5_antenna: $(STAMPS)/5_4_clock $(SCRIPTS)/antenna_eco.tcl $(SCRIPTS)/timing_mend.tcl $(SCRIPTS)/extract.tcl \
                       $(SCRIPTS)/route.tcl $(SCRIPTS)/fastroute.tcl $(COMMON) FORCE
	$(call update_stamp,Routing Antenna_ECO)
$(RESULTS)/5_5_antenna.odb: $(STAMPS)/5_5_antenna | $(RESULTS)/5_4_clock.odb
	$(call run_stage,5_5_antenna,antenna_eco)

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Database, netlist, DEF, constraints, LEF abstract and SPEF of each corner
$(STAMPS)/6_1_final: $(STAMPS)/5_5_antenna $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl $(COMMON) FORCE
	$(call update_stamp,Finishing)
$(RESULTS)/6_final.odb: $(STAMPS)/6_1_final | $(RESULTS)/5_5_antenna.odb
	$(call run_stage,6_1_final,final)

# The stock merge streams the DEF with the kit's cells, pads and SRAMs. The
# kit's seal ring and the fill then go into the top cell. The seal ring
# script wants PDK and KLAYOUT_PATH set.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# The fill runs in vertical stripes of the die, in parallel. Their count is
# fixed, so that the fill does not depend on the machine.
FILL_PARTS = 8

# GDS of a flow variant: $(1) its results, $(2) its logs, $(3) its call of
# the stock flow, $(4) the stage's name
define stream_gds
	@mkdir -p $(2)
	@start=$$(date +%s); \
	$(3) do-klayout_tech do-klayout do-gds-merged > $(2)/$(4).log; \
	die=$$(awk '/^UNITS DISTANCE/ {units = $$4} /^DIEAREA/ {print ($$7 - $$3) / units; exit}' $(1)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd input=$(1)/6_1_merged.gds -rd output=$(1)/6_1_sealed.gds \
	    -rd width=$$die -rd height=$$die >> $(2)/$(4).log 2>&1; \
	seq 0 $$(( $(FILL_PARTS) - 1 )) | xargs -P $(NUM_CORES) -I {} \
	    klayout -b -r $(CURDIR)/$(SCRIPTS)/fill.py -rd input=$(1)/6_1_sealed.gds -rd topcell=tca_chip \
	    -rd part={} -rd parts=$(FILL_PARTS) -rd output=$(1)/6_1_fill_{}.gds -rd log=$(2)/$(4)_fill_{}.log \
	    || { tail -n 20 $(2)/$(4)_fill_*.log; exit 1; }; \
	cat $$(seq -f '$(2)/$(4)_fill_%g.log' 0 $$(( $(FILL_PARTS) - 1 ))) >> $(2)/$(4).log; \
	klayout -b -r $(CURDIR)/$(SCRIPTS)/fill.py -rd input=$(1)/6_1_sealed.gds -rd topcell=tca_chip \
	    -rd parts_list="$$(seq -f '$(1)/6_1_fill_%g.gds' 0 $$(( $(FILL_PARTS) - 1 )) | tr '\n' ' ')" \
	    -rd output=$(1)/6_final.gds 2>&1 | tee -a $(2)/$(4).log; \
	echo "$(4) $$(( $$(date +%s) - start )) s" | tee -a $(2)/stage_times.txt
endef

$(STAMPS)/6_2_gds: $(STAMPS)/6_1_final $(SCRIPTS)/fill.py FORCE
	$(call update_stamp,Finishing)
$(RESULTS)/6_final.gds: $(STAMPS)/6_2_gds | $(RESULTS)/6_final.def
	$(call stream_gds,$(RESULTS),$(LOGS),$(ORFS),6_2_gds)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/tca_chip.lef: $(RESULTS)/6_final.odb

# Liberty timing models, one corner to a session
$(STAMPS)/6_3_abstract: $(STAMPS)/6_1_final $(SCRIPTS)/abstract.tcl FORCE
	$(call update_stamp,Finishing)
$(RESULTS)/tca_chip_%.lib: export ABSTRACT_CORNER = $*
$(RESULTS)/tca_chip_%.lib: $(STAMPS)/6_3_abstract | $(RESULTS)/6_final.odb
	$(call run_stage,6_3_abstract_$*,abstract)

# ----------------------------------------------------------------------------
# Wire parasitics of the estimates
# ----------------------------------------------------------------------------

# Fits the layers' capacitance on the extracted wires of the final database
# and writes flow/scripts/set_rc.tcl, which every stage reads. RC_RUN names
# the run in its header. The new file changes every stage's inputs.
RC_CSV = $(REPORTS)/6_net_rc_typ.csv

.PHONY: correlate-rc
correlate-rc: final
	@test -n "$(RC_RUN)" || { echo "correlate-rc: give RC_RUN, the run's name"; exit 1; }
	cd $(BUILD) && RC_CORNER=typ RC_CSV=$(RC_CSV) FLOW_VARS=$(VARS) $(OPENROAD) $(CURDIR)/$(SCRIPTS)/net_rc.tcl
	python3 scripts/correlate_rc.py $(RC_CSV) $(RC_RUN) $$(git rev-parse --short HEAD) $(SCRIPTS)/set_rc.tcl \
	    --scale-slow $$(awk '$$2 == "RC_SCALE_SLOW" {print $$4}' flow/config.mk) \
	    --scale-fast $$(awk '$$2 == "RC_SCALE_FAST" {print $$4}' flow/config.mk) \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# ----------------------------------------------------------------------------
# Stage timing
# ----------------------------------------------------------------------------

# Each finished stage at each corner in a session of its own, since the
# stages' own sessions hold both corners and mix them on mp_clk
TIMING_STAGES = 4_1_cts:4_1_cts.odb:placement 4_2_repair:4_cts.odb:placement \
                5_1_grt:5_1_grt.odb:global_route 6_1_final:6_final.odb:spef

.PHONY: stage-timing
stage-timing:
	@for entry in $(TIMING_STAGES); do \
	    IFS=: read -r stage odb parasitics <<< "$$entry"; \
	    if [ ! -f $(RESULTS)/$$odb ]; then echo "$$stage: not reached"; continue; fi; \
	    for corner in slow fast; do \
	        (cd $(BUILD) && TIMING_CORNER=$$corner TIMING_STAGE=$$stage TIMING_ODB=$$odb \
	            TIMING_PARASITICS=$$parasitics FLOW_VARS=$(VARS) \
	            openroad -no_init -threads 2 -exit $(CURDIR)/$(SCRIPTS)/stage_timing.tcl \
	            > $(LOGS)/$${stage}_timing_$$corner.log 2>&1) & \
	    done; \
	    wait; \
	    for corner in slow fast; do sed -n 1,4p $(REPORTS)/$${stage}_$$corner.rpt; done; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF = $(CURDIR)/build/handoff

handoff: gds abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/tca_chip.gds
	cp $(RESULTS)/tca_chip.lef $(HANDOFF)/tca_chip.lef
	cp $(RESULTS)/6_final.v $(HANDOFF)/tca_chip.v
	cp flow/sdc/func.sdc $(HANDOFF)/tca_chip_func.sdc
	cp flow/sdc/shift.sdc $(HANDOFF)/tca_chip_shift.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	    cp $(RESULTS)/tca_chip_$$corner.lib $(HANDOFF)/tca_chip_$$corner.lib; \
	    cp $(RESULTS)/6_final_$$corner.spef $(HANDOFF)/tca_chip_$$corner.spef; \
	done
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Placement report and checks
# ----------------------------------------------------------------------------

# Timing at the slow corner, a global route for congestion and a picture
place-report: place
	$(call run_stage,3_5_report,report_place)
	@cd $(BUILD) && FLOW_VARS=$(VARS) QT_QPA_PLATFORM=offscreen PICTURE_ODB=3_place.odb PICTURE_STATE=placed \
	    openroad -no_init -no_splash -gui -exit $(CURDIR)/$(SCRIPTS)/picture.tcl \
	    > $(LOGS)/3_6_picture.log 2>&1

# The routed design in the same colours
picture-routed: final
	@cd $(BUILD) && FLOW_VARS=$(VARS) QT_QPA_PLATFORM=offscreen PICTURE_ODB=6_final.odb PICTURE_STATE=routed \
	    openroad -no_init -no_splash -gui -exit $(CURDIR)/$(SCRIPTS)/picture.tcl \
	    > $(LOGS)/6_4_picture.log 2>&1

check-floorplan: place
	cd $(BUILD) && FLOW_VARS=$(VARS) $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(OBJECTS) $(STAMPS)

# ----------------------------------------------------------------------------
# Cases, bench and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  = signoff/tca_chip.toml
# Mutants and coverage run in CI from the first passing bench and from RTL
# freeze on, beside the flow, on the cores that it leaves
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
FUNCTION_CORES  = 6
PLACED_GP       = $(RESULTS)/3_2_scan_stitch.odb

.PHONY: cases check-cases check-schedule bench early check-floorplan-gp ci ci-flow

cases:
	python3 model/gen_cases.py

# The committed cases must be exactly what the generator writes
check-cases: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# make signoff's job order and failure report, with stand-in jobs
check-schedule:
	tests/schedule/check.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --out build/signoff/function

early: $(PLACED_GP)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/signoff/early

check-floorplan-gp: $(PLACED_GP)
	cd $(BUILD) && CHECK_PLACED=$(PLACED_GP) FLOW_VARS=$(VARS) $(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl

# The bench is one long compile on one core, so it runs beside the flow
ci: check-cases check-schedule check-topmetal2-cases
	$(MAKE) --no-print-directory -j2 --output-sync=target bench ci-flow NUM_CORES=$(CI_CORES)

ci-flow: early check-floorplan-gp check-topmetal2-floorplan

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state simulation, skew and utilization
# ----------------------------------------------------------------------------

include scripts/checks.mk
include eco/eco.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check of the sign-off command in both modes and at all three
# corners, and beside it the own checks on the final database (they read
# only the flow's results, and the command's drc and lvs, at one or two
# threads each, are its longest part). Each step runs even when one before
# it fails, and the target fails if any of them did. The command's output
# goes to its own log, which is printed when it ends.
SIGNOFF_OUT = build/signoff/full

# Through a variable of its own, so that make -n lists these steps instead of
# running them as it would a recipe line that names $(MAKE)
SUBMAKE = make --no-print-directory
FINAL_SPEF  = SKEW_SPEF_SLOW=$(RESULTS)/6_final_slow.spef SKEW_SPEF_FAST=$(RESULTS)/6_final_fast.spef

.PHONY: signoff signoff-run signoff-frozen signoff-frozen-run signoff-eco signoff-checks signoff-eco-checks \
        signoff-jobs job-frozen-command job-frozen-checks job-eco-build job-eco-checks job-eco-command

SIGNOFF_CORES ?= 10

# Further options of both commands: make signoff SIGNOFF_FLAGS=--record
# writes each command's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_LOG    = $(LOGS)/7_signoff.log
SIGNOFF_RC     = $(CURDIR)/build/signoff/rc

# The ECO's build threads, beside the frozen sign-off
ECO_CORES          ?= 4
ECO_SIGNOFF_CONFIG  = signoff/tca_chip-eco.toml
ECO_SIGNOFF_OUT     = build/signoff/eco
ECO_SIGNOFF_LOG     = $(ECO_LOGS)/7_signoff.log

# After the GDS, five jobs: the frozen design's command and its own checks,
# the ECO's build and then its own checks, and the ECO's command once the
# ECO is built and the frozen command has ended. The two commands never run
# together, since each passes 30 GB at its peak (in run route-s7 the second
# was killed for want of memory while both ran); the own checks hold up to
# 7 GB each and run beside either. Each job writes its exit code to SIGNOFF_RC
# and ends cleanly, so that a failing one holds up no other; only a failed
# ECO build stops the two jobs after it, which would otherwise build it
# again. The jobs name no flow result as a prerequisite, so that they do
# not rewrite the same stage stamps at once: the GDS is built before them,
# and the ECO's build checks the frozen stages alone.
SIGNOFF_JOBS = frozen-command frozen-checks eco-build eco-checks eco-command

# Memory: the frozen command peaked at about 37 GB in run release-r1
# (Python 15 GB, three KLayout decks up to 12 GB, Magic, timing sessions),
# and with the ECO's detailed route beside it (10 GB) the machine had
# 0.9 GB of its 47 GB left. The jobs beside a command are therefore the
# kernel's first choice when memory runs out, and an ECO build that fails
# beside the frozen command runs once more after it.
BESIDE = echo 300 > /proc/self/oom_score_adj 2>/dev/null || true
SIGNOFF_POLL ?= 30

# The sign-off command on configuration $(1), into folder $(2) and log $(3),
# its time added to the stage times in $(4). It leaves its exit code in rc.
signoff_command = start=$$(date +%s); \
	rc=0; signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(2) > $(3) 2>&1 || rc=$$?; \
	echo "7_signoff $$(( $$(date +%s) - start )) s" | tee -a $(4)/stage_times.txt; \
	cat $(3) || true

signoff: gds
	@$(SUBMAKE) signoff-run

signoff-run:
	@rm -rf $(SIGNOFF_RC); mkdir -p $(SIGNOFF_RC); \
	$(SUBMAKE) -k -j4 --output-sync=target signoff-jobs || true; \
	failed=""; \
	for job in $(SIGNOFF_JOBS); do \
	    rc=$$(cat $(SIGNOFF_RC)/$$job 2>/dev/null || echo "not run"); \
	    [ "$$rc" = 0 ] || failed="$$failed $$job ($$rc)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-jobs: job-frozen-command job-frozen-checks job-eco-checks job-eco-command

job-frozen-command:
	@$(call signoff_command,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(SIGNOFF_LOG),$(LOGS)); \
	echo $$rc > $(SIGNOFF_RC)/frozen-command

job-frozen-checks:
	@$(BESIDE); \
	start=$$(date +%s); \
	rc=0; $(SUBMAKE) signoff-checks ANTENNA_THREADS=4 || rc=$$?; \
	echo "7_own_checks $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/stage_times.txt; \
	echo $$rc > $(SIGNOFF_RC)/frozen-checks

job-eco-build:
	@$(BESIDE); \
	rc=0; $(SUBMAKE) eco NUM_CORES=$(ECO_CORES) || rc=$$?; \
	if [ $$rc -ne 0 ]; then \
	    echo "make signoff: the ECO build failed ($$rc), and runs again once the frozen command has ended"; \
	    while [ ! -f $(SIGNOFF_RC)/frozen-command ]; do sleep $(SIGNOFF_POLL); done; \
	    rc=0; $(SUBMAKE) eco NUM_CORES=$(ECO_CORES) || rc=$$?; \
	fi; \
	echo $$rc > $(SIGNOFF_RC)/eco-build; \
	exit $$rc

job-eco-checks: job-eco-build
	@$(BESIDE); \
	start=$$(date +%s); \
	rc=0; $(SUBMAKE) signoff-eco-checks || rc=$$?; \
	echo "7_own_checks $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/stage_times.txt; \
	echo $$rc > $(SIGNOFF_RC)/eco-checks

job-eco-command: job-eco-build job-frozen-command
	@$(call signoff_command,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_SIGNOFF_LOG),$(ECO_LOGS)); \
	echo $$rc > $(SIGNOFF_RC)/eco-command

# The frozen design alone, its command beside its own checks
signoff-frozen: gds
	@$(SUBMAKE) signoff-frozen-run

signoff-frozen-run:
	@failed=""; \
	start=$$(date +%s); \
	( { $(call signoff_command,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(SIGNOFF_LOG),$(LOGS)); } > $(SIGNOFF_LOG).out; \
	  exit $$rc ) & \
	command_pid=$$!; \
	$(SUBMAKE) signoff-checks ANTENNA_THREADS=4 || failed="$$failed own-checks"; \
	echo "7_own_checks $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/stage_times.txt; \
	wait $$command_pid || failed="$$failed signoff"; \
	cat $(SIGNOFF_LOG).out || true; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The ECO's command alone
signoff-eco: $(ECO_RESULTS)/6_final.gds
	@$(call signoff_command,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_SIGNOFF_LOG),$(ECO_LOGS)); \
	if [ $$rc -ne 0 ]; then echo "make signoff: failed: eco signoff"; fi; \
	exit $$rc

signoff-checks:
	@failed=""; \
	mkdir -p $(CHECK_DIR); \
	$(SUBMAKE) check-antenna > $(CHECK_DIR)/antenna.out 2>&1 & antenna_pid=$$!; \
	$(SUBMAKE) check-scan SCAN_DB=$(RESULTS)/6_final.odb || failed="$$failed check-scan"; \
	$(SUBMAKE) check-xprop || failed="$$failed check-xprop"; \
	$(SUBMAKE) check-rtl || failed="$$failed check-rtl"; \
	$(SUBMAKE) check-xprop XPROP_NETLIST=$(RESULTS)/6_final.v XPROP_WORK=build/checks/xprop_final \
	    || failed="$$failed check-xprop-final"; \
	$(SUBMAKE) check-skew SKEW_DB=$(RESULTS)/6_final.odb $(FINAL_SPEF) || failed="$$failed check-skew"; \
	$(SUBMAKE) check-utilization || failed="$$failed check-utilization"; \
	$(SUBMAKE) check-reserved || failed="$$failed check-reserved"; \
	$(SUBMAKE) check-topmetal2 || failed="$$failed check-topmetal2"; \
	wait $$antenna_pid || failed="$$failed check-antenna"; \
	cat $(CHECK_DIR)/antenna.out; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# On the ECO: the strict antenna deck on its GDS, since it reroutes nets and
# adds diodes; the core skew on its parasitics, since it may move clock
# buffers; the virus run with its stopping rule on its final netlist; and
# TopMetal2's space beside wide lines, since it lands vias on TopMetal2
signoff-eco-checks:
	@failed=""; \
	mkdir -p $(CURDIR)/build/checks/eco; \
	$(SUBMAKE) check-antenna ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds CHECK_DIR=$(CURDIR)/build/checks/eco \
	    ANTENNA_THREADS=4 > $(CURDIR)/build/checks/eco/antenna.out 2>&1 & antenna_pid=$$!; \
	$(SUBMAKE) check-skew SKEW_DB=$(ECO_RESULTS)/6_final.odb SKEW_SPEF_SLOW=$(ECO_RESULTS)/6_final_slow.spef \
	    SKEW_SPEF_FAST=$(ECO_RESULTS)/6_final_fast.spef || failed="$$failed check-skew"; \
	$(SUBMAKE) check-virus VIRUS_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DIR=$(CURDIR)/build/checks/eco \
	    || failed="$$failed check-virus"; \
	$(SUBMAKE) check-topmetal2 TOPMETAL2_GDS=$(ECO_RESULTS)/6_final.gds CHECK_DIR=$(CURDIR)/build/checks/eco \
	    || failed="$$failed check-topmetal2"; \
	wait $$antenna_pid || failed="$$failed check-antenna"; \
	cat $(CURDIR)/build/checks/eco/antenna.out; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi
