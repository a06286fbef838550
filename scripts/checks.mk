# the project's own checks on the RTL and the final netlists, beside sign-off

CHECKS_DIR = $(BUILD)/checks

include tools/sim.mk
include tools/equiv.mk

.PHONY: equiv-phase equiv-top equiv-top-routed check-scan-phase check-scan-top check-xreset check-xreset-rtl
.PHONY: check-xreset-phase check-xreset-top test-checks equiv-phase-swapped check-scan-phase-broken
.PHONY: equiv-netlist check-scan-netlist check-xreset-design synth-sample
.PHONY: check-bist-phase check-bist-top check-bist-design check-bist-phase-wrong

PHASE_FINAL_NETLIST = $(PHASE_FINAL_DIR)/$(PHASE).v
PHASE_CHAINS = $(PHASE_DIR)/reports/scan_chains.txt
TOP_FINAL_DIR ?= $(TOP_DIR)/final
TOP_FINAL_NETLIST ?= $(TOP_FINAL_DIR)/$(TOP).v
TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.txt

RTL_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
# the layout drives a few clock gates with the stronger ICGx3
SIM_MODELS = $(SIM_CELLS) $(CHECKS_DIR)/cells/physical.v $(RTL_MODELS) tb/models/ICGx3_ASAP7_75t_L.sv

# the hand-off copies the netlist beside the DEF, and placement writes the stitch report
$(PHASE_FINAL_NETLIST): $(PHASE_FINAL_DIR)/$(PHASE).def ;
$(PHASE_CHAINS): $(PHASE_DIR)/4_place.odb ;

# physical cells have no pins and no function
$(CHECKS_DIR)/cells/physical.v: flow/platform.mk
	mkdir -p $(@D)
	printf 'module %s;\nendmodule\n' $(FILL_CELLS) $(TAP_CELL) > $@

# equivalence: $(call equiv_run,TOP,RTL,NETLIST,DIR,CLOCKS,BOXES,HINTS,COPY_OPTIONS)
# The stitch adds the scan outputs, so neither design compares them, and scan_en is held
# at its functional value.
define equiv_run
	rm -rf $(4) && mkdir -p $(4)/in
	$(PYTHON) scripts/check_netlist.py $(3) $(4)/in/net.v --remove-output scan_out $(8)
	$(call equivalence,$(1),$(2),$(4),$(5),scan_en=0,scan_out,$(6),$(7))
endef

define equiv_check
	$(call equiv_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	@test "$$(cat $(4)/equiv.result)" = equivalent || (echo "$(1): equivalence FAIL"; false)
endef

equiv-phase: $(PHASE_FINAL_NETLIST)
	$(call equiv_check,$(PHASE),$(PHASE_RTL),$(PHASE_FINAL_NETLIST),$(CHECKS_DIR)/equiv_phase,clk,,$(PHASE_SYNTH_DIR)/stages)

# The partitions stay boxes, compared at their pins, with their scan inputs driven as the
# RTL drives them. The ECO's copies of clock gates (NAME_cloneN, same cell and nets but the
# gated clock) go back into their gates: with them the checker finds no relation between
# the registers behind them and the RTL's, and ends with no answer.
equiv-top: $(TOP_FINAL_NETLIST)
	$(call equiv_check,$(TOP),$(TOP_RTL),$(TOP_FINAL_NETLIST),$(CHECKS_DIR)/equiv_top,clk csr_clk,$(PHASE),$(TOP_SYNTH_DIR)/stages,--fold-copies _clone)

# The top's routed netlist ahead of the ECO, in CI beside the final one.
TOP_ROUTED_NETLIST = $(TOP_DIR)/7_route.v
$(TOP_ROUTED_NETLIST): $(TOP_DIR)/7_route.odb ;

equiv-top-routed: $(TOP_ROUTED_NETLIST)
	$(call equiv_check,$(TOP),$(TOP_RTL),$(TOP_ROUTED_NETLIST),$(CHECKS_DIR)/equiv_top_routed,clk csr_clk,$(PHASE),$(TOP_SYNTH_DIR)/stages)

# scan shift: $(call scan_run,TOP,NETLISTS,CHAINS,BLOCK_CHAINS,CLOCKS,HOLDS,DIR)
define scan_run
	mkdir -p $(7) && rm -f $(7)/sim.status
	$(PYTHON) scripts/check_scan.py --top $(1) --netlist $(2) --chains $(3) \
		$(if $(4),--block-chains $(4)) --clock $(5) --hold scan_en=1 test_mode=1 $(6) \
		--models $(SIM_MODELS) --out $(7)
	$(call simulate,$(7),scan_tb)
	@grep -E '^(chain [0-9]+:|scan shift:)' $(7)/sim.log || tail -20 $(7)/sim.log
endef

define scan_check
	$(call scan_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	@test "$$(cat $(7)/sim.status)" = 0
endef

check-scan-phase: $(PHASE_FINAL_NETLIST) $(PHASE_CHAINS) $(SIM_MODELS)
	$(call scan_check,$(PHASE),$(PHASE_FINAL_NETLIST),$(PHASE_CHAINS),,clk,rst_n=1,$(CHECKS_DIR)/scan_phase)

# both clocks shift together, and the lockup latch ahead of chain 7's core flops adds no cycle
check-scan-top: $(TOP_FINAL_NETLIST) $(TOP_CHAINS) $(PHASE_FINAL_NETLIST) $(PHASE_CHAINS) $(SIM_MODELS)
	$(call scan_check,$(TOP),$(TOP_FINAL_NETLIST) $(PHASE_FINAL_NETLIST),$(TOP_CHAINS),$(PHASE)=$(PHASE_CHAINS),clk csr_clk,rst_n=1 csr_rst_n=1,$(CHECKS_DIR)/scan_top)

# memory BIST through the register port: $(call bist_run,NETLISTS,RTL,FAULTS,DIR,OPTIONS)
# Sign-off's gate-level simulation runs test=bist and test=bist_fault on one level's final
# netlist at a time, with the other level in RTL, and faults every macro at once, so it would
# not see a flag wired to the wrong macro. Here both final netlists run together, and the
# coded faults give each macro a pattern of faulty rounds of its own.
define bist_run
	mkdir -p $(4) && rm -f $(4)/sim.status
	$(PYTHON) scripts/check_bist.py --top $(TOP) --block $(PHASE) --netlist $(1) --rtl $(2) \
		--bench tb/gromwell_tb.sv --models $(SIM_MODELS) --faults $(3) $(5) --out $(4)
	$(call simulate,$(4),bist_tb)
	@grep -E '^(BIST |BENCH FAIL)' $(4)/sim.log || tail -20 $(4)/sim.log
endef

define bist_check
	$(call bist_run,$(1),$(2),$(3),$(4),$(5))
	@test "$$(cat $(4)/sim.status)" = 0 && grep -q '^BENCH PASS' $(4)/sim.log
endef

BIST_PHASE_NETLISTS = $(PHASE_FINAL_NETLIST)
BIST_TOP_NETLISTS = $(TOP_FINAL_NETLIST) $(PHASE_FINAL_NETLIST)

# the partition's final netlist in all four places of the RTL top
check-bist-phase: $(PHASE_FINAL_NETLIST) $(SIM_MODELS)
	$(call bist_check,$(BIST_PHASE_NETLISTS),$(TOP_RTL),none,$(CHECKS_DIR)/bist_phase)
	$(call bist_check,$(BIST_PHASE_NETLISTS),$(TOP_RTL),coded,$(CHECKS_DIR)/bist_phase_faults)

check-bist-top: $(TOP_FINAL_NETLIST) $(PHASE_FINAL_NETLIST) $(SIM_MODELS)
	$(call bist_check,$(BIST_TOP_NETLISTS),,none,$(CHECKS_DIR)/bist_top)
	$(call bist_check,$(BIST_TOP_NETLISTS),,coded,$(CHECKS_DIR)/bist_top_faults)

# reset from unknown: $(call xreset_check,TOP,FILES,SETTINGS,DIR)
define xreset_check
	mkdir -p $(4) && rm -f $(4)/sim.status
	$(PYTHON) scripts/check_xreset.py --top $(1) --files $(2) $(3) --out $(4)
	$(call simulate,$(4),xreset_tb)
	@grep -E '^[a-z_]+: (known|unknown) |^xreset ' $(4)/sim.log || tail -20 $(4)/sim.log
	@test "$$(cat $(4)/sim.status)" = 0
endef

TOP_XRESET_SETTINGS = --clock clk:0.709 csr_clk:4.0 --reset rst_n:clk:0 csr_rst_n:csr_clk:0 \
	--output in_ready:clk out_valid:clk out_last:clk csr_ack:csr_clk
PHASE_XRESET_SETTINGS = --clock clk:0.709 --reset rst_n:clk:0 --output res_valid:clk bist_done:clk \
	--after-cycles 100

check-xreset: check-xreset-rtl check-xreset-phase $(if $(wildcard $(TOP_FINAL_NETLIST)),check-xreset-top)
	$(if $(wildcard $(TOP_FINAL_NETLIST)),,@echo "no top netlist yet: check-xreset-top not run")

check-xreset-rtl:
	$(call xreset_check,$(TOP),$(TOP_RTL) $(RTL_MODELS),$(TOP_XRESET_SETTINGS),$(CHECKS_DIR)/xreset_top_rtl)
	$(call xreset_check,$(PHASE),$(PHASE_RTL) $(RTL_MODELS),$(PHASE_XRESET_SETTINGS),$(CHECKS_DIR)/xreset_phase_rtl)

check-xreset-phase: $(PHASE_FINAL_NETLIST) $(SIM_MODELS)
	$(call xreset_check,$(PHASE),$(PHASE_FINAL_NETLIST) $(SIM_MODELS),$(PHASE_XRESET_SETTINGS),$(CHECKS_DIR)/xreset_phase)

check-xreset-top: $(TOP_FINAL_NETLIST) $(PHASE_FINAL_NETLIST) $(SIM_MODELS)
	$(call xreset_check,$(TOP),$(TOP_FINAL_NETLIST) $(PHASE_FINAL_NETLIST) $(SIM_MODELS),$(TOP_XRESET_SETTINGS),$(CHECKS_DIR)/xreset_top)

# the same checks on any design, for tests/test_checks.py
equiv-netlist:
	$(call equiv_check,$(EQUIV_TOP),$(EQUIV_RTL),$(EQUIV_NETLIST),$(EQUIV_DIR),$(EQUIV_CLOCKS),,$(EQUIV_HINTS))

check-scan-netlist: $(SIM_MODELS)
	$(call scan_check,$(SCAN_TOP),$(SCAN_NETLISTS),$(SCAN_CHAINS),,$(SCAN_CLOCKS),$(SCAN_HOLDS),$(SCAN_DIR))

check-xreset-design: $(RTL_MODELS)
	$(call xreset_check,$(XRESET_TOP),$(XRESET_FILES) $(RTL_MODELS),$(XRESET_SETTINGS),$(XRESET_DIR))

check-bist-design: $(SIM_MODELS)
	$(call bist_check,$(BIST_NETLISTS),$(BIST_RTL),$(BIST_FAULTS),$(BIST_DIR),$(BIST_OPTIONS))

synth-sample:
	$(call synthesize,$(SAMPLE_TOP),$(SAMPLE_RTL),$(SAMPLE_SDC),$(SAMPLE_NETLIST))

# Each check must fail on a full-size bad input: a gate swapped in the cone of res_valid, and
# one flop left out of chain 3.
equiv-phase-swapped: $(PHASE_FINAL_NETLIST)
	mkdir -p $(CHECKS_DIR)/swapped
	$(PYTHON) tests/cases/checks/swap_gate.py $(PHASE_FINAL_NETLIST) $(CHECKS_DIR)/swapped/$(PHASE).v --register res_valid
	$(call equiv_run,$(PHASE),$(PHASE_RTL),$(CHECKS_DIR)/swapped/$(PHASE).v,$(CHECKS_DIR)/equiv_phase_swapped,clk,,$(PHASE_SYNTH_DIR)/stages)
	@test "$$(cat $(CHECKS_DIR)/equiv_phase_swapped/equiv.result)" = different
	@echo "equiv-phase-swapped: the swapped gate is found, as it must be"

check-scan-phase-broken: $(PHASE_FINAL_NETLIST) $(PHASE_CHAINS) $(SIM_MODELS)
	mkdir -p $(CHECKS_DIR)/broken
	$(PYTHON) tests/cases/checks/break_chain.py $(PHASE_FINAL_NETLIST) $(PHASE_CHAINS) $(CHECKS_DIR)/broken/$(PHASE).v
	$(call scan_run,$(PHASE),$(CHECKS_DIR)/broken/$(PHASE).v,$(PHASE_CHAINS),,clk,rst_n=1,$(CHECKS_DIR)/scan_phase_broken)
	@test "$$(cat $(CHECKS_DIR)/scan_phase_broken/sim.status)" != 0
	@grep -q '^scan shift: 1 of 8 chains FAIL' $(CHECKS_DIR)/scan_phase_broken/sim.log
	@echo "check-scan-phase-broken: the broken chain is found, as it must be"

# The expected flag of macro 40, faulty in the first round, is turned over.
check-bist-phase-wrong: $(PHASE_FINAL_NETLIST) $(SIM_MODELS)
	$(call bist_run,$(BIST_PHASE_NETLISTS),$(TOP_RTL),coded,$(CHECKS_DIR)/bist_phase_wrong,--flip 40)
	@test "$$(cat $(CHECKS_DIR)/bist_phase_wrong/sim.status)" != 0
	@grep -q '^BIST round 1: flags set on macros expected to pass: 40$$' $(CHECKS_DIR)/bist_phase_wrong/sim.log
	@echo "check-bist-phase-wrong: the flag of macro 40 is found against the expectation, as it must be"

test-checks:
	$(PYTHON) -m pytest -q tests/test_checks.py

# A mutant that the sign-off mutation check draws but does not carry into its mutated
# netlist is applied to the RTL here, and the bench must catch it; on the unchanged copy
# the same check must fail.
.PHONY: check-mutant-stand-in check-mutant-stand-in-unmutated
check-mutant-stand-in:
	$(PYTHON) scripts/check_mutant_stand_in.py --out $(CHECKS_DIR)/mutant_stand_in

check-mutant-stand-in-unmutated:
	! $(PYTHON) scripts/check_mutant_stand_in.py --out $(CHECKS_DIR)/mutant_stand_in_unmutated --unmutated

TEST_TARGETS += equiv-phase equiv-top-routed equiv-top check-scan-phase check-xreset check-mutant-stand-in
TEST_TARGETS += check-bist-phase check-bist-top
CLEAN_DIRS += $(CHECKS_DIR)
