# Extracted parasitics by corner

# Extracted parasitics at each corner as sign-off reads them: its slow
# corner takes the capacitance of the extracted SPEF 12% up (max RC) and its
# fast corner 12% down (min RC), so a SPEF read unscaled at slow reads the
# slow corner about 0.7 ns too well on the partition's worst paths. Each
# corner gets a copy with its own capacitance unit.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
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
