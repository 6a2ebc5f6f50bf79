# Fails on an illegal macro or standard cell: CHECK_DB
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

set faults {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
}
set weight_banks 0
set accumulator_banks 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x32 { incr weight_banks }
        fakeregfile_64x64 { incr accumulator_banks }
    }
}
if {$weight_banks == 0 || $weight_banks != 2 * $accumulator_banks || [llength $macros] != $weight_banks + $accumulator_banks} {
    lappend faults "[llength $macros] macros: $weight_banks weight banks and $accumulator_banks accumulator banks"
}

# Macros against each other
foreach first $macros {
    foreach second $macros {
        lassign $first name_a a
        lassign $second name_b b
        if {[string compare $name_a $name_b] >= 0} continue
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "$name_a overlaps $name_b"
        }
    }
}
if {[llength $faults]} { error "macro faults:\n[join $faults \n]" }

# Standard cells against rows, sites, macros and each other
check_placement -verbose
puts "Placement: [llength $macros] macros and all cells legal"
