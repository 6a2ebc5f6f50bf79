# Port pins: streams at the middle of the south edge, APB, clocks, resets and scan on the strip's west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bits of each named port from bit 0 up, in the order the patterns are given
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            set index 0
            regexp {\[([0-9]+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        if {![llength $bits]} { error "no port matches $pattern" }
        foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    }
    return $names
}

# Nearest track of a layer's own grid
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Tile edges, from the placed tiles
proc tile_box {block dbu index} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mxu_tile"} continue
        if {[regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> found] && $found == $index} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        }
    }
    error "tile $index is not in the design"
}
lassign [tile_box $block $dbu 5] - - channel_west strip_bottom
lassign [tile_box $block $dbu 6] channel_east
lassign [tile_box $block $dbu 1] - strip_top

# South edge: the shared buffer's frozen order, west to east
set south [ports_in_order {
    act_tdata act_tvalid act_tlast act_tready
    wgt_tdata wgt_tvalid wgt_tlast wgt_tready
    out_tdata out_tvalid out_tlast out_tready
}]

# West edge, south to north. The clock pins sit near the middle of the strip, where its tree starts.
set west [ports_in_order {
    scan_in scan_out scan_en test_mode
    apb_prdata apb_pready apb_pslverr
    core_rst_n core_clk apb_clk apb_rst_n
    apb_psel apb_penable apb_pwrite apb_paddr apb_pstrb apb_pprot apb_pwdata
}]

set placed [concat $south $west]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} { error "port [get_name $port] has no place on the cluster's edge" }
}

# Stream pins in the stream channel, M5 and M3 in turn, 0.064 um apart. Pins of one layer then
# stand 0.128 um apart, with a free track or two between them for the wires that leave them.
set step 0.064
set span [expr {([llength $south] - 1) * $step}]
set channel_width [expr {$channel_east - $channel_west}]
if {$span > $channel_width - 1.0} {
    error [format "%d stream pins need %.3f um, the stream channel is %.3f um wide" [llength $south] $span $channel_width]
}
set first [expr {($channel_west + $channel_east - $span) / 2.0}]
set index 0
foreach name $south {
    set x [expr {$first + $index * $step}]
    if {$index % 2} {
        place_pin -pin_name $name -layer M3 -location [list [on_track $x 0.009 0.036] 0.25] -pin_size {0.018 0.5}
    } else {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0.25] -pin_size {0.024 0.5}
    }
    incr index
}
puts [format "Stream pins: %d from x = %.3f to %.3f, channel %.3f to %.3f" \
    [llength $south] $first [expr {$first + $span}] $channel_west $channel_east]

# West pins on M4, spread over the strip with 4 um kept free next to each tile row
set step [expr {($strip_top - $strip_bottom - 8.0) / [llength $west]}]
set index 0
foreach name $west {
    set y [expr {$strip_bottom + 4.0 + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer M4 -location [list 0.25 [on_track $y 0.012 0.048]] -pin_size {0.5 0.024}
    incr index
}
puts [format "West pins: %d, %.3f um apart" [llength $west] $step]
