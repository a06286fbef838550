EQUIV_LIBS = $(LIBS_SLOW)
EQUIV_BUDGET_S ?= 3600

# $(call equivalence,TOP,RTL,DIR,CLOCKS,HELD,REMOVED,BOXES,HINTS)
# DIR/in/net.v holds the netlist copy. The checker refuses a path through a symbolic link and
# inputs in its own folder, so it runs in the physical DIR with its inputs in DIR/in.
# DIR/equiv.result gets equivalent, different, undecided or refused; only the first passes,
# because a real fault can also end undecided.
define equivalence
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(7)) \
		$(addprefix --remove-port ,$(6)) --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(2) \
		> $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; false)
	$(if $(8),cp -r $(8) $(3)/in/hints)
	$(PYTHON) tools/equiv_job.py --top $(1) --reference in/ref.v --netlist in/net.v \
		--lib $(EQUIV_LIBS) --clock $(4) $(if $(5),--constant $(5)) $(if $(8),--hints in/hints) \
		--threads $(NUM_THREADS) --budget-s $(EQUIV_BUDGET_S) > $(3)/job.yaml
	@echo "equivalence of $(1), log in $(3)/equiv.log"
	@cd -P $(3) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; \
		case $$status in 0) result=equivalent;; 1) result=different;; 2) result=undecided;; *) result=refused;; esac; \
		echo $$result > equiv.result; \
		grep -h 'Verdict:' equiv.log | sed 's/.*Verdict: /$(1): /' | cut -c 1-300; \
		test $$status -eq 0 || grep -h 'diagnosis:' equiv.log | sed 's/.*diagnosis: /  /' | cut -c 1-300 | head -8
endef
