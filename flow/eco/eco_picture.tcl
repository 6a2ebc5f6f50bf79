# Picture of what an ECO changed, over the routed top: PICTURE_DEF PICTURE_PNG PICTURE_LEFS, and either
# PICTURE_BEFORE (the ECO's instances_before.txt: the cells it added, with their wiring) or PICTURE_NETS
# (the nets that it routed again, with the cells on them, around those cells)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells to draw
set drawn [dict create]
set nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : {}}]
if {[llength $nets]} {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name in $::env(PICTURE_DEF)" }
        foreach iterm [$net getITerms] { dict set drawn [[$iterm getInst] getName] 1 }
    }
} else {
    set before [dict create]
    set listing [open $::env(PICTURE_BEFORE)]
    while {[gets $listing line] >= 0} {
        if {[string match "#*" $line]} continue
        dict set before [lindex $line 0] 1
    }
    close $listing
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { dict set drawn [$inst getName] 1 }
    }
}

# Without a display nothing can be highlighted, so every other cell, the supply wiring and the wires
# of every other net are taken out of this session.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![dict exists $drawn [$inst getName]] || [$master getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    if {[$net getWire] eq "NULL"} continue
    if {[llength $nets]} {
        set keep [expr {[$net getName] in $nets}]
    } else {
        set keep 0
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { set keep 1; break }
        }
    }
    if {!$keep} { odb::dbWire_destroy [$net getWire] }
}
puts "Cells drawn: [llength $xs]"

# Nets are drawn in the area around their cells, with 10 um on each side, and added cells over the die.
if {[llength $nets]} {
    set margin [expr {10 * $dbu}]
    set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {double($value) / $dbu} }]
    save_image -area $area -resolution 0.05 $::env(PICTURE_PNG)
} else {
    save_image -resolution 0.5 $::env(PICTURE_PNG)
}
