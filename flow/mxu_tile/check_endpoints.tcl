# Fails on an unconstrained endpoint or any other gap that check_setup finds: CHECK_DB CHECK_SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} { error "check_setup finds gaps in the constraints:\n$log" }

puts "Endpoints: all constrained"
