# Flat timing of the cluster with every tile as logic, one corner and mode a session
set corner $::env(FLAT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_cell $::env(FLAT_TILE_CELL)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
set failures {}

foreach file [list $top_netlist $tile_netlist $tile_spef $sdc {*}$::env(FLAT_LIBS)] {
    if {![file readable $file]} { error "missing input $file" }
}

# Libraries
# The tile's own timing view is left out, so that the tile links to its netlist.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}${suffix}
    }
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Netlists
read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design -no_black_boxes mxu_cluster]} {
    error "mxu_cluster does not link: a cell is in no netlist or library"
}
set tiles [get_cells -filter "ref_name == $tile_cell" *]
if {![llength $tiles]} { error "no instance of $tile_cell at the top" }
foreach tile $tiles {
    if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
        error "[get_full_name $tile] is empty: the tile netlist did not link"
    }
}
puts "Tiles timed flat: [llength $tiles] ([join [lmap tile $tiles {get_full_name $tile}] {, }])"

# Parasitics
# Where a tile's scan output feeds its own next chain at the top, that net joins two tile port
# nets, so the tile's parasitics for both are summed onto it. This is expected for those nets.
if {[file readable $top_spef]} {
    read_spef $top_spef
} else {
    lappend failures "top parasitics missing ($top_spef), so the top's wires are timed as ideal"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# Constraints
# The port budgets count from the mean register clock arrival once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Corner $corner, constraints $sdc"

# Annotation
# A driver without parasitics passes only if its net has no load, as on unused adder carry outputs
# and unused input ports.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood"
}
set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set loaded {top {} tile {}}
set no_load 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_ports -quiet $name]
    if {$driver eq ""} { set driver [get_pins -quiet $name] }
    if {[llength $driver] != 1} { error "unannotated driver '$name' not found in the design" }
    set full_name [get_full_name $driver]
    set level top
    foreach prefix $tile_prefixes {
        if {[string first $prefix $full_name] == 0} { set level tile }
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
    if {$section eq "partially unannotated"} {
        dict lappend loaded $level "$full_name (in part)"
    } elseif {![llength $loads]} {
        incr no_load
    } else {
        dict lappend loaded $level $full_name
    }
}
puts "Drivers without parasitics: $unannotated, $no_load of them without load, and $partial in part"
foreach level {top tile} {
    set names [dict get $loaded $level]
    if {[llength $names]} {
        lappend failures "[llength $names] $level drivers with loads lack parasitics, first [join [lrange $names 0 4] {, }]"
    }
}

# Setup and hold
proc report_value {pattern args} {
    with_output_to_variable text { {*}$args -digits 3 }
    puts -nonewline $text
    if {![regexp "$pattern\\s+(-?\[0-9.\]+)" $text -> value]} { error "no value in '[string trim $text]'" }
    return $value
}
set setup_wns [report_value {worst slack max} report_worst_slack -max]
set setup_tns [report_value {tns max} report_tns -max]
set hold_wns [report_value {worst slack min} report_worst_slack -min]
set hold_tns [report_value {tns min} report_tns -min]
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Paths across a tile boundary
set boundary [get_pins -of_objects $tiles]
set boundary_wns {}
foreach side {max min} {
    puts "\nWorst $side paths across a tile boundary"
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -sort_by_slack]
    if {![llength $ends]} { error "no timed path crosses a tile boundary" }
    foreach end $ends {
        puts [format "%9.1f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    dict set boundary_wns $side [get_property [lindex $ends 0] slack]
    report_checks -through $boundary -path_delay $side -fields {slew cap fanout} -digits 1
}

# Result
puts ""
puts [format "%-22s %10s %12s" "" "WNS (ps)" "TNS (ps)"]
puts [format "%-22s %10.1f %12.1f" "setup" $setup_wns $setup_tns]
puts [format "%-22s %10.1f %12.1f" "hold" $hold_wns $hold_tns]
puts [format "%-22s %10.1f" "setup, tile boundary" [dict get $boundary_wns max]]
puts [format "%-22s %10.1f" "hold, tile boundary" [dict get $boundary_wns min]]
if {$setup_wns < 0} { lappend failures "setup WNS $setup_wns ps" }
if {$hold_wns < 0} { lappend failures "hold WNS $hold_wns ps" }
if {[llength $failures]} {
    puts "FLAT TIMING FAIL ($corner, [file tail $sdc]): [join $failures {; }]"
    exit 1
}
puts "FLAT TIMING PASS ($corner, [file tail $sdc])"
