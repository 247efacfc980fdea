# Libraries and corners shared by every stage

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Standard cells, read in place from the platform
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM views come only from the memory set-up
set mem_dir $::env(MEM_DIR)
if {![file exists $mem_dir/shapes.txt]} {
    error "no memory set-up in $mem_dir (make mem)"
}
set macro_lefs [lsort [glob $mem_dir/RM_*.lef]]
set macro_lib(slow) [lsort [glob $mem_dir/RM_*_slow_1p08V_125C.lib]]
set macro_lib(typ) [lsort [glob $mem_dir/RM_*_typ_1p20V_25C.lib]]
set macro_lib(fast) [lsort [glob $mem_dir/RM_*_fast_1p32V_m55C.lib]]

# The platform bars these from mapping. The scan clock gate is placed by
# the clockgate pass by name, not by the mapper.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock gates: the tree's stages and the ECO's clock-leaf step leave their
# clock pins where the tree put them, since a buffer ahead of a gate delays
# every register behind it
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

set threads $::env(THREADS)

# Tie cells and their output pins
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Routing layers and tracks, shared by the OpenROAD stages. Signals use
# Metal2 to Metal5 (Metal1 only inside cells and for pin access), and
# TopMetal1 carries the grid alone.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Views for an OpenROAD session: the database holds the LEFs once it exists.
proc read_views {{database ""}} {
    global tech_lef cell_lef macro_lefs cell_lib macro_lib
    if {$database eq ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
    } else {
        read_db $database
    }
    read_liberty $cell_lib(slow)
    foreach lib $macro_lib(slow) {
        read_liberty $lib
    }
}

# Sign-off's corner capacitance: its slow corner takes the extracted SPEF's
# capacitance 12% up (max RC) and its fast corner 12% down (min RC). A SPEF
# read unscaled at slow reads the partition's worst paths about 0.7 ns too
# well, so extracted timing and the estimates after placement both use it.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Estimated wires take more at slow. Against extraction, the global-route
# estimate of nets over 80 fF came out 1.21 and 1.22 times too low in sum
# on two routed partitions (the clean build of commit ae87003 and route-16),
# where shorter nets came out too high, and the long ones set the worst
# paths: the SRAM address fan-out read 1.5 ns worse extracted than
# estimated in a clean build. The slow corner's estimate therefore takes
# sign-off's 12% and that 20% on top.
set estimate_cap_scale {slow 1.344 typ 1.0 fast 0.88}
