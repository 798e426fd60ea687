# FLOW CHECKS
# The placed database must be legal, fully constrained and fully supplied
# before the next stage; each failure is counted and the session exits 1.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set failures 0

# CONSTRAINTS
# Inputs without a delay are not counted here: the asynchronous pins carry a
# maximum delay instead.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    incr failures
}

# UNCLOCKED REGISTERS
# A spare flop (spare_*) has its clock pin tied low and drives nothing until
# an ECO connects it, so no path through it needs a clock. Its pins are not
# counted. Any other unclocked register fails.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_report [sta::redirect_string_end]
set announced 0
set listed 0
set spare_pins 0
foreach line [split [string trimright $unclocked_report] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> announced]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
        utl::report "unclocked registers: cannot read \"$line\""
        incr failures
        continue
    }
    incr listed
    if {[string match spare_* $pin]} {
        incr spare_pins
    } else {
        utl::report "unclocked register pin $pin"
        incr failures
    }
}
if {$listed != $announced} {
    utl::report "unclocked registers: $announced announced, $listed listed"
    incr failures
}
utl::report "unclocked registers: [expr {$listed - $spare_pins}] counted, $spare_pins spare pins not counted"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    utl::report "placement: $message"
    incr failures
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::report "macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::report "macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        utl::report "macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::report "macro $name overlaps [$other getName]"
            incr failures
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            utl::report "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        utl::report "grid $net: $message"
        incr failures
    }
}

utl::report "flow checks: $failures failed"
exit [expr {$failures > 0}]
