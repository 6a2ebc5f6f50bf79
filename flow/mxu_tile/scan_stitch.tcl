# Scan stitch by location after global placement: eight chains, each a U through one band of the tile
set block [ord::get_db_block]
set chains 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
if {[llength $flops] < $chains} { error "only [llength $flops] scan flops found" }

# Bands of equal length from south to north. Each chain runs east along the lower half of its band
# and back west along the upper half, so that both its ends lie near the scan pins on the west edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend orders [lmap entry [concat $outward $homeward] { lindex $entry 2 }]
}

# Chain wiring: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
for {set chain 0} {$chain < $chains} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $source
    }
    foreach flop [lindex $orders $chain] {
        [$flop findITerm SI] connect $source
        set output [$flop findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $output connect $source
        }
    }

    # The RTL ties each scan output low; the tie cell, and the port buffer if there is one, give way to the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    set tie_net $port_net
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $source
    } else {
        $port connect $source
    }
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied low as expected"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "Scan chain $chain: [llength [lindex $orders $chain]] flops"
}
