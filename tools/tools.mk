# SYNTHESIS
# gatesyn tools/synth.tcl OUT TOP SDC FILE..
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# LAYOUT
# laypnr runs each flow/ stage as a script and leaves its log beside the database.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS) -log

# EQUIVALENCE
# tools/equivalence.sh OUT NETLIST STAGES TOP FILE..
EQUIVALENCE = bash tools/equivalence.sh

# tools/equivalence_release.sh OUT PATCH NETLIST STAGES TOP FILE..
EQUIVALENCE_RELEASE = bash tools/equivalence_release.sh

# SYNTHESIS SUMMARY
# The line of the synthesis log that gives cells, registers, area and the estimated slack.
SYNTH_SUMMARY = grep -h "FLOW-040"
