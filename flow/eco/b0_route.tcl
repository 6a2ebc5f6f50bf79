# B0 ECO: detailed route of the changed nets with every clock net's wiring held
source [file join [file dirname [file normalize [info script]]] b0_common.tcl]

require_env {ECO_OUT ECO_LEFS}
require_files {ECO_LEFS}
set out_dir $::env(ECO_OUT)
source [file join $out_dir repair_state.tcl]
set started [clock seconds]

foreach lef $::env(ECO_LEFS) { read_lef $lef }
set patched_def [file join $out_dir ${design}_patched.def]
read_def $patched_def
read_guides [file join $out_dir ${design}_${eco_suffix}.guide]
set block [ord::get_db_block]

# Hold the clock wiring
# The router moves clock trunks beside the nets that it routes, whatever their dont_touch or FIXED
# marks. A special net's wiring is only an obstruction to it, so each clock net becomes special here,
# with every shape of its wire as a special wire of the same size. The routed DEF of this session
# gives only the other nets' wiring, and the clock nets keep theirs from the patched DEF. With
# ECO_HOLD=all every net that kept its wiring through the repair session is held so, as a revision
# that may not change an existing net needs.
set hold_all [expr {[env_or ECO_HOLD clock] eq "all"}]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || (!$hold_all && [$net getSigType] ne "CLOCK")} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax] NONE
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set via_box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
            [expr {[$shape yMin] - [$via_box yMin]}] NONE
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held [$net getName]
}
puts "Nets held as special wiring: [llength $held]"

# Detailed route
set_thread_count [env_or ECO_ROUTE_THREADS 4]
set drc_report [file join $out_dir drc.rpt]
# The detailed route of a routed block can stop on a pin without an access point, also on a net that
# the ECO left alone. Then every signal wire is taken up and the route is run again on the same guides.
set route_options [list -output_drc $drc_report -verbose 1 -bottom_routing_layer [lindex $routing_layers 0] \
    -top_routing_layer [lindex $routing_layers 1]]
set route_retried 0
if {[catch {detailed_route {*}$route_options} message]} {
    puts "Detailed route stopped: $message"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route {*}$route_options
    set route_retried 1
}

set drc_count 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set channel [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$drc_count == 0} { error "$drc_report is not empty, but no violation in it was read" }
}
set routed_def [file join $out_dir ${design}_routed_held.def]
write_def $routed_def

# Splice
# Returns a dict from net name to the net's whole entry in the NETS section of a DEF.
proc def_net_entries {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text]
    if {$first < 0 || $last < 0} { error "$file has no NETS section" }
    set entries [dict create]
    set name ""
    foreach line [lrange [split [string range $text $first $last] \n] 2 end] {
        if {$line eq ""} continue
        if {[regexp {^\s*- (\S+)} $line -> start]} {
            set name $start
            dict set entries $name {}
        }
        if {$name eq ""} { error "$file: line outside a net in NETS: $line" }
        dict append entries $name $line\n
    }
    list [string range $text 0 $first] $entries [string range $text $last end]
}

lassign [def_net_entries $patched_def] head patched tail
lassign [def_net_entries $routed_def] - routed -
set channel [open [file join $out_dir ${design}_spliced.def] w]
puts -nonewline $channel $head
puts $channel "NETS [dict size $patched] ;"
set kept 0
set held_names [dict create]
foreach name $held { dict set held_names $name 1 }
dict for {name entry} $patched {
    if {[dict exists $held_names $name]} {
        puts -nonewline $channel $entry
        incr kept
    } elseif {[dict exists $routed $name]} {
        puts -nonewline $channel [dict get $routed $name]
    } else {
        error "net $name of the patched DEF is missing from the routed one"
    }
}
puts -nonewline $channel $tail
close $channel
if {$kept != [llength $held]} { error "$kept nets kept from the patched DEF, but [llength $held] were held" }
if {[dict size $routed] != [dict size $patched]} {
    error "the routed DEF has [dict size $routed] nets, the patched one [dict size $patched]"
}

set route_seconds [expr {[clock seconds] - $started}]
set held_count [llength $held]
save_state [file join $out_dir route_state.tcl] {drc_count route_retried held_count route_seconds}
puts "Route done in $route_seconds s"
