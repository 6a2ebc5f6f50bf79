# Rows for the stream port buffers at the south end of the stream channel
# The stream pins sit at the south edge, about 96 um below the strip, and the tap step leaves the
# channel between tiles 5 and 6 without rows. A port's first buffer would then stand in the strip,
# and the SDC's driver could not hold the 100 ps transition of B0 over that wire. Rows by the pins
# let the buffers stand there, clear of tile 6's control pins on its west edge, which lie in the
# third next to the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tile_box {block index} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mxu_tile"} continue
        if {[regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> found] && $found == $index} {
            return [$inst getBBox]
        }
    }
    error "tile $index is not in the design"
}
set west_tile [tile_box $block 5]
set east_tile [tile_box $block 6]

# Row template from the strip
set template [lindex [$block getRows] 0]
set site [$template getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {1 * $dbu}]
set x_start [expr {(([$west_tile xMax] + $margin + $site_width - 1) / $site_width) * $site_width}]
set x_end [expr {(([$east_tile xMin] - $margin) / $site_width) * $site_width}]
set site_count [expr {($x_end - $x_start) / $site_width}]
set core_bottom [[$block getCoreArea] yMin]

# 24 rows hold about three times the area of the 170 port buffers. They start 36 um up the
# channel, next to the first row of VSS bumps at 50 um. At the die's edge the buffers stood 46 um
# from the nearest VSS bump and their drop reached 2.1% against the top's 1.6%. With the channel's
# whole southern half in rows, the tree builder and the placer filled it with clock buffers and
# packer flops as well.
set first_row [expr {int(ceil(36.0 * [$block getDbUnitsPerMicron] / $row_height)) / 2 * 2}]
set row_count [expr {$first_row + 24}]
if {$site_count < 20} { error "the stream channel holds only $site_count sites" }

# Rows and their end taps
# Rows alternate R0 and MX from the core's bottom, as the strip's rows do, and a tap stands at
# each end of a row, as the tap step puts them.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
for {set row $first_row} {$row < $row_count} {incr row} {
    set y [expr {$core_bottom + $row * $row_height}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block "STREAM_ROW_$row" $site $x_start $y $orient HORIZONTAL $site_count $site_width
    foreach {side x tap_orient} [list Left $x_start [expr {$row % 2 ? "MX" : "R0"}] \
                                      Right [expr {$x_end - $tap_width}] [expr {$row % 2 ? "R180" : "MY"}]] {
        set tap [odb::dbInst_create $block $tap_master "PHY_EDGE_STREAM_ROW_${row}_$side"]
        $tap setOrient $tap_orient
        $tap setLocation $x $y
        $tap setPlacementStatus FIRM
    }
}
puts [format "Stream channel: %d rows of %d sites, x = %.3f to %.3f um" [expr {$row_count - $first_row}] $site_count \
    [expr {$x_start / double($dbu)}] [expr {$x_end / double($dbu)}]]
