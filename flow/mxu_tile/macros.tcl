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
# The column or pair index is the first number in the instance's path (g_column[c], g_pair[k]).
proc banks_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {^[^0-9]*([0-9]+)} [$inst getName] -> index]} {
            error "cannot read the column index of [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set weight_banks [banks_of $block fakeram7_256x32]
set accumulator_banks [banks_of $block fakeregfile_64x64]
set columns [llength $weight_banks]
set pairs [llength $accumulator_banks]
if {$columns == 0 || $columns != 2 * $pairs} {
    error "expected two weight banks for each accumulator bank, found $columns and $pairs"
}

# Row order, west to east: two weight banks, then the pair's accumulator bank
set row {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend row [lindex $weight_banks [expr {2 * $pair}]] \
        [lindex $weight_banks [expr {2 * $pair + 1}]] \
        [lindex $accumulator_banks $pair]
}

# Every macro stays R0, so its pins face west into its own channel. The row is spread evenly:
# each macro sits at the east end of its share of the core, and the rest of that share is its channel.
set slot [expr {$core_width / double([llength $row])}]
set position 0
foreach inst $row {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_left + floor((($position + 1) * $slot - $width) / $site_width) * $site_width}]
    # The top edge meets the core's edge or lies at most one M4 pitch below it, so the pins stay on M4 tracks.
    set y [expr {floor(($core_top - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    incr position
}
