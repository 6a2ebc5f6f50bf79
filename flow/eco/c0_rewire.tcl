# C0 functional patch on spares, sourced by c0_eco.tcl
# The router reports a landing with set_landed <= all_landed & !overrun_next. Since all_landed keeps
# the stream busy, overrun_next is overrun | fence_open whenever all_landed is high, so the new next
# state is the old one AND NOT fence_open. The flops keep their polarity and have only QN, so
# fence_open's register already drives !fence_open, and one spare AND3 with two inputs on that signal
# carries the fix.
set dbu [$block getDbUnitsPerMicron]

# Registers by the name without synthesis's type suffix, and without the escapes of bus indices that
# the database keeps
proc c0_register {block base} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [lindex [split [$inst getName] {$}] 0]] eq $base} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "C0 patch: [llength $found] registers named $base" }
    set inst [lindex $found 0]
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm Q] ne "NULL"} {
        error "C0 patch: $base is a [[$inst getMaster] getName], not a flop with QN alone"
    }
    return $inst
}

set landed [c0_register $block u_weight_router.set_landed]
set fence [c0_register $block {u_sequencer.fence_delay[16]}]
set old_next [[$landed findITerm D] getNet]
set fence_low [[$fence findITerm QN] getNet]
if {$old_next eq "NULL" || $fence_low eq "NULL"} { error "C0 patch: the register pins are not connected" }

# !fence_open runs through buffers to the logic. The AND3 taps the buffered copy whose driver stands
# nearest the landing register. The register's own QN is a weak driver, and with the AND3's 52 um of
# wire on it the ECO session read 125 ps at its loads against the 100 ps limit (c0-eco-1).
lassign [$landed getLocation] landed_x landed_y
set fence_tap $fence_low
set tap_distance ""
set queue [list $fence_low]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $fence} continue
        if {[$iterm isOutputSignal]} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $landed_x) + abs($y - $landed_y)}]
            if {$tap_distance eq "" || $distance < $tap_distance} {
                set fence_tap $net
                set tap_distance $distance
            }
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

if {$tap_distance eq ""} {
    lassign [$fence getLocation] x y
    set tap_distance [expr {abs($x - $landed_x) + abs($y - $landed_y)}]
}

# The nearest free AND3
# A spare is free while each input sits on its group's tie net and its output drives nothing.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set spare ""
set best ""
set and3_count 0
foreach inst [$block getInsts] {
    if {![string match spare_*_and3_* [$inst getName]]} continue
    incr and3_count
    if {![spare_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $landed_x) + abs($y - $landed_y)}]
    if {$best eq "" || $distance < $best} {
        set spare $inst
        set best $distance
    }
}
if {$spare eq ""} { error "C0 patch: no free spare AND3" }

# Rewire
set tie_nets [lsort -unique [lmap pin {A B C} { [[$spare findITerm $pin] getNet] getName }]]
foreach {pin net} [list A $old_next B $fence_tap C $fence_tap] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
set new_next [odb::dbNet_create $block c0_set_landed_next]
set output [$spare findITerm Y]
if {[$output getNet] ne "NULL"} { $output disconnect }
$output connect $new_next
[$landed findITerm D] disconnect
[$landed findITerm D] connect $new_next

# Record
lassign [$fence getLocation] fence_x fence_y
set record [open [file join $out_dir rewire.txt] w]
puts $record "C0 rewire, written by flow/eco/c0_rewire.tcl"
puts $record [format "  %-40s %s at (%.3f, %.3f)" "register whose next state changes" [$landed getName] \
    [expr {double($landed_x) / $dbu}] [expr {double($landed_y) / $dbu}]]
puts $record [format "  %-40s %s at (%.3f, %.3f), its QN on %s, tapped on %s %.3f um from the register" \
    "register of fence_open" [$fence getName] [expr {double($fence_x) / $dbu}] [expr {double($fence_y) / $dbu}] \
    [$fence_low getName] [$fence_tap getName] [expr {double($tap_distance) / $dbu}]]
lassign [$spare getLocation] x y
puts $record [format "  %-40s %s (%s) at (%.3f, %.3f), %.3f um from the register" "spare used" [$spare getName] \
    [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best) / $dbu}]]
puts $record [format "  %-40s A on %s, B and C on %s, Y on %s" "spare pins" [$old_next getName] \
    [$fence_tap getName] [$new_next getName]]
puts $record [format "  %-40s %s" "tie nets left" [join $tie_nets {, }]]
puts $record [format "  %-40s %d (the spare and the register's D pin)" "instances rewired" 2]
puts $record [format "  %-40s 1 of the %d spare AND3 cells" "spares used" $and3_count]
close $record
set record [open [file join $out_dir spares_used.txt] w]
puts $record [$spare getName]
close $record
