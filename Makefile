# THREADS
# The layout stages repeat exactly only at one thread count, and the layout of record was built with eight. The
# count is fixed here, so that every build of one commit gives the same layout.
override THREADS := 8
DESIGN ?= design.json
BUILD ?= build/flow
SIGNOFF_OUT ?= $(BUILD)/signoff

include tools/tools.mk

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
# The SRAM models are for simulation; synthesis takes the macros from their Liberty views.
RTL := $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
SYNTH_OUT := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
FLOW_ENV = FLOW_OUT=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC=constraints/flow.sdc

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
	flow/macros.tcl flow/pins.tcl flow/pins_release_1_0.txt flow/pdn.tcl flow/scan_swap.tcl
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
	signoff run signoff/cirebon_ibuf.toml --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early

# FLOORPLAN CHECK
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash checks/floorplan_check.tcl
check: $(BUILD)/3_place.odb
	CHECK_DEF=$(BUILD)/3_place.def $(FLOORPLAN_CHECK) > $(BUILD)/check.log 2>&1 || (tail -40 $(BUILD)/check.log; exit 1)
	@tail -1 $(BUILD)/check.log
ci-check: $(BUILD)/3_1_global_place.odb
	CHECK_DEF=$(BUILD)/3_1_global_place.def $(FLOORPLAN_CHECK) > $(BUILD)/ci_check.log 2>&1 \
		|| (tail -40 $(BUILD)/ci_check.log; exit 1)
	@tail -1 $(BUILD)/ci_check.log

# CI
# The flow through global placement with its audit, the floorplan check, the early sign-off run on that placement
# and the proof of its netlist against the RTL, then the design description, the bench, its coverage, the mutants
# and the planted faults.
ci:
	$(MAKE) ci-flow
	$(MAKE) ci-check
	$(MAKE) early
	$(MAKE) equivalence
	signoff run signoff/cirebon_ibuf.toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/ci

# SPARE REACH
# doc/spare_reach.txt is generated here from the kit's Liberty and the placed grid, and committed.
.PHONY: spare-reach
spare-reach: $(BUILD)/3_1_global_place.odb
	python3 flow/spare_reach.py --def $(BUILD)/3_1_global_place.def > doc/spare_reach.txt

# PICTURE
# doc/layout.png is generated here and committed, with the spare clusters framed in magenta and the trunk in white.
picture: $(BUILD)/6_final.gds
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/shrink_png.py $(BUILD)/layout.png doc/layout.png 1 $(BUILD)/6_final.def

# SIGN-OFF
# The whole build to GDS, the hand-off views and reports, which the sign-off command compares with the committed
# views, the sign-off command itself, the worst-path report, the project's own checks with the hold-buffer census and
# its bound on scan paths, and the power split. Every step after the build runs even when an earlier one fails, and
# the target fails if any did. The release runs the same steps with the sign-off command's release bars, under which
# nothing may be pending.
SIGNOFF_REPORT ?= build/signoff/cirebon_ibuf
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) final
	@status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/cirebon_ibuf.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_REPORT) || status=1; \
	$(MAKE) paths || status=1; \
	$(MAKE) backend_checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) power-up-check POWER_UP_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) check || status=1; \
	$(MAKE) hold-census || status=1; \
	$(MAKE) power-split POWER_RUN=$(SIGNOFF_REPORT) || status=1; \
	exit $$status

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_REPORT=build/signoff/release

# RELEASES REBUILT FROM THEIR COMMITS
# make rebuild-1.0 to rebuild-1.5 exports that release's commit (releases/releases.txt) into
# build/releases and runs the commit's own `make release` there, away from the locked limits, so that its lock check
# is not applicable. releases/rebuild.sh then compares the export's copy of the limits with this checkout's, which
# every sign-off here compares with the lock, and each final DEF with its recorded hash in full.
.PHONY: rebuild-1.0 rebuild-1.1 rebuild-1.2 rebuild-1.3 rebuild-1.4 rebuild-1.5
rebuild-1.0 rebuild-1.1 rebuild-1.2 rebuild-1.3 rebuild-1.4 rebuild-1.5: rebuild-%:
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

# PIN TABLE
# flow/pins_release_1_0.txt is generated here from release 1.0's LEF abstract, read from that release's commit, and
# committed; the floorplan places every signal pin from it.
.PHONY: pin-table
pin-table:
	@mkdir -p build
	commit=$$(awk '$$1 == "1.0" { print $$2 }' releases/releases.txt) && \
	git show $$commit:views/cirebon_ibuf.lef > build/pins_release_1_0.lef && \
	python3 flow/pin_table.py table build/pins_release_1_0.lef \
		"release 1.0 (views/cirebon_ibuf.lef at commit $$commit)" > flow/pins_release_1_0.txt

# MODEL CHECKS
# The Murphi models run outside CI, about five minutes each.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

# Clock tree, routing and the final database follow placement.
-include flow/backend.mk
-include checks/checks.mk
-include flow/hold_census.mk
