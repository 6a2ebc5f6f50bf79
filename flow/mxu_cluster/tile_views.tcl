# Tile abstract for the cluster: LEF and one corner's Liberty from a tile database
set tile_db $env(TILE_DB)
set corner $env(VIEW_CORNER)
set view_dir $env(VIEW_DIR)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_db $tile_db

# One corner a session, since a second one loaded gives every arc the slow clock-to-output.
foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${suffix}
    }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# The driving cell would be counted into every input arc, and the cluster's own drivers stand there instead.
set tile_port_drivers 0
read_sdc $env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Routed tile: its extracted parasitics. A placed tile is an early estimate only.
if {[info exists env(TILE_SPEF)] && $env(TILE_SPEF) ne ""} {
    read_spef $env(TILE_SPEF)
} else {
    estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name mxu_tile_[string tolower $corner] -cell_name mxu_tile \
    $view_dir/mxu_tile_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mxu_tile.lef
}
