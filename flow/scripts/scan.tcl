# Scan enables, clock gate test enables and chains
source flow/config/common.tcl
source flow/config/scan.tcl

read_views $build_dir/3_pdn.odb
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set test_mode [[$block findBTerm $test_mode_port] getNet]

# Clock gates. Synthesis tied their test enable low.
set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set pin [$inst findITerm $clock_gate_test_pin]
    $pin disconnect
    $pin connect $test_mode
    incr clock_gates
}

# Scan flops by domain. A flop's clock is traced back through clock gates
# to the port that feeds it.
proc clock_root {net} {
    global clock_gate_master
    while {[$net getBTerms] eq ""} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $clock_gate_master} {
            error "scan: clock net [$net getName] is driven by neither a port nor a clock gate"
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return ""
}

set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $scan_flop_pattern [$master getName]]} {
        if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_master} {
            incr others
            puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        }
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops($domain) $inst
    set clock_of([$inst getName]) $domain
}
if {$others} {
    error "scan: $others registers are not scan flops"
}

# A synchronizer's first stage is a flop whose data comes straight from a
# flop of the other domain. No chain may end on one, because scan_out would
# then be a second load on the unsettled stage.
proc first_stage {inst} {
    global clock_of
    set net [[$inst findITerm D] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set source [[$pin getInst] getName]
            return [expr {[info exists clock_of($source)] && $clock_of($source) ne $clock_of([$inst getName])}]
        }
    }
    return 0
}

# Chains in name order, which keeps each register's bits and each unit's
# registers together ahead of placement.
set report [open $report_dir/scan_chains.txt w]
set index 0
foreach clock $chain_clocks {
    if {![info exists flops($clock)]} {
        error "scan: no scan flops on $clock"
    }
    set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops($clock)]
    while {[first_stage [lindex $chain end]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set previous [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    foreach inst $chain {
        set pin [$inst findITerm $scan_data_pin]
        $pin disconnect
        $pin connect $previous
        set pin [$inst findITerm $scan_enable_pin]
        $pin disconnect
        $pin connect $scan_enable
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low, so the port leaves that net for the chain.
    set port [$block findBTerm "$scan_out_port\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }

    puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    incr index
}
close $report
puts "scan: $clock_gates clock gates on $test_mode_port, $index chains"

global_connect
write_db $build_dir/4_scan.odb
