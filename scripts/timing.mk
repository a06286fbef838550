# flat timing across the hierarchy, included by the Makefile

.PHONY: check-flat check-flat-estimate check-flat-skewed

FLAT_DIR = $(BUILD)/flat
FLAT_CORNERS ?= slow fast
FLAT_MAX_INSERTION ?= 645
FLAT_MAX_SKEW ?= 120

FLAT_TOP ?= $(TOP)
FLAT_BLOCK ?= $(PHASE)
FLAT_CLOCK ?= clk
FLAT_SDC ?= $(TOP_SDC)
FLAT_TOP_NETLIST ?= $(TOP_FINAL_DIR)/$(TOP).v
FLAT_TOP_SPEF ?= $(TOP_FINAL_DIR)/$(TOP).spef
FLAT_BLOCK_NETLIST ?= $(PHASE_FINAL_DIR)/$(PHASE).v
FLAT_BLOCK_SPEF ?= $(PHASE_FINAL_DIR)/$(PHASE).spef
FLAT_PARASITICS ?= extracted
# the path from one input port to the input queue, reported on its own line
FLAT_PORT_PATH_FROM ?= in_data[247]
FLAT_PORT_PATH_TO ?= u_input_path.u_line_buffer.entry_data*
FLAT_OUT ?= $(FLAT_DIR)/final

# $(call flat_timing,OUT,TOP_NETLIST,TOP_SPEF,PARASITICS): one session a corner, and the
# corners' status in OUT/status
define flat_timing
	mkdir -p $(1)
	@status=0; for corner in $(FLAT_CORNERS); do \
		TOP=$(FLAT_TOP) BLOCK=$(FLAT_BLOCK) CLOCK=$(FLAT_CLOCK) SDC=$(FLAT_SDC) \
		TOP_NETLIST=$(2) TOP_SPEF=$(3) TOP_PARASITICS="$(4)" \
		BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
		MAX_INSERTION=$(FLAT_MAX_INSERTION) MAX_SKEW=$(FLAT_MAX_SKEW) CORNER=$$corner \
		PORT_PATH_FROM='$(FLAT_PORT_PATH_FROM)' PORT_PATH_TO='$(FLAT_PORT_PATH_TO)' \
		$(PNR_RUN) scripts/flat_timing.tcl > $(1)/$$corner.log 2>&1 || status=1; \
		grep -E '^(top:|note:|reference |(setup|hold) (from|to) |[a-z_]+ +(PASS|FAIL) |flat timing at)' $(1)/$$corner.log \
			|| tail -20 $(1)/$$corner.log; \
	done; echo $$status > $(1)/status
endef

check-flat:
	$(call flat_timing,$(FLAT_OUT),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARASITICS))
	@test "$$(cat $(FLAT_OUT)/status)" = 0

# Until the top is routed, its netlist and estimated parasitics come from its latest
# database of a stage from placement on.
FLAT_ESTIMATE_FROM ?= $(basename $(notdir $(firstword $(shell ls -t $(TOP_DIR)/[4-7]_*.odb 2>/dev/null))))
FLAT_ESTIMATE = $(FLAT_DIR)/estimate

check-flat-estimate:
	mkdir -p $(FLAT_ESTIMATE)
	@test -f "$(TOP_DIR)/$(FLAT_ESTIMATE_FROM).odb" || (echo "no placed database of the top"; false)
	MACRO_LEFS="$(MACRO_LEFS) $(PHASE_LEF)" LIBS_SLOW="$(LIBS_SLOW) $(PHASE_ABSTRACT_DIR)/$(PHASE)_SS.lib" \
		SOURCE=$(TOP_DIR)/$(FLAT_ESTIMATE_FROM).odb SDC=$(TOP_SDC) \
		NETLIST=$(FLAT_ESTIMATE)/$(TOP).v SPEF=$(FLAT_ESTIMATE)/$(TOP).spef \
		$(PNR_RUN) scripts/flat_estimate.tcl > $(FLAT_ESTIMATE)/estimate.log 2>&1 \
		|| (tail -20 $(FLAT_ESTIMATE)/estimate.log; false)
	$(call flat_timing,$(FLAT_ESTIMATE),$(FLAT_ESTIMATE)/$(TOP).v,$(FLAT_ESTIMATE)/$(TOP).spef,estimated from $(FLAT_ESTIMATE_FROM))
	@test "$$(cat $(FLAT_ESTIMATE)/status)" = 0

# Must fail on a full-size bad input: the top with the clock of u_phase2 delayed by a chain
# of buffers ahead of its pin.
FLAT_SKEWED = $(FLAT_DIR)/skewed

check-flat-skewed: FLAT_CORNERS = slow
check-flat-skewed:
	mkdir -p $(FLAT_SKEWED)
	$(PYTHON) tests/cases/flat_timing/delay_clock.py $(FLAT_TOP_NETLIST) $(FLAT_SKEWED)/$(TOP).v \
		--instance u_phase2 --pin $(FLAT_CLOCK) --buffers 12
	$(call flat_timing,$(FLAT_SKEWED),$(FLAT_SKEWED)/$(TOP).v,$(FLAT_TOP_SPEF),$(FLAT_PARASITICS))
	@test "$$(cat $(FLAT_SKEWED)/status)" != 0
	@grep -q '^skew  *FAIL' $(FLAT_SKEWED)/slow.log
	@echo "check-flat-skewed: the late partition clock is found, as it must be"

CLEAN_DIRS += $(FLAT_DIR)
