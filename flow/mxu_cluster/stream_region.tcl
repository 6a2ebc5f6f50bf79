# Stream port buffers fenced into the stream channel's rows
# Only the buffers of the stream ports may stand in these rows. Other cells that the placer put
# there drove the long wire up to the strip themselves, and one inverter's net reached 250 ps.
set block [ord::get_db_block]

# Rows of the channel, from the floorplan
set x_min ""
foreach row [$block getRows] {
    if {![string match STREAM_ROW_* [$row getName]]} continue
    set box [$row getBBox]
    if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    } else {
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
}
if {$x_min eq ""} { error "the stream channel has no rows" }

set region [odb::dbRegion_create $block stream_ports]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_min $y_min $x_max $y_max
set group [odb::dbGroup_create $region stream_ports]

# The buffer next to each stream port
set count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(act|wgt|out)_t} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $group addInst $inst
            incr count
        }
    }
}
if {$count < 100} { error "only $count stream port buffers found" }
puts "Stream port buffers fenced: $count"
