# Picture of the cells that an ECO added, with their wiring, over the routed top: PICTURE_DEF
# PICTURE_PNG PICTURE_LEFS PICTURE_BEFORE (the ECO's instances_before.txt)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells that were there before
set before [dict create]
set listing [open $::env(PICTURE_BEFORE)]
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line]} continue
    dict set before [lindex $line 0] 1
}
close $listing

# Without a display nothing can be highlighted, so every other cell, the supply wiring and the wires
# of nets that reach no new cell are taken out of this session.
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $before [$inst getName]] || [$master getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    } else {
        incr kept
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    set reaches 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { set reaches 1; break }
    }
    if {!$reaches && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Cells drawn: $kept"
save_image -resolution 0.5 $::env(PICTURE_PNG)
