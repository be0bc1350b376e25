# Corner parasitics

# Capacitance factor of each corner. The kit's extraction rules are nominal
# only, and sign-off scales their capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one.
set ::corner_cap_factor {slow 1.12 typ 1 fast 0.88}

# Write a nominal SPEF again with the corner's capacitance unit
proc write_corner_spef {nominal corner corner_spef} {
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    set factor [dict get $::corner_cap_factor $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
        error "no '*C_UNIT 1 PF' line in $nominal"
    }

    # Write beside the target and rename, since sessions side by side may
    # read the same corner file
    set partial $corner_spef.[pid]
    set stream [open $partial w]
    puts -nonewline $stream $scaled
    close $stream
    file rename -force $partial $corner_spef
}

# Read a nominal SPEF at each corner of the session with that corner's factor
proc read_corner_spefs {spef} {
    foreach corner $::env(CORNERS) {
        set corner_spef [file rootname $spef]_$corner.spef
        write_corner_spef $spef $corner $corner_spef
        read_spef -corner $corner $corner_spef
    }
}

# Extract the routed level, and annotate it at each corner
proc extract_corner_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_corner_spefs $spef
}
