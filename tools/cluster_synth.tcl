# Cluster top synthesis at the slow corner, tiles as black boxes:
# gatesyn tools/cluster_synth.tcl OUTPUT_DIR SDC TILE_LIB TILE_LEF RTL_FILES...
lassign $argv output_dir sdc_file tile_lib tile_lef
set rtl_files [lrange $argv 4 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $env(NUM_CORES)

# Libraries
# LVT comes first, since the first library sets the units and the flops must be LVT.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $tile_lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_lef
flow_source $platform/setRC.tcl

# Cells
# Scan flops, clock gates and latches come only from the RTL's wrappers or the scan swap. SYNTH_CELLS,
# where set, names the only cells that may be chosen, as for the synthesis onto the spare kinds.
if {[info exists env(SYNTH_CELLS)] && $env(SYNTH_CELLS) ne ""} {
    set_dont_use *
    unset_dont_use $env(SYNTH_CELLS)
} else {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units
# For the count by unit the modules are kept, with logic still optimized across their borders.
if {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

# Design
# The tile is hardened on its own and stands here as its Liberty cell.
read_rtl -top mxu_cluster -blackbox mxu_tile -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $output_dir
synthesize -effort high -stages $output_dir/stages

report_results > $output_dir/synth_results.txt
report_cell_usage > $output_dir/synth_cells.txt
report_estimate > $output_dir/synth_estimate.txt
report_checks -path_count 20 > $output_dir/synth_paths.txt
write_register_record $output_dir/synth_registers.tsv
write_netlist $output_dir/mxu_cluster.v
