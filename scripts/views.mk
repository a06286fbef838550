# hand-off views of both levels, included by the Makefile

.PHONY: views views-phase views-top check-views

VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = SS TT FF
PHASE_VIEWS = $(VIEWS_DIR)/phase
TOP_VIEWS = $(VIEWS_DIR)/top
EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# $(call view_files,DIR,DESIGN)
view_files = $(addprefix $(1)/$(2),.gds .lef .v .func.sdc .shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

views: views-phase views-top
views-phase: $(call view_files,$(PHASE_VIEWS),$(PHASE))
views-top: $(call view_files,$(TOP_VIEWS),$(TOP))

define copy_view
	mkdir -p $(@D)
	cp $< $@
endef

# abstract and timing views, one router session a corner, from the final databases
$(VIEWS_WORK)/phase/views.sha: $(PHASE_DIR)/7_route.odb FORCE
	@$(STAMP) $@ $< $(PHASE_DIR)/7_route.spef flow/phase/abstract.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(VIEWS_WORK)/phase/$(PHASE).lef: $(VIEWS_WORK)/phase/views.sha
	$(call phase_stage,flow/phase/abstract.tcl,views_lef,typical,VIEW=lef SOURCE=7_route VIEWS=$(@D))

$(VIEWS_WORK)/phase/$(PHASE)_%.lib: $(VIEWS_WORK)/phase/views.sha
	$(call phase_stage,flow/phase/abstract.tcl,views_$*,$(VIEW_CORNER_$*),VIEW=lib SOURCE=7_route VIEW_NAME=$* VIEWS=$(@D))

$(VIEWS_WORK)/top/views.sha: $(TOP_DIR)/8_eco.odb FORCE
	@$(STAMP) $@ $< $(TOP_DIR)/8_eco.spef flow/phase/abstract.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(VIEWS_WORK)/top/$(TOP).lef: $(VIEWS_WORK)/top/views.sha
	$(call top_stage,flow/phase/abstract.tcl,views_lef,typical,VIEW=lef SOURCE=8_eco VIEWS=$(@D))

$(VIEWS_WORK)/top/$(TOP)_%.lib: $(VIEWS_WORK)/top/views.sha
	$(call top_stage,flow/phase/abstract.tcl,views_$*,$(VIEW_CORNER_$*),VIEW=lib SOURCE=8_eco VIEW_NAME=$* VIEWS=$(@D))

# the hand-off folders
$(PHASE_VIEWS)/$(PHASE).lef $(foreach corner,$(VIEW_CORNERS),$(PHASE_VIEWS)/$(PHASE)_$(corner).lib): \
		$(PHASE_VIEWS)/%: $(VIEWS_WORK)/phase/%
	$(copy_view)

$(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib): \
		$(TOP_VIEWS)/%: $(VIEWS_WORK)/top/%
	$(copy_view)

$(PHASE_VIEWS)/$(PHASE).gds $(PHASE_VIEWS)/$(PHASE).v: $(PHASE_VIEWS)/%: $(PHASE_FINAL_DIR)/%
	$(copy_view)

$(TOP_VIEWS)/$(TOP).gds $(TOP_VIEWS)/$(TOP).v: $(TOP_VIEWS)/%: $(TOP_FINAL_DIR)/%
	$(copy_view)

$(PHASE_VIEWS)/$(PHASE).func.sdc $(PHASE_VIEWS)/$(PHASE).shift.sdc: $(PHASE_VIEWS)/%: constraints/%
	$(copy_view)

$(TOP_VIEWS)/$(TOP).func.sdc $(TOP_VIEWS)/$(TOP).shift.sdc: $(TOP_VIEWS)/%: constraints/%
	$(copy_view)

# The kit's extraction rules hold a single model, so each corner's SPEF is the one
# extraction and wire variation is left to the derates of the constraints. A second model
# in the rules stops the copy, since the corners would then need their own extraction.
define copy_spef
	@test "$$(grep -c '^DensityModel' $(EXTRACTION_RULES))" = 1 \
		|| (echo "$(EXTRACTION_RULES) does not hold exactly one model"; false)
	$(copy_view)
endef

$(PHASE_VIEWS)/$(PHASE)_%.spef: $(PHASE_FINAL_DIR)/$(PHASE).spef
	$(copy_spef)

$(TOP_VIEWS)/$(TOP)_%.spef: $(TOP_FINAL_DIR)/$(TOP).spef
	$(copy_spef)

$(TOP_FINAL_DIR)/$(TOP).spef $(PHASE_FINAL_DIR)/$(PHASE).spef: %.spef: %.def ;

CLEAN_DIRS += $(VIEWS_DIR)

# The Liberty of each corner in VIEW_CHECK_CORNERS is checked against the routed design's
# own timing at that corner; the pins of the LEF against the final DEF.
VIEW_CHECK_CORNERS ?= SS
view_libs = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(1)/$(2)_$(corner).lib)
view_part = $(firstword $(subst _, ,$(1)))
view_corner = $(VIEW_CORNER_$(lastword $(subst _, ,$(1))))

$(VIEWS_WORK)/phase/reference_%.txt: $(call view_libs,phase,$(PHASE)) flow/common/view_timing.tcl
	$(call phase_stage,flow/common/view_timing.tcl,views_reference_$*,$(call view_corner,$*),\
		PART=$(call view_part,$*) SOURCE=7_route VIEWS=$(@D) TARGET=$@)

$(VIEWS_WORK)/top/reference_%.txt: $(call view_libs,top,$(TOP)) flow/common/view_timing.tcl
	$(call top_stage,flow/common/view_timing.tcl,views_reference_$*,$(call view_corner,$*),\
		PART=$(call view_part,$*) SOURCE=8_eco VIEWS=$(@D) TARGET=$@)

VIEW_REFERENCES = $(foreach level,phase top,$(foreach corner,$(VIEW_CHECK_CORNERS),\
	$(VIEWS_WORK)/$(level)/reference_checks_$(corner).txt $(VIEWS_WORK)/$(level)/reference_delays_$(corner).txt))

# $(call check_view_level,LEVEL,DESIGN,FINAL_DIR): shell commands that set status on a miss
check_view_level = \
	echo "$(2) pins"; \
	$(PYTHON) scripts/check_views.py pins --lef $(VIEWS_DIR)/$(1)/$(2).lef --def $(3)/$(2).def \
		--report $(VIEWS_WORK)/$(1)/pins.rpt || status=1; \
	for corner in $(VIEW_CHECK_CORNERS); do \
		echo "$(2) timing at $$corner"; \
		$(PYTHON) scripts/check_views.py timing --lib $(VIEWS_DIR)/$(1)/$(2)_$$corner.lib \
			--reference $(VIEWS_WORK)/$(1)/reference_checks_$$corner.txt $(VIEWS_WORK)/$(1)/reference_delays_$$corner.txt \
			--report $(VIEWS_WORK)/$(1)/timing_$$corner.rpt || status=1; \
	done;

check-views: views $(VIEW_REFERENCES)
	@status=0; $(call check_view_level,phase,$(PHASE),$(PHASE_FINAL_DIR)) \
		$(call check_view_level,top,$(TOP),$(TOP_FINAL_DIR)) exit $$status
