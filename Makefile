NUM_THREADS ?= 8
BUILD ?= build
PYTHON ?= python3

include tools/tools.mk
include flow/platform.mk

STAMP = $(PYTHON) scripts/stamp.py

export NUM_THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export LIBS_SLOW LIBS_TYPICAL LIBS_FAST SITE TAP_CELL FILL_CELLS
export FLOW_HOOKS = $(abspath $(PNR_HOOKS))
export CTS_ARGS

.PHONY: all phase synth-phase floorplan-phase place-phase cts-phase route-phase abstract-phase final-phase
.PHONY: top test test-phase picture-phase clean FORCE
.DELETE_ON_ERROR:

all: phase

# synthesis, for either level: $(call synthesize,TOP,FILES,SDC,NETLIST,OPTIONS[,DONT_USE])
define synthesize
	mkdir -p $(dir $(4))
	printf '%s\n' $(2) > $(dir $(4))files.f
	@echo "synthesis of $(1), log in $(dir $(4))synth.log"
	@DONT_USE="$(if $(6),$(6),$(DONT_USE))" LIB_FILES="$(LIBS_SLOW)" $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -files $(dir $(4))files.f \
		-sdc $(3) -out $(4) $(5) > $(dir $(4))synth.log 2>&1 \
		|| (tail -20 $(dir $(4))synth.log; false)
endef

# partition
PHASE = deconv_phase
PHASE_DIR = $(BUILD)/phase
PHASE_SYNTH_DIR = $(PHASE_DIR)/synth
PHASE_NETLIST = $(PHASE_SYNTH_DIR)/$(PHASE).v
# the partition's own sources, so that a change in the top's leaves its netlist alone
PHASE_RTL ?= $(shell $(PYTHON) -c "import json; print(*json.load(open('designs/$(PHASE).json'))['files'])")
PHASE_SDC = constraints/$(PHASE).func.sdc
PHASE_SHIFT_SDC = constraints/$(PHASE).shift.sdc
PHASE_ABSTRACT_DIR = $(PHASE_DIR)/abstract
PHASE_LEF = $(PHASE_ABSTRACT_DIR)/$(PHASE).lef
PHASE_LIBS = $(foreach corner,SS TT FF,$(PHASE_ABSTRACT_DIR)/$(PHASE)_$(corner).lib)
PHASE_FINAL_DIR = $(PHASE_DIR)/final
ABSTRACT_FROM ?= 7_route

PHASE_ENV = DESIGN=$(PHASE) NETLIST=$(PHASE_NETLIST) SDC=$(PHASE_SDC) RESULTS=$(PHASE_DIR) REPORTS=$(PHASE_DIR)/reports

# $(call phase_stage,SCRIPT,LOG,CORNERS,SETTINGS)
define phase_stage
	mkdir -p $(PHASE_DIR)/logs $(PHASE_DIR)/reports $(PHASE_ABSTRACT_DIR)
	$(PHASE_ENV) CORNERS="$(3)" $(4) $(PNR_RUN) $(1) > $(PHASE_DIR)/logs/$(2).log 2>&1 \
		|| (tail -30 $(PHASE_DIR)/logs/$(2).log; false)
endef

phase: synth-phase floorplan-phase place-phase cts-phase route-phase abstract-phase final-phase
synth-phase: $(PHASE_NETLIST)
floorplan-phase: $(PHASE_DIR)/3_pdn.odb
place-phase: $(PHASE_DIR)/4_place.odb
cts-phase: $(PHASE_DIR)/5_cts.odb
route-phase: $(PHASE_DIR)/7_route.odb
abstract-phase: $(PHASE_LEF) $(PHASE_LIBS)
final-phase: $(PHASE_FINAL_DIR)/$(PHASE).gds

$(PHASE_SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(PHASE_RTL) $(PHASE_SDC) $(SYNTH_SCRIPT) \
		--value "$(SYNTH_VERSION)" --value "$(PHASE_RTL)" --value "$(DONT_USE)" --value "$(LIBS_SLOW)"

$(PHASE_NETLIST): $(PHASE_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(PHASE),$(PHASE_RTL),$(PHASE_SDC),$@)

PHASE_FLOW_FILES = flow/common/load.tcl flow/common/report.tcl flow/common/threshold.tcl \
	$(PHASE_SDC) $(wildcard $(PNR_HOOKS)/*.tcl)
PHASE_FLOW_VALUES = --value "$(PNR_VERSION)" --value "$(PLATFORM_DIR)"

$(PHASE_DIR)/1_floorplan.sha: $(PHASE_NETLIST) FORCE
	@$(STAMP) $@ $(PHASE_NETLIST) flow/phase/floorplan.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(PHASE_DIR)/1_floorplan.odb: $(PHASE_DIR)/1_floorplan.sha
	$(call phase_stage,flow/phase/floorplan.tcl,1_floorplan,slow)

$(PHASE_DIR)/2_scan.sha: $(PHASE_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/phase/scan.tcl scripts/scan_chains.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(PHASE_DIR)/2_scan.odb: $(PHASE_DIR)/2_scan.sha
	$(call phase_stage,flow/phase/scan.tcl,2_scan,slow)

$(PHASE_DIR)/3_pdn.sha: $(PHASE_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/phase/pdn.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(PHASE_DIR)/3_pdn.odb: $(PHASE_DIR)/3_pdn.sha
	$(call phase_stage,flow/phase/pdn.tcl,3_pdn,slow)

$(PHASE_DIR)/4_place.sha: $(PHASE_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/phase/place.tcl scripts/scan_chains.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(PHASE_DIR)/4_place.odb: $(PHASE_DIR)/4_place.sha
	$(call phase_stage,flow/phase/place.tcl,4_place,slow)

$(PHASE_DIR)/5_cts.sha: $(PHASE_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/phase/cts.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES) --value "$(CTS_ARGS)"

$(PHASE_DIR)/5_cts.odb: $(PHASE_DIR)/5_cts.sha
	$(call phase_stage,flow/phase/cts.tcl,5_cts,slow fast)

$(PHASE_DIR)/6_groute.sha: $(PHASE_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/phase/groute.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(PHASE_DIR)/6_groute.odb: $(PHASE_DIR)/6_groute.sha
	$(call phase_stage,flow/phase/groute.tcl,6_groute,slow fast)

$(PHASE_DIR)/7_route.sha: $(PHASE_DIR)/6_groute.odb FORCE
	@$(STAMP) $@ $< flow/phase/route.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES)

$(PHASE_DIR)/7_route.odb: $(PHASE_DIR)/7_route.sha
	$(call phase_stage,flow/phase/route.tcl,7_route,slow fast)

# abstract: one timing view per corner, each in a session of its own
$(PHASE_ABSTRACT_DIR)/views.sha: $(PHASE_DIR)/$(ABSTRACT_FROM).odb FORCE
	@$(STAMP) $@ $< flow/phase/abstract.tcl $(PHASE_FLOW_FILES) $(PHASE_FLOW_VALUES) --value "$(ABSTRACT_FROM)"

$(PHASE_LEF): $(PHASE_ABSTRACT_DIR)/views.sha
	$(call phase_stage,flow/phase/abstract.tcl,abstract_lef,typical,VIEW=lef SOURCE=$(ABSTRACT_FROM))

# views are named by the kit's corners
VIEW_CORNER_SS = slow
VIEW_CORNER_TT = typical
VIEW_CORNER_FF = fast

$(PHASE_ABSTRACT_DIR)/$(PHASE)_%.lib: $(PHASE_ABSTRACT_DIR)/views.sha
	$(call phase_stage,flow/phase/abstract.tcl,abstract_$*,$(VIEW_CORNER_$*),VIEW=lib SOURCE=$(ABSTRACT_FROM) VIEW_NAME=$*)

# hand-off: routed DEF, netlist, parasitics and the GDS merged by the layout viewer
$(PHASE_FINAL_DIR)/$(PHASE).def: $(PHASE_DIR)/7_route.odb
	mkdir -p $(@D)
	cp $(PHASE_DIR)/7_route.def $@
	cp $(PHASE_DIR)/7_route.v $(@D)/$(PHASE).v
	cp $(PHASE_DIR)/7_route.spef $(@D)/$(PHASE).spef

$(PHASE_FINAL_DIR)/$(PHASE).gds: $(PHASE_FINAL_DIR)/$(PHASE).def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(@D) > $(PHASE_DIR)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(LAYOUT_VIEWER_RUN) -rd design_name=$(PHASE) -rd in_def=$< \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(PHASE_DIR)/logs/gds.log 2>&1 \
		|| (tail -20 $(PHASE_DIR)/logs/gds.log; false)

# top level, kept by its own fragment
ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
else
top:
	@echo "flow/top.mk is missing"; false
endif

include scripts/checks.mk
include scripts/power.mk
include scripts/timing.mk
include scripts/docs.mk
include scripts/views.mk
include ci.mk

# checks for CI; other fragments add their own to TEST_TARGETS
TEST_TARGETS += test-phase

test: $(TEST_TARGETS)

# the flow's checks on the last stage that CI reaches
PHASE_CHECK_FROM ?= 7_route

test-phase: $(PHASE_DIR)/$(PHASE_CHECK_FROM).odb
	$(call phase_stage,flow/common/check.tcl,check,slow fast,SOURCE=$(PHASE_CHECK_FROM) SHIFT_SDC=$(PHASE_SHIFT_SDC))
	@grep -E '^[a-z_]+ +(pass|FAIL)|passed, ' $(PHASE_DIR)/logs/check.log

# picture of the last stage, drawn from DEF
PICTURE_FROM ?= 7_route

picture-phase: $(PHASE_DIR)/$(PICTURE_FROM).odb
	SOURCE=$< TARGET=$(PHASE_DIR)/$(PICTURE_FROM)_picture.def $(PNR_RUN) flow/common/write_def.tcl \
		> $(PHASE_DIR)/logs/picture.log 2>&1
	SOURCE=$(PHASE_DIR)/$(PICTURE_FROM)_picture.def TARGET=$(PHASE_DIR)/$(PHASE).png \
		$(VIEWER_RUN) flow/common/picture.tcl >> $(PHASE_DIR)/logs/picture.log 2>&1 \
		|| (tail -20 $(PHASE_DIR)/logs/picture.log; false)

CLEAN_DIRS += $(PHASE_DIR) $(PHASE_SYNTH_DIR)

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
