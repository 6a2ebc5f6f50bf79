# Tile placement: two rows of four around the central strip, port edges facing it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tiles by index, from their instance names
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    # The database may keep the brackets of the generate block escaped.
    if {![regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "cannot read the tile index of [$inst getName]"
    }
    lappend tiles [list $index $inst]
}
if {[llength $tiles] != 8} { error "expected 8 tiles, found [llength $tiles]" }
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]

set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]

# Columns, west to east: margin, tile, channel, tile, stream channel, tile, channel, tile, margin.
# Every tile's pins lie on the M4 and M5 tracks of its own grid (0.048 um), so each corner is
# rounded down onto that grid, which can take up to 0.048 um off the channel to its west.
set grid 0.048
set gaps {4.0 8.0 12.0 8.0}
set needed [expr {4 * $tile_width + [tcl::mathop::+ {*}$gaps]}]
if {$needed > $core_right - $core_left + 1e-6} {
    error "four tiles of $tile_width um and the channels need $needed um, the core is [expr {$core_right - $core_left}] um wide"
}
set columns {}
set x $core_left
foreach gap $gaps {
    set x [expr {floor(($x + $gap) / $grid + 1e-6) * $grid}]
    lappend columns $x
    set x [expr {$x + $tile_width}]
}

# The north row is R0 at the top of the core, the south row mirrored (MX) at the bottom, so both
# port edges face the strip. Tiles 0 to 3 go west to east in the north row, 4 to 7 in the south row.
set north_y [expr {floor(($core_top - $tile_height) / $grid + 1e-6) * $grid}]
set south_y [expr {ceil($core_bottom / $grid - 1e-6) * $grid}]
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    set x [lindex $columns [expr {$index % 4}]]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus LOCKED
}
set strip_bottom [expr {$south_y + $tile_height}]
set strip_top $north_y
puts [format "Strip %.3f um high, from y = %.3f to %.3f" [expr {$strip_top - $strip_bottom}] $strip_bottom $strip_top]

# Gap widths, for the log
# The tap step cuts the rows 6 um from each tile's side (MACRO_ROWS_HALO_X), so no channel or margin
# keeps a row and nothing is placed in them. The stream port buffers sit at the strip's edge.
set edges [list $core_left]
foreach x $columns { lappend edges $x [expr {$x + $tile_width}] }
lappend edges $core_right
foreach {x_min x_max} $edges gap_index {0 1 2 3 4} {
    puts [format "Gap %d: %.3f um wide, x = %.3f to %.3f" $gap_index [expr {$x_max - $x_min}] $x_min $x_max]
}
