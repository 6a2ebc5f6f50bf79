# Scan swap: every flop becomes an LVT mux-scan flop with its enable on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The stock scan_replace fails on this kit, so the swap is done in the database. Each DFFHQNxN has a
# scan twin SDFHxN with the same QN output, so the stored value keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "flop [$inst getName] has no scan twin" }
}
puts "Scan swap: $swapped flops"
