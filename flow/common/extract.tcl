# FINAL EXTRACTION
# The final DEF is extracted with the kit's rules and the technology LEF's
# cut resistances, as the sign-off extracts, and each corner's copy carries
# the sign-off's capacitance factor.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

source [file join [file dirname [info script]] spef_corners.tcl]
write_spef_corners $::env(EXTRACT_SPEF)
puts "extraction of [[ord::get_db_block] getName] written"
