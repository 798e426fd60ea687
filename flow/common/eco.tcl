# ECO ON THE ROUTED DATABASE
# One session for each mode, on the final database with its extracted
# parasitics. The flow repaired hold in the functional constraints alone, so
# the test modes get their hold repair here. The functional mode gets its last
# setup repair, and so does mode shift, which alone times scan_en against the
# tester's window. Cells that repair adds or resizes are legalized among
# the routed ones, only their nets lose their wires, and the router completes
# them. The result replaces the routed database, from which the final stage
# runs again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
source $::env(FLOW_ROOT)/flow/common/spef_corners.tcl
read_spef_corners $::env(RESULTS_DIR)/6_final.spef

# Port budgets count from the tree's mean arrival, so the constraints are read
# with the tree marked as built and the parasitics in place. A load that the
# constraints set reaches the timer only when the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef_corners $::env(RESULTS_DIR)/6_final.spef

set mode [file rootname [file tail $::env(ECO_SDC)]]
set report_only [expr {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)}]
set report $::env(LEVEL_BUILD)/route/[expr {$report_only ? "final" : "eco"}]_$mode.rpt
file mkdir [file dirname $report]
proc eco_slack {report title} {
    set file [open $report a]
    puts $file $title
    close $file
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
}
close [open $report w]
eco_slack $report "before, final parasitics"

# Three worst ends of each side, to hold against the sign-off's own reports.
foreach {side delay} {setup max hold min} {
    set file [open $report a]
    puts $file "worst $side ends"
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        puts $file [format "%s %.4f %s" $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $file
}
if {$report_only} {
    utl::report "ECO $mode: report written"
    exit
}

# REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The sign-off's extraction read one chip net 1% above its capacitance limit
# where the flow's read it within, so a level may keep a margin here.
if {[info exists ::env(ECO_CAP_MARGIN)]} {
    repair_design -cap_margin $::env(ECO_CAP_MARGIN)
}
if {$::env(ECO_SETUP)} {
    if {[info exists ::env(ECO_SETUP_MARGIN)]} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    } else {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    }
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)

# Unchanged cells stay where the router left them.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ROUTE
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
utl::report "ECO $mode: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
if {[llength $changed] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
eco_slack $report "after, global-route parasitics"

write_db $::env(RESULTS_DIR)/5_route.odb
utl::report "ECO $mode: routed database written"
