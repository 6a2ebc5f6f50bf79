# Cluster abstract for the NPU: LEF and one corner's Liberty from the routed top, with the tiles'
# views of the same corner
set corner $env(VIEW_CORNER)
set view_dir $env(VIEW_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

read_db $env(CLUSTER_DB)

# One corner a session, since a second one loaded gives every arc the slow clock-to-output.
foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${suffix}
    }
}
read_liberty $env(TILE_VIEW_DIR)/mxu_tile_[string tolower $corner].lib

# The NPU's own drivers stand at the inputs, so the driving cell is left out of every arc.
set cluster_port_drivers 0
set ::clock_tree_built 1
read_sdc $env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
read_spef $env(CLUSTER_SPEF)

file mkdir $view_dir
write_timing_model -library_name mxu_cluster_[string tolower $corner] -cell_name mxu_cluster \
    $view_dir/mxu_cluster_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mxu_cluster.lef
}
