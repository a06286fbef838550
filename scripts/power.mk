# power and integrity targets beside sign-off, on the final netlists and the power runs

SIGNOFF ?= signoff
POWER_DIR = $(BUILD)/power
POWER_RUNS = $(BUILD)/signoff
POWER_CORES ?= 4
POWER_LOADS = full half idle

# bench run of each load, and the window figures it prints as LOAD_window_start_ns and _end_ns
POWER_TEST_full = workload
POWER_TEST_half = half
POWER_TEST_idle = idle

# the full-load run also gives the drop
POWER_CHECKS_full = power,ir
POWER_CHECKS_half = power
POWER_CHECKS_idle = power

power_folders = $(foreach load,$(POWER_LOADS),$(POWER_RUNS)/$(1)-power-$(load))

.PHONY: power-runs-phase power-runs-top check-power check-power-phase
.PHONY: check-power-ratio check-power-ratio-phase check-ir-drop check-ir-drop-phase
.PHONY: check-clock-gating check-clock-gating-phase check-vt-mix check-vt-mix-phase check-idle-macros
.PHONY: power-activity power-tables ir-maps

# One sign-off run per load, one at a time, since each needs several GB. A failed check
# does not stop the next load: the scripts below judge the reports.
# Sign-off hashes its inputs when it ends, so a layout handed off during a run would stand
# in the report as the one measured. Such a report is set aside.
# $(call power_run,LEVEL,LOAD,DEF)
define power_run
	mkdir -p $(POWER_RUNS)
	@echo "power run $(1) $(2): $(POWER_RUNS)/$(1)-power-$(2)"
	sha256sum $(3) > $(POWER_RUNS)/$(1)-power-$(2).sha
	-$(SIGNOFF) run signoff/$(1).toml --only $(POWER_CHECKS_$(2)) -D run=$(POWER_TEST_$(2)) -D load=$(2) \
		--out $(POWER_RUNS)/$(1)-power-$(2) -j $(POWER_CORES) > $(POWER_RUNS)/$(1)-power-$(2).log 2>&1
	@tail -1 $(POWER_RUNS)/$(1)-power-$(2).log
	@sha256sum --quiet -c $(POWER_RUNS)/$(1)-power-$(2).sha 2>/dev/null || (echo "$(3) changed during the run: report set aside"; \
		mv -f $(POWER_RUNS)/$(1)-power-$(2)/report.json $(POWER_RUNS)/$(1)-power-$(2)/report.mixed.json 2>/dev/null; true)

endef

power-runs-phase:
	$(foreach load,$(POWER_LOADS),$(call power_run,$(PHASE),$(load),$(PHASE_FINAL_DIR)/$(PHASE).def))

# The top counts each partition at the power of the partition's last whole sign-off run on
# the same GDS, so that run must come first for the top's drop to hold the partitions' current.
power-runs-top:
	$(foreach load,$(POWER_LOADS),$(call power_run,$(TOP),$(load),$(TOP_FINAL_DIR)/$(TOP).def))

# standard-cell power by load
check-power-ratio:
	$(PYTHON) scripts/check_power_ratio.py --partition $(call power_folders,$(PHASE)) --top $(call power_folders,$(TOP))

check-power-ratio-phase:
	$(PYTHON) scripts/check_power_ratio.py --partition $(call power_folders,$(PHASE))

# static drop at 1.25 times full load
check-ir-drop:
	$(PYTHON) scripts/check_ir_drop.py --partition $(POWER_RUNS)/$(PHASE)-power-full --top $(POWER_RUNS)/$(TOP)-power-full

check-ir-drop-phase:
	$(PYTHON) scripts/check_ir_drop.py --partition $(POWER_RUNS)/$(PHASE)-power-full

# gated flops and Vt mix on the final netlists
check-clock-gating:
	$(PYTHON) scripts/check_clock_gating.py --partition $(PHASE_FINAL_DIR)/$(PHASE).v --top $(TOP_FINAL_DIR)/$(TOP).v

check-clock-gating-phase:
	$(PYTHON) scripts/check_clock_gating.py --partition $(PHASE_FINAL_DIR)/$(PHASE).v

check-vt-mix:
	$(PYTHON) scripts/check_vt_mix.py --partition $(PHASE_FINAL_DIR)/$(PHASE).v --top $(TOP_FINAL_DIR)/$(TOP).v

check-vt-mix-phase:
	$(PYTHON) scripts/check_vt_mix.py --partition $(PHASE_FINAL_DIR)/$(PHASE).v

# bench activity by load on the RTL: chip enables, busy cycles and beats, read over the
# windows of the power runs
ACTIVITY_FILES = $(TOP_RTL) $(wildcard tb/models/*.sv) tb/gromwell_tb.sv tests/power/macro_activity_tb.sv
activity_logs = $(foreach load,$(1),$(POWER_DIR)/activity-$(load)/sim.log)

# $(call activity_run,LOAD)
define activity_run
	mkdir -p $(POWER_DIR)/activity-$(1) && rm -f $(POWER_DIR)/activity-$(1)/sim.status
	printf '%s\n' $(ACTIVITY_FILES) +test=$(POWER_TEST_$(1)) > $(POWER_DIR)/activity-$(1)/files.f
	$(call simulate,$(POWER_DIR)/activity-$(1),macro_activity_tb)
	@test "$$(cat $(POWER_DIR)/activity-$(1)/sim.status)" = 0 || (tail -5 $(POWER_DIR)/activity-$(1)/sim.log; false)

endef

power-activity:
	$(foreach load,$(POWER_LOADS),$(call activity_run,$(load)))

# no chip enable in the idle window
check-idle-macros:
	$(call activity_run,idle)
	$(PYTHON) scripts/check_idle_macros.py --log $(call activity_logs,idle)

# tables of power by load and of the drop at 1.25 times full load, in reStructuredText
POWER_MODE ?= func
POWER_CORNER ?= TT

power-tables: power-activity
	$(PYTHON) scripts/power_tables.py --partition $(call power_folders,$(PHASE)) --top $(call power_folders,$(TOP)) \
		--activity $(call activity_logs,$(POWER_LOADS)) --mode $(POWER_MODE) --corner $(POWER_CORNER) \
		--cases tests/cases --sources signoff/$(TOP).toml --out $(POWER_DIR)

# drop maps of the full-load runs, with the feed points that sign-off used
ir-maps:
	$(PYTHON) scripts/ir_map.py --run $(POWER_RUNS)/$(PHASE)-power-full --def $(PHASE_FINAL_DIR)/$(PHASE).def \
		--feeds pins --out $(POWER_DIR)/ir_map_$(PHASE).png
	$(PYTHON) scripts/ir_map.py --run $(POWER_RUNS)/$(TOP)-power-full --def $(TOP_FINAL_DIR)/$(TOP).def \
		--feeds signoff/$(TOP).toml --blocks $(PHASE_LEF) --bin 2 --out $(POWER_DIR)/ir_map_$(TOP).png

check-power: check-power-ratio check-ir-drop check-clock-gating check-vt-mix check-idle-macros

check-power-phase: check-power-ratio-phase check-ir-drop-phase check-clock-gating-phase check-vt-mix-phase check-idle-macros

SIGNOFF_CHECKS += power-runs-phase power-runs-top check-power power-tables ir-maps

CLEAN_DIRS += $(POWER_DIR)
