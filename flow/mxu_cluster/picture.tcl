# Picture of the placed top from its DEF: PICTURE_DEF PICTURE_PNG PICTURE_LEFS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply wires and pins
# Without a display the picture shows every layer, so the grid, which would hide the cells, is
# left out of this session.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}
# At 0.2 um a pixel the standard cells are still drawn, which they are not in a smaller image.
save_image -resolution 0.2 $::env(PICTURE_PNG)
