# ECO 1 ON RELEASE 1.0
# The patches apply to a copy of the released RTL and bench, which are never edited. The copy gets a design
# description of its own, and its synthesis and layout build under ECO1.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_DESIGN = $(ECO1_SRC)/design.json
ECO1_SRC_INPUTS = design.json $(wildcard rtl/*.sv tb/*.sv) eco/rtl.patch $(wildcard eco/bench.patch) eco/design.py

.PHONY: eco1-src
$(ECO1)/stamps/src: $(ECO1_SRC_INPUTS) FORCE
	$(call stamp,$(ECO1_SRC_INPUTS))

eco1-src: $(ECO1_DESIGN)
$(ECO1_DESIGN): $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < eco/rtl.patch
	if [ -f eco/bench.patch ]; then patch -s -p1 -d $(ECO1_SRC) < eco/bench.patch; fi
	python3 eco/design.py design.json $(ECO1_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equivalence check compares the ECO layout's netlist with this one.
.PHONY: eco1-synth eco1-layout eco1-handoff eco1-views eco1-checks eco1-signoff
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth DESIGN=$(ECO1_DESIGN) BUILD=$(ECO1)

# ECO STAGE ON THE ROUTED RELEASE DATABASE
# Sub-makes that run the release's steps on the ECO layout set BUILD to ECO1, and take its files as built.
ifneq ($(BUILD),$(ECO1))
ECO1_START = build/flow
ECO1_LAYOUT_INPUTS = $(ECO1_START)/6_final.odb $(FLOW_SDCS) flow/eco1.tcl flow/kit.tcl flow/settings/place.tcl \
	flow/settings/route.tcl flow/gds_merge.py
$(ECO1_START)/6_final.odb: $(ECO1_START)/6_final.gds ;
$(ECO1)/stamps/layout: $(ECO1_LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO1_LAYOUT_INPUTS))

eco1-layout: $(ECO1)/6_final.gds
$(ECO1)/6_final.gds: $(ECO1)/stamps/layout
	FLOW_OUT=$(ECO1) FLOW_THREADS=$(THREADS) FLOW_SDC=constraints/flow.sdc ECO_START=$(ECO1_START)/6_final.odb \
		$(LAYOUT) $(ECO1)/6_eco1.log flow/eco1.tcl > /dev/null
	@grep -E "^(eco1:|worst slack|tns)" $(ECO1)/6_eco1.log
endif

# HAND-OFF OF RELEASE 1.1
# The steps of the release's hand-off run on the ECO layout, which they must not rebuild.
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1)/6_final.gds BUILD=$(ECO1) CHECKS_OUT=$(ECO1)/checks
eco1-handoff: eco1-layout
	$(ECO1_MAKE) handoff_constraints handoff_reports handoff_views
	@for corner in SS FF; do \
		log=$(ECO1)/handoff_work/eco1_paths_$$corner.log; \
		$(FLOW_ENV) FLOW_OUT=$(ECO1) HANDOFF_THREADS=4 HANDOFF_DIR=$(ECO1)/handoff HANDOFF_TOP=$(TOP) \
			HANDOFF_CORNER=$$corner $(LAYOUT) $$log flow/eco1_paths.tcl > /dev/null || { tail -5 $$log; exit 1; }; \
		head -12 $(ECO1)/handoff/timing_eco1_$$corner.rpt; \
	done
	@ls $(ECO1)/handoff

eco1-views: eco1-handoff
	@mkdir -p views/release_1_1
	@rm -f views/release_1_1/*
	@cd $(ECO1)/handoff && cp $(HANDOFF_VIEWS) $(CURDIR)/views/release_1_1/

# PICTURES OF THE ECO AREA
# doc/eco1_area.png and doc/eco1_gates.png are generated here and committed.
.PHONY: eco1-picture
eco1-picture: eco1-layout
	PICTURE_DEF=$(ECO1)/6_final.def PICTURE_PNG=doc/eco1_area.png PICTURE_ZOOM_PNG=doc/eco1_gates.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/eco1_picture.tcl > $(ECO1)/picture.log 2>&1

# PROJECT CHECKS ON THE ECO LAYOUT
eco1-checks: eco1-layout
	@status=0; \
	$(ECO1_MAKE) paths || status=1; \
	$(ECO1_MAKE) backend_checks || status=1; \
	$(ECO1_MAKE) scan-check SCAN_NETLIST=$(ECO1)/6_final.v || status=1; \
	$(ECO1_MAKE) power-up-check POWER_UP_DESIGN=$(ECO1_DESIGN) POWER_UP_NETLIST=$(ECO1)/6_final.v || status=1; \
	CHECK_DEF=$(ECO1)/6_eco1_placed.def $(FLOORPLAN_CHECK) > $(ECO1)/check.log 2>&1 || { tail -40 $(ECO1)/check.log; status=1; }; \
	tail -1 $(ECO1)/check.log; \
	exit $$status

# SIGN-OFF OF THE ECO
# The ECO's own configuration judges its layout against the released one, and the project's checks follow.
ECO1_SIGNOFF_REPORT ?= build/signoff/cirebon_ibuf-eco1
eco1-signoff:
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-layout
	@status=0; \
	$(MAKE) --no-print-directory eco1-handoff || status=1; \
	signoff run signoff/cirebon_ibuf-eco1.toml $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_REPORT) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status
