# CORNER PARASITICS
# The sign-off extracts once with the kit's rules and times slow with 1.12
# and fast with 0.88 times the extracted capacitance (the C_UNIT of its SPEF).
# The flow's final extraction is scaled the same way, so that every repair
# after routing reads what the sign-off reads.
set ::spef_corner_factors {slow 1.12 typ 1 fast 0.88}

proc spef_corner_file {path corner} {
    return "[file rootname $path]_$corner.spef"
}

# Writes PATH_slow.spef, PATH_typ.spef and PATH_fast.spef beside PATH.
proc write_spef_corners {path} {
    set source [open $path]
    set header {}
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            break
        }
        lappend header $line
    }
    if {![regexp {^\*C_UNIT 1 PF$} $line]} {
        close $source
        error "$path: expected '*C_UNIT 1 PF', read '$line'"
    }
    set body [read $source]
    close $source
    foreach {corner factor} $::spef_corner_factors {
        set target [open [spef_corner_file $path $corner] w]
        puts $target [join $header \n]
        puts $target "*C_UNIT $factor PF"
        puts -nonewline $target $body
        close $target
    }
}

# Reads the file of each of the flow's corners with -corner.
proc read_spef_corners {path} {
    foreach name $::env(CORNERS) {
        set file [spef_corner_file $path $name]
        if {![file exists $file]} {
            error "no parasitics for corner $name: $file"
        }
        read_spef -corner $name $file
    }
}
