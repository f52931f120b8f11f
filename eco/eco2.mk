# ECO 2 ON RELEASE 1.3
# The patches apply to a copy of the released RTL and bench, which are never edited. The copy gets a design
# description of its own, and its synthesis and layout build under ECO2.
ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_DESIGN = $(ECO2_SRC)/design.json
ECO2_SRC_INPUTS = design.json $(wildcard rtl/*.sv tb/*.sv) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch) \
	eco/design.py

.PHONY: eco2-src
$(ECO2)/stamps/src: $(ECO2_SRC_INPUTS) FORCE
	$(call stamp,$(ECO2_SRC_INPUTS))

eco2-src: $(ECO2_DESIGN)
$(ECO2_DESIGN): $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -s -p1 -d $(ECO2_SRC) < eco/eco2_rtl.patch
	if [ -f eco/eco2_bench.patch ]; then patch -s -p1 -d $(ECO2_SRC) < eco/eco2_bench.patch; fi
	python3 eco/design.py design.json $(ECO2_SRC) $@

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equivalence check compares the ECO layout's netlist with this one.
.PHONY: eco2-synth
eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth DESIGN=$(ECO2_DESIGN) BUILD=$(ECO2)

# ECO STAGE ON THE ROUTED RELEASE DATABASE
# Sub-makes that run the release's steps on the ECO layout set BUILD to ECO2, and take its files as built.
ifneq ($(BUILD),$(ECO2))
ECO2_START = build/flow
ECO2_LAYOUT_INPUTS = $(ECO2_START)/6_final.odb $(ECO2_START)/6_final.spef $(FLOW_SDCS) flow/eco2.tcl flow/spare_rules.tcl \
	flow/kit.tcl flow/settings/place.tcl flow/settings/route.tcl flow/gds_merge.py
$(ECO2_START)/6_final.odb $(ECO2_START)/6_final.spef: $(ECO2_START)/6_final.gds ;
$(ECO2)/stamps/layout: $(ECO2_LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO2_LAYOUT_INPUTS))

.PHONY: eco2-layout
eco2-layout: $(ECO2)/6_final.gds
$(ECO2)/6_final.gds: $(ECO2)/stamps/layout
	FLOW_OUT=$(ECO2) FLOW_THREADS=$(THREADS) FLOW_SDC=constraints/flow.sdc ECO_START=$(ECO2_START)/6_final.odb \
		ECO_START_SPEF=$(ECO2_START)/6_final.spef $(LAYOUT) $(ECO2)/6_eco2.log flow/eco2.tcl > /dev/null \
		|| { grep -E "^(eco2|Error)" $(ECO2)/6_eco2.log | tail -20; exit 1; }
	@grep -E "^(eco2:|worst slack|tns)" $(ECO2)/6_eco2.log
endif

# HAND-OFF OF RELEASE 1.4
# The steps of the release's hand-off run on the ECO layout, which they must not rebuild.
ECO2_MAKE = $(MAKE) --no-print-directory -o $(ECO2)/6_final.gds BUILD=$(ECO2) CHECKS_OUT=$(ECO2)/checks
.PHONY: eco2-handoff eco2-views eco2-paths eco2-masks eco2-picture eco2-checks eco2-signoff
eco2-handoff: eco2-layout
	$(ECO2_MAKE) handoff_constraints handoff_reports handoff_views
	@ls $(ECO2)/handoff

eco2-views: eco2-handoff
	@mkdir -p views/release_1_4
	@rm -f views/release_1_4/*
	@cd $(ECO2)/handoff && cp $(HANDOFF_VIEWS) $(CURDIR)/views/release_1_4/

# CHANGED PATHS
# The worst setup path at SS and hold path at FF through each net of the change, on release 1.3 and on the ECO.
eco2-paths: eco2-layout
	@for layout in start:$(ECO2_START) eco:$(ECO2); do \
		for corner in slow fast; do \
			name=$${layout%%:*}; dir=$${layout#*:}; \
			PATHS_CORNER=$$corner PATHS_DEF=$$dir/6_final.def PATHS_SPEF=$$dir/6_final.spef \
				PATHS_NETS=$(ECO2)/eco2_nets.txt PATHS_OUT=$(ECO2)/eco2_paths_$${name}_$$corner.txt \
				openroad -exit -no_init -no_splash flow/eco2_paths.tcl > $(ECO2)/eco2_paths_$${name}_$$corner.log 2>&1 \
				|| { tail -3 $(ECO2)/eco2_paths_$${name}_$$corner.log; exit 1; }; \
		done; \
	done
	python3 flow/eco2_paths.py $(ECO2)/eco2_paths_start_slow.txt $(ECO2)/eco2_paths_eco_slow.txt \
		$(ECO2)/eco2_paths_start_fast.txt $(ECO2)/eco2_paths_eco_fast.txt > $(ECO2)/eco2_paths.txt
	@cat $(ECO2)/eco2_paths.txt

# MASKS
# The routing and via layers whose shapes differ from release 1.3's, which a respin of release 1.4 would cut.
eco2-masks: eco2-layout
	python3 flow/mask_diff.py $(ECO2_START)/6_final.def $(ECO2)/6_final.def > $(ECO2)/masks.txt
	@cat $(ECO2)/masks.txt

# PICTURE OF THE ECO AREA
# doc/eco2_area.png is generated here and committed.
eco2-picture: eco2-layout
	PICTURE_DEF=$(ECO2)/6_final.def PICTURE_NETS=$(ECO2)/eco2_nets.txt PICTURE_PNG=doc/eco2_area.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/eco2_picture.tcl > $(ECO2)/picture.log 2>&1

# PROJECT CHECKS ON THE ECO LAYOUT
eco2-checks: eco2-layout
	@status=0; \
	$(ECO2_MAKE) paths || status=1; \
	$(ECO2_MAKE) backend_checks || status=1; \
	$(ECO2_MAKE) scan-check SCAN_NETLIST=$(ECO2)/6_final.v || status=1; \
	$(ECO2_MAKE) power-up-check POWER_UP_DESIGN=$(ECO2_DESIGN) POWER_UP_NETLIST=$(ECO2)/6_final.v || status=1; \
	CHECK_DEF=$(ECO2)/6_final.def $(FLOORPLAN_CHECK) > $(ECO2)/check.log 2>&1 || { tail -40 $(ECO2)/check.log; status=1; }; \
	tail -1 $(ECO2)/check.log; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	$(MAKE) --no-print-directory eco2-masks || status=1; \
	exit $$status

# SIGN-OFF OF THE ECO
# The ECO's own configuration judges its layout against the released one, and the project's checks follow.
ECO2_SIGNOFF_REPORT ?= build/signoff/cirebon_ibuf-eco2
eco2-signoff:
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2-layout
	@status=0; \
	$(MAKE) --no-print-directory eco2-handoff || status=1; \
	signoff run signoff/cirebon_ibuf-eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_REPORT) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status
