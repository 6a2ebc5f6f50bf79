# mxu_tile scan shift mode
set tile_period 10000

# The tester holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] mxu_tile.sdc]
