# continuous integration, run by .ci/run as 'make ci'

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff
CI_SIGNOFF_CORES ?= 4
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function ci-flow ci-early

# the bench checks and the flow run side by side; the checks on the layout follow
ci:
	$(MAKE) ci-model
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-early
	$(MAKE) test

ci-model:
	$(PYTHON) -m pytest -q tests

# testbench and design rules at both levels, each in its own folder
ci-function:
	$(SIGNOFF) run signoff/$(PHASE).toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-$(PHASE)-function -j $(CI_SIGNOFF_CORES)
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-$(TOP)-function -j $(CI_SIGNOFF_CORES)

# both levels at full size, side by side
ci-flow:
	$(MAKE) -j 2 phase top

ci-early:
	$(SIGNOFF) run signoff/$(PHASE).toml --early $(PHASE_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci-$(PHASE)-early -j $(CI_SIGNOFF_CORES)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/4_place.def --out $(SIGNOFF_OUT)/ci-$(TOP)-early -j $(CI_SIGNOFF_CORES)

# every level through the whole sign-off run, then the own checks and the hand-off views;
# outside CI
SIGNOFF_CORES ?= 8
SIGNOFF_CHECKS += equiv-top check-scan-top check-flat views check-views

# A level that is open on its pending rows still leads to the next steps; the last line
# fails unless each verdict is PASS or OPEN.
.PHONY: signoff
signoff:
	$(MAKE) phase top
	-$(SIGNOFF) run signoff/$(PHASE).toml --out $(SIGNOFF_OUT)/$(PHASE) -j $(SIGNOFF_CORES)
	-$(SIGNOFF) run signoff/$(TOP).toml --out $(SIGNOFF_OUT)/$(TOP) -j $(SIGNOFF_CORES)
	$(MAKE) test $(SIGNOFF_CHECKS)
	@$(PYTHON) -c "import json, sys; verdicts = [json.load(open('$(SIGNOFF_OUT)/' + name + '/report.json'))['verdict'] \
		for name in ('$(PHASE)', '$(TOP)')]; print('sign-off verdicts:', *verdicts); sys.exit(not set(verdicts) <= {'PASS', 'OPEN'})"
