# Clock tree set-up
# Clock nets are routed mostly on M5, whose resistance is under half of the platform's clock estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own and clock them well before the
# registers. Their clock pins are taken off the clock net here and hung on the register tree after it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::tile_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend ::tile_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
foreach entry $::tile_sram_clock_pins {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "SRAM clock pins off the tree: [llength $::tile_sram_clock_pins]"
if {[llength $::tile_sram_clock_pins] == 0} { error "no SRAM clock pin found on core_clk" }
