# Port pins: wide ports on the south edge in the spine's bit order, the rest on the west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bits of a port from bit 0 up, found by name in the database
proc port_bits {block base} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} { error "no port is named $base" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc ordered_ports {block bases} {
    set names {}
    foreach base $bases { lappend names {*}[port_bits $block $base] }
    return $names
}

# South edge: spine, weight writes, drain
set south [ordered_ports $block {
    sp_act sp_valid sp_swap sp_reload sp_slot sp_pos sp_first sp_drain
    wb_valid wb_dict wb_column wb_addr wb_data wb_credit
    dr_data dr_valid dr_ready
}]

# West edge: clock, reset, scan and control
set west [ordered_ports $block {
    core_clk core_rst_n scan_en test_mode scan_in scan_out ctl_parity_clear ctl_parity_error
}]

set placed [concat $south $west]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no place on the tile's edge" }
}

# South pins on M5 tracks, spread evenly over the edge with 2 um kept free at each corner.
set m5_offset 0.012
set m5_pitch 0.048
set step [expr {($die_width - 4.0) / [llength $south]}]
set index 0
foreach name $south {
    set x [expr {2.0 + ($index + 0.5) * $step}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.25] -pin_size {0.024 0.5}
    incr index
}

# West pins on M4 tracks in the southern third, from 2 um above the corner upwards.
set m4_offset 0.012
set m4_pitch 0.048
set step [expr {($die_height / 3.0 - 2.0) / [llength $west]}]
set index 0
foreach name $west {
    set y [expr {2.0 + ($index + 0.5) * $step}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0.25 $y] -pin_size {0.5 0.024}
    incr index
}
