# Fails where the tile's constraints name an object that the placed design lacks: CHECK_DB CHECK_SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# Every message of the SDC reader counts: STA only warns where a query matches nothing.
utl::teeStringBegin
set failed [catch { read_sdc $::env(CHECK_SDC) } message]
set log [utl::teeStringEnd]
if {$failed} { error "constraints stop with: $message" }
set warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $log]
if {[llength $warnings]} {
    error "constraints give [llength $warnings] warnings:\n[join $warnings \n]"
}
puts "Constraints: every object found"
