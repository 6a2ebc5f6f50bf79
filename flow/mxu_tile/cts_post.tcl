# SRAM clocks, port budgets and timing repair on the built tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf buffers of the tree
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} continue
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $inst]
            break
        }
    }
}
if {![llength $leaves]} { error "the clock tree has no leaf buffer" }

# SRAM clock branches
# Each SRAM gets a buffer of its own in its pin channel, fed from the tree net one level above the net
# that feeds its nearest leaf buffer, so the SRAM sees one buffer fewer than its registers. The long
# feed wires up to the SRAM row take most of that back, and the SRAMs land between 7 ps ahead of and
# 20 ps behind the registers' mean at SS. A tap on the leaf's own feed net came out up to 59 ps late,
# and a tap two levels up hung all twelve feed wires on one net.
set levels_ahead 1
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sram_pins [dict create]
foreach entry $::tile_sram_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $sram_pins {
    set sram [$block findInst $inst_name]
    set box [[$sram findITerm [lindex $pin_names 0]] getBBox]
    set x [$box xMin]
    set y [$box yMin]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y leaf_inst
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < $levels_ahead} {incr level} {
        set upper [driver_of $feed]
        if {$upper eq "NULL" || [[[$upper getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} break
        set feed [[[$upper getInst] findITerm A] getNet]
    }

    set branch [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
    set branch_net [odb::dbNet_create $block "sram_clknet_$index"]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $feed
    [$branch findITerm Y] connect $branch_net
    foreach pin_name $pin_names { [$sram findITerm $pin_name] connect $branch_net }
    # The branch buffer stands halfway between the tree buffer that drives its feed and the SRAM's pins,
    # so neither the tree net nor the branch net carries the whole wire up to the SRAM row.
    set feed_driver [driver_of $feed]
    set x [expr {$x - 3 * $dbu}]
    if {$feed_driver ne "NULL"} {
        lassign [[$feed_driver getInst] getLocation] driver_x driver_y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
    }
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    puts [format "SRAM clock %s on %s from %s" $inst_name [$branch getName] [$feed getName]]
    incr index
}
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
