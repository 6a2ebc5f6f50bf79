# Fails on a supply pin that reaches no supply net, or a grid that leaves a cell or macro unjoined: CHECK_DB
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are not on a supply net, such as [lrange $open_pins 0 9]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "Supply: every pin joined, both grids whole"
