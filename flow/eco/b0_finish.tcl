# B0 ECO: extraction, timing by mode, checks against A0 and the B0 views of the level
source [file join [file dirname [file normalize [info script]]] b0_common.tcl]

require_env {ECO_OUT ECO_LEFS ECO_SDC_DIR ECO_B0_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC_TCL ECO_RCX_RULES}
require_files {ECO_LEFS ECO_B0_SDC ECO_RC_TCL ECO_RCX_RULES ECO_SLOW_LIBS ECO_FAST_LIBS}
set out_dir $::env(ECO_OUT)
source [file join $out_dir repair_state.tcl]
source [file join $out_dir route_state.tcl]
set started [clock seconds]
set_thread_count [env_or ECO_REPAIR_THREADS 4]

read_libraries
foreach lef $::env(ECO_LEFS) { read_lef $lef }
set def_file [env_or ECO_DEF [file join $out_dir ${design}_spliced.def]]

# Deliberate damage
# ECO_DISTURB=clock_wire lengthens the first wire of the first clock net in NETS by 54 nm, in line with
# it so that the net stays whole, to see the comparison of the clock wiring fail. A real run leaves it empty.
if {[env_or ECO_DISTURB ""] eq "clock_wire"} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set clock_at [string first "+ USE CLOCK" $text [string first "\nNETS " $text]]
    if {![regexp -start $clock_at -indices {\+ ROUTED (\S+) \( (\d+) (\d+) \) \( \* \d+ \)[^\n]*\n} $text \
            line_range layer_range x_range y_range]} {
        error "no routed clock net with an upright first wire to disturb in $def_file"
    }
    set layer [string range $text {*}$layer_range]
    set x [string range $text {*}$x_range]
    set y [string range $text {*}$y_range]
    set line_end [lindex $line_range 1]
    set text [string cat [string range $text 0 $line_end] "      NEW $layer ( $x $y ) ( * [expr {$y - 54}] )\n" \
        [string range $text [expr {$line_end + 1}] end]]
    set def_file [file join $out_dir ${design}_disturbed.def]
    set channel [open $def_file w]
    puts -nonewline $channel $text
    close $channel
    puts "ECO_DISTURB: clock_wire lengthened"
}

read_def $def_file
source $::env(ECO_RC_TCL)
set block [ord::get_db_block]
check_placement

# Parasitics after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef_file [file join $out_dir ${design}_${eco_suffix}.spef]
write_spef $spef_file
read_modes $spef_file
set timing_after [timing_figures after]

# Frozen parts against A0
# The route may have moved the wiring of a clock net, which is a failure of the ECO. The summary
# reports it with the other figures.
set frozen_changed [frozen_changes $frozen_before $block routing]
set clock_wires_changed [lmap key $frozen_changed {
    if {![string match "clock wire *" $key]} continue
    string range $key 11 end
}]
set clock_wires [llength [lsearch -all [dict keys $frozen_before] "clock wire *"]]

# Results
# The routing layers go back into the database, which a later ECO starts from. The DEF carries none.
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
write_db [file join $out_dir ${design}_${eco_suffix}.odb]
write_def [file join $out_dir ${design}_${eco_suffix}.def]

# Netlist
# Written as the flow writes 6_final.v: taps, fillers, end caps and cells with neither a Liberty view nor
# signal pins are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        set signal_pins [llength [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]]
        if {$type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
            || [string match ENDCAP* $type]
            || (![llength [get_lib_cells -quiet */[$master getName]]] && !$signal_pins)} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $out_dir ${design}_${eco_suffix}.v]

# Touched instances against the budget
set touch_budget 0.05
set a0_cells [dict size $before_masters]
set touched [expr {[llength $added] + [llength $resized] + [llength $swapped] + [llength $removed]}]
set touched_share [expr {double($touched) / $a0_cells}]

# Hold buffers and SLVT cells against their budgets
# Hold buffers are known by the repair's hold* names, as in the flow's own reports. Fill, decap, taps
# and macros are left out of the cell area and of the cell count.
set hold_budget 0.08
set slvt_budget 0.32
set cell_area 0.0
set cells 0
set slvt_cells 0
set a0_hold_cells 0
set a0_hold_area 0.0
set eco_hold_cells 0
set eco_hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
set added_by_kind [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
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
set slvt_share [expr {double($slvt_cells) / $cells}]

# Summary
proc verdict {pass} { expr {$pass ? "pass" : "FAIL"} }
proc slew_cell {figures mode corner index} { lindex [dict get $figures $mode slew_$corner] $index }
proc worst_violator {figures mode corner} {
    if {[slew_cell $figures $mode $corner 0] == 0} { return "-" }
    format %.1f [slew_cell $figures $mode $corner 2]
}

set failures {}
if {$touched_share > $touch_budget} { lappend failures "touched instances over budget" }
if {$hold_share > $hold_budget} { lappend failures "hold-buffer area over budget" }
if {$slvt_share > $slvt_budget} { lappend failures "SLVT share over budget" }
foreach mode $eco_modes {
    if {[dict get $timing_after $mode setup_worst] < 0} { lappend failures "setup fails at SS in $mode" }
    if {[dict get $timing_after $mode hold_worst] < 0} { lappend failures "hold fails at FF in $mode" }
    foreach corner {slow fast} {
        if {[slew_cell $timing_after $mode $corner 0] > 0} {
            lappend failures "data transitions over the limit at $corner in $mode"
        }
        if {[slew_cell $timing_after $mode $corner 1] > 0} {
            lappend failures "clock transitions over the limit at $corner in $mode"
        }
    }
}
if {[llength $moved]} { lappend failures "unchanged cells moved" }
if {$drc_count} { lappend failures "routing violations left" }
if {[llength $clock_wires_changed]} { lappend failures "clock wiring changed" }
if {[llength $frozen_changed] > [llength $clock_wires_changed]} { lappend failures "frozen parts changed" }

set finish_seconds [expr {[clock seconds] - $started}]
set summary [open [file join $out_dir summary.txt] w]
puts $summary "$eco_revision ECO of $design, written by flow/eco/b0_finish.tcl"
puts $summary ""
puts $summary "Database     $::env(ECO_DB), written $a0_written"
puts $summary "Constraints  [join [lmap mode $eco_modes { file join $::env(ECO_SDC_DIR) $mode.sdc }] { and }],\
    each with $::env(ECO_B0_SDC)"
puts $summary "Parasitics   extracted after the route, read for SS and FF alike"
puts $summary ""
puts $summary "Instances touched (logic cells of $eco_base: $a0_cells)"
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
puts $summary "Hold buffers and SLVT cells"
puts $summary [format "  Hold buffers of $eco_base   %6d cells %8.1f um2" $a0_hold_cells $a0_hold_area]
puts $summary [format "  Hold buffers added   %6d cells %8.1f um2" $eco_hold_cells $eco_hold_area]
puts $summary [format "  Hold buffers %.2f%% of %.1f um2 of cell area against %.0f%%: %s" [expr {100 * $hold_share}] \
    $cell_area [expr {100 * $hold_budget}] [verdict [expr {$hold_share <= $hold_budget}]]]
puts $summary [format "  SLVT %d of %d cells, %.2f%% against %.0f%%: %s" $slvt_cells $cells [expr {100 * $slvt_share}] \
    [expr {100 * $slvt_budget}] [verdict [expr {$slvt_share <= $slvt_budget}]]]
puts $summary ""
puts $summary "Timing under the B0 constraints of each mode, in ps (before on $eco_base's SPEF, after on the ECO's)"
puts $summary [format "  %-40s %10s %10s" "" before after]
foreach mode $eco_modes {
    foreach {label key} {"setup worst slack at SS" setup_worst "setup TNS at SS" setup_tns
                         "hold worst slack at FF" hold_worst "hold TNS at FF" hold_tns} {
        puts $summary [format "  %-40s %10.1f %10.1f" "$mode, $label" [dict get $timing_before $mode $key] \
            [dict get $timing_after $mode $key]]
    }
    foreach {corner name} {slow SS fast FF} {
        puts $summary [format "  %-40s %10d %10d" "$mode, data pins over 100 ps at $name" \
            [slew_cell $timing_before $mode $corner 0] [slew_cell $timing_after $mode $corner 0]]
        puts $summary [format "  %-40s %10d %10d" "$mode, clock pins over 100 ps at $name" \
            [slew_cell $timing_before $mode $corner 1] [slew_cell $timing_after $mode $corner 1]]
        puts $summary [format "  %-40s %10s %10s" "$mode, worst data violator at $name" \
            [worst_violator $timing_before $mode $corner] [worst_violator $timing_after $mode $corner]]
    }
}
puts $summary ""
puts $summary "Routing"
puts $summary [format "  Nets routed again %d, routing violations %d, second route after a stop: %s" \
    $reroute_count $drc_count [expr {$route_retried ? "yes" : "no"}]]
puts $summary [format "  Nets held as special wiring during the route %d" $held_count]
puts $summary [format "  Clock nets whose wiring was compared shape by shape with $eco_base %d, changed %d: %s" \
    $clock_wires [llength $clock_wires_changed] [verdict [expr {![llength $clock_wires_changed]}]]]
foreach name $clock_wires_changed { puts $summary "    changed: $name" }
puts $summary [format "  Frozen items compared %d, changed %d" [dict size $frozen_before] [llength $frozen_changed]]
puts $summary ""
puts $summary [format "Run time: repair %d s, route %d s, extraction and checks %d s" $repair_seconds $route_seconds \
    $finish_seconds]
puts $summary ""
if {[llength $failures]} {
    puts $summary "Result: FAIL ([join $failures {, }])"
} else {
    puts $summary "Result: pass"
}
close $summary
puts "Summary in [file join $out_dir summary.txt]"

# A dry run reports what fails and ends normally.
if {[llength $failures] && ![env_or ECO_DRY_RUN 0]} { error "$eco_revision ECO of $design: [join $failures {, }]" }
