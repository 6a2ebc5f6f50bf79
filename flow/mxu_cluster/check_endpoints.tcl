# Fails on an unconstrained endpoint or any other gap in the top's constraints: CHECK_DB CHECK_SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

utl::teeStringBegin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} { error "check_setup finds gaps in the constraints:\n$log" }

# Inputs without a delay
# The reset pins are asynchronous and carry no input delay, only their set_max_delay bound.
# Any other input without one fails.
utl::teeStringBegin
check_setup -verbose -no_input_delay
set log [string trim [utl::teeStringEnd]]
set missing [lmap line [lrange [split $log \n] 1 end] { string trim $line }]
set asynchronous {core_rst_n apb_rst_n}
set others [lmap port $missing { if {$port in $asynchronous || $port eq ""} continue; set port }]
if {[llength $others]} { error "inputs without an input delay: $others" }
foreach port $asynchronous {
    if {$port ni $missing} { error "$port has an input delay, but it is asynchronous" }
}

puts "Endpoints: all constrained, resets bounded by set_max_delay alone"
