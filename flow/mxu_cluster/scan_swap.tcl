# Scan swap: every flop but the reset synchronizers' becomes an LVT mux-scan flop on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The stock scan_replace fails on this kit, so the swap is done in the database. SDFHxN keeps the
# QN output of DFFHQNxN, so the stored value keeps its polarity. The reset synchronizers keep their
# asynchronous flops, which have no scan twin, and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
        if {![string match *reset_sync* [$inst getName]]} {
            error "asynchronous flop [$inst getName] is not a reset synchronizer stage"
        }
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size]} continue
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
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name] && ![string match DFFASRHQN* $master_name]} {
        error "flop [$inst getName] has no scan twin"
    }
}
puts "Scan swap: $swapped flops, [llength $kept] reset synchronizer flops kept"
