# OpenRCX extraction of a routed stixel database into SPEF, in a session of its own
#
# extract_parasitics orders each net's wires again as it reads them, and that rewrite has been
# reported to move routed geometry (OpenROAD issue 11471: a clean route came out with
# hundreds of violations). A session that extracts therefore writes no database: the ECO
# stage reads this SPEF beside a fresh copy of the database. EXTRACT_DB and EXTRACT_SPEF name
# the files under RESULTS.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_corners
read_db $::env(RESULTS)/$::env(EXTRACT_DB)
puts "nets renamed apart from instances: [rename_nets_apart]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(EXTRACT_SPEF).partial
file rename -force $::env(RESULTS)/$::env(EXTRACT_SPEF).partial $::env(RESULTS)/$::env(EXTRACT_SPEF)
