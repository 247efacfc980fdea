# Netlist of a placed or final database for the scan shift simulation
# usage: openroad scripts/scan_shift/write_netlist.tcl, with SCAN_DB,
# SCAN_NETLIST and optionally SCAN_BREAK=1
source flow/config/scan.tcl

foreach name {SCAN_DB SCAN_NETLIST} {
    if {![info exists ::env($name)]} {
        error "write_netlist: $name is not set"
    }
}
if {![file exists $::env(SCAN_DB)]} {
    error "write_netlist: no database $::env(SCAN_DB)"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Repair buffers the scan nets, so a flop's scan source is found through them
proc scan_source {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Broken chain on request: one flop's scan input is moved to the net that
# feeds its predecessor's scan input, so the chain loses one flop.
set note_file [file rootname $::env(SCAN_NETLIST)]_break.txt
file delete $note_file
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne "" && $::env(SCAN_BREAK) ne "0"} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    set broken ""
    foreach inst [lrange $flops [expr {[llength $flops] / 2}] end] {
        set previous [scan_source [[$inst findITerm $scan_data_pin] getNet]]
        if {$previous ne "" && [string match $scan_flop_pattern [[$previous getMaster] getName]]} {
            set broken $inst
            break
        }
    }
    if {$broken eq ""} {
        error "write_netlist: no flop found to break a chain at"
    }
    set pin [$broken findITerm $scan_data_pin]
    $pin disconnect
    $pin connect [[$previous findITerm $scan_data_pin] getNet]
    set note "[$broken getName] takes its scan input from ahead of [$previous getName], which the chain now skips"
    puts "write_netlist: $note"
    set file [open $note_file w]
    puts $file $note
    close $file
}

write_verilog $::env(SCAN_NETLIST)
