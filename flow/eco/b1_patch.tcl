# B1 functional patch, sourced by b0_eco.tcl before the repair
# ECO_CONES is the data file of flow/eco/b1_cones.py: the changed registers' input cones as synthesized
# from the patched RTL. Their cells are built here and tied to the existing nets of their leaves, each
# register's D pin moves to its new cone, and the old cone's cells that drive nothing any more go.
require_env {ECO_CONES}
require_files {ECO_CONES}
source $::env(ECO_CONES)
set db [ord::get_db]

# Supply rules
# The B0 top's database was read back from its DEF, which keeps no global connection rules, so the
# repair session's global_connect would leave every new cell off the supply nets. These are the
# top's rules, as its power grid script sets them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Registers by the name without synthesis's type suffix, which changes with the reset or enable that
# synthesis finds (parity_clear is $_SDFF_PP0_ in B0 and $_DFF_P_ in B1)
set register_by_base [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first {$} $name] > 0} { dict set register_by_base [lindex [split $name {$}] 0] $inst }
}

proc patch_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [dict exists $::register_by_base [lindex [split $name {$}] 0]]} {
        set inst [dict get $::register_by_base [lindex [split $name {$}] 0]]
    }
    if {$inst eq "NULL"} { error "B1 patch: no instance $name in the database" }
    return $inst
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# A port's or macro pin's signal often runs through a chain of buffers to the logic that reads it.
# The cone taps the net of that chain whose driver stands nearest the registers that read the leaf,
# so that the chain keeps its work and the new cells get no long wire of their own.
proc nearest_buffered {net places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    set x [expr {$x / [llength $places]}]
    set y [expr {$y / [llength $places]}]
    set best $net
    set best_distance ""
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lassign [$inst getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $best
}

# Leaves
# A port's net that only feeds the flow's input buffer is tapped after that buffer.
set net_of [dict create]
foreach leaf $eco_leaves {
    lassign $leaf name kind ref pin readers
    switch $kind {
        pin {
            set iterm [[patch_inst $block $ref] findITerm $pin]
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "B1 patch: $ref/$pin is missing or unconnected"
            }
        }
        port {
            set bterm [$block findBTerm $ref]
            if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} { error "B1 patch: no port net $ref" }
            set iterms [$net getITerms]
            if {[llength $iterms] == 1 && [string match BUF* [[[lindex $iterms 0] getInst] getMaster] getName]]} {
                set net [[[lindex $iterms 0] getInst] findITerm Y]
                set net [$net getNet]
            }
        }
        net {
            set net [$block findNet $ref]
            if {$net eq "NULL"} { error "B1 patch: no net $ref" }
        }
        default { error "B1 patch: unknown leaf kind $kind" }
    }
    if {[$net getSigType] in {CLOCK POWER GROUND}} { error "B1 patch: leaf $name is a [$net getSigType] net" }
    if {$kind in {pin port}} {
        set net [nearest_buffered $net [lmap reader $readers { [patch_inst $block $reader] getLocation }]]
    }
    dict set net_of $name $net
}

# Cone cells and their nets
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "B1 patch: no master $master_name" }
    set inst [odb::dbInst_create $block $master ${eco_prefix}$name]
    if {$inst eq "NULL"} { error "B1 patch: cannot create ${eco_prefix}$name" }
    lappend new_insts $inst
    foreach connection $pins {
        lassign $connection pin net_name
        if {![dict exists $net_of $net_name]} {
            dict set net_of $net_name [odb::dbNet_create $block ${eco_prefix}$net_name]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "B1 patch: $master_name has no pin $pin" }
        $iterm connect [dict get $net_of $net_name]
    }
}

# Registers onto their new cones
set old_nets {}
set register_places [dict create]
foreach register $eco_registers {
    lassign $register name net_name
    set inst [patch_inst $block $name]
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        $d disconnect
        lappend old_nets [$old getName]
    }
    $d connect [dict get $net_of $net_name]
    dict set register_places $net_name [$inst getLocation]
}

# Old cones
# Combinational cells whose outputs drive nothing are removed, back to the shared logic.
set removed_cells 0
# Nets go by name, since one may be listed twice and gone the second time.
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [load_count $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} { set busy 1 }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# First places
# Each new cell starts on the register that its cone feeds, found backwards from the D nets, and the
# legalization after the repair spreads them.
set placed [dict create]
set frontier [dict keys $register_places]
foreach net_name $frontier { dict set placed $net_name [dict get $register_places $net_name] }
while {[llength $frontier]} {
    set next {}
    foreach cell $eco_cells {
        lassign $cell name master_name pins
        if {[dict exists $placed "inst $name"]} continue
        set place ""
        foreach connection $pins {
            lassign $connection pin net_name
            if {[lindex [split $pin {[}] 0] in {Y QN Q CON SN H L} && [dict exists $placed $net_name]} {
                set place [dict get $placed $net_name]
            }
        }
        if {$place eq ""} continue
        dict set placed "inst $name" $place
        set inst [$block findInst ${eco_prefix}$name]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        foreach connection $pins {
            lassign $connection pin net_name
            if {![dict exists $placed $net_name]} {
                dict set placed $net_name $place
                lappend next $net_name
            }
        }
    }
    set frontier $next
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "B1 patch: [$inst getName] feeds no changed register" }
}
puts "B1 patch: [llength $eco_registers] registers, [llength $new_insts] cells added, $removed_cells removed"
