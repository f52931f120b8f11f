# HOLD BUFFER CENSUS
# Counts the hold buffers of one build by the stage that added them, by mode and by the class of path that they
# pad. HOLD_BUILD is the build folder, and the census goes to HOLD_OUT, a folder of its own beside the databases by
# default. A stage database that is missing is left out, but the final or routed ECO database must be there.
HOLD_BUILD ?= $(BUILD)
HOLD_OUT ?= $(HOLD_BUILD)/hold_census
HOLD_STAGES = 3_place 4_cts 5_2_route 5_3_eco 5_4_recover 6_final
# The census fails where more hold buffers pad only SI pins than this, half of release 1.3's 1,974, or where there
# are more hold buffers in all than release 1.7's goal.
HOLD_SCAN_LIMIT ?= 987
HOLD_TOTAL_LIMIT ?= 1600

.PHONY: hold-census
hold-census:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/*.tsv
	@for stage in $(HOLD_STAGES); do \
		[ -f $(HOLD_BUILD)/$$stage.odb ] || continue; \
		HOLD_DB=$(HOLD_BUILD)/$$stage.odb HOLD_OUT=$(HOLD_OUT)/$$stage.tsv \
			$(LAYOUT) $(HOLD_OUT)/$$stage.log flow/hold_census.tcl > /dev/null \
			|| { tail -5 $(HOLD_OUT)/$$stage.log; exit 1; }; \
		grep -h "^hold census:" $(HOLD_OUT)/$$stage.log || exit 1; \
	done
	python3 flow/hold_census.py $(HOLD_OUT) > $(HOLD_OUT)/census.txt
	@head -12 $(HOLD_OUT)/census.txt
	@status=0; \
	python3 flow/hold_census.py --scan-limit $(HOLD_SCAN_LIMIT) $(HOLD_OUT) || status=1; \
	python3 flow/hold_census.py --total-limit $(HOLD_TOTAL_LIMIT) $(HOLD_OUT) || status=1; \
	exit $$status
