# B2 spare cells, sourced by b0_eco.tcl before the repair
# ECO_SPARES is the data file of scripts/spare_plan.py: the group mix and each group's first place.
require_env {ECO_SPARES}
require_files {ECO_SPARES}
source $::env(ECO_SPARES)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Supply rules, which a database read back from a DEF lacks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc spare_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "B2 spares: no master $name" }
    return $master
}

# Groups
# Every input of a group is tied low, split evenly over the group's tie cells, and every output is
# left open. Each cell starts on its group's place, and the legalization below spreads the group.
set spare_insts {}
set spare_nets {}
foreach group $spare_groups {
    lassign $group group_name x y mix
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set ties {}
    set tie_nets {}
    for {set index 0} {$index < [dict get $spare_mixes $mix ties]} {incr index} {
        set tie [odb::dbInst_create $block [spare_master $db $spare_tie_master] ${spare_prefix}${group_name}_tie_$index]
        set net [odb::dbNet_create $block ${spare_prefix}${group_name}_low_$index]
        [$tie findITerm $spare_tie_pin] connect $net
        lappend ties $tie
        lappend tie_nets $net
    }
    lappend spare_nets {*}$tie_nets
    set inputs {}
    set members $ties
    foreach cell [dict get $spare_mixes $mix cells] {
        lassign $cell kind master_name count
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [spare_master $db $master_name] ${spare_prefix}${group_name}_${kind}_$index]
            if {$inst eq "NULL"} { error "B2 spares: cannot create ${spare_prefix}${group_name}_${kind}_$index" }
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }
    set per_tie [expr {int(ceil(double([llength $inputs]) / [llength $tie_nets]))}]
    set index 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$index / $per_tie}]]
        incr index
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_insts $inst
    }
}

# Legalization of the spares alone
# Every other cell is locked, so the spares take free sites near their group's place and nothing
# else moves. The fill is out of the rows at this point and goes back after the repair.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${spare_prefix}* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement

# Spares under the wiring
# The ECO's route leaves every routed net as it is. A spare whose M2 shapes or signal pins lie under
# an M2 wire or a via to M2 would short or have no access point, so it is moved on and legalized
# again, one at a time, until it is clear.
set wire_shapes [dict create]
set bin_size [expr {10 * $dbu}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} continue
        for {set bin [expr {[$shape xMin] / $bin_size}]} {$bin <= [$shape xMax] / $bin_size} {incr bin} {
            dict lappend wire_shapes $bin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# The master's own M2 shapes, and the M1 shapes of each signal pin, which the router reaches from M2,
# as placed in the row's orientation (N or FS): a list of {name layer boxes}
proc own_shapes {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    set place {{box} {
        upvar x x y y height height inst inst
        if {[$inst getOrient] eq "MX"} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
        }
        list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }}
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin {}
        set metal {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                switch [[$box getTechLayer] getName] {
                    M1 { lappend pin [apply $place $box] }
                    M2 { lappend metal [apply $place $box] }
                }
            }
        }
        if {[llength $pin]} { lappend shapes [list [$mterm getName] M1 $pin] }
        if {[llength $metal]} { lappend shapes [list [$mterm getName] M2 $metal] }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
            lappend shapes [list obstruction M2 [list [apply $place $box]]]
        }
    }
    return $shapes
}

# The longest part of a box's height that no wire covers, with the wires widened by their spacing
proc free_height {box} {
    lassign $box left bottom right top
    set gap [expr {round(0.036 * $::dbu)}]
    set covered {}
    for {set bin [expr {$left / $::bin_size}]} {$bin <= $right / $::bin_size} {incr bin} {
        if {![dict exists $::wire_shapes $bin]} continue
        foreach shape [dict get $::wire_shapes $bin] {
            lassign $shape x0 y0 x1 y1
            if {$x0 >= $right + $gap || $x1 <= $left - $gap || $y0 >= $top + $gap || $y1 <= $bottom - $gap} continue
            lappend covered [list [expr {max($bottom, $y0 - $gap)}] [expr {min($top, $y1 + $gap)}]]
        }
    }
    set free 0
    set reached $bottom
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $reached} { set free [expr {max($free, $low - $reached)}] }
        set reached [expr {max($reached, $high)}]
    }
    expr {max($free, $top - $reached)}
}

# An M2 shape of the spare must touch no wire, and each signal pin needs one M1 shape with a free
# stretch of one M2 pitch, or all of it where the shape is shorter.
proc under_wire {inst} {
    set pitch [expr {round(0.072 * $::dbu)}]
    foreach shape [own_shapes $inst] {
        lassign $shape name layer boxes
        set open 0
        foreach box $boxes {
            lassign $box left bottom right top
            set free [free_height $box]
            if {$layer eq "M2" && $free < $top - $bottom} { return 1 }
            if {$free >= min($pitch, $top - $bottom)} { set open 1 }
        }
        if {!$open} { return 1 }
    }
    return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set steps {}
foreach distance {1 2 3 4 5 6 8} {
    lappend steps [list 0 [expr {2 * $distance * $row_height}]] [list 0 [expr {-2 * $distance * $row_height}]] \
        [list [expr {$distance * $dbu}] 0] [list [expr {-$distance * $dbu}] 0]
}
set moved_spares 0
foreach inst $spare_insts {
    if {![under_wire $inst]} continue
    lassign [$inst getLocation] x y
    foreach other $spare_insts { $other setPlacementStatus LOCKED }
    foreach step $steps {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [lindex $step 0]}] [expr {$y + [lindex $step 1]}]
        detailed_placement
        if {![under_wire $inst]} break
    }
    if {[under_wire $inst]} { error "B2 spares: [$inst getName] stays under a wire" }
    incr moved_spares
}
foreach inst $spare_insts { $inst setPlacementStatus PLACED }
puts "B2 spares: $moved_spares moved clear of the wiring"
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $spare_nets { $net setDoNotTouch 1 }
global_connect
puts "B2 spares: [llength $spare_groups] groups, [llength $spare_insts] cells with their tie cells, [llength $spare_nets] tie nets"
