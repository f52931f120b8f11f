# HAND-OFF VIEWS UNDER A CELL NAME OF THEIR OWN
# Two outlines of the design can stand in one chip, so the views of a second outline carry HANDOFF_CELL in place of
# the design's name. They go into the hand-off folder after make handoff, and the target ends by comparing them with
# the views that they came from. The kit's cell GDS and the macro LEF give the structures that keep their names.
HANDOFF_CELL ?= cirebon_ibuf_tall
PYTHON_EXE ?= python3
NAME_KIT = $(FLOW_HOME)/platforms/asap7
NAME_KEEP = $(foreach vt,R L SL,$(NAME_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach macro,fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64,$(NAME_KIT)/lef/$(macro).lef)
NAME_ARGUMENTS = $(HANDOFF) $(TOP) $(HANDOFF_CELL) --keep $(NAME_KEEP)

.PHONY: handoff_name view-name-check gds-library-check
handoff_name: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_WORK)
	@for corner in SS TT FF; do \
		log=$(HANDOFF_WORK)/name_$$corner.log; \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_CELL=$(HANDOFF_CELL) $(LAYOUT) $$log flow/handoff_name.tcl \
			> /dev/null || { tail -5 $$log; exit 1; }; \
	done
	python3 flow/handoff_name.py $(NAME_ARGUMENTS)
	$(PYTHON_EXE) checks/view_names.py $(NAME_ARGUMENTS)

view-name-check:
	$(PYTHON_EXE) checks/view_names.py $(NAME_ARGUMENTS)

# LIBRARY OF BOTH OUTLINES
# OTHER_GDS is the hand-off GDS of the outline under the design's own name.
OTHER_GDS ?=
gds-library-check:
	@test -n "$(OTHER_GDS)" || { echo "FAIL gds library: OTHER_GDS names no file"; exit 1; }
	$(PYTHON_EXE) checks/gds_library.py $(OTHER_GDS) $(HANDOFF)/$(HANDOFF_CELL).gds
