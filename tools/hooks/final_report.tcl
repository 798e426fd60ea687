# FINAL EXTRACTION
# The router's own extractor read 5.5% more capacitance than the sign-off's
# on the engine with the same rules (more and longer couplings), so its last
# repair read the worst setup path 0.1 ns worse than the sign-off did. The
# final DEF is therefore extracted by OpenROAD, as the sign-off extracts it
# (flow/common/extract.tcl), and the router's extraction is left out.
proc extract_parasitics {args} {
    utl::report "final extraction: OpenROAD on [file tail $::env(RESULTS_DIR)]/6_final.def"
}

# The cut resistances in the platform's RC script are a tenth of the kit's
# technology LEF (2 against 20 ohm on Via1 to Via4). The estimates that the
# report reads after extraction take the LEF's values.
set tech [ord::get_db_tech]
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# CORNER PARASITICS
# The extraction is written once, with a copy for each corner that carries
# the sign-off's capacitance factor, and each corner reads its own copy.
source $::env(FLOW_ROOT)/flow/common/spef_corners.tcl
proc write_spef {args} {
    set path [lindex $args end]
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) \
        [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
    set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
    set ::env(EXTRACT_RULES) $::env(RCX_RULES)
    set ::env(EXTRACT_SPEF) $path
    exec openroad -no_init -threads 1 -exit $::env(FLOW_ROOT)/flow/common/extract.tcl \
        > $::env(LOG_DIR)/6_extract.log 2>@1
    set log [open $::env(LOG_DIR)/6_extract.log]
    set text [read $log]
    close $log
    if {![regexp {extraction of \S+ written} $text]} {
        error "final extraction failed, see $::env(LOG_DIR)/6_extract.log"
    }
}
rename read_spef read_spef_any
proc read_spef {args} {
    if {[llength $args] == 1} {
        read_spef_corners [lindex $args 0]
    } else {
        read_spef_any {*}$args
    }
}
