# Extraction of a routed database in a session of its own
#
# Extraction drops the detailed router's patches from the wires that it
# reads, and a router run after it in the same session found hundreds of
# thousands of violations on nets it had not touched. The ECO stage
# therefore extracts here and reads the SPEF.
# usage: EXTRACT_DB=in.odb EXTRACT_SPEF=out.spef openroad extract.tcl
source flow/config/common.tcl
source flow/config/finish.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF)"
