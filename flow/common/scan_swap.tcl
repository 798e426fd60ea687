# SCAN FLOP SWAP
# Every flop becomes its scan twin under the same name, with SCE on the scan
# enable. SCD is left open here and tied to a chain by scan_stitch.tcl after
# global placement. This runs ahead of the power grid.
set block [ord::get_db_block]
set db [ord::get_db]

# At the chip level the enable comes from its pad, in a block from its port.
proc scan_enable_net {block} {
    set pad [$block findInst u_pad_south_scan_en]
    if {$pad ne "NULL"} {
        return [[$pad findITerm p2c] getNet]
    }
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        utl::error FLW 901 "No scan enable port or pad found"
    }
    return [$port getNet]
}

set scan_en_net [scan_enable_net $block]

# At the chip level the pad's loads move behind a root buffer, so that the
# repair builds the enable's tree from a standard cell.
if {[$block findInst u_pad_south_scan_en] ne "NULL"} {
    set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_en_root]
    set root_net [odb::dbNet_create $block scan_en_tree]
    foreach iterm [$scan_en_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    [$root findITerm A] connect $scan_en_net
    [$root findITerm X] connect $root_net
    set scan_en_net $root_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq_(\d)$} $master_name -> drive]} {
        continue
    }
    set twin [$db findMaster sg13g2_sdfrbpq_$drive]
    set name [$inst getName]
    set pin_nets {}
    foreach pin {CLK D RESET_B Q} {
        lappend pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pin_nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    incr swapped
}
utl::report "Scan swap: $swapped flops replaced by their scan twins"

# CONSTRAINTS AGAIN
# The exceptions that name flops by cell or pin went with the old instances,
# and the floorplan's constraints are written after this step. They are read
# again, so that placement keeps the crossing and reset bounds.
source $::env(FLOW_SDC)
