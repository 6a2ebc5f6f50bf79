# B0 ECO on a routed database, tile or top: repair, legalization and the nets to route again
source [file join [file dirname [file normalize [info script]]] b0_common.tcl]

require_env {ECO_DB ECO_SPEF ECO_SDC_DIR ECO_B0_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC_TCL ECO_OUT}
require_files {ECO_DB ECO_SPEF ECO_B0_SDC ECO_RC_TCL ECO_SLOW_LIBS ECO_FAST_LIBS}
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

# The routing layers live in the database, and the DEF that the route reads has none.
set tech [[ord::get_db] getTech]
set routing_layers [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
    set layer [$tech findRoutingLayer $level]
    if {$layer eq "NULL"} { error "$::env(ECO_DB) has no routing layer range" }
    $layer getName
}]

# Fences of A0
# A0's placement is frozen, so its fences have done their work. Left in place, the legalizer
# failed its own check on the top's stream-port fence with 31 cells off their rows.
foreach region [$block getRegions] {
    puts "Fence [$region getName] taken off"
    odb::dbRegion_destroy $region
}

# Sign-off modes with the B0 limits
# The platform's extraction rules hold a single RC model, so the flow's one SPEF serves SS and FF alike.
read_modes $::env(ECO_SPEF)

proc vt_split {master_name} {
    if {[regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $master_name -> base vt]} { return [list $base $vt] }
    return [list $master_name ""]
}

# Returns {added resized swapped removed} against a dict of instance masters.
proc changes_since {block masters} {
    set added {}
    set resized {}
    set swapped {}
    set removed {}
    dict for {name master_name} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        set now [[$inst getMaster] getName]
        if {$now eq $master_name} continue
        if {[lindex [vt_split $now] 0] eq [lindex [vt_split $master_name] 0]} {
            lappend swapped $name
        } else {
            lappend resized $name
        }
    }
    foreach inst [$block getInsts] {
        if {[is_logic_cell [$inst getMaster]] && ![dict exists $masters [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    list $added $resized $swapped $removed
}

# Record before the ECO
set before_masters [dict create]
set before_places [dict create]
set before_orients [dict create]
set fill_masters {}
set record [open [file join $out_dir instances_before.txt] w]
puts $record "# Instance, master, x, y, orientation and status of $::env(ECO_DB), written by flow/eco/b0_eco.tcl"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $record [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fill_masters [$master getName]
    } elseif {[is_logic_cell $master]} {
        dict set before_masters [$inst getName] [$master getName]
        dict set before_places [$inst getName] [$inst getLocation]
        dict set before_orients [$inst getName] [$inst getOrient]
    }
}
close $record
set fill_masters [lsort -unique $fill_masters]

set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}
set frozen_before [frozen_state $block]
set timing_before [timing_figures before]
set a0_written [clock format [file mtime $::env(ECO_DB)] -gmt 1 -format {%Y-%m-%d %H:%M:%S UTC}]

# Hold the clock tree
# Its cells and nets get dont_touch for this session only, since the DEF that it writes carries no marks.
set marked {}
foreach name [clock_tree_insts $block] {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} { lappend marked $inst }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} { lappend marked $net }
}
foreach object $marked { $object setDoNotTouch 1 }

# Repair
remove_fillers
global_route -start_incremental

# Functional patch
# A revision that changes logic adds the cells of its changed registers' input cones here, and the
# repair below treats them as any other new cell.
if {[env_or ECO_PATCH ""] ne ""} { source $::env(ECO_PATCH) }

# The repair keeps 10% of the limit in hand, because sign-off reads transitions up to 7% higher than
# this session does. At 5% the tile still had a pin at 100.4 ps in sign-off.
repair_design -slew_margin [env_or ECO_SLEW_MARGIN 10]
set by_step [dict create design [changes_since $block $before_masters]]

# Only ends under the margin get buffers. A router whose repair also pads ends that already meet it
# has its own command in HOLD_REPAIR_HOOK, as in the top's A0 flow.
set ::env(HOLD_REPAIR_MARGIN) [env_or ECO_HOLD_MARGIN 0]
if {[env_or HOLD_REPAIR_HOOK ""] ne ""} {
    source $::env(HOLD_REPAIR_HOOK)
} else {
    repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN)
}
dict set by_step hold [changes_since $block $before_masters]

set setup_repaired 0
if {[worst_over_modes [timing_figures repaired] setup_worst] < 0} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp
    set setup_repaired 1
}
lassign [changes_since $block $before_masters] added resized swapped removed

# Legalization
# The repair shifts neighbours to make room for a larger cell. Those go back to where they stood, and
# only new and resized cells may move. A Vt swap keeps the footprint, so those cells stay put too.
set movable [dict create]
foreach name [concat $added $resized] { dict set movable $name 1 }
set put_back 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $movable $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    # A cell shifted to another row also took that row's orientation, which goes back too.
    if {[dict exists $before_places $name] && [$inst getLocation] ne [dict get $before_places $name]} {
        $inst setOrient [dict get $before_orients $name]
        $inst setLocation {*}[dict get $before_places $name]
        incr put_back
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "Unchanged cells put back after the repair: $put_back"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved {}
dict for {name place} $before_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $movable $name] && [$inst getLocation] ne $place} {
        puts "Unchanged cell $name moved from {$place} to {[$inst getLocation]}"
        lappend moved $name
    }
}

# Deliberate damage
# ECO_DISTURB names frozen parts to move here (clock_cell, macro, pin), so that the check below can be
# seen to fail. A real run leaves it empty.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach kind [env_or ECO_DISTURB ""] {
    switch $kind {
        clock_cell {
            set inst [$block findInst [lindex [clock_tree_insts $block] 0]]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $site_width}] $y
        }
        macro {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} break
            }
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $site_width}] $y
        }
        pin {
            set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            odb::dbBox_create $bpin [$box getTechLayer] [expr {[$box xMin] + $site_width}] [$box yMin] \
                [expr {[$box xMax] + $site_width}] [$box yMax]
        }
        default { error "unknown ECO_DISTURB kind $kind" }
    }
    puts "ECO_DISTURB: $kind moved"
}
if {[llength [frozen_changes $frozen_before $block legalization]]} { error "frozen items changed after legalization" }

# Fill
# Fillers go in before the route, which leaves them alone, so that the routed DEF is complete.
filler_placement $fill_masters
global_connect
check_placement

# Nets to route again
# A net is routed again if its pins changed or if it reaches a new, resized or moved cell. Vt swaps
# keep their pin shapes and their wires.
set touched_cells $movable
foreach name $moved { dict set touched_cells $name 1 }
set reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set changed [dict exists $touched_cells [[$iterm getInst] getName]]
    }
    if {$changed} { lappend reroute $net }
}
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set reroute_count [llength $reroute]
puts "Nets to route again: $reroute_count"

# Global route of the changed nets
global_route -end_incremental
write_guides [file join $out_dir ${design}_${eco_suffix}.guide]
write_def [file join $out_dir ${design}_patched.def]

set repair_seconds [expr {[clock seconds] - $started}]
save_state [file join $out_dir repair_state.tcl] {design a0_written routing_layers before_masters timing_before frozen_before by_step
    added resized swapped removed setup_repaired put_back moved reroute_count repair_seconds}
puts "Repair done in $repair_seconds s"
