# ============================================================================
# views.mk: hand-off views of the chip into build/handoff
# ============================================================================

# The ECO's database is the one handed over; VIEWS_VARIANT=base gives the
# frozen design's views
VIEWS_VARIANT ?= eco
VIEWS_RESULTS  = $(BUILD)/results/ihp-sg13g2/tca_chip/$(VIEWS_VARIANT)
VIEWS_STAMP    = $(BUILD)/stamps/views/$(VIEWS_VARIANT)

# Source and hand-off name of each view
VIEWS = $(VIEWS_RESULTS)/6_final.gds:tca_chip.gds \
        $(VIEWS_RESULTS)/tca_chip.lef:tca_chip.lef \
        $(VIEWS_RESULTS)/6_final.v:tca_chip.v \
        $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS_RESULTS)/tca_chip_$(corner).lib:tca_chip_$(corner).lib) \
        $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS_RESULTS)/6_final_$(corner).spef:tca_chip_$(corner).spef) \
        $(CURDIR)/flow/sdc/func.sdc:tca_chip_func.sdc \
        $(CURDIR)/flow/sdc/shift.sdc:tca_chip_shift.sdc

VIEW_SOURCES = $(foreach view,$(VIEWS),$(firstword $(subst :, ,$(view))))

.PHONY: views

views: $(HANDOFF)/manifest.sha256

# The parasitics come with the frozen design's finishing stage
$(foreach corner,$(ABSTRACT_CORNERS),$(RESULTS)/6_final_$(corner).spef): $(RESULTS)/6_final.odb

# The views are copied again only when one of them has new content
$(VIEWS_STAMP): $(VIEW_SOURCES) FORCE
	@mkdir -p $(dir $@)
	$(update_stamp)

$(HANDOFF)/manifest.sha256: $(VIEWS_STAMP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	@for view in $(VIEWS); do \
	    cp $${view%%:*} $(HANDOFF)/$${view##*:}; \
	done
	cd $(HANDOFF) && sha256sum $(foreach view,$(VIEWS),$(lastword $(subst :, ,$(view)))) > manifest.sha256
	@echo "Views of the $(VIEWS_VARIANT) database in $(HANDOFF)"
	@cat $@
