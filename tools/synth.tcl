# Tile synthesis at the slow corner: gatesyn tools/synth.tcl OUTPUT_DIR SDC RTL_FILES...
lassign $argv output_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $env(NUM_CORES)

# Libraries
# LVT comes first, since the first library sets the units.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Cells
# Flops are LVT DFFHQN only, since DFFHQx4 has no scan twin. Scan flops, clock gates and latches come only
# from the RTL or the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_L

# Registers
# Every register of the RTL keeps its own flop, so that the sign-off check of the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top mxu_tile -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Margin for layout
# gatesyn keeps no margin of its own, so it aims 5% beyond the layout's late derate to leave room for
# what the clock tree and repair take.
set_timing_derate -late 1.10

file mkdir $output_dir
synthesize -effort high -stages $output_dir/stages

report_results > $output_dir/synth_results.txt
report_cell_usage > $output_dir/synth_cells.txt
report_estimate > $output_dir/synth_estimate.txt
report_checks -path_count 20 > $output_dir/synth_paths.txt
write_register_record $output_dir/synth_registers.tsv
write_netlist $output_dir/mxu_tile.v
