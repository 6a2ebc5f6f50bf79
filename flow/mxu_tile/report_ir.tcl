# Static IR drop of the placed tile, fed over its M6 supply pins, with the SRAMs' power added
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SRAM power from the plan: 2.5 mW a weight bank, 3 mW an accumulator bank
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x32   { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
    }
}

report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
