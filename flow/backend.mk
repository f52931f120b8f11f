.PHONY: cts route eco final clock_check slvt_check backend_checks

# STAMPS
BACKEND_SETTINGS = flow/kit.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl
CTS_INPUTS = $(BUILD)/3_place.odb $(FLOW_SDCS) flow/cts.tcl flow/clock_trunk.tcl $(BACKEND_SETTINGS)
ROUTE_INPUTS = $(BUILD)/4_cts.odb $(FLOW_SDCS) flow/route.tcl $(BACKEND_SETTINGS)
ECO_INPUTS = $(BUILD)/5_2_route.odb $(FLOW_SDCS) flow/eco.tcl $(BACKEND_SETTINGS)
FINAL_INPUTS = $(BUILD)/5_3_eco.odb $(FLOW_SDCS) flow/final.tcl flow/gds_merge.py $(BACKEND_SETTINGS)

$(STAMPS)/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))
$(STAMPS)/final: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

# CLOCK TREE
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/4_cts.log flow/cts.tcl > /dev/null
	@grep -E "^(clock balance round|worst slack|tns)" $(BUILD)/4_cts.log | tail -12

# ROUTING
route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(STAMPS)/route
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/5_route.log flow/route.tcl > /dev/null
	@grep -E "^(worst slack|tns)|GRT-9010|DRT-9910" $(BUILD)/5_route.log

# ECO ON THE ROUTED DATABASE
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/5_3_eco.log flow/eco.tcl > /dev/null
	@grep -E "^(worst slack|tns)|DRT-9910" $(BUILD)/5_3_eco.log

# FINAL DATABASE, DEF, NETLIST, PARASITICS AND GDS
final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/final
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/6_final.log flow/final.tcl > /dev/null
	@grep -E "^(worst slack|tns)|gds_merge" $(BUILD)/6_final.log

# CLOCK TARGETS AND THRESHOLD SHARE
# Both corners run, and either one failing fails the target.
CHECK_ENV = CHECK_DEF=$(BUILD)/6_final.def CHECK_SPEF=$(BUILD)/6_final.spef CHECK_SDC=constraints/func.sdc
clock_check: $(BUILD)/6_final.gds
	@status=0; for corner in slow fast; do \
		$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_OUT=$(BUILD)/clock_targets_$$corner.txt \
			openroad -exit -no_init -no_splash checks/clock_targets.tcl > $(BUILD)/clock_targets_$$corner.log 2>&1 \
			|| status=1; \
		cat $(BUILD)/clock_targets_$$corner.txt 2>/dev/null || echo "FAIL clock targets at $$corner did not run"; \
	done; exit $$status

slvt_check: $(BUILD)/6_final.gds
	$(CHECK_ENV) CHECK_OUT=$(BUILD)/slvt_share.txt openroad -exit -no_init -no_splash checks/slvt_share.tcl \
		> $(BUILD)/slvt_share.log 2>&1 || (tail -3 $(BUILD)/slvt_share.log; exit 1)
	@cat $(BUILD)/slvt_share.txt

backend_checks: clock_check slvt_check

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SPEF, both modes' constraints, and a Liberty view for each corner.
.PHONY: handoff
handoff: $(BUILD)/6_final.gds
	@for corner in SS TT FF; do \
		$(FLOW_ENV) HANDOFF_CORNER=$$corner $(LAYOUT) $(BUILD)/handoff_$$corner.log flow/handoff.tcl > /dev/null \
			|| { tail -5 $(BUILD)/handoff_$$corner.log; exit 1; }; \
	done
	@ls $(BUILD)/handoff
