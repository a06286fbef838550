# gate-level models without delays, written by synthesis from the slow Liberty files; clock
# gates and macros get none and come from tb/models
SIM_CELLS = $(CHECKS_DIR)/cells/cells.v

$(SIM_CELLS): flow/platform.mk tools/sim.mk
	mkdir -p $(@D)
	$(SYNTH) models $(addprefix --lib ,$(LIBS_SLOW)) -o $@ > $(@D)/models.log 2>&1 \
		|| (tail -20 $(@D)/models.log; false)

# $(call simulate,DIR,TOP): compiles and runs DIR/files.f in four states, with the log in
# DIR/sim.log and the exit status in DIR/sim.status
define simulate
	$(SIM_RUN) -f $(1)/files.f --top $(2) --timescale 1ns/1ps -nospecify > $(1)/sim.log 2>&1; \
		echo $$? > $(1)/sim.status
endef
