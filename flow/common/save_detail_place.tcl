# SPARE CELLS
# Once legalized, the spares stay where they are, so that no later
# legalization moves them into a keep-out or under a blockage.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# DETAILED PLACEMENT DEF
file mkdir $::env(LEVEL_BUILD)/place
write_def $::env(LEVEL_BUILD)/place/$::env(DESIGN_NAME)_dp.def
# Bond pads are drawn cells with no logic view, so the netlist leaves them out.
write_verilog -remove_cells {bondpad_70x70} $::env(LEVEL_BUILD)/place/$::env(DESIGN_NAME)_dp.v

# PLACED TIMING
# Ideal clocks and placement parasitics, before the tree and the repair after it.
# The constraints are read again, since the copy that the flow carries was
# written before the scan flops existed.
source $::env(FLOW_SDC)
set report $::env(LEVEL_BUILD)/place/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $report
