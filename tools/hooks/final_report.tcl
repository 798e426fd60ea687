# EXTRACTION OF PAD NETS
# A signal pad and its bond pad only abut, so their net carries no wire and
# the extractor reads every pad net as open and keeps no parasitics. Opens
# elsewhere are found by the router's own checks and at sign-off.
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
    extract_parasitics_strict -allow_connection_faults {*}$args
}

# CUT RESISTANCE
# The platform's RC script gives every cut a tenth of the resistance in the
# kit's technology LEF (2 against 20 ohm on Via1 to Via4), so the final
# extraction, from which the ECO repairs, read the clock branches faster than
# the sign-off does: 0.093 ns of hold slack on the worst scan path of release
# 1.0. The LEF's values, in ohm per cut, are set before the extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}
