#!/usr/bin/env tclsh
# Scan shift simulation of a gate-level netlist in Icarus, with the kit's cell models
# usage: tclsh scripts/scan_shift/scan_shift.tcl -out DIR -netlist FILE -chains REPORT
#            ?-block NETLIST -block_chains REPORT -instances {NAMES}? ?-test_mode 0?

set options {-out "" -netlist "" -chains "" -block "" -block_chains "" -instances "" -test_mode 1}
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts stderr "scan_shift: unknown option $name"
        exit 2
    }
    dict set options $name $value
}
set out_dir [dict get $options -out]
if {$out_dir eq ""} {
    puts stderr "scan_shift: no -out folder"
    exit 2
}
file mkdir $out_dir
set report_file $out_dir/report.txt
file delete $report_file

proc fail {message} {
    global report_file
    set file [open $report_file w]
    puts $file "scan_shift: FAIL $message"
    close $file
    puts "scan_shift: FAIL $message"
    exit 1
}

# Tools and files
foreach tool {iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}

# Icarus 12 leaves the delayed signals of the kit's timing checks
# undriven, so every flop of the netlist stays unknown.
catch {exec iverilog -V 2>@1} version
if {![regexp {Icarus Verilog version ([0-9]+)} $version -> major] || $major < 13} {
    fail "Icarus Verilog 13 or later is needed, found: [lindex [split $version \n] 0]"
}
foreach name {PDK_ROOT MEM_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set tb_file [file dirname [info script]]/scan_shift_tb.sv
set inputs [list $cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v $tb_file [dict get $options -netlist] [dict get $options -chains]]
if {[dict get $options -block] ne ""} {
    lappend inputs [dict get $options -block] [dict get $options -block_chains]
}
foreach path $inputs {
    if {$path eq "" || ![file exists $path]} {
        fail "missing file '$path'"
    }
}
set macro_models [lsort [glob -nocomplain $::env(MEM_DIR)/RM_IHPSG13_*.v]]
if {![llength $macro_models]} {
    fail "no SRAM models in $::env(MEM_DIR)"
}

# Chain lengths from the scan stage's report
proc read_chains {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+) flops} $line -> index clock length]} {
            dict set chains $index $length
        }
    }
    close $file
    if {![dict size $chains]} {
        fail "no chain in $path"
    }
    return $chains
}

# Module, ports, scan flops, their reset nets and the reset synchronizer
# stages of a netlist written by OpenROAD
set stage_pattern {*_reset.chain\[*}

proc read_netlist {path} {
    global stage_pattern
    set module ""
    set ports {}
    set flops 0
    set resets {}
    set stages {}
    set instance ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {$module eq "" && [regexp {^module\s+(\S+)\s*\(} $line -> name]} {
            set module $name
        } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
            set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
            lappend ports [list $direction $width $name]
        } elseif {[regexp {^\s*sg13g2_sdf\w*\s+(\\\S+ |\S+)\s*\((.*)$} $line -> name rest]} {
            incr flops
            set instance [string trimright $name]
            set text $rest
        } elseif {$instance ne ""} {
            append text $line
        }
        if {$instance ne "" && [string match {*);} [string trimright $line]]} {
            foreach {match net} [regexp -all -inline {\.(?:RESET_B|SET_B)\(([^()]*)\)} $text] {
                set net [string trim $net]
                if {![regexp {^[0-9]+'b} $net]} {
                    dict set resets "$net " 1
                }
            }
            if {[string match $stage_pattern $instance]} {
                lappend stages $instance
            }
            set instance ""
        }
    }
    close $file
    if {$module eq ""} {
        fail "no module in $path"
    }
    return [list $module $ports $flops [dict keys $resets] $stages]
}

proc total {chains} {
    set sum 0
    foreach length [dict values $chains] {
        incr sum $length
    }
    return $sum
}

lassign [read_netlist [dict get $options -netlist]] module ports flops resets stages
set chains [read_chains [dict get $options -chains]]
if {[total $chains] != $flops} {
    fail "the chain report holds [total $chains] flops and the netlist $flops scan flops"
}
set reset_refs {}
foreach net $resets {
    lappend reset_refs "dut.$net"
}
set stage_refs {}
foreach name $stages {
    lappend stage_refs "dut.$name .Q"
}

# A hardened block's chains come out on the level's scan ports in instance
# order, each instance taking as many ports as the block has chains.
set block_chains {}
set instances [dict get $options -instances]
if {[dict get $options -block] ne ""} {
    lassign [read_netlist [dict get $options -block]] block_module block_ports block_flops block_resets block_stages
    set block_chains [read_chains [dict get $options -block_chains]]
    if {[total $block_chains] != $block_flops} {
        fail "the block's chain report holds [total $block_chains] flops and its netlist $block_flops scan flops"
    }
    if {![llength $instances]} {
        fail "no -instances for the block $block_module"
    }
    foreach instance $instances {
        foreach net $block_resets {
            lappend reset_refs "dut.$instance.$net"
        }
        foreach name $block_stages {
            lappend stage_refs "dut.$instance.$name .Q"
        }
    }
}

# Every scan_out port needs a chain, and every chain a port
set width 0
set port_names {}
foreach port $ports {
    lassign $port direction size name
    lappend port_names $name
    if {$name eq "scan_out"} {
        set width $size
    }
}
foreach name {core_clk det_clk core_rst_n det_rst_n test_mode scan_en scan_in scan_out} {
    if {$name ni $port_names} {
        fail "$module has no port $name"
    }
}
set lengths {}
for {set index 0} {$index < $width} {incr index} {
    set per_block [dict size $block_chains]
    if {[dict exists $chains $index]} {
        set length [dict get $chains $index]
        set owner $module
    } elseif {$per_block && $index / $per_block < [llength $instances] && [dict exists $block_chains [expr {$index % $per_block}]]} {
        set length [dict get $block_chains [expr {$index % $per_block}]]
        set owner [lindex $instances [expr {$index / $per_block}]]
    } else {
        fail "no chain found for scan_out\[$index\]"
    }
    lappend lengths $length
    set chain_owner($index) $owner
}
foreach index [dict keys $chains] {
    if {$index >= $width} {
        fail "chain $index of the report has no scan_out port"
    }
}
if {![llength $stage_refs]} {
    fail "no reset synchronizer stage ($stage_pattern) in the netlist"
}
if {![llength $reset_refs]} {
    fail "no reset pin on any scan flop"
}

# Testbench include: ports, chain lengths, reset pins and stages. The
# vectors list their last entry first, so bit i is name i.
set file [open $out_dir/scan_shift_dut.svh w]
puts $file "localparam int PORTS = $width;"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $file "localparam int CYCLES = 2 * LONGEST + TAIL;"
puts $file "localparam int RESET_PINS = [llength $reset_refs];"
puts $file "localparam int STAGES = [llength $stage_refs];"
puts $file ""
puts $file "function automatic int chain_length(int index);"
puts $file "    case (index)"
set index 0
foreach length $lengths {
    puts $file "        $index: return $length;"
    incr index
}
puts $file "        default: return 0;"
puts $file "    endcase"
puts $file "endfunction"
puts $file ""
puts $file "reg \[PORTS-1:0\] scan_in = '0;"
puts $file "wire \[PORTS-1:0\] scan_out;"
puts $file ""
set connections {}
foreach port $ports {
    lassign $port direction size name
    if {$name in {core_clk det_clk core_rst_n det_rst_n test_mode scan_en scan_in scan_out}} {
        lappend connections "    .$name\($name\)"
    } elseif {$direction eq "input"} {
        lappend connections "    .$name\('0\)"
    } else {
        lappend connections "    .$name\(\)"
    }
}
puts $file "$module dut ("
puts $file [join $connections ",\n"]
puts $file ");"
puts $file ""
foreach {vector references namer} [list reset_pins $reset_refs reset_pin_name sync_stages $stage_refs stage_name] {
    set size [llength $references]
    puts $file "wire \[$size-1:0\] $vector = \{"
    puts $file "    [join [lreverse $references] ",\n    "]"
    puts $file "\};"
    puts $file ""
    puts $file "function automatic string $namer\(int index\);"
    puts $file "    case (index)"
    set index 0
    foreach reference $references {
        puts $file "        $index: return \"[string map {\\ \\\\ \" \\\"} [string trim $reference]]\";"
        incr index
    }
    puts $file "        default: return \"\";"
    puts $file "    endcase"
    puts $file "endfunction"
    puts $file ""
}
close $file

# Cell models with a clock-to-Q delay. With the kit's zero delays, a flop
# behind a clock gate or a clock buffer is clocked a delta cycle after its
# neighbour's Q has changed, and the chain loses bits.
set file [open $cell_dir/sg13g2_stdcell.v]
set cells [read $file]
close $file
set delayed [regsub -all {\m(buf|not) \((Q|Q_N), } $cells {\1 #(0.1) (\2, } cells]
if {!$delayed} {
    fail "no flop outputs found in $cell_dir/sg13g2_stdcell.v"
}
set file [open $out_dir/cells.v w]
puts -nonewline $file $cells
close $file

# Compile and run
set netlists [list [dict get $options -netlist]]
if {[dict get $options -block] ne ""} {
    lappend netlists [dict get $options -block]
}
set start [clock seconds]
if {[catch {exec iverilog -g2012 -o $out_dir/scan_shift.vvp -s scan_shift_tb -I $out_dir \
        $tb_file $out_dir/cells.v $cell_dir/sg13g2_udp.v {*}$macro_models {*}$netlists \
        >& $out_dir/compile.log} message]} {
    fail "iverilog failed, see $out_dir/compile.log"
}
set compiled [clock seconds]
set plusargs {}
if {![dict get $options -test_mode]} {
    lappend plusargs +no_test_mode
}
if {[catch {exec vvp -n $out_dir/scan_shift.vvp {*}$plusargs >& $out_dir/simulation.log} message]} {
    fail "vvp failed, see $out_dir/simulation.log"
}
set finished [clock seconds]

# Results
set file [open $out_dir/simulation.log]
set log [read $file]
close $file
set failures {}
set lines {}
set note_file [file rootname [dict get $options -netlist]]_break.txt
if {[file exists $note_file]} {
    set file [open $note_file]
    lappend lines "netlist changed on purpose: [string trim [read $file]]"
    close $file
}
if {![dict get $options -test_mode]} {
    lappend lines "test_mode held low on purpose"
}
lappend lines [format "%-6s %-10s %7s %9s %11s %9s  %s" chain owner length compared mismatches "first bad" result]
for {set index 0} {$index < $width} {incr index} {
    if {![regexp "CHAIN $index length (\[0-9\]+) compared (\[0-9\]+) mismatches (\[0-9\]+) unknown (\[0-9\]+) first_bad (-?\[0-9\]+)" \
            $log -> length compared mismatches unknown first_bad]} {
        lappend failures "no result for chain $index"
        continue
    }
    set result pass
    if {$mismatches || $compared != $length + 64} {
        set result fail
        lappend failures "chain $index ($chain_owner($index), $length flops): $mismatches of $compared bits differ, $unknown unknown, first at bit $first_bad"
    }
    lappend lines [format "%-6d %-10s %7d %9d %11d %9s  %s" $index $chain_owner($index) $length $compared $mismatches \
        [expr {$first_bad < 0 ? "-" : $first_bad}] $result]
}
if {![regexp {RESETS ([0-9]+)} $log -> resets_seen]} {
    lappend failures "no reset result"
} elseif {$resets_seen} {
    lappend failures "reset pins were away from 1 at $resets_seen changes or samples during the shift"
}
lappend lines "reset pins watched: [llength $reset_refs], away from 1 at [expr {[info exists resets_seen] ? $resets_seen : {unread}}] changes or samples"
set stage_count 0
foreach {match name count} [regexp -all -inline -line {^STAGE (.*) zeros ([0-9]+)$} $log] {
    incr stage_count
    regsub {^dut\.(.*) \.Q$} $name {\1} name
    lappend lines "zeros through $name: $count"
    if {!$count} {
        lappend failures "no zero passed $name"
    }
}
if {$stage_count != [llength $stage_refs]} {
    lappend failures "[llength $stage_refs] synchronizer stages, $stage_count results"
}
if {![regexp {CYCLES ([0-9]+)} $log -> cycles]} {
    lappend failures "the simulation did not finish"
    set cycles 0
}
lappend lines "shift cycles $cycles at 25 MHz, compile [expr {$compiled - $start}] s, simulation [expr {$finished - $compiled}] s"

set file [open $report_file w]
foreach line $lines {
    puts $file $line
    puts $line
}
if {[llength $failures]} {
    foreach failure $failures {
        puts $file "scan_shift: FAIL $failure"
        puts "scan_shift: FAIL $failure"
    }
    close $file
    exit 1
}
puts $file "scan_shift: PASS"
puts "scan_shift: PASS"
close $file
