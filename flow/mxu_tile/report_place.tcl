# Timing, area and threshold mix of the placed tile at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_count 20 -format end
report_checks -path_delay max -group_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# Threshold mix and register count
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0 other 0]
set flops 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} } continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
puts "Cells $cells, scan flops $flops"
dict for {flavour count} $counts {
    puts [format "  %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
