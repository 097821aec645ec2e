# routed layout: router violations after the ECO and slack as the final stage reads it again

route_reports = $(FLOW_DIR)/$(1)/reports/asap7/$(1)/base

define route_check_level
.PHONY: routed-$(1)
routed-$(1): $(FLOW_DIR)/$(1)/stamps/final
	tclsh scripts/route_check.tcl $(1) $(call route_reports,$(1))/5_4_eco_drc.rpt $(call route_reports,$(1))/6_final_timing.rpt
endef
$(foreach level,esq_lane esq_egress esq,$(eval $(call route_check_level,$(level))))

# the check must fail on a report with one violation and on a final report without its hold path
.PHONY: routed-xfail
routed-xfail:
	if tclsh scripts/route_check.tcl case tests/cases/route_one_violation.rpt tests/cases/route_finish_met.rpt; then \
	  echo "the check passed a router violation"; exit 1; fi
	if tclsh scripts/route_check.tcl case tests/cases/route_no_violation.rpt tests/cases/route_finish_no_hold.rpt; then \
	  echo "the check passed a final report without its hold path"; exit 1; fi
	tclsh scripts/route_check.tcl case tests/cases/route_no_violation.rpt tests/cases/route_finish_met.rpt
