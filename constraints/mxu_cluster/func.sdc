# mxu_cluster functional mode
# Scan is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off too, which keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# The clocks are asynchronous here, so no hold is checked between them.
set cluster_hold_across_clocks 0

source [file join [file dirname [file normalize [info script]]] mxu_cluster.sdc]
