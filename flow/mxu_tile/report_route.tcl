# Timing, clock tree and hold buffers of a tile stage at one corner: TILE_STAGE (6_final unless given)
source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : "6_final"}]
set timing_corner $::env(CORNERS)
if {[llength $timing_corner] != 1} { error "one corner a session, not '$timing_corner'" }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The project's SDC is read, because the stage's copy names the slow library in set_driving_cell.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
puts "Stage $stage, corner $timing_corner"

# Setup and hold
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock tree
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Slew on the clock network
set worst_slew 0
set worst_pin ""
set slow_pins 0
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > 100} { incr slow_pins }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "Clock pin slew: worst %.1f ps at %s, %d pins over 100 ps" $worst_slew $worst_pin $slow_pins]

# Cells, area and hold buffers
# Fill, decap and taps are left out of the cell area, as sign-off counts it.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set placed_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "Cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area \
    [expr {100.0 * $placed_area / $core_area}]]
puts [format "Hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]

# SRAM clocks against the registers' mean, last because a late SRAM fails the report
source [file join [file dirname [info script]] report_sram_clock.tcl]
