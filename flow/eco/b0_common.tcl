# Procedures shared by the B0 ECO sessions
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Revision made and revision started from, B0 on A0 unless the make fragment says otherwise
set eco_revision [env_or ECO_REVISION B0]
set eco_base [env_or ECO_BASE A0]
set eco_suffix [string tolower $eco_revision]

proc require_env {names} {
    foreach name $names {
        if {[env_or $name ""] eq ""} { error "$name is not set" }
    }
}

proc require_files {names} {
    foreach name $names {
        foreach path $::env($name) {
            if {![file readable $path]} { error "$name: cannot read $path" }
        }
    }
}

# Libraries
# The slow ones go first, since pins and functions come from the first library that holds a cell. The
# SRAMs have one view, which both corners name, so each file is read once.
proc read_libraries {} {
    set done {}
    foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
        if {$lib in $done} continue
        read_liberty $lib
        lappend done $lib
    }
}

# Sign-off modes
# Each mode has its own constraints, with the B0 limits on top, and a scene at SS and one at FF. A mode's
# SDC sets Tcl variables (periods, clock relations) that the level's SDC only defaults, so whatever one
# mode leaves behind is removed before the next is read.
set eco_modes {func shift}

proc read_modes {spef} {
    read_spef -name routed $spef
    set ::clock_tree_built 1
    foreach mode $::eco_modes {
        set globals [info globals]
        read_sdc -mode $mode [file join $::env(ECO_SDC_DIR) $mode.sdc]
        read_sdc -mode $mode $::env(ECO_B0_SDC)
        foreach name [info globals] {
            if {$name ni $globals} { unset ::$name }
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach mode $::eco_modes {
        define_scene ${mode}_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS) -spef routed
        define_scene ${mode}_fast -mode $mode -liberty $::env(ECO_FAST_LIBS) -spef routed
    }
}

# Timing figures in ps
proc escape_brackets {name} { string map {[ \\[ ] \\]} $name }

# Returns {data_pins clock_pins worst_data_slew} of a scene's transition violators.
proc slew_violators {tag scene} {
    set report_file [file join $::out_dir slew_${tag}_${scene}.rpt]
    report_check_types -max_slew -violators -scenes $scene -digits 1 > $report_file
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
    list $data_pins $clock_pins $worst_data
}

# Returns a dict by mode of setup WNS and TNS at SS, hold WNS and TNS at FF, and the slew violators of both.
proc timing_figures {tag} {
    set figures [dict create]
    foreach mode $::eco_modes {
        set slow [sta::find_scene ${mode}_slow]
        set fast [sta::find_scene ${mode}_fast]
        # Adding 0.0 turns a negative zero into a plain one.
        dict set figures $mode [dict create \
            setup_worst [expr {1e12 * [sta::worst_slack_scene $slow max] + 0.0}] \
            setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max] + 0.0}] \
            hold_worst [expr {1e12 * [sta::worst_slack_scene $fast min] + 0.0}] \
            hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min] + 0.0}] \
            slew_slow [slew_violators $tag ${mode}_slow] \
            slew_fast [slew_violators $tag ${mode}_fast]]
        set mode_figures [dict get $figures $mode]
        puts [format "Timing %s, %s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps (TNS %.1f) at FF, slew %s %s" \
            $tag $mode [dict get $mode_figures setup_worst] [dict get $mode_figures setup_tns] \
            [dict get $mode_figures hold_worst] [dict get $mode_figures hold_tns] \
            [dict get $mode_figures slew_slow] [dict get $mode_figures slew_fast]]
    }
    return $figures
}

proc worst_over_modes {figures key} {
    set worst {}
    foreach mode $::eco_modes {
        set value [dict get $figures $mode $key]
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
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

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

# Returns the sorted shapes of a net's wire: a layer and a box for each wire, a via name and a box for each via.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set name [$via getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    lsort $shapes
}

# DEF knows only FIXED for LOCKED and FIRM, so a database read back from a DEF has FIRM where A0 had LOCKED.
proc placement_kind {inst} {
    set status [$inst getPlacementStatus]
    expr {$status in {LOCKED FIRM} ? "FIXED" : $status}
}

# Frozen parts: clock tree cells, clock nets with their pins and every shape of their wiring, macros and
# tiles, pins
proc frozen_state {block} {
    set state [dict create]
    foreach name [clock_tree_insts $block] {
        set inst [$block findInst $name]
        dict set state "clock tree cell $name" [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [placement_kind $inst]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set state "macro [$inst getName]" [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [placement_kind $inst]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        dict set state "clock net [$net getName]" [net_pins $net]
        set wire [$net getWire]
        dict set state "clock wire [$net getName]" [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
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

# Prints each frozen item that changed, shortened for wiring, and returns the keys of those items.
proc frozen_changes {before block stage} {
    set after [frozen_state $block]
    set changed {}
    dict for {key value} $before {
        if {![dict exists $after $key]} {
            puts "FROZEN $key removed"
            lappend changed $key
        } elseif {[dict get $after $key] ne $value} {
            if {[string match "clock wire *" $key]} {
                set now [dict get $after $key]
                set gone [llength [lmap shape $value { if {$shape in $now} continue; set shape }]]
                set new [llength [lmap shape $now { if {$shape in $value} continue; set shape }]]
                puts "FROZEN $key changed: [llength $value] shapes before, $gone gone, $new new"
            } else {
                puts "FROZEN $key changed from {$value} to {[dict get $after $key]}"
            }
            lappend changed $key
        }
    }
    dict for {key value} $after {
        if {![dict exists $before $key]} {
            puts "FROZEN $key added"
            lappend changed $key
        }
    }
    puts "Frozen items after $stage: [dict size $before] compared, [llength $changed] changed"
    return $changed
}

# Saved figures pass from one session to the next as a Tcl file of set commands.
proc save_state {file names} {
    set channel [open $file w]
    foreach name $names { puts $channel [list set $name [set ::$name]] }
    close $channel
}
