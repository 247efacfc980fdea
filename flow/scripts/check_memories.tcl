# Fails when a netlist under the build folder instances the withdrawn SRAM
# usage: tclsh check_memories.tcl BUILD_DIR MEM_DIR

lassign $argv build_dir mem_dir
set withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist

# Memory views
if {![file exists $mem_dir/shapes.txt]} {
    puts "check-memories: FAIL, no memory set-up in $mem_dir"
    exit 1
}
set stray [glob -nocomplain $mem_dir/$withdrawn*]
if {[llength $stray]} {
    puts "check-memories: FAIL, withdrawn views in $mem_dir: $stray"
    exit 1
}

# Netlists. grep exits 1 when nothing matches and 2 on an error, which is a
# failure too.
set status [catch {exec grep -rlw --include=*.v --include=*.def $withdrawn $build_dir/} found]
if {$status == 0} {
    puts "check-memories: FAIL, $withdrawn instanced in:"
    puts $found
    exit 1
}
if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
    puts "check-memories: FAIL, search did not run: $found"
    exit 1
}
set count [llength [split [exec find -L $build_dir -name *.v] \n]]
puts "check-memories: PASS, $count netlists, none instances $withdrawn"
