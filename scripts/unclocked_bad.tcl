# UNCLOCKED REGISTER
# The first scan flop outside the spares, with a plain name, loses its clock.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* $name]} {
        continue
    }
    if {![regexp {^[A-Za-z0-9_.$]+$} $name]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
        set register $name
        break
    }
}
if {$register eq ""} {
    utl::error FLW 420 "no scan flop with a clock found"
}
utl::report "clock pin of $register taken off net [[$clock getNet] getName]"
$clock disconnect

write_db $::env(BAD_ODB)
set register_file [open $::env(BAD_REGISTER) w]
puts $register_file $register
close $register_file
