# Run-time SRAM views from the installed kit, without the withdrawn shape
# usage: tclsh mem_setup.tcl OUT_DIR

set out_dir [lindex $argv 0]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The memory release withdrew this shape. No view of it may reach build/mem,
# so that any netlist that still instances it fails to link.
set withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}

file delete -force $out_dir
file mkdir $out_dir

# Shapes with every view
set shapes {}
foreach lef [lsort [glob $kit/lef/RM_IHPSG13_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name eq $withdrawn} {
        puts "mem: $name left out (withdrawn)"
        continue
    }
    set views [list $lef $kit/gds/$name.gds $kit/verilog/$name.v]
    foreach corner $corners {
        lappend views $kit/lib/${name}_$corner.lib
    }
    set missing {}
    foreach view $views {
        if {![file exists $view]} {
            lappend missing [file tail $view]
        }
    }
    if {[llength $missing]} {
        puts "mem: $name left out, the kit lacks [join $missing {, }]"
        continue
    }
    foreach view $views {
        file copy $view $out_dir/
    }
    lappend shapes $name
}

# Behavioural cores that the kit's models instantiate
foreach core [glob $kit/verilog/RM_IHPSG13_*_core_behavioral*.v] {
    file copy $core $out_dir/
}

# List of the shapes built
set list [open $out_dir/shapes.txt w]
puts $list [join $shapes \n]
close $list

foreach name $shapes {
    foreach view [glob $out_dir/$name*] {
        if {[string first $withdrawn [file tail $view]] >= 0} {
            error "mem: view of the withdrawn shape in $out_dir"
        }
    }
}
puts "mem: [llength $shapes] shapes in $out_dir"
