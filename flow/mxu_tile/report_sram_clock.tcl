# SRAM clock arrival against the registers' mean at one corner, failing on a late SRAM
if {[ord::get_db_block] eq "NULL"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    set stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : "6_final"}]
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$stage.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$stage eq "6_final"} {
        read_spef $::env(RESULTS_DIR)/6_final.spef
    } elseif {[string match 5_* $stage]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $::env(TILE_SDC_FILE)
    set_propagated_clock [all_clocks]
    puts "Stage $stage, corner $::env(CORNERS)"
}
if {[llength $::env(CORNERS)] != 1} { error "one corner a session, not '$::env(CORNERS)'" }

# SRAMs in row order
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend srams [list $x [get_cells [$inst getName]]]
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
if {![llength $srams]} { error "no SRAM in the design" }
set sram_names [lmap sram $srams { get_full_name $sram }]

# Register clock pins, as launch points of the SRAM input paths
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] ni $sram_names} { lappend register_pins $pin }
}

# Every arrival is taken midway between early and late, as sign-off takes the registers' mean.
set mean [mean_clock_arrival core_clk]
if {$mean == 0.0} { error "core_clk has no propagated arrival at the registers" }
puts [format "Mean register clock arrival %.1f ps" $mean]
puts [format "%-36s %-6s %8s %8s %10s %10s" SRAM pin arrival offset "setup in" "hold in"]

set late {}
set offsets {}
foreach sram $srams {
    set inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend clock_pins $pin } else { lappend inputs $pin }
    }
    if {![llength $clock_pins]} {
        lappend late "[get_full_name $sram] (no clock)"
        continue
    }
    set setup [find_timing_paths -from $register_pins -to $inputs -path_delay max]
    set hold [find_timing_paths -from $register_pins -to $inputs -path_delay min]
    set setup_text [expr {[llength $setup] ? [format %.1f [get_property $setup slack]] : "none"}]
    set hold_text [expr {[llength $hold] ? [format %.1f [get_property $hold slack]] : "none"}]
    foreach pin $clock_pins {
        set early [get_property $pin arrival_min_rise]
        set arrival [expr {($early + [get_property $pin arrival_max_rise]) / 2}]
        set offset [expr {$arrival - $mean}]
        lappend offsets $offset
        puts [format "%-36s %-6s %8.1f %+8.1f %10s %10s" [get_full_name $sram] [get_property $pin lib_pin_name] $arrival \
            $offset $setup_text $hold_text]
        if {$offset > 0} { lappend late [get_full_name $pin] }
    }
}

set offsets [lsort -real $offsets]
puts [format "SRAM clock pins: %d, from %.1f to %.1f ps against the mean" [llength $offsets] \
    [lindex $offsets 0] [lindex $offsets end]]
if {[llength $late]} {
    puts "FAIL late SRAM clock: [join $late {, }]"
    exit 1
}
puts "PASS every SRAM clock is ahead of the registers' mean"
