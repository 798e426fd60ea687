# SCAN STITCH
# Chains are stitched by location after global placement. Flops are grouped
# by clock tree (the root found by tracing back through buffers, inverters and
# clock gates), each group is ordered along a snake of horizontal bands, and
# the groups are cut into chains of equal length. A lockup latch is put where
# a flop launches into another tree on the same edge. Falling-edge flops lead
# chains from the pads, so that no chain captures on the falling edge what a
# rising edge launched in the same cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)

# The driver of a net as a pair: iterm or bterm, and the object.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {none NULL}
}

# CLOCK TREES
proc clock_tree {net} {
    set parity 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return [list none $parity]
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "none"} {
            return [list none $parity]
        }
        if {$kind eq "bterm"} {
            return [list port:[$driver getName] $parity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set parity [expr {1 - $parity}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst:[$inst getName] $parity]
        }
    }
    utl::error FLW 910 "Clock trace did not end"
}

proc scan_new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 911 "Cannot create net $name"
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [scan_new_net $block "scan_[$inst getId]_q"]
        $q connect $net
    }
    return $net
}

# FLOPS
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [clock_tree $clock_net] root parity
    dict lappend groups [list $root $parity] $inst
    incr flop_count
}

# SNAKE ORDER
set band [expr {40 * $dbu}]
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# DOMAIN ORDER
# In the functional modes the clocks of a chain's neighbours meet only where
# the constraints bound the crossing, so the smaller rising-edge groups stand
# between runs of the core clock's group, and the frame flop stands inside the
# SPI group. Each falling-edge group leads a chain of its own from a pad.
set falling {}
set rising {}
dict for {key insts} $groups {
    lassign $key root parity
    utl::report "Scan group $root edge [expr {$parity ? "falling" : "rising"}]: [llength $insts] flops"
    set members {}
    foreach inst [snake_order $insts $band] {
        lappend members [list $inst $root $parity]
    }
    if {$parity} {
        lappend falling $members
    } else {
        lappend rising $members
    }
}
set rising [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $rising]

set core [lindex $rising 0]
set others [lrange $rising 1 end]
set frame_index [lsearch -glob -index {0 1} $others *frame_clock_mux*]
set spi_index [lsearch -glob -index {0 1} $others *spi_clock_mux*]
if {$frame_index >= 0 && $spi_index >= 0} {
    set spi [lindex $others $spi_index]
    set middle [expr {[llength $spi] / 2}]
    set spi [concat [lrange $spi 0 [expr {$middle - 1}]] [lindex $others $frame_index] [lrange $spi $middle end]]
    set others [lreplace $others $spi_index $spi_index $spi]
    set others [lreplace $others $frame_index $frame_index]
}

set sequence {}
set runs [expr {[llength $others] + 1}]
set run_length [expr {([llength $core] + $runs - 1) / $runs}]
for {set run 0} {$run < $runs} {incr run} {
    set sequence [concat $sequence [lrange $core [expr {$run * $run_length}] [expr {($run + 1) * $run_length - 1}]]]
    if {$run < [llength $others]} {
        set sequence [concat $sequence [lindex $others $run]]
    }
}

# CHAIN ENDS
# Each chain is described by its head (the net that feeds its first flop, and
# the tree and clock net of whatever launches onto it) and its tail (the input
# pin that its last flop drives).
set chains {}
if {$design eq "engine"} {
    foreach index {0 1} {
        set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        # The constant that drives the output is replaced by a buffer from
        # the last flop.
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set tie [[lindex [net_driver $out_net] 1] getInst]
        odb::dbInst_destroy $tie
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_${index}_driver"]
        [$buffer findITerm X] connect $out_net
        set tail [$buffer findITerm A]
        lappend chains [dict create index $index head $head_net tail $tail launcher {} segment 0]
    }
    set order {0 1}
} else {
    set engine_lengths [dict create]
    set scan_file [open $::env(ENGINE_VIEWS)/scan_chains.txt]
    foreach line [split [read $scan_file] "\n"] {
        if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
            dict set engine_lengths $index $length
        }
    }
    close $scan_file
    if {[dict size $engine_lengths] != 2} {
        utl::error FLW 912 "Engine scan lengths not found"
    }
    set test_mode_net [[[$block findInst u_pad_south_test_mode] findITerm p2c] getNet]
    foreach index {0 1 2 3 4 5 6 7} {
        set out_pad [$block findInst "g_pad_east_scan_out\[$index\].u_pad"]
        set gate [[lindex [net_driver [[$out_pad findITerm c2p] getNet]] 1] getInst]
        if {$index < 4} {
            set engine [$block findInst "u_core.g_engine\[[expr {$index / 2}]\].u_engine"]
            set head_net [[$engine findITerm "scan_out\[[expr {$index % 2}]\]"] getNet]
            set launcher [list engine[expr {$index / 2}] 0 [[$engine findITerm clk] getNet]]
            set segment [dict get $engine_lengths [expr {$index % 2}]]
        } else {
            set in_pad [$block findInst "g_pad_south_scan_in\[$index\].u_pad"]
            set head_net [[$in_pad findITerm p2c] getNet]
            set launcher {}
            set segment 0
        }
        # Placement may have buffered the path from the head to the gate.
        set tail NULL
        foreach pin {A B} {
            set net [[$gate findITerm $pin] getNet]
            while {$net ne $head_net} {
                lassign [net_driver $net] kind driver
                if {$kind ne "iterm" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$net eq $head_net} {
                set tail [$gate findITerm $pin]
            }
        }
        if {$tail eq "NULL"} {
            utl::error FLW 913 "Scan output gate [$gate getName] of chain $index does not read [$head_net getName]"
        }
        lappend chains [dict create index $index head $head_net tail $tail launcher $launcher segment $segment]
    }
    set order {4 5 6 7 0 1 2 3}
}

# LENGTHS
set total $flop_count
foreach chain $chains {
    incr total [dict get $chain segment]
}
set chain_count [llength $chains]
set position 0
set stitched {}
foreach index $order {
    set chain [lindex $chains [lsearch -index 1 $chains $index]]
    set share [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
    set count [expr {$share - [dict get $chain segment]}]
    set members {}
    if {[dict get $chain launcher] eq {} && [llength $falling] > 0} {
        set falling [lassign $falling members]
    }
    set count [expr {$count - [llength $members]}]
    set members [concat $members [lrange $sequence $position [expr {$position + $count - 1}]]]
    incr position $count
    dict set chain members $members
    lappend stitched $chain
}
if {$position != [llength $sequence] || [llength $falling] > 0} {
    utl::error FLW 914 "Scan lengths leave [expr {[llength $sequence] - $position}] flops out"
}

# STITCH
set lockups 0
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
file mkdir $::env(LEVEL_BUILD)/place
set report [open $::env(LEVEL_BUILD)/place/scan_chains.txt w]
foreach chain $stitched {
    set index [dict get $chain index]
    set members [dict get $chain members]

    # A synchronizer's first stage never ends a run of flops.
    set last [expr {[llength $members] - 1}]
    if {$last > 0 && [string match *.first_stage* [[lindex $members $last 0] getName]]} {
        set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
    }

    set data_net [dict get $chain head]
    set launcher [dict get $chain launcher]
    set lines {}
    set position 0
    foreach member $members {
        lassign $member inst root parity
        set capture [$inst findITerm SCD]
        if {$launcher ne {}} {
            lassign $launcher launch_root launch_parity launch_clock
            if {$launch_parity == $parity && $launch_root ne $root} {
                set name "scan_lockup_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                lassign [$inst getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                set reset_net [scan_new_net $block ${name}_reset]
                [$tie findITerm L_HI] connect $reset_net
                [$latch findITerm RESET_B] connect $reset_net
                [$latch findITerm GATE_N] connect $launch_clock
                [$latch findITerm D] connect $data_net
                set data_net [scan_new_net $block ${name}_q]
                [$latch findITerm Q] connect $data_net
                lappend lines "$index - $name lockup $launch_root"
                incr lockups
            } elseif {$launch_parity == 0 && $parity == 1} {
                utl::warn FLW 915 "Chain $index captures on a falling edge after a rising one at [$inst getName]"
            }
        }
        $capture connect $data_net
        lappend lines "$index $position [$inst getName] flop $root [expr {$parity ? "falling" : "rising"}]"
        incr position
        set data_net [output_net $block $inst]
        set launcher [list $root $parity [[$inst findITerm CLK] getNet]]
    }

    set tail [dict get $chain tail]
    $tail disconnect
    $tail connect $data_net
    set tail_inst [$tail getInst]
    if {[$tail_inst getPlacementStatus] eq "NONE" || [$tail_inst getPlacementStatus] eq "UNPLACED"} {
        lassign [[lindex $members end 0] getLocation] x y
        $tail_inst setLocation $x $y
        $tail_inst setPlacementStatus PLACED
    }
    set length [expr {[llength $members] + [dict get $chain segment]}]
    puts $report "chain $index length $length"
    foreach line $lines {
        puts $report "  $line"
    }
    utl::report "Scan chain $index: [llength $members] flops here, [dict get $chain segment] in the block, $length in all"
}
close $report

# Drivers left without a load, such as buffers between a chain's head and
# its output gate.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
            }
        }
        if {!$loaded} {
            utl::report "Scan stitch removes [$inst getName], which drives nothing"
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
# The new latches, ties and buffers join the supply nets here, since the
# grid's connections were made before they existed.
global_connect

utl::report "Scan stitch: [llength $stitched] chains, $flop_count flops, $lockups lockup latches"
