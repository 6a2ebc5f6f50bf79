# C0 ECO on the routed B2 top: the patch rewires spares, and every cell stays as it is
source [file join [file dirname [file normalize [info script]]] b0_common.tcl]

require_env {ECO_DB ECO_SPEF ECO_SDC_DIR ECO_B0_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC_TCL ECO_OUT ECO_PATCH}
require_files {ECO_DB ECO_SPEF ECO_B0_SDC ECO_RC_TCL ECO_SLOW_LIBS ECO_FAST_LIBS ECO_PATCH}
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set_thread_count [env_or ECO_REPAIR_THREADS 4]
set started [clock seconds]

# Libraries and database
read_libraries
if {[file mtime $::env(ECO_SPEF)] < [file mtime $::env(ECO_DB)]} {
    error "$::env(ECO_SPEF) is older than $::env(ECO_DB), so it cannot be its extraction"
}
read_db $::env(ECO_DB)
source $::env(ECO_RC_TCL)
set block [ord::get_db_block]
set design [$block getName]
set tech [[ord::get_db] getTech]
set routing_layers [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
read_modes $::env(ECO_SPEF)

# Record before the ECO
# Every instance, fill and decap included, must keep its master, place and orientation.
set before_masters [dict create]
set before_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[is_logic_cell $master]} { dict set before_masters [$inst getName] [$master getName] }
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}
set frozen_before [frozen_state $block]
set timing_before [timing_figures before]
set a0_written [clock format [file mtime $::env(ECO_DB)] -gmt 1 -format {%Y-%m-%d %H:%M:%S UTC}]

# Functional patch
global_route -start_incremental
source $::env(ECO_PATCH)

# Base layers
set base_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_cells $name]} {
        puts "Cell $name added"
        incr base_changes
    } elseif {[dict get $before_cells $name] ne $now} {
        puts "Cell $name changed from {[dict get $before_cells $name]} to {$now}"
        incr base_changes
    }
}
set base_changes [expr {$base_changes + [dict size $before_cells] - [llength [$block getInsts]]}]
if {$base_changes} { error "the patch changed $base_changes cells, and a metal-only revision may change none" }

# Nets to route again
set reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        if {[$net getSigType] eq "CLOCK"} { error "the patch changed the pins of clock net $name" }
        lappend reroute $net
    }
}
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set reroute_count [llength $reroute]
puts "Nets to route again: $reroute_count ([join [lmap net $reroute { $net getName }] {, }])"

global_route -end_incremental
write_guides [file join $out_dir ${design}_${eco_suffix}.guide]
write_def [file join $out_dir ${design}_patched.def]

# The figures that the route and finish sessions read, with nothing repaired or placed
set by_step [dict create design {{} {} {} {}} hold {{} {} {} {}}]
set added {}
set resized {}
set swapped {}
set removed {}
set setup_repaired 0
set put_back 0
set moved {}
set repair_seconds [expr {[clock seconds] - $started}]
save_state [file join $out_dir repair_state.tcl] {design a0_written routing_layers before_masters timing_before frozen_before by_step
    added resized swapped removed setup_repaired put_back moved reroute_count repair_seconds}
puts "Patch done in $repair_seconds s"
