# mxu_tile functional mode
# Scan is off in functional mode, so the scan enable and test mode pins are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] mxu_tile.sdc]
