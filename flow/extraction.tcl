# ROUTED PARASITICS
# The layout tool's extractor scales a widened wire's resistance by its width, and the sign-off's extractor does not,
# so the trunk's rule read 3,124 ohm in the flow and 7,420 ohm at sign-off, and branches behind it about 16 ps apart
# at FF (runs/correlation). Routed timing therefore takes its parasitics from OpenROAD's extractor, run on the
# layout's DEF with the kit's rules and via resistances, as the sign-off extracts.
proc extract_routed {spef} {
    set def [file rootname $spef]_extract.def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads 1 flow/extract.tcl \
        > [file rootname $spef].extract.log 2>@1
    file delete $def
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
