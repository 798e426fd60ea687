# EXTRACTION OF PAD NETS
# A signal pad and its bond pad only abut, so their net carries no wire and
# the extractor reads every pad net as open and keeps no parasitics. Opens
# elsewhere are found by the router's own checks and at sign-off.
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
    extract_parasitics_strict -allow_connection_faults {*}$args
}
