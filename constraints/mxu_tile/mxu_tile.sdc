# mxu_tile flow constraints, in ps and fF
if {![info exists tile_period]} { set tile_period 1000 }

# core_clk
create_clock -name core_clk -period $tile_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# Port loads
set_load 3 [all_outputs]

# Port drivers
# Timing views are written with tile_port_drivers set to 0, so that the cluster's own drivers are not counted twice.
if {![info exists tile_port_drivers] || $tile_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# Every port faces a register of the cluster one stage away, which leaves the tile 700 ps of the cycle.
source /opt/signoff/sdc.tcl
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival core_clk] -max 300 $tile_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 20 $tile_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 300 $tile_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $tile_outputs
