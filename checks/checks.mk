.PHONY: scan-check power-up-check gds-name-check

# PROJECT CHECKS
# SCAN_NETLIST can name any stitched netlist, the final one included. The power-up run takes the RTL of
# POWER_UP_DESIGN and POWER_UP_NETLIST.
CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 3
SCAN_NETLIST ?= $(BUILD)/3_1_global_place.v
POWER_UP_NETLIST ?= $(SYNTH_OUT)/synth.v
POWER_UP_DESIGN ?= $(DESIGN)

$(BUILD)/3_1_global_place.v: $(BUILD)/3_1_global_place.odb ;

scan-check: $(SCAN_NETLIST)
	CHECK_THREADS=$(CHECK_THREADS) bash checks/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_OUT)/scan

power-up-check: $(POWER_UP_NETLIST)
	CHECK_THREADS=$(CHECK_THREADS) POWER_UP_DESIGN=$(POWER_UP_DESIGN) bash checks/power_up.sh $(CHECKS_OUT)/power_up $(POWER_UP_NETLIST)

# GDS STRUCTURE NAMES
# The outline's hand-off GDS, under the cell name that it is delivered with.
HANDOFF_GDS = $(HANDOFF)/$(if $(filter tall,$(OUTLINE)),$(HANDOFF_CELL),$(TOP)).gds

gds-name-check:
	$(PYTHON_EXE) checks/gds_names.py $(HANDOFF_GDS)
