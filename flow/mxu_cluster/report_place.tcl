# Timing of a top stage (REPORT_STAGE, 3_place unless given) at one corner under one mode's constraints: REPORT_SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
    report_clock_skew -digits 1
}
puts "Stage $stage, corner $::env(CORNERS)"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_count 20 -format end
report_checks -path_delay min -group_count 20 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Worst path of each kind
set tiles [get_cells -filter "ref_name == mxu_tile" *]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
set registers [get_cells -filter "is_sequential == true && ref_name != mxu_tile" *]

puts "\nInput port to register"
report_checks -path_delay max -from $ports_in -to $registers -fields {slew cap fanout} -digits 1
puts "\nRegister to output port"
report_checks -path_delay max -from $registers -to $ports_out -fields {slew cap fanout} -digits 1
puts "\nRegister to tile"
report_checks -path_delay max -from $registers -to $tile_inputs -fields {slew cap fanout} -digits 1
puts "\nTile to register"
report_checks -path_delay max -from $tile_outputs -to $registers -fields {slew cap fanout} -digits 1
puts "\nPort to tile and tile to port"
report_checks -path_delay max -from $ports_in -to $tile_inputs -digits 1
report_checks -path_delay max -from $tile_outputs -to $ports_out -digits 1
puts "\nRegister to register"
report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} -digits 1

report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
