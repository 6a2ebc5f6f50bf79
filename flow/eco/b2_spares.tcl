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
    lassign $group group_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set ties {}
    set tie_nets {}
    for {set index 0} {$index < $spare_ties_per_group} {incr index} {
        set tie [odb::dbInst_create $block [spare_master $db $spare_tie_master] ${spare_prefix}${group_name}_tie_$index]
        set net [odb::dbNet_create $block ${spare_prefix}${group_name}_low_$index]
        [$tie findITerm $spare_tie_pin] connect $net
        lappend ties $tie
        lappend tie_nets $net
    }
    lappend spare_nets {*}$tie_nets
    set inputs {}
    set members $ties
    foreach cell $spare_cells {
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
    set per_tie [expr {int(ceil(double([llength $inputs]) / $spare_ties_per_group))}]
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

# Spares that draw on M2
# SDFH and XOR2 have M2 shapes, and the clock wiring, which the route holds as it is, runs on M2 too.
# Such a spare that lands under a clock wire or a via to M2 is moved on and legalized again, one at a
# time, until it is clear.
set clock_shapes [dict create]
set bin_size [expr {10 * $dbu}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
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
            dict lappend clock_shapes $bin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

proc under_clock {inst} {
    set box [$inst getBBox]
    set gap [expr {round(0.036 * $::dbu)}]
    for {set bin [expr {[$box xMin] / $::bin_size}]} {$bin <= [$box xMax] / $::bin_size} {incr bin} {
        if {![dict exists $::clock_shapes $bin]} continue
        foreach shape [dict get $::clock_shapes $bin] {
            lassign $shape x0 y0 x1 y1
            if {$x0 < [$box xMax] + $gap && $x1 > [$box xMin] - $gap && $y0 < [$box yMax] + $gap && $y1 > [$box yMin] - $gap} {
                return 1
            }
        }
    }
    return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set steps {}
foreach distance {1 2 3 4 6 8} {
    lappend steps [list 0 [expr {2 * $distance * $row_height}]] [list 0 [expr {-2 * $distance * $row_height}]] \
        [list [expr {$distance * $dbu}] 0] [list [expr {-$distance * $dbu}] 0]
}
set moved_spares 0
foreach inst $spare_insts {
    if {[[$inst getMaster] getName] ni $spare_m2_masters || ![under_clock $inst]} continue
    lassign [$inst getLocation] x y
    foreach other $spare_insts { $other setPlacementStatus LOCKED }
    foreach step $steps {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [lindex $step 0]}] [expr {$y + [lindex $step 1]}]
        detailed_placement
        if {![under_clock $inst]} break
    }
    if {[under_clock $inst]} { error "B2 spares: [$inst getName] stays under the clock wiring" }
    incr moved_spares
}
foreach inst $spare_insts { $inst setPlacementStatus PLACED }
puts "B2 spares: $moved_spares moved clear of the clock wiring"
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $spare_nets { $net setDoNotTouch 1 }
global_connect
puts "B2 spares: [llength $spare_groups] groups, [llength $spare_insts] cells with their tie cells, [llength $spare_nets] tie nets"
