# Clock-pin slew against the specification's limit, one corner and mode a session
set corner $::env(SLEW_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set design $::env(SLEW_DESIGN)
set spef $::env(SLEW_SPEF)
set sdc $::env(SLEW_SDC)
set limit $::env(SLEW_LIMIT)
set lefs [expr {[file extension $design] eq ".def" ? $::env(SLEW_LEFS) : {}}]

foreach file [list $design $spef $sdc {*}$::env(SLEW_LIBS) {*}$lefs] {
    if {![file readable $file]} { error "missing input $file" }
}

# Libraries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}${suffix}
    }
}
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}

# Layout and parasitics
if {[llength $lefs]} {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
read_spef $spef

# Constraints
# The port budgets count from the mean register clock arrival once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Corner $corner, constraints $sdc"

# Clock nets without parasitics
# Such a net would be timed without its wire, which hides most of its slew.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "parasitic annotation report not understood"
}
set bare_nets {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_ports -quiet $name]
    if {$driver eq ""} { set driver [get_pins -quiet $name] }
    if {[llength $driver] != 1} { error "unannotated driver '$name' not found in the design" }
    set net [get_nets -quiet -of_objects $driver]
    foreach load [get_pins -quiet -of_objects $net] {
        if {[llength [get_property $load clocks]]} {
            lappend bare_nets [get_full_name $net]
            break
        }
    }
}

# Pins on the clock nets of the layout
# The layout escapes brackets in names and the timer does not, so the escapes are dropped. Ports
# are left out, since their slew comes from the constraints' driving cell.
set block [ord::get_db_block]
set clock_nets 0
set layout_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    foreach iterm [$net getITerms] {
        dict set layout_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
    }
}

# Slew at every pin that a clock reaches
set slews {}
set read_names {}
set kinds {}
foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
    } elseif {[get_property $cell is_memory]} {
        set kind SRAM
    } elseif {[get_property $pin is_register_clock]} {
        set kind register
    } else {
        set kind other
    }
    lappend slews [list $slew [get_full_name $pin] [get_name $cell] $pin]
    dict set read_names [get_full_name $pin] 1
    dict incr kinds $kind
}
set slews [lsort -real -decreasing -index 0 $slews]
set read_pins [llength $slews]

# Report
puts [format "Clock pins read: %d (%s), against %d pins on %d clock nets of the layout" $read_pins \
    [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "] [dict size $layout_pins] $clock_nets]
puts [format "\n%8s  %-60s %s" "slew ps" "pin" "cell"]
foreach entry [lrange $slews 0 19] {
    lassign $entry slew name cell_name
    puts [format "%8.1f  %-60s %s" $slew $name $cell_name]
}
set over [lmap entry $slews { if {[lindex $entry 0] > $limit} { set entry } else continue }]
puts [format "\nPins over %s ps: %d" $limit [llength $over]]

# Drivers of the nets over the limit
set worst {}
set counts {}
foreach entry $over {
    lassign $entry slew name cell_name pin
    if {[get_property $pin direction] eq "output"} {
        set driver $name
    } else {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { set driver [get_ports -of_objects $net] }
        set driver [get_full_name $driver]
    }
    if {![dict exists $worst $driver]} { dict set worst $driver $slew }
    dict incr counts $driver
}
if {[dict size $worst]} {
    puts [format "\n%8s  %6s  %s" "worst ps" "pins" "net driven by"]
    foreach driver [lrange [dict keys $worst] 0 19] {
        puts [format "%8.1f  %6d  %s" [dict get $worst $driver] [dict get $counts $driver] $driver]
    }
}

# Result
set failures {}
set unread [lmap name [dict keys $layout_pins] { if {![dict exists $read_names $name]} { set name } else continue }]
if {[llength $bare_nets]} {
    lappend failures "[llength $bare_nets] clock nets without parasitics, first [join [lrange $bare_nets 0 4] {, }]"
}
if {$read_pins == 0} { lappend failures "no clock pin read" }
if {$read_pins < [dict size $layout_pins]} {
    lappend failures "$read_pins clock pins read, fewer than the [dict size $layout_pins] on clock nets"
}
if {[llength $unread]} {
    lappend failures "[llength $unread] pins on clock nets without a clock, first [join [lrange $unread 0 4] {, }]"
}
if {[llength $over]} {
    lappend failures [format "%d pins over %s ps, worst %.1f ps at %s" [llength $over] $limit \
        [lindex $over 0 0] [lindex $over 0 1]]
}
if {[llength $failures]} {
    puts "CLOCK SLEW FAIL ($corner, [file tail $sdc]): [join $failures {; }]"
    exit 1
}
puts [format "CLOCK SLEW PASS (%s, %s): worst %.1f ps at %s" $corner [file tail $sdc] \
    [lindex $slews 0 0] [lindex $slews 0 1]]
