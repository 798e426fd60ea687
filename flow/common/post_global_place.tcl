source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl
source $::env(FLOW_ROOT)/flow/common/spares.tcl
source $::env(FLOW_ROOT)/flow/common/save_global_place.tcl
