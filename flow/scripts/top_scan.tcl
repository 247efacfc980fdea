# Scan chain of the top's own registers, and the test enable of its clock gates
source flow/config/common.tcl
source flow/config/scan.tcl
source flow/config/sardine_bin.tcl

read_db $build_dir/3_pdn.odb
read_liberty $cell_lib(slow)
read_liberty $::env(VIEWS_DIR)/${partition}_slow.lib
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

# Every register of the top is on core_clk, which the partitions' chains
# leave to the last chain.
set flops {}
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $scan_flop_pattern [$master getName]]} {
        lappend flops $inst
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_master} {
        incr others
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}
if {$others} {
    error "scan: $others registers are not scan flops"
}
if {![llength $flops]} {
    error "scan: no scan flops in the top"
}

# Ports split by synthesis keep their bit index escaped in the database.
proc find_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [$block findBTerm [string map {\[ \\[ \] \\]} $name]]
    }
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    return $port
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return ""
}

# Chain in name order. The top has no synchronizer of its own, since the
# reset synchronizer's stages are bypassed in test_mode.
set chain [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set previous [[find_port "$scan_in_port\[$top_chain\]"] getNet]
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
set port [find_port "$scan_out_port\[$top_chain\]"]
set tied [$port getNet]
$port disconnect
$port connect $previous
if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "chain %d  core_clk %5d flops  first %s  last %s" $top_chain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
foreach inst $chain {
    puts $report "  [$inst getName]"
}
close $report
puts "scan: $clock_gates clock gates on $test_mode_port, chain $top_chain of [llength $chain] flops"

global_connect
write_db $build_dir/4_scan.odb
