# Fill, final views and GDS of stixel

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_corners

read_db $::env(RESULTS)/5_5_eco.odb
set ::clock_tree_built 1
read_mode func
check_endpoints
set reports $::env(FLOW_BUILD)/reports
set results $::env(RESULTS)

# Fill
# The technology set-up names the RVT fill. Each gap takes the implant of the cells beside it,
# so the same fill is placed in every flavour.
set fill_cells {}
foreach name $::tech_fill_cells {
  foreach tag $::tech_vt_tags {
    lappend fill_cells [regsub {_R$} $name _$tag]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_keepout

# Net names
puts "nets renamed apart from instances: [rename_nets_apart]"

check_endpoints
check_supplies
check_macros
write_stage $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $::tech_tap_cell] $results/6_final.v

# Timing on extracted wires
# ASAP7 has one set of extraction rules. The SPEF is read once for each corner, since a single
# read left the fast corner's hold several ps off.
# Release 2.1 gives each via the kit's resistance, and the releases before it took vias as shorts.
if { [info exists ::env(CUT_RESISTANCE)] } {
  source $::env(FLOW_DIR)/cut_resistance.tcl
  set_cut_resistance $::env(CUT_RESISTANCE)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results/6_final.spef
}
read_mode func
report_cells $reports/finish_cells.rpt
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 -scenes SS > $reports/finish_paths.rpt
write_clock_report $reports/finish_clock.rpt

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' own GDS, so the
# cells stay instances. It reads the LEF paths in the technology file relative to the DEF's
# folder, and a path that misses loses the vias with only a warning. The SRAMs have no layout
# and stay empty cells.
set klayout $::env(FLOW_BUILD)/klayout
file mkdir $klayout
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $klayout/stixel.lyt \
  --reference-dir $results --lef-files $::tech_lef {*}$::tech_cell_lefs {*}$::tech_macro_lefs
cd [file dirname $::env(FLOW_BUILD)]
exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=stixel \
  -rd in_def=$results/6_final.def -rd in_files=[join $::tech_gds] -rd seal_file= \
  -rd out_file=$results/6_final.partial.gds -rd tech_file=$klayout/stixel.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $::env(FLOW_BUILD)/logs/gds.log
file rename -force $results/6_final.partial.gds $results/6_final.gds

# Picture of the routed block
save_image -resolution 0.25 -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $reports/final.png
