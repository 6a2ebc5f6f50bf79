# Picture of a placed tile from its DEF: PICTURE_DEF PICTURE_PNG
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# The image renderer has no display controls, so the grid's wires and pins are dropped from this session
# to show the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -width 1600 $::env(PICTURE_PNG)
