# top level, included by the Makefile

TOP = gromwell_deconv
TOP_DIR = $(BUILD)/top
TOP_SYNTH_DIR = $(TOP_DIR)/synth
TOP_NETLIST = $(TOP_SYNTH_DIR)/$(TOP).v
TOP_RTL ?= $(shell $(PYTHON) -c "import json; print(*json.load(open('designs/$(TOP).json'))['files'])")
TOP_SDC = constraints/$(TOP).func.sdc
TOP_SHIFT_SDC = constraints/$(TOP).shift.sdc
TOP_FINAL_DIR = $(TOP_DIR)/final
TOP_FINAL_NETLIST = $(TOP_FINAL_DIR)/$(TOP).v
TOP_CHAINS = $(TOP_DIR)/reports/scan_chains.txt

# The partition is read from its abstract and merged from its GDS. TOP_ABSTRACT and
# TOP_PHASE_GDS may point at other copies, which are then taken as they are.
TOP_ABSTRACT ?= $(PHASE_ABSTRACT_DIR)
TOP_PHASE_GDS ?= $(PHASE_FINAL_DIR)/$(PHASE).gds
TOP_PHASE_LEF = $(TOP_ABSTRACT)/$(PHASE).lef
TOP_PHASE_LIBS = $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/$(PHASE)_$(corner).lib)

TOP_ENV = DESIGN=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) \
	REPORTS=$(TOP_DIR)/reports MACRO_LEFS="$(MACRO_LEFS) $(TOP_PHASE_LEF)" \
	LIBS_SLOW="$(LIBS_SLOW) $(TOP_ABSTRACT)/$(PHASE)_SS.lib" \
	LIBS_TYPICAL="$(LIBS_TYPICAL) $(TOP_ABSTRACT)/$(PHASE)_TT.lib" \
	LIBS_FAST="$(LIBS_FAST) $(TOP_ABSTRACT)/$(PHASE)_FF.lib"

# $(call top_stage,SCRIPT,LOG,CORNERS,SETTINGS)
define top_stage
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) CORNERS="$(3)" $(4) $(PNR_RUN) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 \
		|| (tail -30 $(TOP_DIR)/logs/$(2).log; false)
endef

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top picture-top test-top

top: synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top picture-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb
cts-top: $(TOP_DIR)/5_cts.odb
groute-top: $(TOP_DIR)/6_groute.odb $(TOP_DIR)/reports/passage.png
route-top: $(TOP_DIR)/7_route.odb
eco-top: $(TOP_DIR)/8_eco.odb
final-top: $(TOP_FINAL_DIR)/$(TOP).gds
picture-top: $(TOP_DIR)/top.png

# Synthesis sees the partition as a black box with its slow view, so that its pins are
# timed. The reset synchronizers need the flop with an asynchronous reset, and registers
# that share an enable go behind inferred clock gates.
TOP_CLOCK_GATE = ICGx1_ASAP7_75t_L
# A target-specific list would reach the partition's stages too, as prerequisites of the
# top's, and change their stamps; the top's list is a variable of its own.
TOP_DONT_USE = $(filter-out DFFASRHQN*,$(DONT_USE))
# The setup-only false path into the partitions' scan_in pins (func constraints) is left out
# of synthesis: kept, it took the clock gates off 876 register bits that feed the partitions'
# other pins. Only wires reach these pins; layout and sign-off keep the false path.
TOP_SYNTH_UNSET_SETUP = u_phase*/scan_in[*]

$(TOP_SYNTH_DIR)/inputs.sha: $(TOP_ABSTRACT)/$(PHASE)_SS.lib FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_ABSTRACT)/$(PHASE)_SS.lib \
		--value "$(SYNTH_VERSION)" --value "$(TOP_RTL)" --value "$(TOP_DONT_USE)" --value "$(LIBS_SLOW)" \
		--value "$(TOP_CLOCK_GATE)" --value "$(TOP_SYNTH_UNSET_SETUP)"

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$@,-blackbox $(PHASE) \
		-lib $(TOP_ABSTRACT)/$(PHASE)_SS.lib -clock_gate $(TOP_CLOCK_GATE) \
		-unset_setup_to '$(TOP_SYNTH_UNSET_SETUP)',$(TOP_DONT_USE))

# layout stages
TOP_FLOW_FILES = flow/common/load.tcl flow/common/report.tcl flow/common/threshold.tcl flow/top/straps.tcl $(TOP_SDC) \
	$(TOP_PHASE_LEF) $(TOP_PHASE_LIBS) $(wildcard $(PNR_HOOKS)/*.tcl)
TOP_FLOW_VALUES = --value "$(PNR_VERSION)" --value "$(PLATFORM_DIR)"

$(TOP_DIR)/1_floorplan.sha: $(TOP_NETLIST) $(TOP_PHASE_LEF) $(TOP_PHASE_LIBS) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha
	$(call top_stage,flow/top/floorplan.tcl,1_floorplan,slow)

$(TOP_DIR)/2_scan.sha: $(TOP_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/scan.tcl scripts/scan_chains.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_scan.sha
	$(call top_stage,flow/top/scan.tcl,2_scan,slow)

$(TOP_DIR)/3_pdn.sha: $(TOP_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ $< flow/top/pdn.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.sha
	$(call top_stage,flow/top/pdn.tcl,3_pdn,slow)

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/3_pdn.odb ;

$(TOP_DIR)/4_place.sha: $(TOP_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/top/place.tcl flow/top/stitch.tcl scripts/scan_chains.tcl $(TOP_FLOW_FILES) \
		$(TOP_FLOW_VALUES)

$(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.def &: $(TOP_DIR)/4_place.sha
	$(call top_stage,flow/top/place.tcl,4_place,slow)

$(TOP_CHAINS): $(TOP_DIR)/4_place.odb ;

$(TOP_DIR)/5_cts.sha: $(TOP_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/top/cts.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.sha
	$(call top_stage,flow/top/cts.tcl,5_cts,slow fast)

$(TOP_DIR)/6_groute.sha: $(TOP_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/top/groute.tcl flow/top/repeaters.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES)

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/6_groute.sha
	$(call top_stage,flow/top/groute.tcl,6_groute,slow fast)

$(TOP_DIR)/7_route.sha: $(TOP_DIR)/6_groute.odb FORCE
	@$(STAMP) $@ $< flow/top/route.tcl flow/top/finish.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES) --value "$(FILL_CELLS)"

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_route.sha
	$(call top_stage,flow/top/route.tcl,7_route,slow fast)

# The last setup misses are repaired on the routed database, with its parasitics.
$(TOP_DIR)/8_eco.sha: $(TOP_DIR)/7_route.odb FORCE
	@$(STAMP) $@ $< flow/top/eco.tcl flow/top/clock_fixes.tcl flow/top/finish.tcl $(TOP_FLOW_FILES) $(TOP_FLOW_VALUES) --value "$(FILL_CELLS)"

$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/8_eco.sha
	$(call top_stage,flow/top/eco.tcl,8_eco,slow fast)

# hand-off: routed DEF, netlist and parasitics, and the GDS with the partition's merged in
$(TOP_FINAL_DIR)/$(TOP).def: $(TOP_DIR)/8_eco.odb
	mkdir -p $(@D)
	cp $(TOP_DIR)/8_eco.def $@
	cp $(TOP_DIR)/8_eco.v $(@D)/$(TOP).v
	if [ -f $(TOP_DIR)/8_eco.spef ]; then cp $(TOP_DIR)/8_eco.spef $(@D)/$(TOP).spef; fi

$(TOP_FINAL_NETLIST): $(TOP_FINAL_DIR)/$(TOP).def ;

$(TOP_FINAL_DIR)/$(TOP).gds: $(TOP_FINAL_DIR)/$(TOP).def $(TOP_PHASE_GDS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_PHASE_LEF) \
		--reference-dir $(@D) > $(TOP_DIR)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(LAYOUT_VIEWER_RUN) -rd design_name=$(TOP) -rd in_def=$< \
		-rd in_files="$(CELL_GDS) $(TOP_PHASE_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		>> $(TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds.log; false)

# pictures, drawn from DEF by the open viewer
TOP_VIEW_ENV = MACRO_LEFS="$(MACRO_LEFS) $(TOP_PHASE_LEF)"

$(TOP_DIR)/top.png: $(TOP_DIR)/4_place.def flow/top/picture.tcl
	$(TOP_VIEW_ENV) SOURCE=$< TARGET=$@ $(VIEWER_RUN) flow/top/picture.tcl \
		> $(TOP_DIR)/logs/picture.log 2>&1 || (tail -20 $(TOP_DIR)/logs/picture.log; false)

$(TOP_DIR)/reports/passage.png: $(TOP_DIR)/6_groute.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(TOP_DIR)/reports/6_groute.corner.csv $@

# Floorplan and scan targets of both levels and the check's own test, then the flow's
# checks on the last stage that CI reaches.
TEST_TARGETS += test-top
TOP_CHECK_FROM ?= 8_eco

test-top: $(PHASE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb $(TOP_DIR)/$(TOP_CHECK_FROM).odb
	$(PYTHON) scripts/check_floorplan.py --level phase --def $(PHASE_DIR)/4_place.def \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --settings $(wildcard flow/phase/*.tcl) \
		--limits signoff/$(PHASE).limits.toml
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DIR)/4_place.def \
		--lef $(CELL_LEFS) $(MACRO_LEFS) $(TOP_PHASE_LEF) --settings $(wildcard flow/top/*.tcl) \
		--limits signoff/$(TOP).limits.toml
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py
	$(call top_stage,flow/common/check.tcl,check,slow fast,SOURCE=$(TOP_CHECK_FROM) SHIFT_SDC=$(TOP_SHIFT_SDC))
	@grep -E '^[a-z_]+ +(pass|FAIL)|passed, ' $(TOP_DIR)/logs/check.log

CLEAN_DIRS += $(TOP_DIR)
