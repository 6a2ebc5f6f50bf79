# Scan stitch after global placement: the top's own segment of each chain ahead of the tile chains
set db [ord::get_db]
set block [ord::get_db_block]
set chains 4

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port behind a clock pin, through the clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port found behind [[$iterm getInst] getName]"
}

# Pin or port upstream of a net, through the buffers and inverters of synthesis and of timing-driven placement
proc source_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Tiles by index
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    if {![regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "cannot read the tile index of [$inst getName]"
    }
    dict set tiles $index $inst
}
set tile_count [dict size $tiles]
if {$tile_count != 8} { error "expected 8 tiles, found $tile_count" }

# A lockup latch in front of a load pin, transparent while its clock is low, so that the data
# launched on one rising edge reaches the next clock or partition only after the falling edge.
set ::scan_latch_count 0
proc insert_lockup {load_iterm clock_port x y} {
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set latch_count $::scan_latch_count
    set clock_net [[$block findBTerm $clock_port] getNet]
    set source [$load_iterm getNet]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
    set output [odb::dbNet_create $block "scan_lockup_net_$latch_count"]
    $load_iterm disconnect
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $output
    $load_iterm connect $output
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    incr ::scan_latch_count
    return $latch
}

# Point just inside the core next to a pin
proc near_pin {iterm} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set box [$iterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $margin)}]
    return [list $x $y]
}

# Scan flops by clock, with their places
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch [clock_port_of [$inst findITerm CLK]] {
        core_clk { lappend core_flops [list $x $y $inst] }
        apb_clk { lappend apb_flops [list $x $y $inst] }
        default { error "scan flop [$inst getName] is on an unknown clock" }
    }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {[llength $core_flops] < $chains} { error "only [llength $core_flops] core_clk scan flops found" }

# Segments
# Every chain holds the same sixteen tile chains, so the top's flops are shared out equally. Chain 0
# starts with the APB flops, which sit by the west edge. The core flops are cut into bands from south
# to north, and each band runs east along its lower half and back west along its upper half, so that
# both its ends lie at the west end of the strip, by the scan pins and tile 0.
set core_flops [lsort -integer -index 1 $core_flops]
set apb_order [lmap entry [lsort -integer -index 0 $apb_flops] { lindex $entry 2 }]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    if {$chain == 0} { set size [expr {$size - [llength $apb_flops]}] }
    set band [lrange $core_flops $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend orders [lmap entry [concat $outward $homeward] { lindex $entry 2 }]
}

# Data input of the scan_en gate in front of a tile's chain input
proc gate_input_of {tile_pin} {
    set net [$tile_pin getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$driver eq "NULL"} { error "[[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName] has no gate in front" }
    set gate [$driver getInst]
    set data {}
    set enabled 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[source_of [$iterm getNet]] eq "scan_en"} {
            set enabled 1
        } else {
            lappend data $iterm
        }
    }
    if {!$enabled || [llength $data] != 1} {
        error "[$gate getName] in front of [[$tile_pin getInst] getName] is not a two-input gate on scan_en"
    }
    return [lindex $data 0]
}

# A synchronizer's first stage may feed only its second stage and the next flop's scan input.
# At a segment's end it would feed a lockup latch, so it moves one place up the chain.
proc keep_off_end {flops} {
    set last [expr {[llength $flops] - 1}]
    if {$last > 0 && [string match *first_stage* [[lindex $flops $last] getName]]} {
        set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    }
    return $flops
}

# Chain wiring
# The RTL already joins scan_in[j] to tile 0's chain 2j and every tile chain to the next, each
# through a gate on scan_en. The own segment goes in between scan_in[j] and tile 0's gate, and a
# lockup latch goes in front of each gate and at the clock change.
for {set chain 0} {$chain < $chains} {incr chain} {
    set entry_pin [gate_input_of [[dict get $tiles 0] findITerm "scan_in\[[expr {2 * $chain}]\]"]]
    set source [$entry_pin getNet]
    if {[source_of $source] ne "scan_in\[$chain\]"} {
        error "tile 0 scan_in\[[expr {2 * $chain}]\] is driven from '[source_of $source]', not from the scan_in\[$chain\] port"
    }
    $entry_pin disconnect

    set segment [keep_off_end [lindex $orders $chain]]
    if {$chain == 0 && [llength $apb_order]} {
        set segment [concat [keep_off_end $apb_order] $segment]
    }
    set previous_clock ""
    foreach flop $segment {
        set clock [clock_port_of [$flop findITerm CLK]]
        set scan_input [$flop findITerm SI]
        [$flop findITerm SI] connect $source
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            lassign [$flop getLocation] x y
            insert_lockup $scan_input $previous_clock $x $y
        }
        set previous_clock $clock
        set output [$flop findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $output connect $source
        }
    }
    $entry_pin connect $source
    insert_lockup $entry_pin $previous_clock {*}[near_pin $entry_pin]

    # Tile to tile
    for {set tile 1} {$tile < $tile_count} {incr tile} {
        set pin [gate_input_of [[dict get $tiles $tile] findITerm "scan_in\[[expr {2 * $chain}]\]"]]
        set previous [[dict get $tiles [expr {$tile - 1}]] findITerm "scan_out\[[expr {2 * $chain + 1}]\]"]
        if {[source_of [$pin getNet]] ne "[[$previous getInst] getName]/[[$previous getMTerm] getName]"} {
            error "tile $tile's scan_in\[[expr {2 * $chain}]\] is not on tile [expr {$tile - 1}]'s scan_out\[[expr {2 * $chain + 1}]\]"
        }
        insert_lockup $pin core_clk {*}[near_pin $pin]
    }
    puts "Scan chain $chain: [llength $segment] own flops, then 16 tile chains"
}
puts "Scan lockup latches: $::scan_latch_count"
