# mxu_cluster scan shift mode
set cluster_core_period 10000
set cluster_apb_period 10000

# The tester drives both clocks in phase, so paths between them are timed as synchronous ones,
# and the lockup latches keep their hold checks.
set cluster_clocks_in_phase 1

# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high too, so the resets follow their pins without the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] mxu_cluster.sdc]
