# B0 ECO on a routed database, tile or top
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

foreach name {ECO_DB ECO_SPEF ECO_SDC ECO_B0_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC_TCL ECO_RCX_RULES ECO_OUT} {
    if {[env_or $name ""] eq ""} { error "$name is not set" }
}
foreach name {ECO_DB ECO_SPEF ECO_SDC ECO_B0_SDC ECO_RC_TCL ECO_RCX_RULES} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set_thread_count [env_or ECO_REPAIR_THREADS 2]

# Libraries and database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
if {[file mtime $::env(ECO_SPEF)] < [file mtime $::env(ECO_DB)]} {
    error "$::env(ECO_SPEF) is older than $::env(ECO_DB), so it cannot be its extraction"
}
read_db $::env(ECO_DB)
source $::env(ECO_RC_TCL)
set block [ord::get_db_block]
set design [$block getName]

# Fences of A0
# A0's placement is frozen, so its fences have done their work. Left in place, the legalizer
# failed its own check on the top's stream-port fence with 31 cells off their rows.
foreach region [$block getRegions] {
    puts "Fence [$region getName] taken off"
    odb::dbRegion_destroy $region
}

# Parasitics
# The platform's extraction rules hold a single RC model, so the flow's one SPEF serves SS and FF alike.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# A0 constraints with the B0 changes on top
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_sdc $::env(ECO_B0_SDC)
set_propagated_clock [all_clocks]

# Timing figures in ps
proc escape_brackets {name} { string map {[ \\[ ] \\]} $name }

# Returns {corner {data_pins clock_pins worst_data_slew}} from each corner's list of violators.
proc slew_violators {tag} {
    set counts {}
    foreach corner {slow fast} {
        set report_file [file join $::out_dir slew_${tag}_${corner}.rpt]
        report_check_types -max_slew -violators -scenes $corner -digits 1 > $report_file
        set clock_pins 0
        set data_pins 0
        set worst_data 0.0
        set channel [open $report_file]
        foreach line [split [read $channel] \n] {
            if {![string match *VIOLATED* $line]} continue
            if {[scan $line "%s %f %f %f" pin limit slew slack] != 4} { error "unparsed slew line: $line" }
            set object [get_pins -quiet [escape_brackets $pin]]
            if {![llength $object]} { set object [get_ports -quiet [escape_brackets $pin]] }
            if {![llength $object]} { error "slew violator $pin is neither a pin nor a port" }
            if {[get_property [lindex $object 0] is_clock]} {
                incr clock_pins
            } else {
                incr data_pins
                set worst_data [expr {max($worst_data, $slew)}]
            }
        }
        close $channel
        dict set counts $corner [list $data_pins $clock_pins $worst_data]
    }
    return $counts
}

proc timing_figures {tag} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    # Adding 0.0 turns a negative zero into a plain one.
    set figures [dict create \
        setup_worst [expr {1e12 * [sta::worst_slack_scene $slow max] + 0.0}] \
        setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max] + 0.0}] \
        hold_worst [expr {1e12 * [sta::worst_slack_scene $fast min] + 0.0}] \
        hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min] + 0.0}] \
        slew [slew_violators $tag]]
    puts [format "Timing %s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF, slew %s" $tag \
        [dict get $figures setup_worst] [dict get $figures setup_tns] [dict get $figures hold_worst] \
        [dict get $figures hold_tns] [dict get $figures slew]]
    return $figures
}

# Instance classes
proc is_logic_cell {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
          && ![string match DECAP* [$master getName]]}
}

proc clock_tree_insts {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend found [[$iterm getInst] getName] }
        }
    }
    lsort -unique $found
}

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

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

# Frozen parts: clock tree cells and nets, macros and tiles, pins
proc frozen_state {block} {
    set state [dict create]
    foreach name [clock_tree_insts $block] {
        set inst [$block findInst $name]
        dict set state "clock tree cell $name" [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set state "macro [$inst getName]" [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        dict set state "clock net [$net getName]" [net_pins $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set state "clock wire [$net getName]" [list [$wire getLength] [$wire count]]
        }
    }
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set state "pin [$bterm getName]" [lsort $shapes]
    }
    return $state
}

proc check_frozen {before block stage {fatal 1}} {
    set after [frozen_state $block]
    set changes {}
    dict for {key value} $before {
        if {![dict exists $after $key]} {
            lappend changes "$key removed"
        } elseif {[dict get $after $key] ne $value} {
            lappend changes "$key changed from {$value} to {[dict get $after $key]}"
        }
    }
    dict for {key value} $after {
        if {![dict exists $before $key]} { lappend changes "$key added" }
    }
    foreach change $changes { puts "FROZEN $change" }
    puts "Frozen items after $stage: [dict size $before] compared, [llength $changes] changed"
    if {[llength $changes] && $fatal} { error "[llength $changes] frozen items changed after $stage" }
    return [llength $changes]
}

# Record before the ECO
set before_masters [dict create]
set before_places [dict create]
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

# Hold the clock tree
# Its cells and nets get dont_touch for this session only. The marks are taken off again before the
# database is written, so that the A0 flow's own marks are the only ones left.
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

# The repair keeps 10% of the limit in hand, because sign-off reads transitions up to 7% higher than
# this session does. At 5% the tile still had a pin at 100.4 ps in sign-off.
repair_design -slew_margin [env_or ECO_SLEW_MARGIN 10]
set by_step [dict create design [changes_since $block $before_masters]]

repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 0]
dict set by_step hold [changes_since $block $before_masters]

set setup_repaired 0
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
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
    if {[dict exists $before_places $name] && [$inst getLocation] ne [dict get $before_places $name]} {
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
check_frozen $frozen_before $block legalization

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
puts "Nets to route again: [llength $reroute]"

# Incremental routing
global_route -end_incremental
set_thread_count [env_or ECO_ROUTE_THREADS 4]
set drc_report [file join $out_dir drc.rpt]
# The detailed route of a routed block can stop on a pin without an access point, also on a net that
# the ECO left alone. Then every signal wire outside the clock tree is taken up and the route is run again.
set route_retried 0
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    puts "Detailed route stopped: $message"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $drc_report -verbose 1
    set route_retried 1
}

set drc_count 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set channel [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$drc_count == 0} { error "$drc_report is not empty, but no violation in it was read" }
}

# Fill
filler_placement $fill_masters
global_connect
check_placement

# Unmark the clock tree
foreach object $marked { $object setDoNotTouch 0 }

# Parasitics after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef_file [file join $out_dir ${design}_b0.spef]
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
set timing_after [timing_figures after]
# The router may move the wiring of a frozen clock net beside a rerouted one. That is a failure of
# the ECO, which the summary reports, so a dry run still shows the rest of its figures.
set frozen_changed [check_frozen $frozen_before $block routing 0]

# Results
write_db [file join $out_dir ${design}_b0.odb]
write_def [file join $out_dir ${design}_b0.def]

# Touched instances against the budget
set touch_budget 0.05
set a0_cells [dict size $before_masters]
set touched [expr {[llength $added] + [llength $resized] + [llength $swapped] + [llength $removed]}]
set touched_share [expr {double($touched) / $a0_cells}]

# Hold buffers against the budget
# Hold buffers are known by the repair's hold* names, as in the flow's own reports. Fill, decap, taps
# and macros are left out of the cell area.
set hold_budget 0.08
set cell_area 0.0
set a0_hold_cells 0
set a0_hold_area 0.0
set eco_hold_cells 0
set eco_hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
set added_by_kind [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set is_new [expr {![dict exists $before_masters $name]}]
    if {$is_new} { dict incr added_by_kind [regsub {[0-9_]+$} $name ""] }
    if {![string match hold* $name]} continue
    if {$is_new} {
        incr eco_hold_cells
        set eco_hold_area [expr {$eco_hold_area + $area}]
    } else {
        incr a0_hold_cells
        set a0_hold_area [expr {$a0_hold_area + $area}]
    }
}
set hold_share [expr {($a0_hold_area + $eco_hold_area) / $cell_area}]

# Summary
proc verdict {pass} { expr {$pass ? "pass" : "FAIL"} }
proc slew_cell {figures corner index} { lindex [dict get $figures slew $corner] $index }
proc worst_violator {figures corner} {
    if {[slew_cell $figures $corner 0] == 0} { return "-" }
    format %.1f [slew_cell $figures $corner 2]
}

set failures {}
if {$touched_share > $touch_budget} { lappend failures "touched instances over budget" }
if {$hold_share > $hold_budget} { lappend failures "hold-buffer area over budget" }
if {[dict get $timing_after setup_worst] < 0} { lappend failures "setup fails at SS" }
if {[dict get $timing_after hold_worst] < 0} { lappend failures "hold fails at FF" }
foreach corner {slow fast} {
    if {[slew_cell $timing_after $corner 0] > 0} { lappend failures "data transitions over the limit at $corner" }
    if {[slew_cell $timing_after $corner 1] > 0} { lappend failures "clock transitions over the limit at $corner" }
}
if {[llength $moved]} { lappend failures "unchanged cells moved" }
if {$drc_count} { lappend failures "routing violations left" }
if {$frozen_changed} { lappend failures "frozen wiring changed by the route" }

set summary [open [file join $out_dir summary.txt] w]
puts $summary "B0 ECO dry run of $design, written by flow/eco/b0_eco.tcl"
puts $summary ""
puts $summary "Database     $::env(ECO_DB), written [clock format [file mtime $::env(ECO_DB)] -gmt 1 \
    -format {%Y-%m-%d %H:%M:%S UTC}]"
puts $summary "Parasitics   $::env(ECO_SPEF), read for SS and FF alike"
puts $summary "Constraints  $::env(ECO_SDC) with $::env(ECO_B0_SDC)"
puts $summary ""
puts $summary "Instances touched (logic cells of A0: $a0_cells)"
puts $summary [format "  %-24s %8s %8s %8s" "in all after" added resized "Vt swap"]
foreach {step label} {design repair_design hold "repair_timing -hold"} {
    lassign [dict get $by_step $step] step_added step_resized step_swapped
    puts $summary [format "  %-24s %8d %8d %8d" $label [llength $step_added] [llength $step_resized] \
        [llength $step_swapped]]
}
puts $summary [format "  %-24s %8d %8d %8d" "the ECO" [llength $added] [llength $resized] [llength $swapped]]
puts $summary [format "  Removed %d, touched in all %d, %.2f%% of the instances against %.0f%%: %s" \
    [llength $removed] $touched [expr {100 * $touched_share}] [expr {100 * $touch_budget}] \
    [verdict [expr {$touched_share <= $touch_budget}]]]
puts $summary "  Added cells by name: [lsort -stride 2 -index 0 $added_by_kind]"
puts $summary [format "  Setup repair run: %s. Unchanged cells put back after the repair %d, moved in the end %d." \
    [expr {$setup_repaired ? "yes" : "no"}] $put_back [llength $moved]]
puts $summary ""
puts $summary "Hold buffers"
puts $summary [format "  A0   %6d cells %8.1f um2" $a0_hold_cells $a0_hold_area]
puts $summary [format "  ECO  %6d cells %8.1f um2" $eco_hold_cells $eco_hold_area]
puts $summary [format "  %.2f%% of %.1f um2 of cell area against %.0f%%: %s" [expr {100 * $hold_share}] $cell_area \
    [expr {100 * $hold_budget}] [verdict [expr {$hold_share <= $hold_budget}]]]
puts $summary ""
puts $summary "Timing under the B0 constraints, in ps"
puts $summary [format "  %-34s %10s %10s" "" before after]
foreach {label key} {"setup worst slack at SS" setup_worst "setup TNS at SS" setup_tns
                     "hold worst slack at FF" hold_worst "hold TNS at FF" hold_tns} {
    puts $summary [format "  %-34s %10.1f %10.1f" $label [dict get $timing_before $key] [dict get $timing_after $key]]
}
foreach {corner name} {slow SS fast FF} {
    puts $summary [format "  %-34s %10d %10d" "data pins over 100 ps at $name" [slew_cell $timing_before $corner 0] \
        [slew_cell $timing_after $corner 0]]
    puts $summary [format "  %-34s %10d %10d" "clock pins over 100 ps at $name" [slew_cell $timing_before $corner 1] \
        [slew_cell $timing_after $corner 1]]
    puts $summary [format "  %-34s %10s %10s" "worst data violator at $name" [worst_violator $timing_before $corner] \
        [worst_violator $timing_after $corner]]
}
puts $summary ""
puts $summary "Routing"
puts $summary [format "  Nets routed again %d, routing violations %d, second route after a stop: %s" \
    [llength $reroute] $drc_count [expr {$route_retried ? "yes" : "no"}]]
puts $summary [format "  Frozen items compared %d, changed %d" [dict size $frozen_before] $frozen_changed]
puts $summary ""
if {[llength $failures]} {
    puts $summary "Result: FAIL ([join $failures {, }])"
} else {
    puts $summary "Result: pass"
}
close $summary
puts "Summary in [file join $out_dir summary.txt]"

# A dry run reports what fails and ends normally. Frozen parts that moved and reports that could not
# be read stop it all the same.
if {[llength $failures] && ![env_or ECO_DRY_RUN 0]} { error "B0 ECO of $design: [join $failures {, }]" }
