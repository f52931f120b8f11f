.PHONY: cts route eco recover final clock_check slvt_check backend_checks

# STAMPS
BACKEND_SETTINGS = flow/kit.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/hold_repair.tcl
CTS_INPUTS = $(BUILD)/3_place.odb $(FLOW_SDCS) flow/cts.tcl flow/clock_trunk.tcl flow/scan_restitch.tcl \
	$(BACKEND_SETTINGS)
ROUTE_INPUTS = $(BUILD)/4_cts.odb $(FLOW_SDCS) flow/route.tcl $(BACKEND_SETTINGS)
ECO_INPUTS = $(BUILD)/5_2_route.odb $(FLOW_SDCS) flow/eco.tcl flow/extraction.tcl flow/extract.tcl $(BACKEND_SETTINGS)
RECOVER_INPUTS = $(BUILD)/5_3_eco.odb $(FLOW_SDCS) flow/recover.tcl flow/extraction.tcl flow/extract.tcl $(BACKEND_SETTINGS)
FINAL_INPUTS = $(BUILD)/5_4_recover.odb $(FLOW_SDCS) flow/final.tcl flow/extraction.tcl flow/extract.tcl flow/gds_merge.py $(BACKEND_SETTINGS)

$(STAMPS)/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))
$(STAMPS)/recover: $(RECOVER_INPUTS) FORCE
	$(call stamp,$(RECOVER_INPUTS))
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

# SIZING RECOVERY ON THE ROUTED DATABASE
recover: $(BUILD)/5_4_recover.odb
$(BUILD)/5_4_recover.odb: $(STAMPS)/recover
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/5_4_recover.log flow/recover.tcl > /dev/null
	@grep -E "^recovery|DRT-9910" $(BUILD)/5_4_recover.log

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

# PINS
# The hand-off abstract's pins, rectangle by rectangle, against the outline's pin table.
.PHONY: pin_check
pin_check: $(BUILD)/6_final.gds
	python3 flow/pin_table.py compare $(HANDOFF)/cirebon_ibuf.lef $(PIN_TABLE)

backend_checks: clock_check slvt_check pin_check

# WORST PATHS
# The 20 worst functional endpoints of each path group: setup at SS and hold at FF. The core_clk endpoints with
# less setup slack than MARGIN_PS, by default the setup repair's margin after the tree, are counted by unit.
MARGIN_PS ?= 30
.PHONY: paths
paths: $(BUILD)/6_final.gds
	@for corner in slow fast; do \
		PATHS_CORNER=$$corner PATHS_DEF=$(BUILD)/6_final.def PATHS_SPEF=$(BUILD)/6_final.spef PATHS_SDC=constraints/func.sdc \
			PATHS_OUT=$(BUILD)/paths_$$corner.json PATHS_MARGIN_PS=$(MARGIN_PS) PATHS_MARGIN_OUT=$(BUILD)/paths_margin.rpt \
			openroad -exit -no_init -no_splash flow/worst_paths.tcl \
			> $(BUILD)/paths_$$corner.log 2>&1 || { tail -3 $(BUILD)/paths_$$corner.log; exit 1; }; \
		python3 flow/worst_paths.py $(BUILD)/paths_$$corner.json > $(BUILD)/paths_$$corner.txt || exit 1; \
	done
	@python3 flow/margin_census.py $(BUILD)/paths_slow.json $(BUILD)/paths_margin.rpt $(MARGIN_PS) \
		> $(BUILD)/paths_margin.txt
	@head -3 $(BUILD)/paths_slow.txt $(BUILD)/paths_fast.txt
	@tail -n +24 $(BUILD)/paths_margin.txt

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SPEF, standalone constraints of both modes, a Liberty view for each corner, and
# timing and clock-tree reports at SS and FF. Each session loads one corner with four threads.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_THREADS=4 HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TOP=$(TOP)
HANDOFF_VIEWS = cirebon_ibuf.lef cirebon_ibuf_SS.lib cirebon_ibuf_TT.lib cirebon_ibuf_FF.lib \
	cirebon_ibuf_func.sdc cirebon_ibuf_shift.sdc

.PHONY: handoff handoff_constraints handoff_reports handoff_views
handoff: $(BUILD)/6_final.gds
	@$(MAKE) --no-print-directory handoff_constraints
	@$(MAKE) --no-print-directory handoff_reports
	@$(MAKE) --no-print-directory handoff_views
	@ls $(HANDOFF)

# Each mode's constraints with the arrival helper resolved at SS. The FF session only reports its reference
# registers, for comparison.
handoff_constraints:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for mode in func shift; do \
		for corner in SS FF; do \
			log=$(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; \
			$(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(LAYOUT) $$log flow/handoff_sdc.tcl > /dev/null \
				|| { tail -5 $$log; exit 1; }; \
		done; \
		cp $(HANDOFF_WORK)/$${mode}_SS.sdc $(HANDOFF)/cirebon_ibuf_$$mode.sdc; \
	done
	@cat $(HANDOFF_WORK)/references_*.txt

# Each standalone file is read back on the final netlist and parasitics, one corner a session. An error, a
# warning after the file is read or an unconstrained endpoint fails it, and the reports are written after.
handoff_reports:
	@for mode in func shift; do \
		for corner in SS FF; do \
			log=$(HANDOFF_WORK)/timing_$${mode}_$$corner.log; \
			$(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(LAYOUT) $$log flow/handoff_timing.tcl > /dev/null \
				|| { tail -5 $$log; echo "FAIL read-back of cirebon_ibuf_$$mode.sdc at $$corner"; exit 1; }; \
			awk '/^HANDOFF READ-BACK BEGIN/ { inside = 1 } /^HANDOFF READ-BACK END/ { ended = 1 } \
				inside && tolower($$0) ~ /warning|error/ { print; failed = 1 } END { exit failed || !ended }' $$log \
				|| { echo "FAIL read-back of cirebon_ibuf_$$mode.sdc at $$corner"; exit 1; }; \
			echo "PASS read-back of cirebon_ibuf_$$mode.sdc at $$corner"; \
		done; \
	done

handoff_views:
	@for corner in SS TT FF; do \
		log=$(HANDOFF_WORK)/views_$$corner.log; \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(LAYOUT) $$log flow/handoff.tcl > /dev/null || { tail -5 $$log; exit 1; }; \
	done

# BOUNDARY SLACKS
# The worst setup slack at SS and hold slack at FF of each interface under the hand-off's standalone functional
# constraints, on the final layout with its parasitics, and the clock means and reference registers that the hand-off
# found at SS and FF (the files count the port budgets from the SS ones). BOUNDARY_OUT is the summary, which the
# integration notes quote.
BOUNDARY_OUT ?= $(BUILD)/boundary.txt
.PHONY: boundary
boundary: $(BUILD)/6_final.def
	@test -f $(HANDOFF)/cirebon_ibuf_func.sdc || { echo "FAIL boundary: $(HANDOFF)/cirebon_ibuf_func.sdc is missing"; exit 1; }
	@for corner in SS FF; do \
		BOUNDARY_CORNER=$$corner BOUNDARY_DEF=$(BUILD)/6_final.def BOUNDARY_SPEF=$(BUILD)/6_final.spef \
			BOUNDARY_SDC=$(HANDOFF)/cirebon_ibuf_func.sdc openroad -exit -no_init -no_splash flow/boundary.tcl \
			> $(BUILD)/boundary_$$corner.log 2>&1 || { tail -3 $(BUILD)/boundary_$$corner.log; exit 1; }; \
		test $$(grep -c '^BOUNDARY ' $(BUILD)/boundary_$$corner.log) -eq 8 \
			|| { echo "FAIL boundary: $(BUILD)/boundary_$$corner.log lacks an interface"; exit 1; }; \
	done
	@{ echo "Generated by make boundary OUTLINE=$(OUTLINE) (flow/boundary.tcl) from $(BUILD)/6_final.def; do not edit."; \
		grep -h '^BOUNDARY ' $(BUILD)/boundary_SS.log $(BUILD)/boundary_FF.log | sed 's/^BOUNDARY //'; \
		cat $(HANDOFF_WORK)/references_func_SS.txt $(HANDOFF_WORK)/references_func_FF.txt \
			$(HANDOFF_WORK)/references_shift_SS.txt $(HANDOFF_WORK)/references_shift_FF.txt; } > $(BOUNDARY_OUT)
	@cat $(BOUNDARY_OUT)

# COMMITTED VIEWS
# views/ is refreshed from the hand-off folder only by this target, so that the sign-off run compares the committed
# files with the ones that the build has just written. The tall outline's views, under its own cell name, go to
# views/tall.
VIEWS_DIR = $(if $(filter tall,$(OUTLINE)),views/tall,views)
VIEW_FILES = $(if $(filter tall,$(OUTLINE)),$(subst cirebon_ibuf,$(HANDOFF_CELL),$(HANDOFF_VIEWS)),$(HANDOFF_VIEWS))
.PHONY: views
views: handoff $(if $(filter tall,$(OUTLINE)),handoff_name)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/*.*
	@cd $(HANDOFF) && cp $(VIEW_FILES) $(CURDIR)/$(VIEWS_DIR)/
