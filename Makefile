# THREADS
# The layout stages repeat exactly only at one thread count, and the layout of record was built with eight. The
# count is fixed here, so that every build of one commit gives the same layout.
override THREADS := 8
DESIGN ?= design.json

# OUTLINES
# The wide outline is the block of record; the tall outline is its derivative for north-edge slots. Each builds in a
# folder of its own.
OUTLINE ?= wide
ifeq ($(OUTLINE),wide)
BUILD ?= build/flow
else ifeq ($(OUTLINE),tall)
BUILD ?= build/flow_tall
else
$(error OUTLINE is $(OUTLINE), neither wide nor tall)
endif
SIGNOFF_OUT ?= $(BUILD)/signoff

include tools/tools.mk

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
# The SRAM models are for simulation; synthesis takes the macros from their Liberty views.
RTL := $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
SYNTH_OUT := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
# The wide outline's pins are release 1.0's; the tall outline's are frozen from its first signed-off abstract.
PIN_TABLE = $(if $(filter tall,$(OUTLINE)),flow/pins_tall.txt,flow/pins_release_1_0.txt)
FLOW_ENV = FLOW_OUTLINE=$(OUTLINE) FLOW_OUT=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC=constraints/flow.sdc

.PHONY: synth floorplan global_place place ci ci-flow ci-check audit equivalence early check picture model signoff clean FORCE
FORCE:

# STAMPS
# A stage runs again only when the content of its inputs changes: each stamp holds a hash of them and is rewritten
# only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(1) | sha256sum > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Layout times both modes in one session with constraints/flow.sdc, which reads the functional file.
FLOW_SDCS = constraints/flow.sdc constraints/func.sdc
SYNTH_INPUTS = $(DESIGN) $(RTL) constraints/func.sdc tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_OUT)/synth.v $(FLOW_SDCS) flow/floorplan.tcl flow/kit.tcl flow/settings/floorplan.tcl \
	flow/macros.tcl flow/pins.tcl $(wildcard $(PIN_TABLE)) flow/pdn.tcl flow/scan_swap.tcl
GLOBAL_PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(FLOW_SDCS) flow/global_place.tcl flow/kit.tcl \
	flow/settings/place.tcl flow/spares.tcl flow/scan_stitch.tcl
PLACE_INPUTS = $(BUILD)/3_1_global_place.odb $(FLOW_SDCS) flow/place.tcl flow/kit.tcl flow/settings/place.tcl

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/global_place: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))
$(STAMPS)/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

# SYNTHESIS
synth: $(SYNTH_OUT)/synth.v
$(SYNTH_OUT)/synth.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_OUT)
	$(SYNTHESIZE) $(SYNTH_OUT) $(TOP) constraints/func.sdc $(RTL) > $(SYNTH_OUT)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_OUT)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log

# LAYOUT
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(FLOW_ENV) FLOW_NETLIST=$(SYNTH_OUT)/synth.v $(LAYOUT) $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null

global_place: $(BUILD)/3_1_global_place.odb
$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/3_1_global_place.log flow/global_place.tcl > /dev/null

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/3_place.log flow/place.tcl > /dev/null
	@grep -E "^(worst slack|tns|Design area)" $(BUILD)/3_place.log

# PLACEMENT REPORT
# Worst setup slack by clock, the worst core_clk endpoints by unit and the global route's congestion after placement,
# for judging a floorplan before the tree.
.PHONY: placement-report
placement-report: $(BUILD)/3_place.odb
	$(FLOW_ENV) $(LAYOUT) $(BUILD)/placement_report.log flow/placement_report.tcl > /dev/null
	@cat $(BUILD)/placement_report.txt
	@grep -E "GRT-9010|GRT-0116|GRT-0118" $(BUILD)/placement_report.log || echo "global route: no gcell edge over its adjusted capacity"

# CONTINUOUS INTEGRATION
# Synthesis through global placement, held to clean constraints, fixed macros and connected supplies.
ci-flow: audit
audit: $(BUILD)/3_1_global_place.odb
	$(FLOW_ENV) AUDIT_DB=$(BUILD)/3_1_global_place.odb AUDIT_SDC=constraints/flow.sdc \
		$(LAYOUT) $(BUILD)/audit.log flow/audit.tcl > /dev/null || (cat $(BUILD)/audit.txt; exit 1)
	@cat $(BUILD)/audit.txt

equivalence: $(BUILD)/3_1_global_place.odb
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/3_1_global_place.v $(SYNTH_OUT)/stages $(TOP) $(RTL) \
		> $(BUILD)/equivalence.log 2>&1 || (tail -5 $(BUILD)/equivalence.log; exit 1)
	@tail -1 $(BUILD)/equivalence.log

EARLY_DEF ?= $(BUILD)/3_1_global_place.def
early: $(BUILD)/3_1_global_place.odb
	signoff run $(CONFIG) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early

# FLOORPLAN CHECK
FLOORPLAN_CHECK = CHECK_OUTLINE=$(OUTLINE) FLOW_OUTLINE=$(OUTLINE) openroad -exit -no_init -no_splash checks/floorplan_check.tcl
check: $(BUILD)/3_place.odb
	CHECK_DEF=$(BUILD)/3_place.def $(FLOORPLAN_CHECK) > $(BUILD)/check.log 2>&1 || (tail -40 $(BUILD)/check.log; exit 1)
	@tail -1 $(BUILD)/check.log
ci-check: $(BUILD)/3_1_global_place.odb
	CHECK_DEF=$(BUILD)/3_1_global_place.def $(FLOORPLAN_CHECK) > $(BUILD)/ci_check.log 2>&1 \
		|| (tail -40 $(BUILD)/ci_check.log; exit 1)
	@tail -1 $(BUILD)/ci_check.log

# CI
# For each outline, the flow through global placement with its audit, the floorplan check and the early sign-off run
# on that placement; the proof of the wide placement's netlist against the RTL; then the design description, the
# bench, its coverage, the mutants and the planted faults.
ci:
	$(MAKE) ci-flow
	$(MAKE) ci-check
	$(MAKE) early
	$(MAKE) equivalence
	$(MAKE) ci-flow OUTLINE=tall
	$(MAKE) ci-check OUTLINE=tall
	$(MAKE) early OUTLINE=tall
	signoff run signoff/cirebon_ibuf.toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/ci

# SPARE REACH
# doc/spare_reach.txt and doc/spare_reach_tall.txt are generated here from the kit's Liberty and each outline's placed
# grid, and committed.
.PHONY: spare-reach
SPARE_REACH = $(if $(filter tall,$(OUTLINE)),doc/spare_reach_tall.txt,doc/spare_reach.txt)
spare-reach: $(BUILD)/3_1_global_place.odb
	python3 flow/spare_reach.py --def $(BUILD)/3_1_global_place.def > $(SPARE_REACH)

# BUMP ARRAY
# The sign-off's supply points for each outline, generated here from its floorplan database and committed.
BUMPS = $(if $(filter tall,$(OUTLINE)),signoff/cirebon_ibuf_tall.bumps.toml,signoff/cirebon_ibuf.bumps.toml)
.PHONY: bump-sources
bump-sources: $(BUILD)/2_floorplan.odb
	$(FLOW_ENV) BUMPS_OUT=$(BUMPS) $(LAYOUT) $(BUILD)/bump_sources.log flow/bump_sources.tcl > /dev/null
	@grep "^bumps:" $(BUILD)/bump_sources.log

# PICTURE
# doc/layout.png is generated here and committed: both outlines side by side at one scale, the wide one left, with the
# spare clusters framed in magenta, the macro clock gates in orange and the trunk in white. make picture draws the
# outline that OUTLINE names, and make pictures both and the pair.
.PHONY: pictures
picture: $(BUILD)/6_final.gds
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/shrink_png.py $(BUILD)/layout.png $(BUILD)/layout_small.png 2 $(BUILD)/6_final.def
pictures:
	$(MAKE) picture
	$(MAKE) picture OUTLINE=tall
	python3 flow/pair_png.py build/flow/layout_small.png build/flow_tall/layout_small.png doc/layout.png

# SIGN-OFF
# The whole build to GDS, the hand-off views and reports, which the sign-off command compares with the committed
# views, the sign-off command itself, the worst-path report, the project's own checks with the hold-buffer census and
# its bound on scan paths, and the power split. Every step after the build runs even when an earlier one fails, and
# the target fails if any did. make signoff takes both outlines, one after the other, and signoff-outline the one that
# OUTLINE names. The release runs the same steps with the sign-off command's release bars, under which nothing may be
# pending.
CONFIG = $(if $(filter tall,$(OUTLINE)),signoff/cirebon_ibuf_tall.toml,signoff/cirebon_ibuf.toml)
REPORT_NAME = $(if $(filter tall,$(OUTLINE)),cirebon_ibuf_tall,cirebon_ibuf)
SIGNOFF_REPORT ?= build/signoff/$(REPORT_NAME)
SIGNOFF_FLAGS ?=
.PHONY: signoff-outline
signoff:
	@status=0; for outline in wide tall; do \
		$(MAKE) signoff-outline OUTLINE=$$outline || status=1; \
	done; \
	$(MAKE) gds-library-check OUTLINE=tall OTHER_GDS=build/flow/handoff/cirebon_ibuf.gds || status=1; \
	exit $$status

# The tall outline's hand-off also writes its views under its own cell name and compares them with the signed-off
# ones. The hand-off GDS of either outline is held to structure names of 32 characters at most.
signoff-outline:
	$(MAKE) final
	@status=0; \
	$(MAKE) handoff || status=1; \
	$(if $(filter tall,$(OUTLINE)),$(MAKE) handoff_name || status=1;) \
	$(MAKE) gds-name-check || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_REPORT) || status=1; \
	$(MAKE) paths || status=1; \
	$(MAKE) backend_checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) power-up-check POWER_UP_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) check || status=1; \
	$(MAKE) hold-census || status=1; \
	$(MAKE) power-split POWER_RUN=$(SIGNOFF_REPORT) || status=1; \
	exit $$status

# The wide outline's release report stays in build/signoff/release, and the tall one's goes beside it.
.PHONY: release
release:
	@status=0; \
	$(MAKE) signoff-outline OUTLINE=wide SIGNOFF_FLAGS=--release SIGNOFF_REPORT=build/signoff/release || status=1; \
	$(MAKE) signoff-outline OUTLINE=tall SIGNOFF_FLAGS=--release SIGNOFF_REPORT=build/signoff/release_tall || status=1; \
	$(MAKE) gds-library-check OUTLINE=tall OTHER_GDS=build/flow/handoff/cirebon_ibuf.gds || status=1; \
	exit $$status

# RELEASES REBUILT FROM THEIR COMMITS
# make rebuild-1.0 to rebuild-1.7 exports that release's commit (releases/releases.txt) into
# build/releases and runs the commit's own `make release` there, away from the locked limits, so that its lock check
# is not applicable. releases/rebuild.sh then compares the export's copy of the limits with this checkout's, which
# every sign-off here compares with the lock, and each final DEF with its recorded hash in full.
.PHONY: rebuild-1.0 rebuild-1.1 rebuild-1.2 rebuild-1.3 rebuild-1.4 rebuild-1.5 rebuild-1.6 rebuild-1.7
rebuild-1.0 rebuild-1.1 rebuild-1.2 rebuild-1.3 rebuild-1.4 rebuild-1.5 rebuild-1.6 rebuild-1.7: rebuild-%:
	bash releases/rebuild.sh $* build/releases/$*

# POWER SPLIT
# The sign-off's per-instance power table of a layout, split by class, unit and clock, with each instance's clock
# traced on the final DEF. POWER_RUN names the sign-off run of that layout, whose power and activity it reads.
POWER_RUN ?= $(SIGNOFF_REPORT)
.PHONY: power-split
power-split:
	SPLIT_DEF=$(BUILD)/6_final.def SPLIT_OUT=$(BUILD)/power_clocks.tsv \
		openroad -exit -no_init -no_splash flow/power_split.tcl > $(BUILD)/power_split.log 2>&1 \
		|| { tail -5 $(BUILD)/power_split.log; exit 1; }
	python3 flow/power_split.py $(POWER_RUN) $(BUILD)/power_clocks.tsv signoff/cirebon_ibuf.limits.toml \
		> $(BUILD)/power_split.txt
	@cat $(BUILD)/power_split.txt

# PIN TABLES
# flow/pins_release_1_0.txt is generated here from release 1.0's LEF abstract, read from that release's commit, and
# committed; the wide floorplan places every signal pin from it. flow/pins_tall.txt is generated the same way from
# the tall outline's committed abstract, once its first layout has signed off.
.PHONY: pin-table pin-table-tall
pin-table:
	@mkdir -p build
	commit=$$(awk '$$1 == "1.0" { print $$2 }' releases/releases.txt) && \
	git show $$commit:views/cirebon_ibuf.lef > build/pins_release_1_0.lef && \
	python3 flow/pin_table.py table build/pins_release_1_0.lef \
		"release 1.0 (views/cirebon_ibuf.lef at commit $$commit)" > flow/pins_release_1_0.txt
pin-table-tall:
	PIN_TABLE_TARGET="make pin-table-tall" python3 flow/pin_table.py table views/tall/cirebon_ibuf_tall.lef \
		"the tall outline's first signed-off layout (views/tall/cirebon_ibuf_tall.lef)" > flow/pins_tall.txt

# MODEL CHECKS
# The Murphi models run outside CI, about five minutes each.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

# Clock tree, routing and the final database follow placement.
-include flow/backend.mk
-include flow/handoff_name.mk
-include checks/checks.mk
-include flow/hold_census.mk
-include flow/area_census.mk
-include flow/correlation.mk
