# SRAM row along the north edge of the tile
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set site_width 0.054
set m4_pitch 0.048

# Banks by master, in column order
proc banks_of {block master_name pattern expected} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            error "cannot read the column index of [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != $expected} {
        error "expected $expected instances of $master_name, found [llength $found]"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set weight_banks [banks_of $block fakeram7_256x32 {^u_col([0-9]+)\.} 6]
set accumulator_banks [banks_of $block fakeregfile_64x64 {^u_acc([0-9]+)\.} 3]

# Row order, west to east: two weight banks, then the pair's accumulator bank
set row {}
foreach pair {0 1 2} {
    lappend row [lindex $weight_banks [expr {2 * $pair}]] \
        [lindex $weight_banks [expr {2 * $pair + 1}]] \
        [lindex $accumulator_banks $pair]
}

# Every macro stays R0, so its pins face west into its own channel. The row is spread evenly:
# each macro sits at the east end of a ninth of the core, and the rest of that ninth is its channel.
set slot [expr {$core_width / 9.0}]
foreach inst $row position {0 1 2 3 4 5 6 7 8} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_left + floor((($position + 1) * $slot - $width) / $site_width) * $site_width}]
    # The top edge meets the core's edge or lies at most one M4 pitch below it, so the pins stay on M4 tracks.
    set y [expr {floor(($core_top - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
}
