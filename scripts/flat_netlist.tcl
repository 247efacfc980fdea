# Netlist of a final database for flat timing: fill and spacer cells left
# out, antenna cells kept, since the extracted wires of a net can run
# through an antenna cell's pin to the loads beyond it
# usage: FLAT_DB=6_final.odb FLAT_NETLIST=out.v openroad scripts/flat_netlist.tcl
read_db $::env(FLAT_DB)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(FLAT_NETLIST)
puts "flat_netlist: $::env(FLAT_NETLIST) from $::env(FLAT_DB)"
