# hand-off views of both levels, included by the Makefile

.PHONY: views views-phase views-top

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
