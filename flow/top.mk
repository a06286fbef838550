# top level, included by the Makefile

TOP = gromwell_deconv
TOP_DIR = $(BUILD)/top
TOP_SYNTH_DIR = $(BUILD)/synth/$(TOP)
TOP_NETLIST = $(TOP_SYNTH_DIR)/$(TOP).v
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC = constraints/$(TOP).func.sdc
TOP_SHIFT_SDC = constraints/$(TOP).shift.sdc

# The partition is read from its abstract; TOP_ABSTRACT may point at another copy.
TOP_ABSTRACT ?= $(PHASE_ABSTRACT_DIR)
TOP_PHASE_LEF = $(TOP_ABSTRACT)/$(PHASE).lef
TOP_PHASE_LIB = $(TOP_ABSTRACT)/$(PHASE)_slow.lib

TOP_ENV = DESIGN=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) \
	REPORTS=$(TOP_DIR)/reports MACRO_LEFS="$(MACRO_LEFS) $(TOP_PHASE_LEF)" \
	LIBS_SLOW="$(LIBS_SLOW) $(TOP_PHASE_LIB)"

# $(call top_stage,SCRIPT,LOG,SETTINGS)
define top_stage
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) CORNERS=slow $(3) $(PNR_RUN) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 \
		|| (tail -30 $(TOP_DIR)/logs/$(2).log; false)
endef

.PHONY: synth-top floorplan-top place-top groute-top picture-top test-top

top: synth-top floorplan-top place-top groute-top picture-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb
groute-top: $(TOP_DIR)/5_groute.odb $(TOP_DIR)/reports/passage.png
picture-top: $(TOP_DIR)/top.png

# synthesis, with the partition as a black box; the reset synchronizers need the
# flop with an asynchronous reset
$(TOP_SYNTH_DIR)/inputs.sha: DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
$(TOP_NETLIST): DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

$(TOP_SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) \
		--value "$(SYNTH_VERSION)" --value "$(TOP_RTL)" --value "$(DONT_USE)" --value "$(LIBS_SLOW)"

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$@,-blackbox $(PHASE))

# layout stages
TOP_FLOW_FILES = flow/common/load.tcl flow/common/report.tcl $(TOP_SDC) $(TOP_PHASE_LEF) \
	$(TOP_PHASE_LIB) $(wildcard $(PNR_HOOKS)/*.tcl)
TOP_FLOW_VALUES = --value "$(PNR_VERSION)" --value "$(PLATFORM_DIR)"

$(TOP_DIR)/1_floorplan.sha: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha
	$(call top_stage,flow/top/floorplan.tcl,1_floorplan)

$(TOP_DIR)/2_scan.sha: $(TOP_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/scan.tcl scripts/scan_chains.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_scan.sha
	$(call top_stage,flow/top/scan.tcl,2_scan)

$(TOP_DIR)/3_pdn.sha: $(TOP_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/top/pdn.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.sha
	$(call top_stage,flow/top/pdn.tcl,3_pdn)

$(TOP_DIR)/4_place.sha: $(TOP_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/place.tcl flow/top/stitch.tcl scripts/scan_chains.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.def: $(TOP_DIR)/4_place.sha
	$(call top_stage,flow/top/place.tcl,4_place)

$(TOP_DIR)/5_groute.sha: $(TOP_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/top/groute.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/5_groute.odb: $(TOP_DIR)/5_groute.sha
	$(call top_stage,flow/top/groute.tcl,5_groute)

# pictures, drawn from DEF by the open viewer
TOP_VIEW_ENV = MACRO_LEFS="$(MACRO_LEFS) $(TOP_PHASE_LEF)"

$(TOP_DIR)/top.png: $(TOP_DIR)/4_place.def flow/top/picture.tcl
	$(TOP_VIEW_ENV) SOURCE=$< TARGET=$@ $(VIEWER_RUN) flow/top/picture.tcl \
		> $(TOP_DIR)/logs/picture.log 2>&1 || (tail -20 $(TOP_DIR)/logs/picture.log; false)

$(TOP_DIR)/reports/passage.png: $(TOP_DIR)/5_groute.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(TOP_DIR)/reports/5_groute.corner.csv $@

# floorplan and scan targets of both levels, and the check's own test
TEST_TARGETS += test-top

test-top: $(PHASE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --level phase --def $(PHASE_DIR)/4_place.def \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --settings $(wildcard flow/phase/*.tcl) \
		--limits signoff/$(PHASE).limits.toml
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/4_place.def \
		--lef $(CELL_LEFS) $(MACRO_LEFS) $(TOP_PHASE_LEF) --settings $(wildcard flow/top/*.tcl) \
		--limits signoff/$(TOP).limits.toml
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py
