# AREA CENSUS
# Sorts the placed standard cells of one build's final layout by class, in cells and um2, with the stage that added
# or resized each repair cell and the hold census's class of each hold buffer. AREA_BUILD is the build folder, and
# the census goes to AREA_OUT. Every stage database and the hold census of the final database must be there.
AREA_BUILD ?= $(BUILD)
AREA_OUT ?= $(AREA_BUILD)/area_census
AREA_HOLD ?= $(AREA_BUILD)/hold_census
AREA_STAGES = 2_floorplan 3_1_global_place 3_place 4_cts 5_1_global_route 5_2_route 5_3_eco 5_4_recover

.PHONY: area-census
area-census:
	@mkdir -p $(AREA_OUT)
	@rm -f $(AREA_OUT)/*.tsv $(AREA_OUT)/census.txt
	@for stage in $(AREA_STAGES) 6_final; do \
		[ -f $(AREA_BUILD)/$$stage.odb ] || { echo "FAIL area census: $(AREA_BUILD)/$$stage.odb is missing"; exit 1; }; \
	done
	@for stage in $(AREA_STAGES); do \
		AREA_DB=$(AREA_BUILD)/$$stage.odb AREA_CELLS=$(AREA_OUT)/$$stage.tsv \
			$(LAYOUT) $(AREA_OUT)/$$stage.log flow/area_census.tcl > /dev/null \
			|| { tail -5 $(AREA_OUT)/$$stage.log; exit 1; }; \
	done
	@AREA_DB=$(AREA_BUILD)/6_final.odb AREA_CELLS=$(AREA_OUT)/6_final.tsv AREA_MASTERS=$(AREA_OUT)/masters.tsv \
		AREA_NETS=$(AREA_OUT)/6_final_nets.tsv $(LAYOUT) $(AREA_OUT)/6_final.log flow/area_census.tcl > /dev/null \
		|| { tail -5 $(AREA_OUT)/6_final.log; exit 1; }
	@python3 flow/area_census.py $(AREA_OUT) $(AREA_HOLD) $(DESIGN) > /dev/null
	@head -16 $(AREA_OUT)/census.txt
