# the Liberty arc csr_rst_n to csr_ack against the routed top, after make views check-views:
# make -f Makefile -f runs/view-arc-1/probe.mk view-arc-probe

PROBE_OUT = $(BUILD)/view-arc-1

.PHONY: view-arc-probe
view-arc-probe:
	$(call top_stage,runs/view-arc-1/arc_probe.tcl,view_arc_views,slow,\
		PROBE_SDC=$(VIEWS_WORK)/top/views.sdc PROBE_OUT=$(PROBE_OUT))
	$(call top_stage,runs/view-arc-1/arc_probe.tcl,view_arc_reference,slow,\
		PROBE_SDC=$(VIEWS_WORK)/top/reference_delays_SS.sdc PROBE_OUT=$(PROBE_OUT))
	$(PYTHON) runs/view-arc-1/compare.py $(PROBE_OUT)/views_routed.txt $(PROBE_OUT)/*.lib \
		| tee $(PROBE_OUT)/offsets.txt
