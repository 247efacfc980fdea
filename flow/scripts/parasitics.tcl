# Extracted parasitics by corner

# Each corner reads a copy of the SPEF with its own capacitance unit, as
# sign-off does (corner_cap_scale in flow/config/common.tcl).
proc corner_spef {spef_file corner} {
    global corner_cap_scale
    if {[catch {exec grep -c {^\*C_UNIT 1 PF$} $spef_file} count] || $count != 1} {
        error "corner_spef: $spef_file has no single '*C_UNIT 1 PF' line"
    }
    set scaled [file rootname $spef_file]_${corner}_[pid].spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT [dict get $corner_cap_scale $corner] PF/" $spef_file > $scaled
    return $scaled
}
# Reads the scaled copies, each for its corner, or with single set the one
# corner of a session that has only one
proc read_corner_spef {spef_file corners {single 0}} {
    foreach corner $corners {
        set scaled [corner_spef $spef_file $corner]
        if {$single} {
            read_spef $scaled
        } else {
            read_spef -corner $corner $scaled
        }
        file delete $scaled
    }
}
