# mxu_cluster flow constraints, in ps and fF
if {![info exists cluster_core_period]} { set cluster_core_period 1000 }
if {![info exists cluster_apb_period]} { set cluster_apb_period 5000 }
if {![info exists cluster_clocks_in_phase]} { set cluster_clocks_in_phase 0 }
if {![info exists cluster_hold_across_clocks]} { set cluster_hold_across_clocks 1 }

# core_clk
create_clock -name core_clk -period $cluster_core_period [get_ports core_clk]

# apb_clk
create_clock -name apb_clk -period $cluster_apb_period [get_ports apb_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs inside the tiles have a typical view only, so wherever flat timing loads them
# their own delays get twice the margin.
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_64x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Port loads
set_load 5 [all_outputs]

# Port drivers
# The NPU drives every input, clocks included. Timing views of the cluster are written with
# cluster_port_drivers set to 0, so that the driver is not counted into every arc.
if {![info exists cluster_port_drivers] || $cluster_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# They count from the mean clock arrival at the registers once the tree is built, and from the
# clock edge before it.
source /opt/signoff/sdc.tcl
set core_clock_edge [at_mean_arrival core_clk]
set apb_clock_edge [at_mean_arrival apb_clk]

# Activation stream
set act_inputs [get_ports {act_tdata[*] act_tvalid act_tlast}]
set act_outputs [get_ports act_tready]
set_input_delay {*}$core_clock_edge -max 400 $act_inputs
set_input_delay {*}$core_clock_edge -min 0 $act_inputs
set_output_delay {*}$core_clock_edge -max 400 $act_outputs
set_output_delay {*}$core_clock_edge -min 0 $act_outputs

# Weight stream
set wgt_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set wgt_outputs [get_ports wgt_tready]
set_input_delay {*}$core_clock_edge -max 450 $wgt_inputs
set_input_delay {*}$core_clock_edge -min 0 $wgt_inputs
set_output_delay {*}$core_clock_edge -max 450 $wgt_outputs
set_output_delay {*}$core_clock_edge -min 0 $wgt_outputs

# Output stream
set out_inputs [get_ports out_tready]
set out_outputs [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_input_delay {*}$core_clock_edge -max 400 $out_inputs
set_input_delay {*}$core_clock_edge -min 0 $out_inputs
set_output_delay {*}$core_clock_edge -max 400 $out_outputs
set_output_delay {*}$core_clock_edge -min 0 $out_outputs

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock_edge -max 2500 $apb_inputs
set_input_delay {*}$apb_clock_edge -min 0 $apb_inputs
set_output_delay {*}$apb_clock_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_clock_edge -min 0 $apb_outputs

# Scan and test
# These have no budget of their own. They get a tenth of the core period, because scan_en and the
# chains also cross the top to the tiles, whose own constraints leave the top 300 ps of each cycle.
set scan_budget [expr {0.1 * $cluster_core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock_edge -min 0 $scan_inputs
set_output_delay {*}$core_clock_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock_edge -min 0 $scan_outputs

# Resets
# Both reset pins are asserted asynchronously, into the reset synchronizers and the gates on the
# handshake outputs. core_rst_n is bounded to one core period, so that every core_clk register and
# handshake output sees the assertion within a cycle.
set_max_delay $cluster_core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The pin has no clock, so there is no edge to hold against.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is bounded to one APB period, for the same reason on the APB side.
set_max_delay $cluster_apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# This pin has no clock either, so no hold check.
set_false_path -hold -from [get_ports apb_rst_n]

# APB crossing
# In functional mode the clocks are asynchronous. A holding register keeps its word steady until the
# other side has seen the synchronized request or acknowledge, at least one core_clk cycle later, so
# each direction is bounded to one core period, without clock latency. In shift mode the clocks are
# in phase and these paths are timed like any other.
if {!$cluster_clocks_in_phase} {
    # Request, address and write data into the core
    set_max_delay $cluster_core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
    # Acknowledge, alive flag and read data back to the APB side
    set_max_delay $cluster_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
}

# In functional mode the clocks have no phase relation, so there is no hold edge between them. The
# layout flow keeps these hold checks, with the clocks aligned at their pins as in shift mode, so
# that its hold repair covers the shift mode too.
if {!$cluster_clocks_in_phase && !$cluster_hold_across_clocks} {
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
