# SRAM clocks, port budgets and timing repair on the built tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap for the SRAM clocks
# The SRAMs hang on the net ahead of the tree's first branch, through a trunk, a buffer for each group
# and one for each clock pin. That is one buffer fewer than the registers get below the same net, and
# clocks the SRAMs 25 to 30 ps ahead of the registers' mean at SS (12 to 15 ps at FF, where the wires
# weigh more). The register paths into the SRAMs had 75 ps of setup slack at equal latency after
# placement, so we aim at 20 to 40 ps early at SS. The trunk keeps the long wires up to the SRAM row off
# the tree's own nets: hung on the branching net, they made the east branch's registers 16 ps late.
proc clock_buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(CTS_BUF_LIST)} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set tap [[$block findBTerm core_clk] getNet]
while {[llength [set loads [clock_buffer_loads $tap]]] == 1} {
    set next [[[lindex $loads 0] findITerm Y] getNet]
    if {[llength [clock_buffer_loads $next]] > 1} break
    set tap $next
}
if {[llength $loads] != 1} { error "no single-buffer net ahead of the first branch of the core_clk tree" }
puts "SRAM clock tap: [$tap getName]"

# SRAMs in row order, west to east
set srams [dict create]
foreach entry $::tile_sram_clock_pins {
    lassign $entry inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    dict lappend srams $inst_name [list $pin_name [$box xMin] [$box yMin]]
}
set row [lsort -integer -index 1 [lmap {inst_name pins} $srams { list $inst_name [lindex $pins 0 1] }]]

# Clock pin buffers
# Each stands in its SRAM's pin channel, right beside the pin at the top of the macro. A clock pin loads
# 25 fF, and driven from the foot of the channel, the 40 um wire up to it cost 25 to 45 ps and up to
# 114 ps of slew at SS. An accumulator bank's two clock pins on one buffer came out 10 ps late.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
set pin_buffers {}
foreach entry $row {
    set inst_name [lindex $entry 0]
    set sram [$block findInst $inst_name]
    set buffers {}
    foreach pin [dict get $srams $inst_name] {
        lassign $pin pin_name pin_x pin_y
        set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
        set net [odb::dbNet_create $block "sram_clknet_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$sram findITerm $pin_name] connect $net
        $buffer setLocation [expr {$pin_x - 2 * $dbu}] [expr {$pin_y - $dbu}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        incr index
    }
    lappend pin_buffers [list $inst_name $buffers [lindex $entry 1] [[$sram getBBox] yMin]]
}

# Trunk on the tap
set trunk [odb::dbInst_create $block $buffer_master "sram_clktrunk"]
set trunk_net [odb::dbNet_create $block "sram_clktrunk_net"]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $tap
[$trunk findITerm Y] connect $trunk_net

# Group buffers
# Three neighbouring SRAMs (a column pair's two weight banks and its accumulator bank) share a buffer,
# which stands below the macro row, under the middle of their three channels.
set group_size 3
set group 0
set group_places {}
for {set first 0} {$first < [llength $pin_buffers]} {incr first $group_size} {
    set members [lrange $pin_buffers $first [expr {$first + $group_size - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clkgroup_$group"]
    set net [odb::dbNet_create $block "sram_clkgroup_net_$group"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    set x 0
    set feet {}
    foreach member $members {
        lassign $member inst_name buffers pin_x foot
        foreach pin_buffer $buffers { [$pin_buffer findITerm A] connect $net }
        set x [expr {$x + $pin_x}]
        lappend feet $foot
        puts [format "SRAM clock %s on %s from %s" $inst_name [join [lmap pin_buffer $buffers { $pin_buffer getName }] ", "] \
            [$buffer getName]]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {[tcl::mathfunc::min {*}$feet] - 2 * $dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend group_places [list $x $y]
    incr group
}

# The trunk stands at the middle of the group buffers, which evens out its wires to the outer groups.
set trunk_x [expr {[tcl::mathop::+ {*}[lmap place $group_places { lindex $place 0 }]] / [llength $group_places]}]
set trunk_y [expr {[tcl::mathop::+ {*}[lmap place $group_places { lindex $place 1 }]] / [llength $group_places]}]
$trunk setLocation $trunk_x [expr {$trunk_y - 2 * $dbu}]
$trunk setPlacementStatus PLACED
global_connect
detailed_placement

# Port buffers
# Placement left a few ports on logic: the chain end that the scan stitch joined to scan_out[0], and
# spine inputs that placement found no buffer for. Each such port gets a buffer of its own next to its
# pin, kept by set_dont_touch so that timing repair does not take it out again.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "core_clk"} continue
    set buffered 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] || [llength [$net getITerms]] > 1} { set buffered 0 }
    }
    if {$buffered || ![llength [$net getITerms]]} continue

    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_[llength $port_buffers]"]
    set new_net [odb::dbNet_create $block "port_net_[llength $port_buffers]"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
    } else {
        # The port keeps its own net, so the netlist's port and net names still agree.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $new_net
        [$buffer findITerm Y] connect $net
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], 2 * $dbu), [[$block getDieArea] xMax] - 2 * $dbu)}]
    set y [expr {min(max([$pin_box yMin], 2 * $dbu), [[$block getDieArea] yMax] - 2 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
    puts "Port buffer [$buffer getName] at $name"
}
global_connect
detailed_placement
if {[llength $port_buffers]} { set_dont_touch [get_cells $port_buffers] }

# Port budgets from the mean clock arrival
# The placement's SDC left a pair of port delays on the ideal clock edge, which are removed first.
# Otherwise each output holds the new -max beside the old -min until the SDC's -min line has run,
# and the timing update between those two lines warns of the mixed pair.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
