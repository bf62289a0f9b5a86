# OpenRCX extraction of release 2.1's rounds, with each via given the kit's resistance
#
# The same session as extract.tcl, which releases 1.0 and 2.0 keep so that make rebuilds
# them as made. CUT_RESISTANCE names the platform's RC file.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/cut_resistance.tcl
read_corners
read_db $::env(RESULTS)/$::env(EXTRACT_DB)
set_cut_resistance $::env(CUT_RESISTANCE)
puts "nets renamed apart from instances: [rename_nets_apart]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(EXTRACT_SPEF).partial
file rename -force $::env(RESULTS)/$::env(EXTRACT_SPEF).partial $::env(RESULTS)/$::env(EXTRACT_SPEF)
